Partition placement
===================

Runs ``pd-part-1`` and ``pd-part-2`` (10 entries per bank, the flow's first
versions, in a scratch folder) and ``place-part-3`` and ``place-part-4``
(8 entries per bank): ``make tsched_part-place`` at 4 threads, slow corner,
ideal clocks, placement parasitics, 5% derates, 10% on the SRAMs.

``pd-part-1`` placed at -15.3 ps. Its worst paths ran from ``dep_ready`` to
the deadline-sorter entries: the port-ready input fans out to every one of the
1,080 entry flops through the last 2:1 multiplexer in front of each, and the
tree of five buffers takes most of the 340 ps left after the 750 ps budget.
``pd-part-2``, with the resizer kept off the hold delay cells, placed at
-7.9 ps and reached +3.6 ps setup and +8.1 ps hold after its clock tree
(2,836 s, 675 hold buffers).

The top's placement (see the top-level record) showed that 30 ps between the
top's port and the partition's pin does not hold the top's port buffer, so the
partition's departure and port-ready budget became 770 ps.

``place-part-3`` (commit 0762911, 770 ps) placed at -26.9 ps::

   late_limit[13]$_DFF_P_/QN          76.8
   ... 24 levels: a 20-bit modulo compare, the new entry's position
   place5273/Y (BUFx2)              1006.5   fanout 11
   u_esort.bank[0].u_bank.entry[368]  1081.6   slack -26.9

The path was first read as a bank head's late compare feeding the migration
choice, and the choice was changed to use the late flags stored at the last
edge (commit 934c808). That reading was wrong: synthesis merged the flops that
hold equal bits, so ``late_limit[0]`` to ``late_limit[16]`` are also ``now[0]``
to ``now[16]``. ``place-part-4``, with the change, placed at -26.1 ps on the same
kind of path: the eligible compare of each bank entry against now (a ripple of
12 majority gates), the new entry's position among the entries, and the bank's
shift multiplexers. The change kept the late compare out of the migration
choice but did not move the worst path.

The flow-state SRAM's path to the eligible-time register had -1.5 ps in
``place-part-4``, against the 80 ps the functional ECO needs. Commit 4c1bed5
stores ceil(NE) in the SRAM word, so that path compares 20 bits instead of 38,
and lets each source decide in parallel. ``place-part-5`` placed that path at
+62.4 ps. Synthesis also mapped the sorter compares differently in that run,
and the worst path went back to ``dep_ready``::

   dep_ready (in)                       772.1
   input367/Y (BUFx8)                   804.8   fanout 6
   ... buffer tree to 1,080 entry flops
   u_dsort.entry[313]$_DFF_P_/D                 slack -14.7

.. list-table::
   :header-rows: 1

   * - run
     - entries per bank
     - budget (ps)
     - WNS (ps)
     - TNS (ps)
     - placed utilization
     - worst path
   * - pd-part-1
     - 10
     - 750
     - -15.3
     - -490
     - 47%
     - dep_ready to the deadline sorter
   * - pd-part-2
     - 10
     - 750
     - -7.9
     - -87
     - 47%
     - dep_ready to the deadline sorter
   * - place-part-3
     - 8
     - 770
     - -26.9
     - -8,602
     - 47%
     - eligible compare into a bank shift
   * - place-part-4
     - 8
     - 770
     - -26.1
     - -5,121
     - 47%
     - eligible compare into a bank shift
   * - place-part-5
     - 8
     - 770
     - -14.7
     - -363
     - 46%
     - dep_ready to the deadline sorter

Paths named by the specification, from ``place-part-4`` and ``place-part-5``:

.. list-table::
   :header-rows: 1

   * - path
     - place-part-4 (ps)
     - place-part-5 (ps)
   * - ``dep_ready`` to a deadline-sorter entry (port-ready)
     - -12.6
     - -14.7
   * - flow-state SRAM output to the eligible-time register (multiply-compare)
     - -1.5
     - +62.4, against the 80 ps the functional ECO needs
   * - deadline-sorter entry 0 to ``dep_valid`` (departure)
     - met
     - met

In ``place-part-5`` the die is 132.84 x 110.16 um at 46.9% starting
utilization, with six scan chains of 881 to 884 flops. The placed level holds
37,515 cells (5,345 buffers and inverters, 5.9% SLVT) and 2,580 taps.

The port-ready path is the specification's first known risk, and the next
step is the deadline sorter's structure rather than the flow: a departure
changes every entry, so ``dep_ready`` reaches 1,080 flops through a buffer tree
of five stages in about 290 ps.

Not run on these placements: the clock tree and routing of the 8-entry
partition, hold, and any corner but the slow one.

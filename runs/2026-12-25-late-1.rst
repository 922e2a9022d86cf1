Run late-1: the late order count, with both levels built again on it
=====================================================================

Session of 2026-12-25 (05:13 to the landing), on the machine of the session
before, whose build folders were kept. The late order of commit a160a1d gave
a late bank entry a place only when it reached its bank's head or shared the
head's place, so an entry that became late behind a late head after the
head took its place, or behind a head that was not yet late, left after
entries that became late up to a millisecond later. Every entry that
becomes late now stores a 9-bit count of the cycles in which entries became
late (commits 909693c and f857eee, specification, Late entries), and the
partition, the ECO partition and the top were built again on it.

Cause and fix
-------------

The count is kept in each bank entry (beside the flags, on the free-running
clock), in the migration register and in each deadline-sorter entry. Late
bank heads migrate by it, with keys between equal counts, and the deadline
sorter puts a migrating late entry behind every late entry with an earlier
or equal count. It moves only when an entry becomes late, so a stall adds
at most 57 to it. The placed flags, the pair order bits, the shared marks
and the group counts of a160a1d go.

At 10 bits the fixed core of 132.84 x 109.08 um started at 50.4%, which the
floorplan check refuses (44 to 50% around the specification's 47%), and the
locked die area leaves no step to widen it. At 9 bits synthesis gives
43,529 cells and 5,841 flops and the core starts at 49.5%; 8 bits gave
50.5%, since synthesis maps the rest differently.

.. list-table::
   :header-rows: 1

   * - figure
     - core-1 (a160a1d)
     - late-1 (9-bit count)
   * - cells at synthesis
     - 40,817
     - 43,529
   * - flops, longest scan chain
     - 5,440, 907
     - 5,841, 974
   * - utilization at the start
     - 47.2%
     - 49.5%

Two flow faults showed on the new partition. The clock tree stage's walk over
the deadline sorter gate's sinks met a tree buffer whose output drives no
net, one of the tree builder's dummy loads, and stopped (``cts.tcl, 256
invalid command name "NULL"``); such a buffer is now skipped (6968091). The
sign-off slack check then missed one endpoint, the test enable of bank 3's
clock gate, by 16.1 ps: the gate's clock arrives about 100 ps before the
registers' mean, and its test enable hung at the end of a leaf net of the
scan enable tree. The mend stage now feeds the 21 gates' test enables from
one BUFx16f beside scan_en's input buffer (ab8886b). A first try with a
buffer beside each gate spread the input buffer's net over the partition and
missed by 111.8 ps at 2,527 scan flops.

Runs
----

All partition runs are at 12 threads and the top at 10, unless said.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - bench-late
     - 51554c1
     - the two cases of the late order and the late_group test, on the
       RTL of a160a1d and of 909693c, both revisions
     - fail on a160a1d (late_behind_late: flows 1 to 5 leave as numbers
       25, 29, 26, 27, 28; late_behind_waiting: A before B; late_group:
       flow 232 at departure 11), pass on 909693c
   * - part-5 (10 bits)
     - 909693c
     - the partition from synthesis
     - stopped in routing once the floorplan check, run by hand on its
       placement, refused 50.4% at the start
   * - part-5 (9 bits)
     - f857eee
     - the partition from synthesis
     - 49.5% at the start; placement -34.2 ps (``dep_ready`` to
       ``dsort_count``; core-1: -19.4 ps); the tree stage stopped on the
       dummy buffer
   * - part-5 tree and routing
     - 6968091
     - the tree stage again, then routing
     - tree stage setup -13.7 ps, hold +8.6 ps, the deadline sorter's sinks
       46.0 ps after the registers' mean; global routing without
       overflow, -17.9 ps; detailed routing 27.4 min, 0 violations
   * - part-5 repair
     - 6968091
     - repair, threshold swap, clock mend, fill and views
     - repair 22.2 min, 114 cells resized, 26 hold buffers; after the swap
       -14.9 ps at bank 3's gate test enable (no LVT cell to swap)
   * - ci-3
     - 6968091
     - ``make ci THREADS=3`` on a clean clone with an empty HOME
     - failed the partition's mutants, 24 of 30 (at least 85%); survivors
       5 and 10 in the new count; the top's mutants pass with one
       survivor (port 3's late limit bit 16)
   * - fn-part-late
     - fc459c2
     - ``signoff run --only lock,design,bench,coverage,mutants`` with
       late_sequence
     - mutants pass
   * - slack-part-late
     - 6968091
     - ``signoff run --only slack`` on part-5
     - -16.1 ps, scan_en to bank 3's clock gate test enable (1 of 17,861)
   * - slack-part-late2
     - (first try of ab8886b)
     - a buffer beside each gate
     - -111.8 ps at 2,527 scan flops, scan_en's input buffer net 239 ps
   * - slack-part-late3
     - ab8886b
     - one buffer beside scan_en's input buffer for the 21 gates
     - pass: setup +1.5 ps (``u_dsort.deadline[228]``), hold +9.6 ps
   * - signoff-part-19
     - ab8886b
     - ``signoff run signoff/tsched_part.toml -j 2 --record``, beside the
       top's build and the ECO partition's
     - **SIGNOFF PASS**: setup +1.5 ps, hold +9.6 ps, port skew 25.2 ps,
       clock slew 31.5 ps, IR drop 0.90%, power 39.6 mW, mutants 26 of 30
       and 20 of 20, DRC, LVS, equivalence, gate simulation pass
   * - mutants-h8
     - 72baff6 (before its commit)
     - ``signoff run --only lock,design,mutants`` with waiting_order
       placing entries against every position of each bank
     - mutants pass, 26 of 30; survivors 11 and 28 sit in the placement
       compare of the last entry of banks 1 and 2, which is read only on
       an insertion into a bank that is then full (README, open items)
   * - part-eco-3
     - 3f13d18
     - ``make THREADS=3 tsched_part_eco`` on late-1's mended partition
     - the first try stopped in the patch's repair (RSZ-3006 on a net from
       a frozen driver to a frozen load, which the patch also loads); with
       such nets held: 359 cells added (limit 400), 0 moved, 244 removed;
       SRAM to eligible time +93.8 ps in the flow
   * - signoff-part-eco-12
     - 3f13d18
     - ``signoff run signoff/tsched_part_eco.toml -j 4 --record``
     - **SIGNOFF PASS**: setup +0.6 ps, hold +7.6 ps, port skew 25.6 ps,
       clock slew 31.5 ps, IR drop 0.90%, power 39.2 mW, mutants 26 of 30
       and 19 of 20, frozen (with the 244 listed removals), DRC, LVS,
       equivalence, gate simulation pass
   * - ci-4
     - 3f13d18
     - CI rehearsal on a clean clone with an empty HOME (``.ci/run``)
     - passed in about 22 minutes; the top's mutants 29 of 30, survivor:
       port 3's late limit bit 16 in one entry of bank 0, which late_limit
       then made late at every entry (565816f)
   * - ci-5
     - 565816f
     - CI rehearsal on a clean clone with an empty HOME, with late_limit
       extended
     - passed in about 16 minutes; the top's mutants 30 of 30, the
       partition's 26 of 30
   * - eco-room
     - 3f13d18
     - ``make check-eco-room`` on late-1's partition
     - pass: 102.0 ps of setup out of the SRAMs, 306.1 um^2 free beside
       the nearest one
   * - top-4
     - ab8886b
     - ``make tsched_top THREADS=10`` from the floorplan on late-1's views
     - tree stage -130.9 ps (TNS -1,291.2 ps), hold +7.6 ps; detailed
       routing 0 violations, global routing -142.0 ps (TNS -16,816.9
       ps); repair round 1 in 38.4 min, 289 cells added or resized,
       starting from -104.7 ps at ``u_port3/rst_n`` with 280 endpoints
       under its margin on extracted wires, and leaving
       ``u_port1/dep_ready`` at -1.8 ps of hold (setup 8.9 ps); round 2
       running at the landing

Pictures: ``runs/pictures/tsched_part_late1.png`` (the mended partition),
drawn by ``scripts/layout_picture.py`` from its final database.

Not run in this session: the top's repair, fill and sign-off, the ECO top,
flat timing, the bump map check and the hand-off views.

Open at the top
---------------

At global routing the top misses at the partitions' ``rst_n`` pins, as in
run core-1, and, new on this run, at the register block's bound registers
and their clock gates (-49.8 ps at ``u_csr.g_bound[6]``, 232 endpoints in
all on the routed wires). The routing stage's hold repair put a 131 ps
delay cell on the ``rst_n`` trunk right after its input buffer, so every
``rst_n`` endpoint of the top arrives that much later::

     3   14.7   10.4   18.3 1047.6 v input119/Y (BUFx12f_ASAP7_75t_SL)
     1    5.4   89.9  131.2 1178.8 v hold13147/Y (HB4xp67_ASAP7_75t_L)
    26   29.0   66.2   71.7 1250.5 v place8010/Y (BUFx5_ASAP7_75t_L)
    ...
                      -51.6 1423.5   library setup time
                             -49.8   slack (VIOLATED)

The next step is to find the hold endpoint that called for it and keep
the hold repair off the reset trunk, then route the top again.

Log excerpts
------------

The floorplan check on the 10-bit count::

   FAIL starting utilization 0.504 within 0.44..0.5

slack-part-late (scan_en to bank 3's clock gate)::

    76   98.7737    0.0240    0.0305    1.0538 v place6959/Y (BUFx24_ASAP7_75t_SL)
                    0.2669    0.0883    1.1420 v u_esort.bank[3].u_bank.u_clock_gate.u_cell/SE (ICGx1_ASAP7_75t_L)
                                       -0.0161   slack (VIOLATED)

The mend stage (``5_11_clock_mend.log``)::

   Clock mend: 0 register clock pins over 55 ps at the typical corner
   Gate enable mend: 21 clock gate test enables take gate_enable7798 (BUFx16f_ASAP7_75t_L) beside input399

signoff-part-19::

   SIGNOFF PASS tsched_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO patch stage::

   eco patch: cells added and moved: 359 and 0, 359 against the limit of 400, within it; 0 of the added cells are delay cells

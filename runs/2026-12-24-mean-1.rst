Run mean-1: the late sorter clock, with the top balanced to the partition's registers' mean
==========================================================================================

Session of 2026-12-24, on the machine of the session before, whose build
folders were kept. The late sorter clock of run late-2 (commit 9915ada) came
back, since the cause of the top's -39.5 ps on it was found in the top's clock
trunk, not in the partition: the trunk balanced the top's registers to the
partition's port registers, which are all under the sorter's clock gate,
where the partition's own port budgets count from the mean of all its
registers; and it compared late arrivals with the SDC helper's midway mean.
The partition of late-2 was kept as it was built (its stages' inputs are the
same at this session's commits), its views were written again, and the top
was built on them to the end.

Runs
----

All runs are at 8 threads unless said.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - views-1
     - 4b740e9
     - late-2's partition, views written again (``flow/views.tcl``)
     - registers' mean 266.2 ps late and 247.7 ps midway at the slow corner,
       149.7 ps midway at the fast one; the 1,086 port-ready registers 15.3 ps
       after that mean at the slow corner and 10.1 ps at the fast one, the 24
       departure registers 14.4 ps after it
   * - signoff-part-14
     - 37ec5f5
     - ``signoff run signoff/tsched_part.toml -j 6 --record`` on late-2's
       partition
     - SIGNOFF OPEN, on the mutants row only: setup +13.8 ps, hold +7.9 ps,
       port skew 25.9 ps, clock slew 30.4 ps, IR drop 0.90%
   * - eco-room
     - 37ec5f5
     - ``make check-eco-room`` on late-2's partition
     - ECO ROOM PASS: SRAM to eligible time 85.1 ps of setup slack (80
       needed), 333.2 um^2 of free rows within 10 um of the tightest
       flow-state SRAM
   * - part-eco-1
     - 63f95a0
     - ``make THREADS=4 tsched_part_eco`` on late-2's partition, beside the
       top's routing
     - 372 cells added, 294 removed; patch paths +10.9 ps setup and +1.1 ps
       hold in the flow; SRAM to eligible time +116.1 ps
   * - signoff-part-eco-8, -9
     - 63f95a0, b6fbd31
     - ``signoff run signoff/tsched_part_eco.toml -j 4``
     - -8: SIGNOFF FAIL on the frozen check alone (the except list named
       fix-1's repair clone); -9 with the list of this base: SIGNOFF OPEN on
       the mutants row only, setup +10.9 ps, hold +1.1 ps
   * - mean-1 (tree stage)
     - b6fbd31
     - the top from its floorplan to its clock tree stage on the new views
     - partitions' port registers -9.0 to -10.8 ps from the registers' mean
       at the slow corner, +11.9 to +14.1 ps at the fast one;
       ``dep0_ready`` to ``dep3_ready`` +1.8 ps setup, +3.4 ps hold after the
       stage's repair (clean-4: -10.3 ps setup)
   * - mean-1
     - b6fbd31
     - the top to the end
     - routed 91.7 min, 0 violations; repair rounds 57.7 and 48.6 min, 0
       violations; threshold swap and hold round; flow: setup +9.9 ps, hold
       -1.4 ps on ``u_port1/dep_ready``
   * - signoff-top-13
     - b6fbd31
     - ``signoff run signoff/tsched_top.toml -j 12 --record``
     - SIGNOFF OPEN on slack and levels: hold -1.8 ps at the fast corner at two
       endpoints, ``dep1_ready`` to ``u_port1/dep_ready``; setup +9.2 ps; clock
       slew 50.9 ps; port skew 38.2 ps; IR drop 1.50%; DRC, LVS, routing,
       clocks pass; power 224.7 mW
   * - flat-mean-1
     - b6fbd31
     - ``make THREADS=3 check-flat-timing``
     - slow PASS: setup +10.1 ps, hold +22.7 ps (port-ready); fast FAIL: hold
       -3.6 ps, ``dep1_ready`` to u_port1's deadline sorter (TNS -12.9 ps);
       SRAM lead 90.4 to 107.6 ps at the slow corner; port registers -17.7 to
       +20.4 ps from the top's mean at the slow corner, +11.1 to +33.3 ps at the
       fast one

Log excerpts
------------

The partition's views, slow session (``views_slow.log``)::

   Registers, all: 5319, mean clock latency 266.2 ps late, 247.7 ps midway between early and late
   Registers, port-ready: 1086, mean clock latency 283.5 ps late, 263.0 ps midway between early and late
   Registers, departure: 24, mean clock latency 282.5 ps late, 262.1 ps midway between early and late

The top's tree stage (``4_cts.log``)::

   Partition port registers' clock latency: 247.7 ps slow, 149.7 ps fast
   Padded the clock pin of u_port0 with 0 buffers: port registers at 537.0 ps against the registers' 458.3 ps
   Registers' mean 535.4 ps, partition port registers' 525.8 ps
   Padded the registers' tree root with 2 buffers
   Trunk slow: registers' mean 535.4 ps, partition port registers 527.0 526.3 525.3 524.6 ps, SRAMs 433.6 ... 430.6 ps
   Trunk fast: registers' mean 324.2 ps, partition port registers 338.3 337.6 336.8 336.1 ps, SRAMs 284.7 ... 281.8 ps

                      570.5  570.5   clock network delay (propagated)
                      720.0 1290.5 v input external delay
     1    3.6   21.6   29.9 1322.0 v input11/Y (BUFx2_ASAP7_75t_L)
                      258.6 1369.6   clock network delay (propagated)
                      -12.1 1324.5   library setup time
                               1.8   slack (MET)

The routed top's first repair round (``5_2_eco.log``)::

   Trunk trim after, slow: registers 513.5, u_port0 509.9, u_port1 515.6, u_port2 512.6, u_port3 512.3 ps
   Trunk trim after, fast: registers 310.7, u_port0 325.5, u_port1 330.7, u_port2 323.0, u_port3 322.8 ps
   Hold mend: left u_port1/dep_ready, hold slack -6.4 ps, setup slack 26.2 ps

Its second round (``5_4_eco.log``) and the threshold swap::

   Hold mend: left u_port1/dep_ready, hold slack -3.0 ps, setup slack 17.9 ps
   Clock balance: setup 11.1 ps, hold -2.4 ps
   Hold pass 2: worst hold slack -1.8 ps
   Kept input12 as BUFx6f_ASAP7_75t_L: as SLVT it took hold under -1.4 ps

Signoff-top-13::

   OPEN  slack        34 of 36 items passed, 93 s
           fail hold/func/FF: -0.001823 ns (at least 0), dep1_ready to u_port1/dep_ready; 2 of 17144 endpoints miss
   PASS  clocks       16 of 16 items passed, 321 s
   PASS  drc          3 of 3 items passed, 1320 s
   SIGNOFF OPEN tsched_top (not signed off): 27 passed; open: slack, levels

Flat timing (``build/checks/flat_timing``)::

   flat timing slow: PASS   setup worst slack 10.1 ps, hold worst slack 22.7 ps
   flat timing fast: FAIL   hold path 1: slack -3.6 ps, dep1_ready -> u_port1/u_dsort.entry[1078]$_DFF_P_/D
   clk latency, u_port0   5319 registers: min 487.8, mean 513.7, max 534.0 ps, mean -9.6 ps from the top's

Picture: ``runs/pictures/tsched_top_mean1.png``, mean-1's routed top: partitions
dark in the south, flow-table SRAMs dark in the north, crossbar flops green,
enqueue channel flops purple, register port flops cyan. The floorplan is
clean-3's (the cluster is kept). The partition is late-2's
(``runs/pictures/tsched_part_late2.png``).

Causes and decisions
--------------------

* The trunk's reference. The partition's constraints count its port budgets
  from the mean of its own registers (at_mean_arrival), so a parent that puts
  that mean at its own registers' mean gives the partition the budgets that it
  was signed off with. The trunk had balanced to the port registers instead,
  which are the deadline sorter's, so any skew given to the sorter was taken
  back at the top (late-2). With the registers' mean, the sorter's late clock
  stays where it helps: ``dep_ready`` setup at the top's tree stage went from
  -10.3 to +1.8 ps, and flat timing at the slow corner from -17.4 (clean-3) to
  +10.1 ps.
* Late against midway. The SDC helper's mean, which the trunk read after the
  constraints were loaded, is midway between early and late; the partitions'
  and SRAMs' arrivals were late figures. Both are midway now, as in the routed
  level's trim. The same mix is in the partition's late-gate code
  (``flow/cts.tcl``), which explains the 20 ps by which its estimate of the
  sorter's lag read high in late-1; it was left, since changing it rebuilds the
  partition.
* The miss that is left is hold at the fast corner on the same inputs. The
  window is open (setup +10.1 ps slow, hold -3.6 ps fast in flat timing), but
  it sits early at the fast corner: the trunk's wire share scales less between
  corners than the registers' tree and the partition's tree, so after the trim
  the partitions' pins are at -3 to +2 ps from the mean at the slow corner and
  +13 to +20 ps at the fast one. The hold mend of the repair rounds keeps 25
  to 30 ps of setup room, so it left these four endpoints (setup 9.9 to 17.9 ps
  in the flow), and repair_hold stopped short (RSZ-0064). A delay of about
  4 ps at the fast corner on ``dep1_ready`` would cost about 7 ps of setup at
  the slow corner. Not done in this session: any change of the repair
  settings reruns both rounds (about two hours).

Not done
--------

* The ECO top was not rebuilt on this top, and the hand-off views were not
  written.
* No ``make signoff`` from a clean checkout of this commit; the partition
  comes from late-2's build, whose stage inputs are unchanged.
* The hold fix on the port-ready inputs and a trunk that balances both corners.

Run mend-1: the mended reset hole, late order and grant order, with rst_n at 500 ps
===================================================================================

Session of 2026-12-24 evening, on a new machine with empty build folders, so
every level was built again from its RTL. Issue 26 asked for four mends: the
AXI readies at an aclk edge that starts a core reset (commit a160a1d), the
late order of design review V1 (a160a1d, with a test for a late entry behind
a waiting one in 33b8df7), the oldest-first grant of design review V3
(a160a1d), and rst_n timed at the interface's 500 ps (e817850). A review of
the mended order, working cases in scratch benches, corrected the documents
(82bc74f). The partition was built to the end; its sign-off found the flow
reading the port-ready inputs 15.5 ps better than sign-off, which the repair
now avoids (60c7a0b, 1cd694a). The top reached its clock tree stage on the
final partition, and its routing and the ECO partition's build were stopped
at the landing.

Runs
----

All runs are at 8 threads unless said.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - synth
     - a160a1d
     - synthesis of both levels
     - partition 40,817 cells, 5,440 flops (5,319 before; 121 for the late
       order), SLVT 10.4%; top 28,227 cells, 5,172 flops (24 order flops in,
       8 round-robin pointer flops out)
   * - fn-part, fn-part-eco, fn-top
     - 82bc74f
     - ``signoff run ... -j 3 --only lock,design,bench,coverage,mutants``
     - bench and coverage pass at both levels and in the ECO revision; top
       mutants pass; partition and ECO partition mutants 25 of 30 (26
       needed), the new survivor 14 being bank 3's shared flag of entry 7
   * - mutants with late_group
     - 33b8df7
     - the partition's and the ECO partition's mutants with the new test
     - 26 of 30 at both, 20 of 20 and 19 of 20 in control logic
   * - part-750
     - a160a1d
     - the partition with rst_n at 750 ps (500 ps plus 250 ps for the top's
       tree), to its routing stage
     - tree stage -89.0 ps, global routing -96.0 ps at 2,537 reset endpoints
       (TNS -54.9 ns): the reset tree and the synchronous resets of the
       validity counts and clock-gate enables take about 400 ps. Stopped; the
       partition keeps 600 ps
   * - part-1
     - e817850
     - the partition to the end
     - tree stage -8.3 ps on one rst_n path; routed 27.3 min, repair 31.7 min,
       flow setup +10.6 ps, hold +9.1 ps after the threshold swap
   * - signoff-part-15
     - 33b8df7
     - ``signoff run signoff/tsched_part.toml -j 2`` on part-1, stopped after
       its timing rows
     - setup -4.9 ps at ``dep_ready`` to ``u_dsort.ahead[58]`` (7 of 16,658
       endpoints, -16.5 ps in all); hold, lock, size, structure, grid, design,
       equivalence, LVS, macros, crossings, placement, parasitics, electrical
       and corners pass
   * - top-1
     - 33b8df7
     - the top on part-1's views, to its clock tree stage
     - rst_n to the partitions' pins -88.8 to -141.5 ps; rst_n to the AXI
       readies +14.9 and +24.3 ps; ``dep1_ready`` to ``dep3_ready`` +4.8 to
       +5.6 ps. Stopped at routing when the partition's repair changed
   * - part-2
     - 60c7a0b
     - the partition's repair with the SDC read after the wires
     - repair_timing stopped with RSZ-0074 on the port-ready tree
   * - part-3
     - 1cd694a
     - the partition's repair by sizing and swaps alone
     - repair to +5.3 ps in sign-off's reading, by sizing alone; routed clean;
       74 cells swapped to SLVT; flow setup +10.1 ps, hold +9.0 ps
   * - eco-room
     - 1cd694a
     - ``make THREADS=1 check-eco-room`` on part-3
     - ECO ROOM PASS: 120.2 ps and 307.0 um^2
   * - signoff-part-16
     - 1cd694a
     - ``signoff run signoff/tsched_part.toml -j 3 --record`` on part-3,
       beside top-2 and the ECO partition's build
     - SIGNOFF FAIL on goals alone: die 15,138 um^2 (at most 15,100); setup
       +10.4 ps, hold +9.0 ps, port skew 25.2 ps, clock slew 29.7 ps, IR drop
       0.81%, power 38.83 mW, mutants 26 of 30, DRC, LVS, equivalence, gate
       simulation, clocks and routing pass
   * - top-2
     - 1cd694a
     - the top on part-3's views
     - tree stage: rst_n to the partitions' pins -72.1 to -121.7 ps, to the
       AXI readies +20.1 ps; ``dep0_ready`` to ``dep2_ready`` hold -4.4 to
       -5.2 ps at the fast corner; stopped in its routing at the landing
   * - part-eco-1
     - 1cd694a
     - ``make THREADS=4 tsched_part_eco`` on part-3
     - stopped in its patch stage at the landing
   * - ci-1
     - c21da0c
     - CI rehearsal on a clean clone with an empty HOME
     - passed

Log excerpts
------------

part-750's global routing stage (``5_route.log``)::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -102.289 |     -601.2 |   -61503.1 |   2537 | u_elig.u_valid.counts\[49\]$_SDFFE_PN0P_/D
    final |       2 |     272 |       42 |     27 |    81 |    +0.2% |  -95.659 |     -489.0 |   -54882.3 |   2614 | u_esort.bank\[2\].u_bank.u_clock_gate.u_cell/ENA

signoff-part-15's worst setup path::

                              0.7700    1.0485 v input external delay
     5   31.2250    0.0454    0.0307    1.0810 v input287/Y (BUFx8_ASAP7_75t_SL)
     7   21.5319    0.0242    0.0550    1.1359 v dep_ready_tree_0_driver/Y (BUFx16f_ASAP7_75t_SL)
                    0.0117    0.0000    1.3164 ^ u_dsort.ahead[58]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                    0.0222    0.0017    1.3672 ^ u_dsort.ahead[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0049   slack (VIOLATED)

top-1's tree stage, rst_n to u_port3 (``4_cts.log``)::

                      500.0 1063.6 v input external delay
     3   20.9   13.2   19.8 1087.8 v input119/Y (BUFx12f_ASAP7_75t_SL)
     3   20.0   19.7   63.0 1150.9 v place8138/Y (BUFx12f_ASAP7_75t_SL)
     3   29.6   22.0   65.4 1216.2 v wire8171/Y (BUFx16f_ASAP7_75t_SL)
               170.0   56.0 1272.3 v u_port3/rst_n (tsched_part)
                     -208.3 1130.8   library setup time
                            -141.5   slack (VIOLATED)

signoff-part-16::

   PASS  slack        36 of 36 items passed, 678 s
   PASS  mutants      2 of 2 items passed, 2035 s
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 15138 (at most 15100)
   SIGNOFF FAIL tsched_part (not signed off): 27 passed; failed: goals

Picture: ``runs/pictures/tsched_part_mend1.png``, part-3's routed partition:
flow-state SRAMs dark in the north, eligibility unit flops blue, eligibility
sorter orange, deadline sorter red.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - mean-1 (b6fbd31, RTL of 17f9c41)
     - mend-1
   * - partition flops at synthesis
     - 5,319
     - 5,440
   * - partition mutants caught
     - 25 of 30
     - 26 of 30
   * - rst_n budget at the top, at the partition
     - 100 ps, 600 ps
     - 500 ps, 600 ps
   * - rst_n to the partitions' pins at the top's tree stage
     - met
     - -72.1 to -121.7 ps (top-2)
   * - partition sign-off setup, hold
     - +13.8 ps, +7.9 ps (signoff-part-14)
     - +10.4 ps, +9.0 ps (signoff-part-16)
   * - partition die area
     - 15,017 um^2
     - 15,138 um^2 (goal at most 15,100)

What failed or went unchecked
-----------------------------

The rst_n budget of 500 ps cannot be met with the reset tree across the die:
the top's tree to the outer partitions takes about 200 ps, and the partition
keeps about 480 ps for its own tree and synchronous resets. The partition is
built to 600 ps, so the miss shows at the top's rst_n pins of the partitions
(signoff/pending, tsched_top:slack). The partition's core is sized from the
synthesized area, which the late order raised one row step past the goal's
die area; the fix, the specification's core size, needs a new partition
build. The top was not routed on this RTL in this session, and the ECO
partition's build was stopped in its patch stage, so the top, the ECO
revision, flat timing and the hand-off views have no figures from it. The reference model orders late entries by the cycle
in which they became late, which the design does not do for a late entry
behind a waiting one (specification, Late entries); no case file reaches that
difference, and late_group checks the design's rule directly.

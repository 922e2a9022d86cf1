Runs
====

One row per run that decided something. Times are at the slow corner with
ideal clocks unless the stage says otherwise; area is the placed standard-cell
area reported by the placer, macros included, with its utilization of the core.
Overflow and DRC are given once global and detailed routing have run. The
record of each run is named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um^2)
     - record
   * - synth-epb10
     - tsched_part
     - db750e7
     - synthesis
     - +113 (no wires)
     -
     - -14 (no wires)
     - not run
     - not run
     - 6,731 (cells)
     - First synthesis and the size parameter
   * - synth-epb8
     - both
     - 10aad8d
     - synthesis
     -
     -
     -
     - not run
     - not run
     -
     - First synthesis and the size parameter
   * - pd-part-1
     - tsched_part
     - (scratch flow)
     - detailed placement
     - -15.3
     - -490
     - not run
     - not run
     - not run
     - 7,960 (47%)
     - Partition placement
   * - pd-part-2
     - tsched_part
     - (scratch flow)
     - clock tree
     - +3.6 (propagated)
     - 0
     - +8.1
     - not run
     - not run
     - 8,144 (48%)
     - Partition placement
   * - place-part-3
     - tsched_part
     - 0762911
     - detailed placement
     - -26.9
     - -8,602
     - not run
     - not run
     - not run
     - 6,753 (47%)
     - Partition placement
   * - place-part-4
     - tsched_part
     - 934c808
     - detailed placement
     - -26.1
     - -5,121
     - not run
     - not run
     - not run
     - 6,503 (47%)
     - Partition placement
   * - place-part-5
     - tsched_part
     - 4c1bed5
     - detailed placement
     - -14.7
     - -363
     - not run
     - not run
     - not run
     - 6,559 (46%)
     - Partition placement
   * - cts-part-1
     - tsched_part
     - 3daa3b6
     - clock tree, repaired
     - -74.1 (propagated)
     - -466
     - +6.4
     - not run
     - not run
     - 6,731 (48%)
     - First clock tree of the partition
   * - pd-top-1
     - tsched_top
     - (scratch flow)
     - detailed placement
     - -73.8
     - -22,441
     - not run
     - not run
     - not run
     - 86,165 (55%)
     - Top-level placement
   * - pd-top-2
     - tsched_top
     - (scratch flow)
     - detailed placement
     - -232.3
     - -46,042
     - not run
     - not run
     - not run
     - 86,157 (55%)
     - Top-level placement
   * - place-top-3
     - tsched_top
     - 62a197f
     - detailed placement
     - +4.1
     - 0
     - not run
     - not run
     - not run
     - 73,562 (57%)
     - Top-level placement
   * - place-top-4
     - tsched_top
     - 4c1bed5
     - detailed placement
     - -26.3
     - -26.3
     - not run
     - not run
     - not run
     - 74,134 (57%)
     - Top-level placement
   * - place-top-5
     - tsched_top
     - 3daa3b6
     - detailed placement
     - +27.0
     - 0
     - not run
     - not run
     - not run
     - 74,173 (57%)
     - Top-level placement
   * - cts-part-2
     - tsched_part
     - bb58259
     - clock tree, repaired
     - -1.8
     - -1.8
     - +2.7
     - not run
     - not run
     - 6,754 (47%)
     - Partition clock tree after the sorter and SRAM clock changes
   * - cts-part-4
     - tsched_part
     - 04dce33
     - clock tree, repaired
     - -1.6
     - -9.7
     - +8.1
     - not run
     - not run
     - 6,749 (47%)
     - Partition clock tree after the sorter and SRAM clock changes
   * - route-part-5
     - tsched_part
     - 0d45f20, 9c8673b
     - GDS and views
     - -1.4 (global route)
     - -7.2 (global route)
     - +10.1 (global route)
     - 0
     - 0
     - 6,915 (48%)
     - Partition routed to GDS
   * - mutants-top-1
     - tsched_top
     - 10aad8d, 2450693
     - mutation harness
     -
     -
     -
     -
     -
     -
     - Mutation run stops before the first mutant
   * - mut-top-5
     - tsched_top
     - 9431d47
     - mutation check, 30 of 30, 20 of 20
     -
     -
     -
     -
     -
     -
     - Mutation runs after the bench race
   * - mut-part-2
     - tsched_part
     - d1dac87
     - mutation check, 25 of 30, 20 of 20
     -
     -
     -
     -
     -
     -
     - Mutation runs after the bench race
   * - signoff-part-2
     - tsched_part
     - 0d45f20, d1dac87
     - signoff, GDS of route-part-5
     - -8.7
     - -26.0
     - +8.4 (fast)
     - 0
     - 0
     - 5,716 cells (39% of the core, 47% with SRAMs)
     - Partition sign-off run
   * - cts-top-1
     - tsched_top
     - 9c8673b
     - clock tree, repaired, on the partition's tree views
     - -43.6
     - -127.4
     - -12.1
     - not run
     - not run
     -
     - Top level on the routed partition's views
   * - route-top-2
     - tsched_top
     - 0d45f20, 9c8673b
     - GDS
     - +4.4 (global route)
     - 0
     - +9.7 (global route)
     - 0
     - 0
     - 76,274 (57%)
     - Top level on the routed partition's views
   * - signoff-top-1
     - tsched_top
     - 35eaf94
     - signoff, partial (stopped by the session's end)
     - setup met
     -
     - -20.2 (slow), -15.7 (fast)
     - 0
     - not judged
     -
     - Top level on the routed partition's views
   * - signoff-top-2
     - tsched_top
     - 40616ea
     - signoff, complete
     - +32.5
     - 0
     - -20.2 (slow), -15.7 (fast)
     - 0
     - 0 (279 of 1,392 windows)
     -
     - Top-level sign-off and the power grid above the partitions
   * - eco-part-1
     - tsched_part
     - b79e44f
     - repair on the routed database, GDS, views
     - -5.3 (extracted)
     - -10.3
     - +9.9
     - 0
     - 0
     - 5,719 (48%)
     - Partition repair on the routed database
   * - signoff-part-4
     - tsched_part
     - b79e44f
     - signoff, complete (OPEN)
     - -7.6
     - -15.0
     - +9.9
     - 0
     - 0 (36 of 168 windows)
     -
     - Partition repair on the routed database
   * - eco-top-1
     - tsched_top
     - bd3d3e4
     - repair on the routed database, GDS
     - +11.7 (extracted)
     - 0
     - -16.5 (extracted)
     - 0
     - 0
     - 76,292 (57%)
     - Top-level repair on the routed database
   * - route-part-6
     - tsched_part
     - 4ed1a9a
     - routed, from a clean build folder
     - -6.8 (extracted)
     - -17.1
     - +7.6 (extracted)
     - 0
     - 0
     - 6,915 (48%)
     - Partition repair in two rounds
   * - eco-part-2
     - tsched_part
     - 02e23d1
     - repair in two rounds; the second round's routing left 120 violations
     - -1.7 (first round, extracted)
     - -3.1
     - +9.9
     - 0
     - 120 (second round, not used)
     - 6,918 (48%)
     - Partition repair in two rounds
   * - signoff-part-5
     - tsched_part
     - 02e23d1
     - signoff of the first repair round, complete (OPEN)
     - -3.7
     - -7.1
     - +9.9
     - 0
     - 0
     -
     - Partition repair in two rounds
   * - eco-part-3
     - tsched_part
     - 9480a3f
     - first repair round and threshold swap of 8 cells, GDS, views
     - +4.6 (extracted)
     - 0
     - +8.6
     - 0
     - 0
     - 6,918 (48%)
     - Partition repair in two rounds
   * - signoff-part-6
     - tsched_part
     - 9480a3f
     - signoff, complete (OPEN on mutants only)
     - +2.6
     - 0
     - +8.6
     - 0
     - 0
     -
     - Partition repair in two rounds
   * - place-top-8
     - tsched_top
     - 0bce53f
     - placement on the partition's clock-tree views
     - -27.6 (``scan_out``)
     - -27.6
     - -4.6
     - not run
     - not run
     - 75,748 (56%)
     - Top-level clock trunk and the denser upper grid
   * - cts-top-2
     - tsched_top
     - 0bce53f
     - clock trunk and tree, on the partition's routed views
     - +9.3
     - 0
     - -4.3
     - not run
     - not run
     - 76,216 (57%)
     - Top-level clock trunk and the denser upper grid
   * - route-top-3
     - tsched_top
     - 0bce53f
     - global route, then stopped in detailed routing (out of memory)
     - -15.1 (global route)
     - -15.1
     - -6.7
     - 0
     - 17,179 after the first iteration
     -
     - Top-level clock trunk and the denser upper grid
   * - place-top-9
     - tsched_top
     - e58af1c
     - placement on the partition's final views
     - +74.7
     - 0
     - -6.0
     - not run
     - not run
     - 75,747 (56%)
     - Top-level clock trunk on routed wires
   * - cts-top-3
     - tsched_top
     - e58af1c
     - trunk of 150 um spans and tree
     - +5.0
     - 0
     - -5.2
     - not run
     - not run
     - 76,224 (57%)
     - Top-level clock trunk on routed wires
   * - route-top-4
     - tsched_top
     - e58af1c
     - routed (stopped in its repair on the trunk's imbalance)
     - +1.1 (global route)
     - 0
     - -21.6 (global route); -25.1 extracted at u_port2 and u_port3
     - 0
     - 0 after 8 iterations (58.6 min)
     - 76,238 (57%)
     - Top-level clock trunk on routed wires
   * - cts-top-4
     - tsched_top
     - e6c229c
     - trunk of 75 um spans on wide wires
     - +3.3
     - 0
     - +8.9
     - not run
     - not run
     - 76,226 (57%)
     - Top-level clock trunk on routed wires
   * - route-top-5
     - tsched_top
     - e6c229c
     - stopped in detailed routing (Rect Only on the wide trunk)
     - +8.4 (global route)
     - 0
     - +3.9 (global route)
     - 0
     - 63 after 7 iterations
     - 76,226 (57%)
     - Top-level clock trunk on routed wires
   * - cts-top-5
     - tsched_top
     - 43eb214
     - trunk of 75 um spans
     - +2.6
     - 0
     - +0.5
     - not run
     - not run
     - 76,231 (57%)
     - Top-level clock trunk on routed wires
   * - route-top-6
     - tsched_top
     - 43eb214
     - routed
     - +2.9 (global route)
     - 0
     - -12.7 (global route)
     - 0
     - 0 after 6 iterations (46.4 min)
     - 76,243 (57%)
     - Top-level clock trunk on routed wires
   * - eco-top-2
     - tsched_top
     - 4e2e615
     - repair on extracted wires, threshold swap, GDS
     - +4.9 (flow, both corners)
     - 0
     - +0.4 (flow); -9.1 signoff
     - 0
     - 0
     - 76,256 (57%)
     - Top-level clock trunk on routed wires
   * - signoff-top-3
     - tsched_top
     - 4e2e615
     - signoff run: OPEN on ir, slack, clocks, electrical, levels
     - +28.5
     - 0
     - -9.1 (fast)
     - 0
     - pass
     - 76,256 (57%)
     - Top-level clock trunk on routed wires
   * - eco-part-eco-1
     - tsched_part_eco
     - 4d7a2f8
     - ECO layout stage on eco-part-3: 378 cells added, 0 moved
     - -143.1
     - -2,882
     - +58.9 (new paths)
     - 0
     - 0 after 5 iterations
     -
     - Burst-allowance ECO on the routed partition
   * - signoff-part-eco-1
     - tsched_part_eco
     - 4d7a2f8
     - signoff run: FAIL on slack, frozen (configuration), record
     - -143.1
     - -2,882
     - pass
     - 0
     - pass
     -
     - Burst-allowance ECO on the routed partition
   * - views-part-7
     - tsched_part
     - 3f2175c
     - views of eco-part-3 timed on the extracted wires: port registers 254.3 ps slow, 154.8 fast
     -
     -
     -
     -
     -
     -
     - Top-level clock on wired partition views
   * - cts-top-6
     - tsched_top
     - 3f2175c
     - clock tree on the wired views: seven register-tree pads (route-top-7 on it stopped)
     - -9.3
     - -36.0
     - +3.0
     -
     -
     - 76,210 (57%)
     - Top-level clock on wired partition views
   * - cts-top-7
     - tsched_top
     - 93944a0
     - clock tree with the registers' tree from the trunk's spine: two pads
     - +1.5
     - 0.0
     - +7.9
     -
     -
     -
     - Top-level clock on wired partition views
   * - route-top-8
     - tsched_top
     - 93944a0
     - routed, 3,918 s at 8 threads
     - +4.9 (global route)
     - 0.0
     - -3.5 (global route)
     - 0
     - 0 after 6 iterations
     -
     - Top-level clock on wired partition views
   * - eco-top-3 to eco-top-6
     - tsched_top
     - 1a7200a to eafc322
     - repair on route-top-8: detailed routing stopped at 1,319, 1,174, 367 and 297 violations
     -
     -
     -
     -
     - not clean
     -
     - Top-level clock on wired partition views
   * - signoff-top-4
     - tsched_top
     - 2f5d57d
     - signoff run on route-top-8 without the repair: OPEN (ir, slack, clocks, electrical, levels)
     - +10.2
     -
     - -18.0 (12 endpoints)
     - 0
     - pass
     -
     - Top-level clock on wired partition views
   * - flat-top-4
     - both
     - 2f5d57d
     - make check-flat-timing on route-top-8 without the repair: FAIL
     - -5.9
     - -178.4
     - -18.0
     -
     -
     -
     - Top-level clock on wired partition views
   * - eco-part-eco-5
     - tsched_part_eco
     - 67b686a
     - ECO layout stage: 372 cells added, 0 moved, 294 removed
     - +19.2 (new paths)
     -
     - +54.4 (new paths)
     - 0
     - 0 after 3 iterations
     -
     - Burst-allowance ECO closed on setup, and its top
   * - signoff-part-eco-2
     - tsched_part_eco
     - 67b686a
     - signoff run: OPEN on mutants
     - +2.3
     -
     - +1.6
     - 0
     - pass
     -
     - Burst-allowance ECO closed on setup, and its top
   * - signoff-top-eco-1
     - tsched_top_eco
     - 2f5d57d
     - signoff run: FAIL on frozen and goals (the database is the base top's copy); open as the base top
     - +10.2
     -
     - -18.0 (12 endpoints)
     - 0
     - pass
     -
     - Burst-allowance ECO closed on setup, and its top
   * - handoff-1
     - both revisions
     - 2f5d57d
     - make handoff: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of each revision and level
     -
     -
     -
     -
     -
     -
     - Burst-allowance ECO closed on setup, and its top
   * - ir-top-grid-1
     - tsched_top
     - eb445fb
     - grid built again on route-top-8, ir check only: VDD 1.35%, VSS 1.50%
     -
     -
     -
     -
     -
     -
     - Denser top grid, and the top's repair routed whole
   * - eco-top-7
     - tsched_top
     - 2ba1986
     - repair on route-top-8, incremental route stuck at 1,174 violations
     -
     -
     - -0.44 (estimate)
     -
     - 1,174
     -
     - Denser top grid, and the top's repair routed whole
   * - signoff-part-7
     - tsched_part
     - bd548d4
     - signoff run on a new machine: OPEN on mutants, figures of signoff-part-6
     - +2.6
     -
     - +8.6
     - 0
     - pass
     -
     - Denser top grid, and the top's repair routed whole
   * - route-top-9
     - tsched_top
     - bd548d4
     - routed with the denser grid, 71.6 min
     - +4.9 (global route)
     -
     - -8.8 (global route)
     - 0
     - 0
     - 76,229
     - Denser top grid, and the top's repair routed whole
   * - eco-top-9
     - tsched_top
     - bd548d4
     - repair with the whole level routed again, 31.4 min
     -
     -
     -
     - 0
     - 0
     - 76,261
     - Denser top grid, and the top's repair routed whole
   * - signoff-top-5
     - tsched_top
     - bd548d4
     - signoff run: FAIL on three pending rows to remove; open slack and levels
     - -9.6
     -
     - -10.3 (15 endpoints)
     - 0
     - pass
     -
     - Denser top grid, and the top's repair routed whole
   * - release-1
     - both
     - 96112e9
     - make THREADS=8 signoff from a clean clone: every step ran; verdicts OPEN at all four levels
     -
     -
     -
     -
     -
     -
     - Release 1.0: make signoff from a clean checkout
   * - signoff-part-8
     - tsched_part
     - 96112e9
     - signoff run (release-1): OPEN on mutants only
     - +2.6
     -
     - +8.6
     - 0
     - pass
     -
     - Release 1.0: make signoff from a clean checkout
   * - signoff-part-eco-4
     - tsched_part_eco
     - 96112e9
     - signoff run (release-1): OPEN on mutants only; 372 cells added, 0 moved
     - +2.3
     -
     - +1.6
     - 0
     - pass
     -
     - Release 1.0: make signoff from a clean checkout
   * - route-top-10
     - tsched_top
     - 96112e9
     - routed, 69.8 min at 8 threads (did not repeat route-top-9)
     - +5.7 (global route)
     -
     - -3.9 (global route)
     - 0
     - 0
     -
     - Release 1.0: make signoff from a clean checkout
   * - eco-top-10
     - tsched_top
     - 96112e9
     - repair with the whole level routed again, stage 36.5 min
     - +9.1 (flow extraction)
     - 0.0
     - -6.8 (flow extraction)
     - 0
     - 0
     -
     - Release 1.0: make signoff from a clean checkout
   * - signoff-top-6
     - tsched_top
     - 96112e9
     - signoff run (release-1): OPEN on slack and levels
     - -5.9 (3 endpoints)
     -
     - -6.8 (9 endpoints)
     - 0
     - pass
     -
     - Release 1.0: make signoff from a clean checkout
   * - signoff-top-eco-3
     - tsched_top_eco
     - 96112e9
     - signoff run (release-1): OPEN on slack and levels; frozen passes
     - -5.9
     -
     - -6.8
     - 0
     - pass
     -
     - Release 1.0: make signoff from a clean checkout
   * - flat-top-10
     - tsched_top
     - 96112e9
     - make check-flat-timing on eco-top-10: fails
     - -3.9 (TNS -39.7)
     - -39.7
     - -6.8 (TNS -38.0)
     -
     -
     -
     - Release 1.0: make signoff from a clean checkout
   * - eco-top-11
     - tsched_top
     - 96112e9 flow, trial settings
     - second repair round on a copy of eco-top-10, routing only the changed nets: stopped at 132 violations
     -
     -
     -
     -
     - 132
     -
     - Release 1.0: make signoff from a clean checkout
   * - eco-top-12
     - tsched_top
     - 96112e9 flow, trial settings
     - second repair round on a copy of eco-top-10 with the whole level routed again: clean; signoff timing checks only (scratch configuration)
     - -0.7 (2 endpoints)
     -
     - +5.4
     - 0
     - 0
     -
     - Release 1.0: make signoff from a clean checkout
   * - eco-top-13
     - tsched_top
     - 961b9a7
     - two repair rounds with the midway trunk trim, the whole level routed again in each; stages 38.2 and 34.7 min
     - +10.8 (flow extraction)
     - 0.0
     - -2.9 (flow extraction)
     - 0
     - 0
     - -
     - Top repair on sign-off's port budgets and midway clock arrival
   * - signoff-top-7
     - tsched_top
     - 961b9a7
     - signoff run on eco-top-13: FAIL on clocks (3 pins 63.2 ps at TT), open on slack and levels
     - +8.4
     -
     - -4.4 (5 endpoints)
     - 0
     - pass
     - -
     - Top repair on sign-off's port budgets and midway clock arrival
   * - signoff-top-eco-4
     - tsched_top_eco
     - 961b9a7
     - signoff run on eco-top-13 with the ECO partition: as signoff-top-7; frozen passes
     - +8.4
     -
     - -4.4
     - 0
     - pass
     - -
     - Top repair on sign-off's port budgets and midway clock arrival
   * - flat-top-13
     - tsched_top
     - 961b9a7
     - make check-flat-timing on eco-top-13: fails (setup at the slow corner, hold and port registers at the fast)
     - -23.8
     - -13,538.8
     - -2.9 (TNS -8.8)
     -
     -
     - -
     - Top repair on sign-off's port budgets and midway clock arrival
   * - eco-top-14
     - tsched_top
     - 761d41a
     - threshold swap in three sessions on eco-top-13's second round, run by hand
     - +11.2 (flow extraction)
     - 0.0
     - -1.2 (flow, fast corner alone)
     - 0
     - 0
     - -
     - Top repair on sign-off's port budgets and midway clock arrival
   * - signoff-top-8
     - tsched_top
     - 761d41a
     - signoff run on eco-top-14: FAIL on clocks (3 pins 61.6 ps at TT), open on slack and levels
     - +12.4
     -
     - -1.2 (2 endpoints)
     - 0
     - pass
     - -
     - Top repair on sign-off's port budgets and midway clock arrival
   * - flat-top-14
     - tsched_top
     - 761d41a
     - make check-flat-timing on eco-top-14: the slow corner fails, the fast passes
     - -19.8
     - -13,391.2
     - +1.0
     -
     -
     - -
     - Top repair on sign-off's port budgets and midway clock arrival
   * - eco-top-15
     - tsched_top
     - e81765f
     - trial: second round, swap and finish on eco-top-13's first round, by hand at 6 threads
     - +9.4 (flow, after the swap)
     - 0.0
     - -1.6 (flow; -0.5 in the hold pass's session)
     - 0
     - 0
     - -
     - The top's last repair round: leaf split, SRAM lead, slow partition inputs and hold
   * - eco-top-16
     - tsched_top
     - baaa617
     - trial: second round with repeaters, swap and finish on eco-top-13's first round, by hand at 6 threads
     - +6.5 (flow)
     - 0.0
     - -0.8 (flow, fast corner alone)
     - 0
     - 0
     - -
     - The top's last repair round: leaf split, SRAM lead, slow partition inputs and hold
   * - signoff-top-9
     - tsched_top
     - baaa617
     - signoff run on eco-top-16: FAIL on the stale clocks row (clock slew 50.9 ps passes), open on slack and levels
     - +7.6
     -
     - -0.8 (1 endpoint)
     - 0
     - pass
     - -
     - The top's last repair round: leaf split, SRAM lead, slow partition inputs and hold
   * - flat-top-16
     - tsched_top
     - baaa617
     - make check-flat-timing on eco-top-16: the slow corner fails, the fast passes; SRAM leads 94.1 to 107.5 ps (slow)
     - -20.3
     - -15,044.0
     - +0.5
     -
     -
     - -
     - The top's last repair round: leaf split, SRAM lead, slow partition inputs and hold
   * - eco-top-17
     - tsched_top
     - 57efa32
     - trial: the swap's hold and setup sessions and finish on eco-top-16's clock balance, by hand at 6 threads
     - +5.7 (flow)
     - 0.0
     - +0.5 (flow, fast corner alone)
     - 0
     - 0
     - -
     - The top's last repair round: leaf split, SRAM lead, slow partition inputs and hold
   * - signoff-top-10
     - tsched_top
     - 57efa32
     - signoff run on eco-top-17, stopped by the out-of-memory killer after gatesim; setup and hold met, every group reached passes but the stale slack row; slack and clocks pass again with the new pending list (signoff-top-10c); drc, mutants and levels in signoff-top-10b
     - +6.7
     -
     - +0.5
     - 0
     - pass (signoff-top-10b)
     - -
     - The top's last repair round: leaf split, SRAM lead, slow partition inputs and hold
   * - clean-2
     - both
     - e81765f
     - make THREADS=8 signoff from a clean checkout; every stage ran, the partition as release-1 figure for figure
     - +11.5 (top)
     -
     - +0.9 (top)
     - 0
     - pass
     - -
     - The top's last repair round: leaf split, SRAM lead, slow partition inputs and hold
   * - signoff-part-9
     - tsched_part
     - e81765f
     - signoff run in clean-2: OPEN on mutants only
     - +2.6
     -
     - +8.6
     - 0
     - pass
     - -
     - The top's last repair round: leaf split, SRAM lead, slow partition inputs and hold
   * - signoff-part-eco-5
     - tsched_part_eco
     - e81765f
     - signoff run in clean-2: OPEN on mutants only
     - +2.3
     -
     - +1.6
     - 0
     - pass
     - -
     - The top's last repair round: leaf split, SRAM lead, slow partition inputs and hold
   * - signoff-top-11
     - tsched_top
     - e81765f
     - signoff run in clean-2: setup, hold and clocks met; FAIL on the commit's stale slack and clock rows, open on levels
     - +11.5
     -
     - +0.9
     - 0
     - pass
     - -
     - The top's last repair round: leaf split, SRAM lead, slow partition inputs and hold
   * - signoff-top-eco-5
     - tsched_top_eco
     - e81765f
     - signoff run in clean-2: setup and hold met; FAIL on the commit's stale slack and clock rows, open on levels
     - +11.5
     -
     - +0.9
     - 0
     - pass
     - -
     - The top's last repair round: leaf split, SRAM lead, slow partition inputs and hold
   * - flat-top-clean-2
     - tsched_top
     - e81765f
     - make check-flat-timing in clean-2: the slow corner fails, the fast passes; SRAM leads 87.3 to 105.5 ps (slow)
     - -19.3
     - -11,628.3
     - +2.2
     -
     -
     - -
     - The top's last repair round: leaf split, SRAM lead, slow partition inputs and hold
   * - clean-3
     - both
     - 991a523
     - make THREADS=8 signoff from a clean checkout on a new machine; 17 of 23 steps passed
     - 
     - 
     - 
     - 
     - 
     - -
     - Run clean-3: the current flow from a clean checkout, the swap guard's regression and the views' missing derates
   * - signoff-part-10
     - tsched_part
     - 991a523
     - signoff run in clean-3: FAIL on slack (swap guard regression), open on mutants
     - -0.5
     - 
     - +9.9
     - 0
     - pass
     - -
     - Run clean-3: the current flow from a clean checkout, the swap guard's regression and the views' missing derates
   * - signoff-part-eco-6
     - tsched_part_eco
     - 991a523
     - signoff run in clean-3: FAIL on slack, open on mutants
     - -0.8
     - 
     - +1.6
     - 0
     - pass
     - -
     - Run clean-3: the current flow from a clean checkout, the swap guard's regression and the views' missing derates
   * - signoff-top-12
     - tsched_top
     - 991a523
     - signoff run in clean-3: FAIL on one hold endpoint, open on levels; clocks pass (slew 56.6 ps, port skew 41.3 ps)
     - +4.8
     - 
     - -6.9
     - 0
     - pass
     - -
     - Run clean-3: the current flow from a clean checkout, the swap guard's regression and the views' missing derates
   * - signoff-top-eco-6
     - tsched_top_eco
     - 991a523
     - signoff run in clean-3: FAIL on the same hold endpoint, open on levels
     - +4.8
     - 
     - -6.9
     - 0
     - pass
     - -
     - Run clean-3: the current flow from a clean checkout, the swap guard's regression and the views' missing derates
   * - flat-top-clean-3
     - tsched_top
     - 991a523
     - make check-flat-timing in clean-3 (reference a partition register): both corners fail
     - -25.5
     - -19,637.7
     - -6.9
     - 
     - 
     - -
     - Run clean-3: the current flow from a clean checkout, the swap guard's regression and the views' missing derates
   * - flat-top-clean-3b
     - tsched_top
     - 26dc051
     - flat timing of clean-3's layout, budgets from the top level's registers: both corners fail on dep_ready
     - -17.4
     - -4,755.1
     - -8.5
     - 
     - 
     - -
     - Run clean-3: the current flow from a clean checkout, the swap guard's regression and the views' missing derates
   * - fix-1
     - tsched_part
     - c98baa7
     - partition and ECO partition rebuilt from the repair stage on a copy of clean-3's build
     - 
     - 
     - 
     - 
     - 
     - -
     - Run clean-3: the current flow from a clean checkout, the swap guard's regression and the views' missing derates
   * - signoff-part-11
     - tsched_part
     - c98baa7
     - signoff run in fix-1: OPEN on mutants only, release-1's figures
     - +2.6
     - 
     - +8.6
     - 0
     - pass
     - -
     - Run clean-3: the current flow from a clean checkout, the swap guard's regression and the views' missing derates
   * - signoff-part-eco-7
     - tsched_part_eco
     - c98baa7
     - signoff run in fix-1: OPEN on mutants only, clean-2's figures
     - +2.3
     - 
     - +1.6
     - 0
     - pass
     - -
     - Run clean-3: the current flow from a clean checkout, the swap guard's regression and the views' missing derates
   * - topdv
     - tsched_top
     - 14a11f0
     - clock tree stage on the derated views (fix-1's partition); stopped in routing
     - -34.5 (dep0_ready)
     - -136.4
     - +5.1
     - not run
     - not run
     - -
     - Port-ready fan-out tree and the top's hold round
   * - tree-1
     - tsched_part
     - c81b979
     - clock tree stage; tree, budgets 790 / -20 ps; stopped
     - -43.4
     - 
     - 
     - not run
     - not run
     - -
     - Port-ready fan-out tree and the top's hold round
   * - tree-2
     - tsched_part
     - 12a6f1d
     - final (not signed off); tree, budgets 790 / -20 ps
     - -23.4 (flow, after the swap)
     - 
     - 
     - 0
     - 0
     - -
     - Port-ready fan-out tree and the top's hold round
   * - tree-3
     - tsched_part
     - 66853eb
     - clock tree stage, as tree-2 with -10 ps; stopped
     - -5.3
     - -180.7
     - +7.8
     - not run
     - not run
     - -
     - Port-ready fan-out tree and the top's hold round
   * - hold-round trial
     - tsched_top
     - c81b979
     - third repair round on clean-3's routed top, flow extraction
     - +4.8
     - 0.0
     - +2.1 (fast)
     - -
     - 0
     - -
     - Port-ready fan-out tree and the top's hold round
   * - flat-tree-2
     - flat
     - 502f247 check
     - clean-3's top netlist with tree-2's partition
     - -10.5 (slow)
     - -1,154.4
     - -6.9 (fast; port-ready +16.7)
     - -
     - -
     - -
     - Port-ready fan-out tree and the top's hold round
   * - tree-4
     - tsched_part
     - 502f247
     - routed with FANOUT_TREES=1 and c98baa7's budgets, extracted before the repair round; stopped in that round
     - -1.1
     - -1.1
     - -3.5
     - 0
     - 0
     - -
     - Port-ready fan-out tree and the top's hold round
   * - check-1
     - tsched_part
     - 502f247
     - final, default flow (not signed off); the same netlist as fix-1
     - +4.6 (flow)
     - 
     - +8.6 (flow)
     - 0
     - 0
     - -
     - Port-ready fan-out tree and the top's hold round
   * - clean-4
     - tsched_part
     - 4d165ea
     - ``make THREADS=8 signoff`` from a clean checkout; stopped in the partition's repair round with DRT-1231 (three attempts)
     - -1.1 (routed, before the round)
     - -1.1
     - -3.5
     - 0
     - 0 (route); stopped in the round
     - 5,727.9 (cells)
     - Run clean-4: the port-ready tree by default, the partition's full reroute and the late sorter clock
   * - clean-4 full reroute
     - tsched_part
     - 7a7a26e
     - final, after the round's full reroute and the threshold swap; signoff-part-12 FAIL on setup
     - -2.1 (sign-off; flow -0.7)
     - -
     - +9.8
     - 0
     - 0
     - 5,727.9 (cells)
     - Run clean-4: the port-ready tree by default, the partition's full reroute and the late sorter clock
   * - clean-4 top
     - tsched_top
     - 7a7a26e
     - clock tree stage on clean-4's derated views; stopped during routing
     - -10.3 (``dep0_ready``)
     - -39.9
     - +8.0
     - not run
     - not run
     - -
     - Run clean-4: the port-ready tree by default, the partition's full reroute and the late sorter clock
   * - late-1
     - tsched_part
     - 9915ada's cts.tcl
     - clock tree stage on clean-4's placement, 4 threads, one buffer ahead of the sorter's clock gate
     - +2.2 (flow)
     - 0.0
     - +7.1
     - not run
     - not run
     - -
     - Run clean-4: the port-ready tree by default, the partition's full reroute and the late sorter clock
   * - late-2
     - tsched_part
     - 9915ada
     - final with the late sorter clock; signoff-part-13 OPEN on mutants only; the top on it read -39.5 ps on ``dep3_ready`` at its clock tree stage, so the late clock was taken out (a2f97db)
     - +13.8 (sign-off)
     - -
     - +7.9
     - 0
     - 0
     - 5,723.3 (cells)
     - Run clean-4: the port-ready tree by default, the partition's full reroute and the late sorter clock
   * - mean-1
     - tsched_top
     - b6fbd31
     - final on late-2's partition, trunk balanced to the partition's registers' mean; signoff-top-13 OPEN on hold -1.8 ps (``dep1_ready``) and levels; flat timing slow pass, fast hold -3.6 ps
     - +9.2 (sign-off)
     - -
     - -1.8
     - 0
     - 0
     - 4,575.2 (cells)
     - Run mean-1: the late sorter clock, with the top balanced to the partition's registers' mean
   * - part-750
     - tsched_part
     - a160a1d
     - routing's global stage with rst_n at 750 ps; 2,537 reset endpoints miss, stopped
     - -96.0
     - -54,882
     - +10.0
     - -
     - -
     - -
     - Run mend-1: the mended reset hole, late order and grant order, with rst_n at 500 ps
   * - mend-1
     - tsched_part
     - 1cd694a
     - final on the RTL of a160a1d, repair timed as sign-off times it; signoff-part-16 FAIL on goals alone (die 15,138 um^2)
     - +10.4 (sign-off)
     - -
     - +9.0
     - 0
     - 0
     - 5,722.5 (cells)
     - Run mend-1: the mended reset hole, late order and grant order, with rst_n at 500 ps
   * - mend-1 top-2
     - tsched_top
     - 1cd694a
     - clock tree stage on mend-1's partition; rst_n to the partitions' pins -72.1 to -121.7 ps; stopped in routing
     - -121.7
     - -357.9
     - -5.2
     - -
     - -
     - -
     - Run mend-1: the mended reset hole, late order and grant order, with rst_n at 500 ps
   * - core-1
     - tsched_part
     - f095c43
     - final on the specification's core (die 15,017 um^2) with the clock slew mend; signoff-part-18 SIGNOFF PASS
     - +8.8 (sign-off)
     - -
     - +6.1
     - 0
     - 0
     - 5,721.7 (cells)
     - Run core-1: the partition on the specification's core, and the top built again on it
   * - core-1 eco
     - tsched_part_eco
     - fadf392
     - ECO patch on core-1's mended partition, 381 cells added; signoff-part-eco-11 SIGNOFF PASS
     - +8.5 (sign-off)
     - -
     - +6.1
     - 0
     - 0
     - 5,737.3 (cells)
     - Run core-1: the partition on the specification's core, and the top built again on it
   * - core-1 top-3
     - tsched_top
     - f095c43
     - final with one repair round instead of two and no hold round; signoff-top-14 SIGNOFF FAIL (rst_n, slew, port skew, hold)
     - -76.8 (sign-off)
     - -228.5
     - -4.4
     - 0
     - 0
     - -
     - Run core-1: the partition on the specification's core, and the top built again on it
   * - late-1
     - tsched_part
     - ab8886b
     - final with the 9-bit late order count (49.5% at the start) and the clock gates' test enables from their own buffer; signoff-part-19 SIGNOFF PASS
     - +1.5 (sign-off)
     - -
     - +9.6
     - 0
     - 0
     - 6,116.2 (cells)
     - Run late-1: the late order count, with both levels built again on it
   * - late-1 eco
     - tsched_part_eco
     - 3f13d18
     - ECO patch on late-1's mended partition, 359 cells added, 244 removed; signoff-part-eco-12 SIGNOFF PASS
     - +0.6 (sign-off)
     - -
     - +7.6
     - 0
     - 0
     - 6,132.6 (cells)
     - Run late-1: the late order count, with both levels built again on it
   * - late-1 top
     - tsched_top
     - ab8886b
     - routed on late-1's partition; repair rounds running at the landing
     - -142.0 (global routing)
     - -16,816.9
     - +5.3
     - 0
     - 0
     - -
     - Run late-1: the late order count, with both levels built again on it
   * - keep-1
     - tsched_part
     - 97fe03e
     - final, built again from an empty build folder on late-1's inputs; signoff-part-20 SIGNOFF PASS with late-1's figures
     - +1.5 (sign-off)
     - -
     - +9.6
     - 0
     - 0
     - 6,116.2 (cells)
     - Run keep-1: the top's hold repair kept off the reset tree, on a new machine
   * - keep-1 eco
     - tsched_part_eco
     - 97fe03e
     - ECO patch on keep-1's mended partition, 359 cells added, 244 removed; signoff-part-eco-13 SIGNOFF PASS
     - +0.6 (sign-off)
     - -
     - +7.6
     - 0
     - 0
     - 6,132.6 (cells)
     - Run keep-1: the top's hold repair kept off the reset tree, on a new machine
   * - keep-1 top
     - tsched_top
     - 97fe03e
     - hold repair kept off rst_n's tree; routed; first repair round ended (flow timing on extracted wires), second stopped for the landing
     - -123.7 (round 1, extracted)
     - -2,223.9
     - +3.3
     - 0
     - 0
     - -
     - Run keep-1: the top's hold repair kept off the reset tree, on a new machine
   * - keep-1 top final
     - tsched_top
     - c131312
     - second round, threshold swap and fill; hold round left out (its routing left six violations); judge-top-keep1 (signoff --only)
     - -89.8 (sign-off)
     - -436.5
     - -2.8
     - 0
     - 0
     - -
     - Run keep-1: the top's hold repair kept off the reset tree, on a new machine
   * - signoff-top-15
     - tsched_top
     - c131312
     - keep-1's final top; SIGNOFF OPEN (slack and electrical, as listed); DRC, LVS, IR drop 1.53%, clocks, levels pass
     - -89.8 (sign-off)
     - -
     - -2.8
     - 0
     - 0
     - 4,628.9 (cells)
     - Run keep-1: the top's hold repair kept off the reset tree, on a new machine
   * - signoff-top-eco-9
     - tsched_top_eco
     - c131312
     - keep-1's ECO top; SIGNOFF OPEN (slack and electrical, as listed); frozen, DRC, LVS, IR drop 1.52%, levels pass; mutants 29 of 30
     - -89.5 (sign-off)
     - -
     - -3.0
     - 0
     - 0
     - -
     - Run keep-1: the top's hold repair kept off the reset tree, on a new machine

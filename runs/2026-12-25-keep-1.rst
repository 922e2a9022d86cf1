Run keep-1: the top's hold repair kept off the reset tree, on a new machine
===========================================================================

Session of 2026-12-25 (12:47 to the landing), on a machine that had been
replaced: its build folder started empty, so the partition, the ECO partition
and the top were built again from the committed files. At the top's global
routing in run late-1 the routing stage's hold repair had put a 131 ps delay
cell (HB4, slow corner) on the ``rst_n`` trunk right after its input buffer,
and the register block's bound registers and clock gates then missed setup by
up to 49.8 ps beside the partitions' ``rst_n`` pins (record "Run late-1: the
late order count, with both levels built again on it", Open at the top).

Cause and fix
-------------

The delay cell answered a fast-corner hold miss of about 14 ps at the reset
registers of port 3's queue (``u_xbar.g_port[3].u_queue``, tail and free
count), whose clock arrives about 56 ps after the input reference of 279 ps.
The repair put the cell where it met the miss with one cell, at the root of
the tree, where it delays all of the tree's endpoints; the first repair round
then added a second HB4 on the same net. ``flow/hold_keep.tcl`` (commit
a95311e) holds the nets of the buffer tree of each port that a level lists
(``hold_keep(ports)``, ``rst_n`` at the top, none at the partition) around
``repair_hold`` in the routing stage and in each repair round, so the repair
delays the endpoints that miss and not the tree.

A flow fault showed on the empty build folder: ``make tsched_part`` stopped
after the repair stage with "No rule to make target
build/tsched_part/5_mend.odb", since the mend stamp lists the repair's SPEF,
which no rule named (earlier build folders held the file from before the
stamp listed it). The SPEF now has an empty rule behind the repaired database
(commit 97fe03e). A grouped pattern target of database and SPEF was tried
first and made GNU make 4.4.1 run the whole repair again for the SPEF on the
next call, "due to: unknown reasons"; that try was stopped during its first
extraction and the backed-up logs of the repair were put back. The stop cost
about 20 minutes.

Runs
----

All partition runs are at 12 threads, the ECO partition's at 3 and the top's
at 10, as in run late-1.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - part-keep
     - a95311e (partition inputs as ab8886b)
     - ``make tsched_part THREADS=12`` on the empty build folder; after
       the stop at the mend stage, the same on 97fe03e from the mend
     - the same partition as late-1: tree stage, repair and mend as
       before (``gate_enable7798`` beside ``input399`` for the 21 clock
       gates' test enables); routed in 22.8 min, repair 23.9 min, mend
       14.7 min
   * - slack-part-keep
     - 97fe03e
     - ``signoff run signoff/tsched_part.toml --only slack``
     - pass: setup +1.5 ps, hold +9.6 ps, as signoff-part-19
   * - signoff-part-20
     - 97fe03e
     - ``signoff run signoff/tsched_part.toml -j 2 --record``, beside the
       top's routing and the ECO partition's
     - **SIGNOFF PASS**: setup +1.5 ps, hold +9.6 ps, power 39.6 mW,
       cell area 6,116.2 um^2, wire length 233,590 um; every figure in
       ``runs/signoff.csv`` as signoff-part-19 recorded it
   * - part-eco-keep
     - 97fe03e
     - ``make tsched_part_eco THREADS=3`` on the rebuilt mended partition
     - the same patch as late-1: 359 cells added, 0 moved, 244 removed,
       the same except list; the patch stage took 45.9 min
   * - signoff-part-eco-13
     - 97fe03e
     - ``signoff run signoff/tsched_part_eco.toml -j 2 --record``
     - **SIGNOFF PASS**: setup +0.6 ps, hold +7.6 ps, power 39.2 mW;
       every figure in ``runs/signoff.csv`` as signoff-part-eco-12
       recorded it
   * - top-keep
     - 97fe03e
     - ``make tsched_top THREADS=10 -o build/tsched_part/5_route.odb -o
       build/tsched_part/5_eco.odb`` from the floorplan
     - tree stage as late-1 (setup -130.9 ps, TNS -1,291.2 ps, hold
       +7.6 ps); global routing: the hold repair kept off 28 nets of
       ``rst_n``'s tree and inserted 107 hold buffers for 114 endpoints,
       setup -142.4 ps at ``u_port3/rst_n`` (TNS -6,300.8 ps against
       late-1's -16,816.9 ps), hold +5.3 ps; detailed routing 0
       violations, the stage 97.8 min beside both partition sign-offs;
       no delay cell on ``rst_n``'s tree (28 nets, 27 buffers); repair
       round 1 in 58.5 min from -114.4 ps at ``u_port3/rst_n`` (94
       endpoints), 283 cells added or resized, 79 hold buffers, routed
       with 0 violations; on its extracted wires setup -123.7 ps, hold
       +3.3 ps, TNS -2,223.9 ps; round 2 stopped after 38 minutes, in
       its detailed routing, to free the cores for the CI rehearsal
       before the landing
   * - ci-keep
     - 97fe03e
     - ``make ci THREADS=4`` on a clean clone with an empty HOME
     - passed (physical 7 passed, 0 failed) in 43 minutes, beside the
       top's first repair round
   * - ci-keep2
     - 9f4e988
     - CI rehearsal on a clean clone with an empty HOME (``.ci/run``, 14
       threads), with the top's second round stopped
     - passed in about 17 minutes (physical 7 passed, 0 failed)

A first try of top-keep in the session before this one, on late-1's build
folder, reached the same global-routing figures and was stopped in detailed
routing when that machine was shut down.

Open at the top
---------------

The hold repair no longer touches ``rst_n``'s tree, but the top still
misses on ``rst_n``, and at more endpoints than the partitions' pins. A
scratch timing session on round 1's database and extracted wires (slow
corner, the flow's own constraints and views) lists 99 setup endpoints
under zero: the four partitions' ``rst_n`` pins (-123.4, -118.5, -112.4 and
-52.5 ps at ``u_port1``, ``u_port0``, ``u_port3`` and ``u_port2``), 91
registers and clock gates of the register block reset by ``rst_n``
(``enqueue_count`` 35, ``departure_count`` 43, ``saturation_count`` 3 and
the ``g_bound`` clock gates 12; worst -56.7 ps at ``enqueue_count[126]``),
and the port-ready inputs of ports 0 and 1 (-6.4 and -3.3 ps), which the
second round and the threshold swap have mended in earlier runs.

The register block's paths cross a BUFx2 that the routing stage's setup
repair put on the trunk (``rebuffer12322``): it sits beside ``place8020``,
98 um south of ``input119``, which now drives the long wire to it alone, and
it adds 74.7 ps (its input wire included) ahead of the whole southern half
of the tree::

     1    2.5   16.2    4.2 1058.1 v rst_n (in)
     3   18.8   10.2   18.1 1076.1 v input119/Y (BUFx12f_ASAP7_75t_SL)
     1    2.7   21.0   74.7 1150.9 v rebuffer12322/Y (BUFx2_ASAP7_75t_SL)
     2   23.3   16.6   21.7 1172.5 v place8020/Y (BUFx12f_ASAP7_75t_SL)
     2   16.4   16.6   54.3 1226.8 v place8019/Y (BUFx12f_ASAP7_75t_SL)
    ...
    86   69.4   21.5   31.4 1441.4 v place6804/Y (BUFx24_ASAP7_75t_SL)
     1    0.8   21.9  137.7 1579.1 v _38948_/Y (AND2x4_ASAP7_75t_SL)
                            1579.2   data arrival time
                      460.8 1571.8   clock network delay (propagated)
                             -56.7   slack (VIOLATED)

The capture clock of these registers arrives 93 ps before the 553.9 ps
reference from which the input's 500 ps budget counts, which leaves 464 ps
from the pin to these registers' inputs. The clock tree stage's
database has no such buffer (``input119`` drives ``place8020`` itself).

Trial at global routing
-----------------------

``runs/trials/keep1_route_gr.tcl`` runs the routing stage on the top's tree
stage database up to the end of its repairs on global-routing parasitics and
lists the setup endpoints under zero, with the setup repair kept off
``rst_n``'s tree as the hold repair is, or not. With the tree's nets held,
``repair_timing`` stopped with ``[ERROR ODB-0372] Attempt to disconnect iterm
_33863_/B of dont_touch net net8026`` (a pin swap on a load of a held net),
so the held trial also skips pin swaps. Both ran at 2 threads beside the
top's second round, from scratch copies of the script; the one without the
hold gave the routing stage's own figures at 10 threads exactly, and the
committed script with ``KEEP_SETUP=1`` gave the held trial's list of 43
endpoints again, line for line.

.. list-table::
   :header-rows: 1

   * - figure
     - as the flow runs (trial base)
     - setup repair kept off, no pin swaps
   * - worst setup
     - -142.4 ps (``u_port3/rst_n``)
     - -150.5 ps (``u_port3/rst_n``)
   * - TNS
     - -6,300.8 ps
     - -976.1 ps
   * - endpoints under zero
     - 278
     - 43
   * - of them in the register block
     - 247 (``g_bound`` gates -65.2 ps)
     - 23 (``g_bound`` gates -31.7 ps, counters -8.8 ps)
   * - port-ready inputs
     - -8.7 to -12.9 ps
     - -0.5 to -4.6 ps
   * - hold
     - +5.3 ps
     - +2.3 ps

Both keep the partitions' four ``rst_n`` pins (-71.8 to -150.5 ps held) and
port 1's enqueue channel (``back_arrival`` from ``enq1_valid``, -9.7 ps, the
same in both). Holding the tree is the better start for the repair rounds,
but the register block's clock gates still miss by about 30 ps, and the
partitions' pins need the change of architecture or budget that the README
lists. The trial skips pin swaps everywhere, so its figures mix both
changes; a flow change would hold the tree without taking pin swaps from
other paths.

Not run in this session: the top's second repair round to its end, its
threshold swap, hold round and fill, the ECO top, both top sign-offs, flat
timing, the bump map check and the hand-off views. A stopped top build
resumes at its second round (commit 0064bef).

Pictures: ``runs/pictures/tsched_top_keep1_routed.png``, the top after its
routing stage, drawn by ``scripts/layout_picture.py`` from
``5_route.odb``. The partitions are those of run late-1, whose picture the
README shows.

Second session: the top's repair to its end
-------------------------------------------

Session of 2026-12-25 (18:54 to the landing), on the same machine and build
folder. The top resumed at its second repair round (``make tsched_top
THREADS=10``, commit d422f47), which ran once whole; everything after it was
run on the flow of the commits named below, with the rounds and the
partition held by ``make -o``, since changes to ``flow/eco.tcl`` and the
Makefile's hold-round setting change the repair stamp that the rounds share
(rounds 1 and 2 run neither change).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - top-keep round 2
     - d422f47
     - ``make tsched_top THREADS=10 -o build/tsched_part/5_route.odb -o
       build/tsched_part/5_eco.odb``, resumed after round 1
     - 48.0 min: trunk trim (one pad ahead of ``u_port0/clk``, 68.9 ps
       from the registers' mean in all), SRAM trim (one pad), 70 block
       inputs over 250 ps given repeaters, 42 slew buffers, 123 setup
       endpoints (16 cells resized, 12 pin swaps), 10 hold buffers; the
       hold mend left ``u_port0/dep_ready`` (+3.1 ps hold, 7.1 ps setup)
       and ``u_port1/dep_ready`` (+3.9, 0.9); routed whole with 0
       violations; on its extracted wires setup -103.2 ps, hold -0.9 ps,
       TNS -515.6 ps, and three pins over 320 ps of slew
       (``wire13539/A`` 639.5 ps)
   * - top-keep swap
     - d422f47
     - the threshold swap's three sessions
     - clock balance 3 swaps; hold pass 5 cells back to LVT (the input
       buffers of ``dep0_ready`` and ``dep1_ready`` and three trunk
       buffers); setup pass: no LVT cell on the worst path; slew pass 12
       swaps; flow timing setup -88.9 ps (``u_port1/rst_n``), hold -2.6 ps,
       TNS -419.4 ps
   * - top-keep hold round
     - d422f47
     - the hold round (round 3): two hold buffers at
       ``u_port1/dep_ready`` (-2.6 ps) and ``u_port0/dep_ready`` (-2.4 ps)
     - stopped with FLW-0026: detailed routing (17.1 min) left six
       violations on M2: a short of ``net10`` (``input11``, the port-ready
       input buffer of port 0) with ``net215`` at (71.81, 3.31), and a
       short and end-of-line spacings of ``net7913`` (a scan-enable net of
       port 1's queue) with ``net7142`` and a flop of the queue at
       (239.4 to 243.4, 137.6 to 137.9); the round had 0 violations in its
       first pass
   * - top-keep hold round, slew mend
     - 1d8e59d
     - the hold round with repeaters on each pin over 320 ps on the
       round's extracted wires, and a second routing of the nets that the
       router's report names
     - 3 pins, 4 repeaters put on the line from each driver; the
       placement moved them up to 58.1 um out of ``u_port0``'s outline;
       routing left 121 violations (59 shorts on the first repeater's input
       net); stopped in the second routing
   * - top-keep hold round, retry
     - 15d19b1
     - the hold round with the slew mend taken out
     - six violations again, and six after routing the four named nets
       again; stopped in the third routing
   * - top-keep final
     - c131312
     - the hold round left out (``ECO_HOLD_ROUND_tsched_top ?= 0``); fill,
       GDS and DEF from the swap's database
     - finish 39 s
   * - judge-top-keep1
     - c131312
     - ``signoff run signoff/tsched_top.toml --only
       slack,electrical,clocks,levels -j 8``
     - setup -89.8 ps at ``u_port1/rst_n`` (19 of 17,192 endpoints,
       -436.5 ps in all; ``u_port3`` -85.5, ``u_port0`` -73.5, ``u_port2``
       -23.4, the register block -19.9 ps at ``departure_count[56]``),
       hold -2.8 ps at ``u_port1/dep_ready`` (2 endpoints, func and
       shift), slew: the three pins above (fail); clocks and levels pass
   * - top-eco-keep
     - c131312
     - the ECO top's database and merged GDS, run by hand as
       ``scripts/eco_layout.mk`` runs them (``make tsched_top_eco`` began
       the top's threshold swap again and was stopped before it wrote
       anything)
     - database and GDS written
   * - bumps-keep
     - c131312
     - ``make check-bumps`` on the final top
     - pass
   * - ci-keep3
     - 15d19b1
     - CI rehearsal (``.ci/run``, 14 threads, clean clone, empty HOME),
       beside the hold round
     - passed in about 16 minutes (physical 7 passed, 0 failed)
   * - signoff-top-15
     - c131312
     - ``signoff run signoff/tsched_top.toml -j 8 --record``
     - **SIGNOFF OPEN** (open: slack, electrical; 27 passed): setup
       -89.8 ps, hold -2.8 ps, slew 639.5 ps at ``wire13539/A``, each as
       listed; IR drop 1.53%, clock slew 49.3 ps, port skew 38.0 ps,
       power 227.9 mW, 180,518 cells over both levels, mutants 30 of 30 and
       20 of 20, DRC (0 violations on 279 of 1,392 windows), LVS,
       equivalence, gate simulation, clocks, crossings and levels pass;
       41.5 min at 8 jobs beside the ECO top's runs
   * - signoff-top-eco-8
     - c131312
     - ``signoff run signoff/tsched_top_eco.toml -j 5 --record``
     - stopped: power and ir ended with ERROR, since the ECO top's
       configuration reads the ECO partition's report from
       ``build/signoff/tsched_part_eco/report.json``, where ``make
       signoff`` writes it, and this build's ECO partition sign-off had
       gone to ``signoff-part-eco-13``; that folder is now linked there
       in the build folder (not committed)
   * - signoff-top-eco-9
     - c131312
     - ``signoff run signoff/tsched_top_eco.toml -j 5 --record``, with
       the ECO partition's report linked where the configuration reads it
     - **SIGNOFF OPEN** (open: slack, electrical; 28 passed): setup
       -89.5 ps on ``rst_n`` (19 endpoints), hold -3.0 ps at
       ``u_port1/dep_ready``, the three slew misses; IR drop 1.52%, clock
       slew 49.3 ps, port skew 38.0 ps, power 226.4 mW, frozen (0
       changes), DRC, LVS, equivalence, gate simulation and levels pass;
       mutants 29 of 30 and 20 of 20: survivor
       ``u_port3.u_elig.take_arrival[17]`` held at 1 in the burst
       allowance's arrival compare (``take_less``), with no test added
       for it in this run; 61 min at 5 jobs
   * - ci-keep4
     - a02b7f2
     - CI rehearsal (``.ci/run``, 14 threads, clean clone, empty HOME),
       beside the ECO top's sign-off
     - passed in about 15 minutes (physical 7 passed, 0 failed)
   * - flat-keep
     - c131312
     - ``make THREADS=2 check-flat-timing`` on the final levels
     - fails: slow corner setup -99.7 ps from ``rst_n`` into
       ``u_port3``'s validity counts (TNS -104,308.7 ps over the
       partitions' reset endpoints), hold +5.3 ps, port-ready setup 18.9
       to 21.2 ps; fast corner hold -4.9 ps from ``dep1_ready`` into
       ``u_port1``'s deadline sorter (``dep0_ready`` -3.2 ps, ports 2
       and 3 +4.5 and +4.6 ps), setup +65.3 ps
   * - handoff-keep
     - c131312
     - ``make handoff THREADS=2`` with the four final databases held by
       ``-o``
     - views of both revisions written
   * - eco-room-keep
     - c131312
     - ``make check-eco-room`` on keep-1's partition
     - pass: 102.0 ps, 306.1 um^2, as late-1

The slew misses are wire-bound. On round 2's database and extracted wires a
scratch session gave the three drivers (``wire13797`` to ``wire13799``,
BUFx2 in the 5 um strip between the die's west edge and ``u_port0``) BUFx12f
cells: the edges went from 639.5, 437.5 and 395.8 ps to 529.5, 355.6 and
329.8 ps; a BUFx24 on the worst left 520.4 ps. That net carries 45.6 fF of
wire to one load 140 um east, at ``u_port1``'s scan inputs. The first repair
round's buffering of ``scan_in[9]`` to ``[11]`` put these drivers there, and
the repair's slew pass judges the nets by their placement estimate. A fix
places the repeaters along the nets' routes, or keeps the first round's
buffers of the west-edge inputs out of that strip.

The second setup trial of the routing stage (``KEEP_SETUP=2`` in
``runs/trials/keep1_route_gr.tcl``: the held repair without pin swaps, then
a repair with the tree free to sizing and pin swaps alone), at 4 threads
beside round 2, ends with 42 setup endpoints under zero (22 in the register
block) and TNS -972.3 ps, against 43, 23 and -976.1 ps without the second
pass, with the same worst paths (``u_port3/rst_n`` -150.5 ps, ``g_bound``
gates -31.7 ps). Pin swaps elsewhere gain almost nothing there, so holding
the tree in the setup repair and skipping pin swaps would serve the flow.

Pictures: ``runs/pictures/tsched_top_keep1_final.png``, the final top, drawn
by ``scripts/layout_picture.py`` from ``6_final.odb``.

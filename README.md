# Torrent-SCHED

Torrent-SCHED is the egress scheduler of four 400GbE ports in a deterministic-networking router. The traffic
manager presents the head packet of each active flow on one of four enqueue channels. Each packet gets an
eligible time from its flow's rate regulator and a deadline from its delay class, waits in an eligibility
sorter until it is eligible, and then moves into a deadline sorter that presents the earliest deadline of its
port on that port's departure interface, one departure per port per cycle. The block is built in ASAP7 at
900 MHz (1.111 ns at the SS corner, 0.63 V, 100 C) as a top level, `tsched_top`, with eight flow-table SRAMs, and
one hardened partition, `tsched_part`, placed four times with four flow-state SRAMs each.

![Routed top level (route-top-8): partitions (dark, south), flow-table SRAMs (dark, north), crossbar flops green, enqueue channel flops purple, register port flops cyan](runs/pictures/tsched_top_spine_routed.png)

## Status

The design is **not signed off** at either level, in either revision. Release 1.0 is not tagged: no
clean-checkout `make signoff` has been run on the current flow, which now builds and signs off both
revisions (about seven hours).

* Base partition: SIGNOFF OPEN on its five unreachable mutants only (signoff-part-6, RTL 0d45f20, flow
  9480a3f). Setup, hold, slew, clocks, IR drop, DRC, LVS, equivalence and gate-level simulation pass.
* Base top: SIGNOFF FAIL (signoff-top-5, commit bd548d4, route-top-9 with the repair stage eco-top-9,
  which now routes clean by routing the whole level again). Slew, clock slew, IR drop (denser M8 and M9
  straps), DRC, LVS, routing, equivalence, bench, gate-level simulation, mutants and power pass; the FAIL
  is sign-off asking to remove the pending rows of slew, clocks and IR, which the project's commit after
  that run removed. Open: setup -9.6 ps at 3 endpoints (`dep1_ready` into `u_port1`), hold -10.3 ps at
  15 endpoints at the fast corner (`channel_rate` into the port queues' payload), and the partition's open
  report. The project's flat timing fails (setup -12.7 ps, hold -10.3 ps; port registers -44 to -5 ps
  from the top's mean). The same database without the repair (run signoff-top-5u) read IR, routing and
  DRC as passing but kept the slew and `aclk` hold misses of signoff-top-4.
* ECO partition: SIGNOFF OPEN on mutants only (signoff-part-eco-2, commit 67b686a): setup +2.3 ps (the
  base's `dep_ready` path; the ECO's own paths +19.2 ps), hold +1.6 ps, 372 cells added and none moved
  (goal 400), frozen check, DRC and LVS pass.
* ECO top: SIGNOFF FAIL (signoff-top-eco-1, commit 2f5d57d). `make tsched_top_eco` copies the base top's
  database byte for byte and merges the ECO partition's layout into its GDS, so the frozen check stops
  ("frozen.start is the final layout itself") and the ECO goals have no cell counts; the stage must
  write the top's database with the ECO partition's abstract. DRC, LVS, routing, equivalence, gate-level
  simulation and power pass; the rest carries the base top's open items.

The partition views were written without the partition's wires until this session (the extraction was
never read back), so the top's trunk was balanced to 190.2 ps of partition latency where the partition
takes 254.3 ps. Fixed in commit 3f2175c: the partitions' port registers now sit -33 to +11 ps from the
top's mean in flat timing, against +15 to +70 ps before (record "Top-level clock on wired partition
views").

The RTL is frozen at commit 0d45f20: from there, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

The base partition's figures come from runs eco-part-3 and signoff-part-6, which eco-part-4 and
signoff-part-7 repeated to the last digit on a new machine from commit bd548d4; the base top's from
route-top-9, eco-top-9, signoff-top-5 and `make check-flat-timing` on those databases (commit bd548d4,
by `make THREADS=8 signoff` from an empty build folder, stopped before its end; record "Denser top grid,
and the top's repair routed whole"); the ECO
revision's from eco-part-eco-5, signoff-part-eco-2 and signoff-top-eco-1 (commit 2f5d57d). Timing from `signoff` is on
extracted parasitics, at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold.
`runs/signoff.csv` holds the recorded rows of signoff-part-6, signoff-part-eco-2, signoff-top-4 and
signoff-top-eco-1.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| testbench runs on the RTL | all pass | 12 of 12 at both levels | 12 of 12 at both levels | signoff bench, `make check-eco-revisions` |
| sustained departures per port | 1,000 per 1,000 cycles | 1,000 | 1,000 | bench workload |
| enqueue to insertion without contention | at most 11 cycles | 9 | 9 | bench workload |
| coverage of lines and branches | 90% | top 99.7% and 99.5%, partition 100% and 100% | pass | signoff coverage |
| mutants caught, all and control | 85% and 70% | top 100% and 100%; partition 83.3% (open) and 100% | partition 83.3% (open) and 95% | signoff mutants |
| partition setup, slow corner | 0 ps or better | +2.6 ps (`dep_ready`) | +2.3 ps (`dep_ready`); ECO paths +19.2 ps | signoff-part-6, signoff-part-eco-2 |
| partition hold, fast corner | 0 ps or better | +8.6 ps | +1.6 ps | signoff-part-6, signoff-part-eco-2 |
| partition IR drop | 1% | 0.90% | 0.90% | signoff-part-6, signoff-part-eco-2 |
| partition DRC, LVS, equivalence, clocks | clean | pass | pass | signoff-part-6, signoff-part-eco-2 |
| ECO cells added and moved per partition | at most 400 | | 372 added, 0 moved, 294 base cells removed | signoff-part-eco-2 goals |
| top setup and hold, partitions by their views | 0 ps or better | setup -9.6 ps at 3 endpoints, hold -10.3 ps at 15 (open, signoff-top-5); before the repair +10.2 and -18.0 (signoff-top-4) | the same hold misses (open) | signoff-top-4, signoff-top-eco-1 |
| top slew | Liberty's 320 ps | pass | frozen top | signoff-top-5 |
| top IR drop, from bumps | 2% | pass (denser M8 and M9 straps; VDD 1.35%, VSS 1.50% in ir-top-grid-1) | frozen top | signoff-top-5 |
| top clock slew at the pins, typical | 60 ps | pass | frozen top | signoff-top-5 |
| top port skew of its port registers | 55.6 ps | 50.4 ps, pass | frozen top | signoff-top-4 |
| flat timing across the hierarchy | setup and hold met | setup -12.7 ps, hold -10.3 ps (open) | not run | `make check-flat-timing` on eco-top-9 |
| departure and port-ready registers against the top's mean clock | within 30 ps | -44.2 to -5.1 ps (open) | not run | `make check-flat-timing` on eco-top-9 |
| flow-state SRAM to eligible time | 80 ps for the ECO | +87.1 ps | +115.1 ps | `make check-eco-room`, eco-part-eco-5 |
| SLVT share | at most 25% | partition 6.1%, top 0.7% (eco-top-2) | not measured | `make check-layout-figures` |
| scan chains | at most 1,000 flops | partition 6 of 884 to 887, top 6 of 844 and 92 on `aclk` | the same chains; shift check passes on eco-part-eco-5's netlists (6 and 31 chains) | `make check-scan-*` |
| four-state reset | no control output unknown | none unknown in 4 runs | none unknown on the ECO RTL and on the ECO partition's netlist (eco-part-eco-1) | `make check-xprop`, `check-xprop-eco` |
| power | | partition 38.75 mW, top with its partitions 224.5 mW | partition 38.41 mW | signoff power |
| top detailed routing | | 71.6 min at 8 threads, 0 violations (route-top-9); the repair's full reroute 31.4 min, 0 violations (eco-top-9) | | route-top-9, eco-top-9 |

### Open items

* The top's repair (`make tsched_top-eco`) now routes clean (eco-top-9): after the repair it destroys
  every signal wire and routes the whole level again on its guides (0 violations, 31.4 min at 8 threads),
  where the incremental route stopped at 297 to 1,319 violations in the full rows over the partitions'
  north edge. It leaves setup -9.6 ps on `dep1_ready` and hold -10.3 ps on `channel_rate` into the port
  queues, and the partitions' port registers 15 to 30 ps early against the top's own registers, whose mean
  latency rose to 534.4 ps; a second repair round on extracted wires and the cause of the shift are next.
* mutant 102 of the ECO revision is argued unreachable in `signoff/pending`.
* Five mutants in the partition survive in both revisions, one more than the bar allows; one more control
  mutant (102) survives in the ECO revision. `signoff/pending` gives the arguments.
* The four gates that drive `port_payload` into `u_port0` sit about 200 um from the partition's pins.
* The design review's cases V1 (late order aliasing) and V3 (grant order) need RTL changes; their directed
  benches fail (`make check-review`).
* `make handoff` wrote the views of both revisions and both levels from the databases above (the base top
  without its repair stage); they carry the open items of those databases.
* Cell counts are above the plan: the partition has 37,339 logic cells against about 28,000.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench, the four-state monitor, the SRAM and clock-gate models |
| `model/`, `tests/` | the Python reference model, the generator of the bench's case files, the cases and the fault scripts |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, repair, finishing and view scripts, with each level's settings (`LEVEL.cfg.tcl` up to placement, `LEVEL.closure.tcl` after, `LEVEL.eco.tcl` for the repair on the routed database) |
| `scripts/` | the project's own checks, the bump map, the layout picture, and the CI and sign-off sequences |
| `signoff/` | sign-off configurations, the locked limits, the bump map and the list of open items (`pending`) |
| `doc/` | the specification, the interface, the design review table and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied here.

## Commands

| command | what it does |
|---|---|
| `make ci` | the landing checks that CI runs, in three groups side by side: `signoff run --only lock,design,bench,coverage,mutants` at each level, and the four-state check, the partition through placement with its checks, `signoff run --early` on both levels, the floorplan and scan target check (also on a damaged copy, which must fail), and the ECO revision check |
| `make signoff` | every level from a clean checkout to GDS and views, the bump map check, a full `signoff run` of each level, and the project's checks below |
| `make tsched_part`, `make tsched_top` | one level to GDS; the partition's LEF and slow, typical and fast Liberty are written each in its own session (`build/tsched_part/views/`) |
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-route`, `LEVEL-eco` | one level up to a stage; a stage reruns only when the content of its inputs or its settings change; `eco` repairs slew, setup, hold and slow clock edges on the extracted routed database, routes what changed, and swaps the worst setup paths to SLVT (`ECO_ROUNDS=2` adds a second repair round) |
| `make check-xprop` | four-state Icarus simulation of the RTL in which no control output may be unknown after reset, then the same on two copies with a register left out of reset, which must fail |
| `make check-scan-tsched_part`, `check-scan-tsched_top`, `check-scan-damaged` | shifts patterns through every scan chain of a level's final netlist (the top with the partition linked in), and through a copy with a cut chain, which must fail |
| `make check-flat-timing`, `check-flat-timing-faults` | flat timing of both levels' final netlists with each instance's SPEF at the slow and fast corners, with the departure and port-ready paths; then on a missing SPEF and a shortened period, which must fail |
| `make check-layout-figures` | SLVT share, utilization and channel widths of each level, then a damaged copy, which must fail |
| `make check-floorplan` | the floorplan and scan target check of the placed levels, then a damaged copy, which must fail |
| `make check-eco-room` | the setup slack out of the partition's flow-state SRAMs and the free rows beside them, which must be at least 80 ps and 60 um^2 for the ECO |
| `make check-review` | the directed benches of the design review; those of open cases fail until their fix is made |
| `make LEVEL-unrepaired` | takes a level's routed database as its repaired one, without the repair stage, and extracts it; `make LEVEL` then finishes it |
| `make check-scan-tsched_part_eco`, `check-scan-tsched_top_eco` | the scan shift check on the ECO revision's netlists |
| `make check-xprop-eco` | four-state simulation of the ECO RTL with its bench, and of the ECO partition's netlist in the RTL top on the kit's cell models, each also on a damaged copy, which must fail |
| `make tsched_top_eco` | the ECO revision's top: the frozen base top, with its GDS merged again with the ECO partition's |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of each revision and level, in `build/handoff/` |
| `make tsched_part_eco` | the ECO revision's partition: synthesis of the patched RTL with its new gates mapped apart, the patch built into the base's routed database (`build/tsched_part/5_eco.odb`) with every base cell locked, routing of what changed, GDS and views (`build/tsched_part_eco/`); its detailed routing needs about 15 GB |
| `make eco-rtl`, `check-eco-revisions` | the ECO revision's RTL and bench, patched in a copy (`build/eco`); each revision's bench on each revision's RTL, where the crossed pairs must fail |

The test command is `make ci`; CI runs it at 14 threads. Set `THREADS` to pin the thread count
of every tool (default 4). `make signoff` builds and signs off both revisions, with the ECO partition built beside the base top; it has not yet been run whole, and took about seven hours for the base alone before the trunk. The top's detailed routing needs about 23 GB of memory (65 minutes at 8 threads in route-top-8), the ECO partition's about 15 GB. `build/` may be a link to a
cache folder; every result rebuilds from the committed files.

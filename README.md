# Torrent-SCHED

Torrent-SCHED is the egress scheduler of four 400GbE ports in a deterministic-networking router. The traffic
manager presents the head packet of each active flow on one of four enqueue channels. Each packet gets an
eligible time from its flow's rate regulator and a deadline from its delay class, waits in an eligibility
sorter until it is eligible, and then moves into a deadline sorter that presents the earliest deadline of its
port on that port's departure interface, one departure per port per cycle. The block is built in ASAP7 at
900 MHz (1.111 ns at the SS corner, 0.63 V, 100 C) as a top level, `tsched_top`, with eight flow-table SRAMs, and
one hardened partition, `tsched_part`, placed four times with four flow-state SRAMs each.

![Routed top level of release 1.0 (release-1): partitions (dark, south), flow-table SRAMs (dark, north), crossbar flops green, enqueue channel flops purple, register port flops cyan](runs/pictures/tsched_top_v1.png)

## Status

The design is **not signed off** at either level, in either revision. Every level of both revisions is
routed clean and has a complete sign-off run, and every miss is on the pending list (`signoff/pending`),
so each verdict is SIGNOFF OPEN, not PASS.

Release 1.0 is commit **96112e9**, tagged `v1.0`. Its clean-checkout `make THREADS=8 signoff` (run
release-1, record "Release 1.0: make signoff from a clean checkout") gave every figure below unless a row
names another run. Later commits change documents, the run table and the optional second repair round
(`ECO_ROUNDS=2`, off by default), not the released flow's results.

* Base partition: SIGNOFF OPEN on the mutants row only (signoff-part-8: 25 of 30 caught, 26 needed).
  Setup +2.6 ps, hold +8.6 ps; slew, clocks, IR drop, DRC, LVS, equivalence and gate-level simulation pass.
  The same figures to the last digit as signoff-part-6 and signoff-part-7.
* Base top: SIGNOFF OPEN (signoff-top-6, route-top-10 with its repair eco-top-10): setup -5.9 ps at 3
  endpoints (`dep0_ready` into `u_port0`), hold -6.8 ps at 9 endpoints at the fast corner (`channel_rate`
  into the port queues' payload), and the partition's open report. Slew, clock slew, port skew, IR drop,
  DRC, LVS, routing, equivalence, bench, gate-level simulation, mutants and power pass. The project's flat
  timing fails (setup -3.9 ps, hold -6.8 ps; port registers -45.6 to -12.7 ps from the top's mean at the
  slow corner, against 30 ps).
* ECO partition: SIGNOFF OPEN on the mutants row only (signoff-part-eco-4): setup +2.3 ps, hold +1.6 ps,
  372 cells added and none moved (goal 400), frozen check, DRC and LVS pass.
* ECO top: SIGNOFF OPEN (signoff-top-eco-3): the frozen check passes (28 items) with no cell added or
  moved at the top; setup and hold misses are the base top's; the ECO partition's open report.

The RTL is frozen at commit 0d45f20: from there, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Timing from `signoff` is on extracted parasitics, at the slow corner (SS, 0.63 V, 100 C) for setup and at
the fast corner for hold. `runs/signoff.csv` holds the rows that release-1's four sign-off runs recorded
(`--record`).

| target | specification | base revision | ECO revision | source (release-1 unless named) |
|---|---|---|---|---|
| testbench runs on the RTL | all pass | 12 of 12 at both levels | 12 of 12 at both levels | signoff bench, `make check-eco-revisions` |
| sustained departures per port | 1,000 per 1,000 cycles | 1,000 | 1,000 | bench workload |
| enqueue to insertion without contention | at most 11 cycles | 9 | 9 | bench workload |
| coverage of lines and branches | 90% | top 100% and 100%, partition 100% and 100% | pass at both levels | signoff coverage |
| mutants caught, all and control | 85% and 70% | top 100% and 100%; partition 83.3% (open) and 100% | partition 83.3% (open) and 95% | signoff mutants |
| partition setup, slow corner | 0 ps or better | +2.6 ps (`dep_ready`) | +2.3 ps (`dep_ready`); ECO paths +19.2 ps | signoff-part-8, signoff-part-eco-4, the ECO stage |
| partition hold, fast corner | 0 ps or better | +8.6 ps | +1.6 ps | signoff-part-8, signoff-part-eco-4 |
| partition IR drop | 1% | VDD 0.90%, VSS 0.86% | pass | signoff-part-8, signoff-part-eco-4 |
| partition DRC, LVS, equivalence, clocks | clean | pass | pass | signoff-part-8, signoff-part-eco-4 |
| ECO cells added and moved per partition | at most 400 | | 372 added, 0 moved, 294 base cells removed | signoff-part-eco-4 goals, the ECO stage |
| top setup and hold, partitions by their views | 0 ps or better | setup -5.9 ps at 3 endpoints, hold -6.8 ps at 9 (open) | the same (open) | signoff-top-6, signoff-top-eco-3 |
| top slew | Liberty's 320 ps | pass (worst 308.4 ps) | frozen top, pass | signoff-top-6 |
| top IR drop, from bumps | 2% | VDD 1.35%, VSS 1.50% | frozen top, pass | signoff-top-6 |
| top clock slew at the pins, typical | 60 ps | 51.1 ps | frozen top, pass | signoff-top-6 |
| top port skew of its port registers | 55.6 ps | 49.6 ps | frozen top, pass | signoff-top-6 |
| flat timing across the hierarchy | setup and hold met | setup -3.9 ps, hold -6.8 ps (open) | not run | `make check-flat-timing` |
| departure and port-ready registers against the top's mean clock | within 30 ps | slow -45.6 to -12.7 ps (open), fast -13.5 to +18.4 ps | not run | `make check-flat-timing` |
| flow-state SRAM to eligible time | 80 ps for the ECO | +87.1 ps | +115.1 ps | `make check-eco-room`, the ECO stage |
| SLVT share | at most 25% | partition 6.1%, top 1.3% | not measured | `make check-layout-figures` |
| scan chains | at most 1,000 flops | the shift check passes at both levels | passes on both ECO netlists | `make check-scan-*` |
| four-state reset | no control output unknown | pass | pass on the ECO RTL and netlist | `make check-xprop`, `check-xprop-eco` |
| power | | partition 38.75 mW, top with its partitions 224.5 mW | partition 38.41 mW, top 223.1 mW | signoff power |
| top detailed routing | | 69.8 min at 8 threads, 0 violations (route-top-10); the repair's full reroute 0 violations (eco-top-10, stage 36.5 min) | frozen top | route-top-10, eco-top-10 |

### Open items

* Top setup -5.9 ps on `dep0_ready` into `u_port0`: the 720 ps port-ready budget counts from the late
  arrival of the budgets' reference register, and the partition captures at its early arrival with no
  reconvergence credit, so the 285 ps of trunk that both share costs its full derate spread; the same
  port's hold at the fast corner is within a few ps of zero, so a pad on the partition's clock moves the
  miss to hold. Record "Release 1.0: make signoff from a clean checkout".
* Top hold -6.8 ps at 9 endpoints (`channel_rate` into the port queues' payload): the repair's hold
  buffers were timed before the whole level was routed again. A second repair round on the extracted wires
  (the trim again and hold repair), tried on copies of release-1's database: routing only the changed nets
  stopped at 132 violations in the full rows over the partitions' north edge (eco-top-11); routing the
  whole level again routed clean and read hold +5.4 ps and setup -0.7 ps at 2 endpoints in sign-off's
  timing checks, with 7 pins 2.9 ps over the slew limit at the fast corner (eco-top-12, scratch
  configuration, no layout checks). `make ECO_ROUNDS=2` gives that round; the default stays one round
  until a full run confirms it.
* Flat timing: at the slow corner the partition view's noted latency (254.3 ps) puts the partitions 20
  to 30 ps later than the flat timer does, so the trunk trim balances against the wrong figure there.
* Five mutants in the partition survive in both revisions, one more than the bar allows; one more control
  mutant (102) survives in the ECO revision. `signoff/pending` gives the arguments.
* The top's routed result did not repeat route-top-9 at the same commit inputs and thread count (the
  partition did); cause not traced.
* The crossbar sits in one cluster in the middle of the strip rather than above each port's partition
  (class 2 of the closure issue); the four gates that drive `port_payload` into `u_port0` sit about 200 um
  from the partition's pins.
* The design review's cases V1 (late order aliasing) and V3 (grant order) need RTL changes; their directed
  benches fail (`make check-review`).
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
of every tool (default 4). `make signoff` builds and signs off both revisions, with the ECO partition built beside the base top; release-1 ran it whole in 4 h 30 min at 8 threads (16:31 to 21:01). The top's detailed routing needs about 23 GB of memory (70 minutes at 8 threads in route-top-10), the ECO partition's about 15 GB. `build/` may be a link to a
cache folder; every result rebuilds from the committed files.

# Torrent-SCHED

Torrent-SCHED is the egress scheduler of four 400GbE ports in a deterministic-networking router. The traffic
manager presents the head packet of each active flow on one of four enqueue channels. Each packet gets an
eligible time from its flow's rate regulator and a deadline from its delay class, waits in an eligibility
sorter until it is eligible, and then moves into a deadline sorter that presents the earliest deadline of its
port on that port's departure interface, one departure per port per cycle. The block is built in ASAP7 at
900 MHz (1.111 ns at the SS corner, 0.63 V, 100 C) as a top level, `tsched_top`, with eight flow-table SRAMs, and
one hardened partition, `tsched_part`, placed four times with four flow-state SRAMs each.

![Routed top level after its two repair rounds and threshold swap (eco-top-14): partitions (dark, south), flow-table SRAMs (dark, north), crossbar flops green, enqueue channel flops purple, register port flops cyan](runs/pictures/tsched_top_eco14.png)

## Status

The design is **not signed off** at either level, in either revision. No level is SIGNOFF PASS.

Release 1.0 is commit **96112e9**, tagged `v1.0`; its clean-checkout `make THREADS=8 signoff` (run release-1,
record "Release 1.0: make signoff from a clean checkout") gave the partitions' figures below. Since then the
top's repair has changed (commits 1f9a4c1, 961b9a7 and 761d41a, record "Top repair on sign-off's port budgets
and midway clock arrival"): it times the port budgets as sign-off does, trims the trunk on the midway clock
arrival that sign-off and the flat check measure, repairs in two rounds, and balances clocks, hold, clock slew
and slew by threshold flavour in sessions of their own. The top's figures below come from that work, on
release-1's build folder, **not from a clean checkout**: eco-top-13 is `make THREADS=8 tsched_top` at
961b9a7 on release-1's routing (route-top-10), and eco-top-14 is the threshold swap of 761d41a run by hand on
eco-top-13's second round, since make would have routed both rounds again. A clean `make signoff` of the
current commit has not been run.

* Base partition: SIGNOFF OPEN on the mutants row only (signoff-part-8 of release-1: 25 of 30 caught, 26
  needed). Setup +2.6 ps, hold +8.6 ps; slew, clocks, IR drop, DRC, LVS, equivalence and gate-level
  simulation pass. The partition's repair ran again in eco-top-13's make and came back the same database.
* Base top: SIGNOFF FAIL (signoff-top-8, on eco-top-14): setup +12.4 ps, hold -1.2 ps at 2 endpoints
  (`dep3_ready` into `u_port3`, open), 3 clock pins at 61.6 ps at the typical corner against 60 ps (the
  failure), and the partition's open report. signoff-top-7 (eco-top-13, the make-built swap) read setup
  +8.4 ps, hold -4.4 ps at 5 endpoints and 63.2 ps of clock slew. Release-1's signoff-top-6 read setup
  -5.9 ps and hold -6.8 ps. The project's flat timing fails (below).
* ECO partition: SIGNOFF OPEN on the mutants row only (signoff-part-eco-4 of release-1): setup +2.3 ps,
  hold +1.6 ps, 372 cells added and none moved (goal 400), frozen check, DRC and LVS pass.
* ECO top: SIGNOFF FAIL (signoff-top-eco-4, on eco-top-13 with the ECO partition): the frozen check
  passes; hold -4.4 ps and clock slew 63.2 ps as signoff-top-7; the ECO partition's open report. Not run on
  eco-top-14.

The RTL is frozen at commit 0d45f20: from there, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Timing from `signoff` is on extracted parasitics, at the slow corner (SS, 0.63 V, 100 C) for setup and at
the fast corner for hold. `runs/signoff.csv` holds the rows that the sign-off runs recorded
(`--record`): the partitions' from release-1 (signoff-part-8, signoff-part-eco-4), the top's from
signoff-top-8 and the ECO top's from signoff-top-eco-4.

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
| top setup and hold, partitions by their views | 0 ps or better | setup +12.4 ps, hold -1.2 ps at 2 endpoints (open) | setup +8.4 ps, hold -4.4 ps at 5 endpoints (open) | signoff-top-8, signoff-top-eco-4 |
| top slew | Liberty's 320 ps | pass (worst 273.2 ps) | frozen top, pass | signoff-top-8, signoff-top-eco-4 |
| top IR drop, from bumps | 2% | VDD 1.35%, VSS 1.50% | frozen top, pass | signoff-top-8 |
| top clock slew at the pins, typical | 60 ps | 61.6 ps at 3 pins (fails) | 63.2 ps at 3 pins (fails) | signoff-top-8, signoff-top-eco-4 |
| top port skew of its port registers | 55.6 ps | 49.4 ps | frozen top, pass | signoff-top-8 |
| flat timing across the hierarchy | setup and hold met | slow corner fails: setup -19.8 ps (TNS -13,391 ps, the port-ready inputs of all four partitions); fast corner passes (hold +1.0 ps) | not run | `make check-flat-timing` on eco-top-14 |
| departure and port-ready registers against the top's mean clock | within 30 ps | slow -13.2 to +23.3 ps; fast +7.7 to +38.9 ps, up to 8.9 ps beyond (open; the check notes these figures and does not judge them) | not run | `make check-flat-timing` on eco-top-14 |
| flow-state SRAM to eligible time | 80 ps for the ECO | +87.1 ps | +115.1 ps | `make check-eco-room`, the ECO stage |
| SLVT share | at most 25% | partition 6.1%, top 1.3% | not measured | `make check-layout-figures` |
| scan chains | at most 1,000 flops | the shift check passes at both levels | passes on both ECO netlists | `make check-scan-*` |
| four-state reset | no control output unknown | pass | pass on the ECO RTL and netlist | `make check-xprop`, `check-xprop-eco` |
| power | | partition 38.75 mW, top with its partitions 224.5 mW | partition 38.41 mW, top 223.1 mW | signoff power |
| top detailed routing | | 69.8 min at 8 threads, 0 violations (route-top-10); each repair round's full reroute 0 violations (eco-top-13, rounds 38.2 and 34.7 min) | frozen top | route-top-10, eco-top-13 |

### Open items

* Top hold -1.2 ps at 2 endpoints (`dep3_ready` into `u_port3`, fast corner; signoff-top-8). The port-ready
  input's window at the top is narrow: the budget counts from the reference register's late arrival and
  the partition captures at its early one, with no reconvergence credit over the shared trunk. The midway
  trim (eco-top-13) moved the partitions about 30 ps later at the slow corner and closed setup (+8.4 ps in
  signoff-top-7, from -5.9 ps), and the hold left at the fast corner was taken from -4.4 to -1.2 ps by
  the threshold swap (clock balance, then the input buffers back to LVT). The flavours loaded (LVT and
  SLVT) can only advance a clock or speed a cell, so the swap has no further move there; a hold buffer on
  the input needs a route.
* Top clock slew at the typical corner: 3 pins of one leaf at 61.6 ps against 60 ps (signoff-top-8). The
  second repair round routes the whole level again after the first round split slow clock leaves; the
  split runs in the first round only. The leaf's SLVT swap took it from 63.2 ps.
* Flat timing at the slow corner: the port-ready inputs miss setup by up to 19.8 ps in the flat session,
  where the budgets' reference is the register nearest the mean of all registers, the partitions'
  included (a partition register 7.6 ps after the top's mean), while sign-off, which sees the partitions
  by their views, takes a top register at the top's mean and finds setup met. The two budget the same
  input from different clocks; not resolved. At the fast corner the port registers sit up to 8.9 ps beyond
  30 ps after the top's mean; the flat check notes this figure and does not judge it.
* Five mutants in the partition survive in both revisions, one more than the bar allows; one more control
  mutant (102) survives in the ECO revision. `signoff/pending` gives the arguments.
* The top's routed result did not repeat route-top-9 at the same commit inputs and thread count (the
  partition did); cause not traced.
* The crossbar sits in one cluster in the middle of the strip rather than above each port's partition:
  regions per queue and channel were tried and missed setup by 373 ps without routing globally (record
  "Top-level placement along the data flow"); the cluster is kept. The four gates that drive
  `port_payload` into `u_port0` sit about 200 um from the partition's pins.
* Six top scan outputs (`scan_out[24]` to `[29]`) switch with up to 814 ps of transition in the flow's
  extraction: their port buffers sit beside the chains' last flops, 200 to 400 um from the west-edge pins.
  Sign-off sets no limit at ports; the fix is at placement.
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
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-route`, `LEVEL-eco` | one level up to a stage; a stage reruns only when the content of its inputs or its settings change; `eco` repairs slew, setup, hold and slow clock edges on the extracted routed database, routes what changed, and swaps threshold flavours (the worst setup paths to SLVT; at the top also the clock balance, hold and slew, in sessions of their own); the top takes two repair rounds (`ECO_ROUNDS_tsched_top`), the partition one |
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
of every tool (default 4). `make signoff` builds and signs off both revisions, with the ECO partition built beside the base top; release-1 ran it whole in 4 h 30 min at 8 threads (16:31 to 21:01). The top's detailed routing needs about 23 GB of memory (70 minutes at 8 threads in route-top-10), and each of its two repair rounds routes the whole level again (35 to 38 minutes in eco-top-13); the ECO partition's routing needs about 15 GB. `build/` may be a link to a
cache folder; every result rebuilds from the committed files.

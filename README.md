# Torrent-SCHED

Torrent-SCHED is the egress scheduler of four 400GbE ports in a deterministic-networking router. The traffic
manager presents the head packet of each active flow on one of four enqueue channels. Each packet gets an
eligible time from its flow's rate regulator and a deadline from its delay class, waits in an eligibility
sorter until it is eligible, and then moves into a deadline sorter that presents the earliest deadline of its
port on that port's departure interface, one departure per port per cycle. The block is built in ASAP7 at
900 MHz (1.111 ns at the SS corner, 0.63 V, 100 C) as a top level, `tsched_top`, with eight flow-table SRAMs, and
one hardened partition, `tsched_part`, placed four times with four flow-state SRAMs each.

![Routed top level: partitions (dark, south), flow-table SRAMs (dark, north), crossbar flops green, enqueue channel flops purple, register port flops cyan](runs/pictures/tsched_top_eco.png)

## Status

The design is **not signed off**. The partition, rebuilt from a clean build folder and repaired on its routed
database, ends OPEN on its five unreachable mutants only: setup, hold, slew, clocks, IR drop, DRC, LVS,
equivalence and gate-level simulation pass (signoff-part-6). The top's last complete `signoff` run
(signoff-top-2, on route-top-2 before any repair) fails on hold, slew, clock slew, IR drop and the partition's
older report. The top's new clock trunk and denser upper grid (flow 9321dfd) were placed and clocked
(cts-top-2): the partitions' port registers come within 8 ps of the top's mean clock arrival and the SRAMs
100.7 to 103.4 ps ahead of it. Their detailed routing (route-top-3) was stopped by the out-of-memory killer, so
no routed top with the trunk or the new grid exists yet, and the flat timing, IR drop and clock figures of the
top below are still those of the older top. The RTL is frozen at commit 0d45f20: from there, an RTL change
needs a reason from a report, a review or a failing test, named in its commit.

The partition's figures come from runs eco-part-3 and signoff-part-6 (RTL 0d45f20, flow 9480a3f), the top's
signoff figures from runs route-top-2 and signoff-top-2 (flow 9c8673b, configuration 40616ea, on the partition
of route-part-5), the top's repair and the flat timing from eco-top-1 (flow bd3d3e4, on the partition of
eco-part-1), the top's clock trunk from cts-top-2 (flow 0bce53f), and the mutation figures from signoff-part-6
and mut-top-5. Timing from `signoff` is on extracted parasitics, at the slow corner (SS, 0.63 V, 100 C) for
setup and at the fast corner for hold. The build folder of this machine holds the partition of eco-part-3 and
no routed top: `make tsched_top` builds the top from its floorplan on the partition's views.

| target | specification | measured | source |
|---|---|---|---|
| testbench runs on the RTL | all pass | 12 of 12 pass at both levels | signoff bench |
| sustained departures per port | 1,000 per 1,000 cycles | 1,000 (`FIGURE departures_per_kcycle`) | bench workload |
| enqueue to insertion without contention | at most 11 cycles | 9 (`FIGURE insert_cycles`) | bench workload |
| coverage of lines and branches | 90% | top 99.7% and 99.5%, partition modules 100% and 100% | signoff coverage |
| mutants caught, all and control | 85% and 70% | top 100% and 100%; partition 83.3% (open) and 100% | signoff mutants |
| partition setup, slow corner | 0 ps or better | +2.6 ps, `dep_ready` to a deadline-sorter entry | partition signoff |
| partition hold, fast corner | 0 ps or better | +8.6 ps | partition signoff |
| partition slew | Liberty's 320 ps | no pin over | partition signoff |
| partition IR drop | 1% | 0.90% (6.3 mV), fed at its M6 pins | partition signoff |
| partition DRC, LVS, equivalence, crossings, clocks, gate-level simulation | clean | pass; port registers within 25.8 ps of the mean clock arrival | partition signoff |
| top setup and hold, partitions by their views | 0 ps or better | setup +32.5 ps; hold -20.2 ps (slow) and -15.7 ps (fast), `aclk` read data and `scan_en` (open); eco-top-1 +11.7 ps and -16.5 ps | top signoff; eco-top-1 extraction |
| top slew | Liberty's 320 ps | 37 pins over at the slow corner, at most 377 ps (open); 4 after eco-top-1 | top signoff; eco-top-1 extraction |
| top IR drop, from bumps | 2% | 6.23% VDD, 6.81% VSS at the partitions' centre lines (open); 4.0% with each partition's current spread along its pins | top signoff; grid estimate of the top sign-off record |
| top clock slew at the pins, typical | 60 ps | 92.9 ps at 20 of 5,156 pins (open) | top signoff |
| flat timing across the hierarchy | setup and hold met | setup -55.1 ps (slow), hold -23.1 ps (fast), on port-ready and into port 3 (open) | `make check-flat-timing`, eco-top-1 |
| departure and port-ready registers against the top's mean clock | within 30 ps | ports 1 and 2 +13 to +42 ps, ports 0 and 3 +55 to +83 ps (open) | `make check-flat-timing`, eco-top-1 |
| flow-state SRAM to eligible time, room for the ECO | 80 ps and room beside the SRAMs | +87.1 ps and 333.5 um^2 of free rows beside the fullest SRAM | `make check-eco-room`, eco-part-2 first round |
| partition cells | about 28,000 | 37,339 logic cells (41,807 in the synthesised netlist), 40,861 placed | partition signoff |
| SLVT share | at most 25% | partition 6.0% routed, top 0.5% placed | `make check-layout-figures` |
| partition starting utilization | 47% | 46.8%; 48% after routing | `make check-layout-figures`, route-part-5 |
| floorplan aspect, channels | about 2.5:1, at most 12 um | 2.48:1 and 10.6 um | floorplan check |
| scan chains | at most 1,000 flops | partition 6 chains of 884 to 887, top 6 of 844 on `clk` and 92 on `aclk` | stitching report; both levels' final netlists shift correctly (`make check-scan-tsched_part`, `check-scan-tsched_top`, eco-part-1 and eco-top-1) |
| four-state reset | no control output unknown | none unknown in 4 runs (10,814 cycles) | `make check-xprop` |
| power | | partition 38.75 mW, top with its partitions 224.4 mW, on the workload | signoff power |
| top DRC, LVS, equivalence, crossings, gate-level simulation, mutants | clean | pass (DRC on 279 of 1,392 windows) | top signoff |

### Open items

* Five mutants in the partition survive, one more than the bar allows. Each changes only a state that no legal
  or specified-error sequence at the partition's ports reaches (the last entry of a full eligibility bank,
  entry 23 on the deadline sorter's departure path, a late entry behind an on-time deadline more than 2^19
  ticks away, a stage register's reset value behind its valid bit). `signoff/pending` gives the argument per
  survivor.
* The partition's port-ready input meets setup by 2.6 ps only after eight cells of its worst paths were swapped
  to SLVT, and no LVT cell is left on the worst path. A buffer of the `dep_ready` tree drives 52 pins at 89 ps
  of slew; a planned tree with the placer's wire model is the next step (record "Partition repair in two
  rounds"). The second repair round's detailed routing did not converge (120 violations), so `make` repairs in
  one round unless `ECO_ROUNDS=2`.
* The top with the clock trunk and the denser M8 and M9 straps has not been routed to the end: its detailed
  routing needs about 20 GB and the machine's 48 GB to itself. Until it is, the flat timing (port registers 13
  to 83 ps late, setup -55.1 ps, hold -23.1 ps on eco-top-1), the IR drop (6.23% and 6.81% against 2%) and the
  clock slew (92.9 ps against 60 ps) stand as measured on the older top. At global route the trunk top misses
  hold by 6.7 ps on the port-ready input of `u_port0` (record "Top-level clock trunk and the denser upper
  grid").
* The top's repair on its routed database (eco-top-1) timed the nets it made without parasitics, and its hold
  misses (16.5 ps) came from its own clock buffers. The repair now takes a second round only with
  `ECO_ROUNDS=2`, whose routing has not converged on the partition.
* The top's `levels` check failed on the partition's older report; the partition's recorded run now ends OPEN.
* The top's detailed routing converges slowly (17,179 violations after the first iteration in route-top-3,
  17,078 in route-top-2). The four crossbar queues are packed together in the middle of the north strip,
  since each takes requests from all four channels, and placing them along the data flow missed setup by
  373 ps and did not route globally (record "Top-level placement along the data flow").
* The design review's cases V1 (late order aliasing) and V3 (grant order) need RTL changes; their directed
  benches fail (`make check-review`).
* Cell counts are above the plan: the partition has 37,339 logic cells against about 28,000 at the smallest
  accepted `ENTRIES_PER_BANK`.
* The burst-allowance ECO revision passes its bench at both levels (12 of 12 runs) and each revision's bench
  fails on the other's RTL (`make check-eco-revisions`); its layout stage, sign-off configurations and the
  hand-off views are not finished.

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
| `make eco-rtl`, `check-eco-revisions` | the ECO revision's RTL and bench, patched in a copy (`build/eco`); each revision's bench on each revision's RTL, where the crossed pairs must fail |

The test command is `make ci`; CI runs it at 14 threads. Set `THREADS` to pin the thread count
of every tool (default 4). `make signoff` takes about seven hours at eight threads, and the top's detailed routing needs about 20 GB of memory. `build/` may be a link to a
cache folder; every result rebuilds from the committed files.

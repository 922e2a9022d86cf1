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

The design is **not signed off**. Both levels are routed to GDS and have complete `signoff` runs recorded. The
partition, repaired on its routed database, ends OPEN: it misses setup by 7.6 ps on two `dep_ready` paths and
keeps five unreachable mutants. The top's recorded run, on the route-top-2 database before any repair, fails on
hold, slew, clock slew, IR drop and the partition's older report. The top has since been repaired on its routed
database (eco-top-1), which clears most slew misses but leaves hold misses that its own clock buffers made; that
database has no `signoff` run yet. Flat timing across the hierarchy misses on the port-ready and departure
registers of the outer partitions, which the top's tree clocks late. The RTL is frozen at commit 0d45f20: from
there, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

The partition's figures come from runs eco-part-1 and signoff-part-4 (RTL 0d45f20, flow b79e44f), the top's
signoff figures from runs route-top-2 and signoff-top-2 (flow 9c8673b, configuration 40616ea, on the partition
of route-part-5), the top's repair and the flat timing from eco-top-1 (flow bd3d3e4, on the partition of
eco-part-1), and the mutation figures from mut-top-5 and mut-part-2. Timing from `signoff` is on extracted
parasitics, at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold. The top's
database in `build/` is eco-top-1; since the partition's views changed after route-top-2, `make` places the top
again from its floorplan.

| target | specification | measured | source |
|---|---|---|---|
| testbench runs on the RTL | all pass | 12 of 12 pass at both levels | signoff bench |
| sustained departures per port | 1,000 per 1,000 cycles | 1,000 (`FIGURE departures_per_kcycle`) | bench workload |
| enqueue to insertion without contention | at most 11 cycles | 9 (`FIGURE insert_cycles`) | bench workload |
| coverage of lines and branches | 90% | top 99.7% and 99.5%, partition modules 100% and 100% | signoff coverage |
| mutants caught, all and control | 85% and 70% | top 100% and 100%; partition 83.3% (open) and 100% | signoff mutants |
| partition setup, slow corner | 0 ps or better | -7.6 ps, `dep_ready` to two deadline-sorter entries (open) | partition signoff |
| partition hold, fast corner | 0 ps or better | +9.9 ps | partition signoff |
| partition slew | Liberty's 320 ps | no pin over | partition signoff |
| partition IR drop | 1% | 0.90% (6.3 mV), fed at its M6 pins | partition signoff |
| partition DRC, LVS, equivalence, crossings, clocks, gate-level simulation | clean | pass; port registers within 25.8 ps of the mean clock arrival | partition signoff |
| top setup and hold, partitions by their views | 0 ps or better | setup +32.5 ps; hold -20.2 ps (slow) and -15.7 ps (fast), `aclk` read data and `scan_en` (open); eco-top-1 +11.7 ps and -16.5 ps | top signoff; eco-top-1 extraction |
| top slew | Liberty's 320 ps | 37 pins over at the slow corner, at most 377 ps (open); 4 after eco-top-1 | top signoff; eco-top-1 extraction |
| top IR drop, from bumps | 2% | 6.23% VDD, 6.81% VSS at the partitions' centre lines (open); 4.0% with each partition's current spread along its pins | top signoff; grid estimate of the top sign-off record |
| top clock slew at the pins, typical | 60 ps | 92.9 ps at 20 of 5,156 pins (open) | top signoff |
| flat timing across the hierarchy | setup and hold met | setup -55.1 ps (slow), hold -23.1 ps (fast), on port-ready and into port 3 (open) | `make check-flat-timing`, eco-top-1 |
| departure and port-ready registers against the top's mean clock | within 30 ps | ports 1 and 2 +13 to +42 ps, ports 0 and 3 +55 to +83 ps (open) | `make check-flat-timing`, eco-top-1 |
| flow-state SRAM to eligible time, room for the ECO | about 80 ps | +98 ps after the partition's tree | cts-part-4 |
| partition cells | about 28,000 | 37,339 logic cells (41,807 in the synthesised netlist), 40,861 placed | partition signoff |
| SLVT share | at most 25% | partition 6.0% routed, top 0.5% placed | `make check-layout-figures` |
| partition starting utilization | 47% | 46.8%; 48% after routing | `make check-layout-figures`, route-part-5 |
| floorplan aspect, channels | about 2.5:1, at most 12 um | 2.48:1 and 10.6 um | floorplan check |
| scan chains | at most 1,000 flops | partition 6 chains of 884 to 887, top 6 of 844 on `clk` and 92 on `aclk` | stitching report; both levels' final netlists shift correctly (`make check-scan-tsched_part`, `check-scan-tsched_top`, eco-part-1 and eco-top-1) |
| four-state reset | no control output unknown | none unknown in 4 runs (10,814 cycles) | `make check-xprop` |
| power | | partition 38.75 mW, top with its partitions 224.4 mW, on the workload | signoff power |
| top DRC, LVS, equivalence, crossings, gate-level simulation, mutants | clean | pass (DRC on 279 of 1,392 windows) | top signoff |

### Open items

* The partition misses setup by 7.6 ps from `dep_ready` into two deadline-sorter entries. The repair stage read
  +5.2 ps after its resizing, and the re-extracted wires of the resized gates' driver give the miss. A second
  repair round or a wider setup margin in that stage is the next step.
* Five mutants in the partition survive, one more than the bar allows. Each changes only a state that the
  design's rules never reach (the last entry of a full eligibility bank, entry 23 on the deadline sorter's
  departure path, a late entry behind a later on-time deadline, a stage register's reset value behind its valid
  bit), so no test can catch them. This logic is redundant under those rules.
* Flat timing on eco-top-1 shows the registers behind the port-ready and departure pins clocked 13 to 83 ps
  after the top's mean arrival, 55 to 83 ps at the outer partitions (ports 0 and 3), so port-ready misses setup
  by up to 26 ps at the slow corner and hold by up to 23 ps at the fast corner, and a crossbar path into port 3
  misses setup by 55 ps. The top's tree reaches the outer partitions' clock pins late; the buffers that eco-top-1
  gave those pins (whose edge was 196 ps and 184 ps) gained about 10 ps. The fix is in the clock tree, with
  each partition pin fed from a tree net that meets its target. The top's signoff run does not see this, since
  it times each partition by its view.
* The top's IR drop fed at the bump map is 6.2% on VDD and 6.8% on VSS against its 2% share. The M8 and M9
  straps, 1.6 um every 43.2 um, are too sparse: with each partition's current spread along its pins the
  project's estimate is 4.0%, and 1.06% with 2.0 um straps every 10.8 um, which the next top run takes. The
  check itself joins a partition's whole current to the middles of its 21 M6 pin stripes, which reads 2.41% on
  that grid (record "Top-level sign-off and the power grid above the partitions").
* The top's repair (eco-top-1) cut the pins over the slew limit from 37 to 4 and gave the slow clock pins
  buffers of their own, but it timed the nets it made without parasitics. Six response registers moved to a new
  leaf miss hold by 16.5 ps on their scan path, and `dep_ready` misses hold at the outer partitions by up to
  13.5 ps. A second repair round that times new nets on estimated wires, and a `signoff` run, are next.
* The top's `levels` check failed on the partition's older report, which ended FAIL before its misses were
  listed; the partition's recorded run now ends OPEN.
* The top's detailed routing converges slowly (17,078 violations after the first iteration, 8,803 s in all at
  eight threads). The four crossbar queues are packed together in the middle of the north strip, since each
  takes requests from all four channels, and that cluster is the densest part of the top.
* At the top, the flow-table SRAMs are clocked 340 to 619 ps against the registers' mean of 498 ps, because the
  search for a nearby tree net finds nets of very different arrival there.
* Cell counts are above the plan: the partition has 37,339 logic cells against about 28,000 at the smallest
  accepted `ENTRIES_PER_BANK`.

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
| `make ci` | the landing checks that CI runs, in three groups side by side: `signoff run --only lock,design,bench,coverage,mutants` at each level, and the four-state check, the partition through placement with its checks, `signoff run --early` on both levels and the floorplan and scan target check (also on a damaged copy, which must fail) |
| `make signoff` | every level from a clean checkout to GDS and views, the bump map check, a full `signoff run` of each level, and the project's checks below |
| `make tsched_part`, `make tsched_top` | one level to GDS; the partition's LEF and slow, typical and fast Liberty are written each in its own session (`build/tsched_part/views/`) |
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-route`, `LEVEL-eco` | one level up to a stage; a stage reruns only when the content of its inputs changes; `eco` repairs slew, setup, hold and slow clock edges on the extracted routed database and routes what changed |
| `make check-xprop` | four-state Icarus simulation of the RTL in which no control output may be unknown after reset, then the same on two copies with a register left out of reset, which must fail |
| `make check-scan-tsched_part`, `check-scan-tsched_top`, `check-scan-damaged` | shifts patterns through every scan chain of a level's final netlist (the top with the partition linked in), and through a copy with a cut chain, which must fail |
| `make check-flat-timing`, `check-flat-timing-faults` | flat timing of both levels' final netlists with each instance's SPEF at the slow and fast corners, with the departure and port-ready paths; then on a missing SPEF and a shortened period, which must fail |
| `make check-layout-figures` | SLVT share, utilization and channel widths of each level, then a damaged copy, which must fail |
| `make check-floorplan` | the floorplan and scan target check of the placed levels, then a damaged copy, which must fail |
| `make check-eco-room` | the setup slack out of the partition's flow-state SRAMs and the free rows beside them, which must be at least 80 ps and 60 um^2 for the ECO |
| `make check-review` | the directed benches of the design review; those of open cases fail until their fix is made |

The test command is `make ci`; CI runs it at 14 threads. Set `THREADS` to pin the thread count
of every tool (default 4). `make signoff` takes about seven hours at eight threads. `build/` may be a link to a
cache folder; every result rebuilds from the committed files.

# Torrent-SCHED

Torrent-SCHED is the egress scheduler of four 400GbE ports in a deterministic-networking router. The traffic
manager presents the head packet of each active flow on one of four enqueue channels. Each packet gets an
eligible time from its flow's rate regulator and a deadline from its delay class, waits in an eligibility
sorter until it is eligible, and then moves into a deadline sorter that presents the earliest deadline of its
port on that port's departure interface, one departure per port per cycle. The block is built in ASAP7 at
900 MHz (1.111 ns at the SS corner, 0.63 V, 100 C) as a top level, `tsched_top`, with eight flow-table SRAMs, and
one hardened partition, `tsched_part`, placed four times with four flow-state SRAMs each.

![Routed top level of run mean-1 (commit b6fbd31) after its two repair rounds, threshold swap and hold round: partitions (dark, south), flow-table SRAMs (dark, north), crossbar flops green, enqueue channel flops purple, register port flops cyan](runs/pictures/tsched_top_mean1.png)

## Status

The design is **not signed off** at either level, in either revision. No level is SIGNOFF PASS.

The figures below come from run **mean-1** (record "Run mean-1: the late sorter clock, with the top balanced to
the partition's registers' mean"): the partition of run late-2 (built at commit 9915ada, whose partition
stages have the same inputs at commit b6fbd31), its views written again at 4b740e9, the ECO partition and the
top built on it at **b6fbd31**, and their sign-off runs signoff-part-14 (37ec5f5), signoff-part-eco-9 and
signoff-top-13 (b6fbd31). The ECO top was not rebuilt on this base; its last figures are clean-3's
(991a523). None of these levels comes from one `make signoff` on a clean checkout.

* Base partition: SIGNOFF OPEN on the mutants row only (signoff-part-14): setup +13.8 ps, hold +7.9 ps, port
  skew 25.9 ps, IR drop 0.90%. The deadline sorter is clocked about 15 ps after the partition's registers'
  mean (`cts(late_gates)`), where `dep_ready` reaches it late in the cycle.
* ECO partition: SIGNOFF OPEN on the mutants row only (signoff-part-eco-9): setup +10.9 ps, hold +1.1 ps, 372
  cells added, 294 removed.
* Base top: SIGNOFF OPEN (signoff-top-13, mean-1, b6fbd31) on two rows: hold -1.8 ps at the fast corner at
  two endpoints, `dep1_ready` into `u_port1/dep_ready` (the repair rounds' hold mend leaves them for their setup
  room), and levels (the partition's mutants). Setup +9.2 ps, clock slew 50.9 ps at the typical corner, port
  skew 38.2 ps, IR drop 1.50%, DRC, LVS, routing and clocks pass. Clean-3's hold miss at a crossbar flop does
  not recur.
* ECO top: not rebuilt on mean-1's top; signoff-top-eco-6 (clean-3) read clean-3's hold miss of -6.9 ps.
* Flat timing: the slow corner passes (setup +10.1 ps, hold +22.7 ps; clean-3: setup -17.4 ps); the fast
  corner fails on hold, -3.6 ps from `dep1_ready` into u_port1's deadline sorter (clean-3: -8.5 ps). The
  port-ready window is open by about 6.5 ps at the top and sits too early at the fast corner, where the
  partitions' clock pins trail the top's registers' mean by 13 to 20 ps.

What changed in this round: the top's clock trunk balanced its registers to the partition's port registers,
all of them under the deadline sorter's clock gate, while the partition's port budgets count from the mean of
all its registers; and it compared late arrivals with the SDC helper's midway mean, which put the partitions
about 30 ps early at the tree stage. Commit 4b740e9 balances to the partition's registers' mean, midway
between early and late, pads each partition's clock pin behind its SRAM branch, and brings back the late
sorter clock of 9915ada. The top's reading of `dep_ready` at its clock tree stage went from -10.3 ps
(clean-4) to +1.8 ps.

The RTL is frozen at commit 0d45f20: from there, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Timing from `signoff` is on extracted parasitics, at the slow corner (SS, 0.63 V, 100 C) for setup and at
the fast corner for hold. `runs/signoff.csv` holds the rows that the sign-off runs recorded
(`--record`): signoff-part-14, signoff-part-eco-9 and signoff-top-13 (mean-1), signoff-top-eco-6
(clean-3, 991a523). Rows of the table name their run; clean-2 rows are at e81765f.

| target | specification | base revision | ECO revision | source (clean-2 unless named) |
|---|---|---|---|---|
| testbench runs on the RTL | all pass | 12 of 12 at both levels | 12 of 12 at both levels | signoff bench, `make check-eco-revisions` |
| sustained departures per port | 1,000 per 1,000 cycles | 1,000 | 1,000 | bench workload |
| enqueue to insertion without contention | at most 11 cycles | 9 | 9 | bench workload |
| coverage of lines and branches | 90% | top 100% and 100%, partition 100% and 100% | pass at both levels | signoff coverage |
| mutants caught, all and control | 85% and 70% | top 100% and 100%; partition 83.3% (open) and 100% | partition 83.3% (open) and 95% | signoff mutants |
| partition setup, slow corner | 0 ps or better | +13.8 ps | +10.9 ps; ECO paths +10.9 ps in the flow | signoff-part-14, signoff-part-eco-9 (mean-1), the ECO stage |
| partition hold, fast corner | 0 ps or better | +7.9 ps | +1.1 ps | signoff-part-14, signoff-part-eco-9 (mean-1) |
| partition IR drop | 1% | 0.90% | pass | signoff-part-14, signoff-part-eco-9 (mean-1) |
| partition DRC, LVS, equivalence, clocks | clean | pass | pass | signoff-part-14, signoff-part-eco-9 (mean-1) |
| ECO cells added and moved per partition | at most 400 | | 372 added, 0 moved, 294 base cells removed | signoff-part-eco-9 goals, the ECO stage (mean-1) |
| top setup and hold, partitions by their derated views | 0 ps or better | setup +9.2 ps, hold -1.8 ps at two `dep1_ready` endpoints (open) | not rebuilt (clean-3: setup +4.8 ps, hold -6.9 ps) | signoff-top-13 (mean-1), signoff-top-eco-6 (clean-3) |
| top slew | Liberty's 320 ps | pass | not rebuilt (clean-3: pass) | signoff-top-13 (mean-1), signoff-top-eco-6 (clean-3) |
| top IR drop, from bumps | 2% | 1.50% | not rebuilt (clean-3: pass) | signoff-top-13 (mean-1), signoff-top-eco-6 (clean-3) |
| top clock slew at the pins, typical | 60 ps | 50.9 ps (pass) | not rebuilt (clean-3: pass) | signoff-top-13 (mean-1), signoff-top-eco-6 (clean-3) |
| top port skew of its port registers | 55.6 ps | 38.2 ps | not rebuilt (clean-3: pass) | signoff-top-13 (mean-1), signoff-top-eco-6 (clean-3) |
| flat timing across the hierarchy | setup and hold met | slow corner passes (setup +10.1 ps, hold +22.7 ps); fast corner fails on hold, -3.6 ps from `dep1_ready` (clean-3: -17.4 ps setup, -8.5 ps hold) | not run | `make check-flat-timing` on mean-1 |
| departure and port-ready registers against the top's mean clock | within 30 ps | slow -17.7 to +20.4 ps; fast +11.1 to +33.3 ps, up to 3.3 ps beyond (open; the check notes these figures and does not judge them) | not run | `make check-flat-timing` on mean-1 |
| top flow-table SRAMs' clock lead over the registers' mean | 100 ps, to within 20 | 90.4 to 107.6 ps at the slow corner (pass) | not run | `make check-flat-timing` on mean-1 |
| flow-state SRAM to eligible time | 80 ps for the ECO | +85.1 ps, 333.2 um^2 free beside the SRAMs | +116.1 ps | `make check-eco-room`, the ECO stage (mean-1) |
| SLVT share | at most 25% | partition 6.1%, top 1.6% | not measured | `make check-layout-figures` |
| scan chains | at most 1,000 flops | the shift check passes at both levels | passes on both ECO netlists | `make check-scan-*` |
| four-state reset | no control output unknown | pass | pass on the ECO RTL and netlist | `make check-xprop`, `check-xprop-eco` |
| power | | partition 38.75 mW, top with its partitions 224.7 mW | partition 38.41 mW | signoff power (mean-1) |
| top detailed routing | | 91.7 min at 8 threads, 0 violations; the repair rounds' full reroutes in rounds of 57.7 and 48.6 min, 0 violations (mean-1) | frozen top | mean-1 |

### Open items

* The top's hold miss of -1.8 ps on `dep1_ready` (signoff-top-13) and flat timing's -3.6 ps at the fast corner on
  the same inputs: the port-ready window is open (flat setup +10.1 ps at the slow corner), but the hold mend
  keeps 25 to 30 ps of setup room and the partitions' clock pins trail the top's mean at the fast corner by 13
  to 20 ps. Next: let the last hold round mend these inputs within their setup slack, and balance the trunk at
  both corners.
* The partition's mutants: five survive in both revisions, one more than the bar allows, and one more
  control mutant (102) survives in the ECO revision. `signoff/pending` gives the arguments. This keeps both
  levels OPEN.
* Commits c98baa7 (swap guard), 26dc051 (flat reference), 14a11f0 (derated views) and c81b979 (hold round)
  have not run through one `make signoff` from a clean checkout; c98baa7's partitions were rebuilt in fix-1,
  the top was not.
* The top's routed result does not repeat between runs at the same inputs and thread count (the
  partition's does: clean-2 reproduced release-1's partition figure for figure); cause not traced.
* The crossbar sits in one cluster in the middle of the strip rather than above each port's partition:
  regions per queue and channel were tried and missed setup by 373 ps without routing globally (record
  "Top-level placement along the data flow"); the cluster is kept. Its payload gates sit about 170 um from
  the outer partitions' pins; the last repair round now puts repeaters on those inputs (57 in eco-top-16).
* Six top scan outputs (`scan_out[24]` to `[29]`) switch with up to 830 ps of transition in the flow's
  extraction: their port buffers sit beside the chains' last flops, 200 to 400 um from the west-edge pins.
  Sign-off sets no limit at ports; the fix is at placement.
* The partition's tree stage measures the late sorter clock's lag late against the registers' midway mean
  (`cts(late_gates)` in `flow/cts.tcl`), about 20 ps off; its target of 35 ps is set on that estimate. Not
  changed, since it would rebuild the partition.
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
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-route`, `LEVEL-eco` | one level up to a stage; a stage reruns only when the content of its inputs or its settings change; `eco` repairs slew, setup, hold and slow clock edges on the extracted routed database, routes what changed, and swaps threshold flavours (the worst setup paths to SLVT; at the top also the clock balance, hold and slew, in sessions of their own); the top takes two repair rounds (`ECO_ROUNDS_tsched_top`), the partition one; at the top each round also trims the trunk and the SRAMs' clock lead, and the second puts repeaters on slow partition inputs and mends hold up to 8 ps |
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
of every tool (default 4). `make signoff` builds and signs off both revisions, with the ECO partition built beside the base top; release-1 ran it whole in 4 h 30 min at 8 threads (16:31 to 21:01), clean-2 in 5 h 23 min (03:41 to 09:04), its top taking 3 h 12 min; clean-3 in 5 h 23 min (09:17 to 14:40), with 17 of 23 steps passed (failed: the review benches, the four sign-off runs and flat timing). The top's detailed routing needs about 23 GB of memory (70 minutes at 8 threads in route-top-10), and each of its two repair rounds routes the whole level again (35 to 38 minutes in eco-top-13); the ECO partition's routing needs about 15 GB. `build/` may be a link to a
cache folder; every result rebuilds from the committed files.

# Torrent-SCHED

Torrent-SCHED is the egress scheduler of four 400GbE ports in a deterministic-networking router. The traffic
manager presents the head packet of each active flow on one of four enqueue channels. Each packet gets an
eligible time from its flow's rate regulator and a deadline from its delay class, waits in an eligibility
sorter until it is eligible, and then moves into a deadline sorter that presents the earliest deadline of its
port on that port's departure interface, one departure per port per cycle. The block is built in ASAP7 at
900 MHz (1.111 ns at the SS corner, 0.63 V, 100 C) as a top level, `tsched_top`, with eight flow-table SRAMs, and
one hardened partition, `tsched_part`, placed four times with four flow-state SRAMs each.

![Routed top level of run clean-3 (commit 991a523) after its two repair rounds and threshold swap: partitions (dark, south), flow-table SRAMs (dark, north), crossbar flops green, enqueue channel flops purple, register port flops cyan](runs/pictures/tsched_top_clean3.png)

## Status

The design is **not signed off** at either level, in either revision. No level is SIGNOFF PASS.

The figures below come from run **clean-3**, `make THREADS=8 signoff` from a clean checkout of commit
**991a523** on a new machine, and from run **fix-1**, which rebuilt the partition and the ECO partition at
commit **c98baa7** from a copy of clean-3's build (record "Run clean-3: the current flow from a clean
checkout, the swap guard's regression and the views' missing derates"). Earlier figures (clean-2 at
e81765f) are in the record "The top's last repair round: leaf split, SRAM lead, slow partition inputs and
hold".

The default flow has changed since these runs: it now builds the partition with the planned port-ready tree
and a full reroute in its repair round (commit 7a7a26e and later), whose own figures are under "Later work"
below. No top has been built to the end on that partition.

* Base partition: SIGNOFF OPEN on the mutants row only (signoff-part-11, fix-1, c98baa7): setup +2.6 ps,
  hold +8.6 ps, release-1's figures. At 991a523 (clean-3, signoff-part-10) it failed setup by 0.5 ps: the
  threshold swap's hold guard of baaa617 took the partition's own hold slack as its floor; c98baa7 fixes it.
* ECO partition: SIGNOFF OPEN on the mutants row only (signoff-part-eco-7, fix-1, c98baa7): setup +2.3 ps,
  hold +1.6 ps, 372 cells added, clean-2's figures; at 991a523 setup -0.8 ps.
* Base top (signoff-top-12, clean-3, 991a523): SIGNOFF FAIL on one hold endpoint, -6.9 ps at the fast corner
  (a crossbar payload flop, after the second repair round's routing); setup +4.8 ps, clock slew 56.6 ps at
  the typical corner, port skew 41.3 ps, worst slew 281 ps, IR drop 1.38%/1.50%, DRC, LVS and routing pass;
  open on levels. The top was built on the partition of 991a523 (setup -0.5 ps); it was not built at c98baa7.
* ECO top (signoff-top-eco-6): the same hold miss; frozen check, DRC and LVS pass; open on levels.
* Flat timing fails at both corners: with the budgets counted from the top level's registers (commit 26dc051)
  setup -17.4 ps at the slow corner and hold -8.5 ps at the fast corner, both on the port-ready inputs.

Cause found in this round: the partition's timing views carried no derate in their setup and hold checks
(write_timing_model leaves the constraints' derates out), 14.4 to 23.0 ps at the slow corner, so the top's
repair and sign-off saw about 21 ps more margin into the partitions than flat timing. Commit 14a11f0 derates
the checks of the partition's build, ECO and hand-off views (`flow/view_checks.tcl`). **The top has not been
built on these views**: the next `make` rebuilds the whole top, and on clean-3's margins it would read about
-18 ps of setup on `dep_ready`, which the top's repair then sees.

Later work, none of it signed off at the top (records "Port-ready fan-out tree and the top's hold round" and
"Run clean-4: the port-ready tree by default, the partition's full reroute and the late sorter clock"):

* The planned fan-out tree for the partition's `dep_ready` (`flow/fanout_tree.tcl`) is the default flow since
  commit 4d165ea (`FANOUT_TREES=0` builds fix-1's partition). On its partition the top read `dep0_ready` to
  `dep3_ready` -10.0 to -10.3 ps of setup at its clock tree stage on the derated views (run clean-4, commit
  7a7a26e), against -34.5 ps on fix-1's partition (run topdv). That top was not routed.
* With the tree, the partition's repair round could not route incrementally (DRT-1231 on unchanged flops' scan
  pins, three attempts), so the round now routes the whole partition again (7a7a26e). That partition fails its
  sign-off by 2.1 ps at the slow corner, from `scan_en` to an eligibility bank's clock gate (signoff-part-12);
  hold +9.8 ps.
* Clocking the deadline sorter's registers 18 ps late (run late-2, 9915ada) signed off the partition's timing
  (signoff-part-13: setup +13.8 ps, hold +7.9 ps, open on mutants), but the top's tree follows the partition's
  port registers' latency, so the top read -39.5 ps on `dep_ready`. Commit a2f97db takes it out.
* A hold round on the top's routed database after the last full routing (`eco(hold_rounds)`, commit c81b979)
  mended clean-3's -6.9 ps endpoint in a trial; no top has been built through it.
* `make signoff` at commit 4d165ea (run clean-4) stopped in the partition's repair round; no clean-checkout run
  of a later commit exists.

The RTL is frozen at commit 0d45f20: from there, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Timing from `signoff` is on extracted parasitics, at the slow corner (SS, 0.63 V, 100 C) for setup and at
the fast corner for hold. `runs/signoff.csv` holds the rows that the sign-off runs recorded
(`--record`): signoff-part-11 and signoff-part-eco-7 (fix-1, c98baa7), signoff-top-12 and signoff-top-eco-6
(clean-3, 991a523). Rows of the table name their run; clean-2 rows are at e81765f.

| target | specification | base revision | ECO revision | source (clean-2 unless named) |
|---|---|---|---|---|
| testbench runs on the RTL | all pass | 12 of 12 at both levels | 12 of 12 at both levels | signoff bench, `make check-eco-revisions` |
| sustained departures per port | 1,000 per 1,000 cycles | 1,000 | 1,000 | bench workload |
| enqueue to insertion without contention | at most 11 cycles | 9 | 9 | bench workload |
| coverage of lines and branches | 90% | top 100% and 100%, partition 100% and 100% | pass at both levels | signoff coverage |
| mutants caught, all and control | 85% and 70% | top 100% and 100%; partition 83.3% (open) and 100% | partition 83.3% (open) and 95% | signoff mutants |
| partition setup, slow corner | 0 ps or better | +2.6 ps (`dep_ready`) | +2.3 ps (`dep_ready`); ECO paths +19.2 ps | signoff-part-9, signoff-part-eco-5, the ECO stage |
| partition hold, fast corner | 0 ps or better | +8.6 ps | +1.6 ps | signoff-part-9, signoff-part-eco-5 |
| partition IR drop | 1% | VDD 0.90%, VSS 0.86% | pass | signoff-part-9, signoff-part-eco-5 |
| partition DRC, LVS, equivalence, clocks | clean | pass | pass | signoff-part-9, signoff-part-eco-5 |
| ECO cells added and moved per partition | at most 400 | | 372 added, 0 moved, 294 base cells removed | signoff-part-eco-5 goals, the ECO stage |
| top setup and hold, partitions by their views (views without derated checks) | 0 ps or better | setup +4.8 ps, hold -6.9 ps at one endpoint (fails; clean-2: +11.5 and +0.9 ps) | setup +4.8 ps, hold -6.9 ps | signoff-top-12, signoff-top-eco-6 (clean-3) |
| top slew | Liberty's 320 ps | pass (worst 281 ps) | pass | signoff-top-12, signoff-top-eco-6 (clean-3) |
| top IR drop, from bumps | 2% | VDD 1.38%, VSS 1.50% | pass | signoff-top-12, signoff-top-eco-6 (clean-3) |
| top clock slew at the pins, typical | 60 ps | 56.6 ps (pass) | pass | signoff-top-12, signoff-top-eco-6 (clean-3) |
| top port skew of its port registers | 55.6 ps | 41.3 ps | pass | signoff-top-12, signoff-top-eco-6 (clean-3) |
| flat timing across the hierarchy | setup and hold met | both corners fail on clean-3's layout: with the budgets from the top level's registers (26dc051) setup -17.4 ps (slow) and hold -8.5 ps (fast), both on the port-ready inputs; with 991a523's check -25.5 and -6.9 ps | not run | flat-top-clean-3b, flat-top-clean-3 |
| departure and port-ready registers against the top's mean clock | within 30 ps | slow -10.5 to +20.1 ps; fast +6.2 to +36.8 ps, up to 6.8 ps beyond (open; the check notes these figures and does not judge them) | not run | `make check-flat-timing` |
| top flow-table SRAMs' clock lead over the registers' mean | 100 ps, to within 20 | 93.8 to 107.0 ps at the slow corner (pass, clean-3) | not run | `make check-flat-timing` |
| flow-state SRAM to eligible time | 80 ps for the ECO | +87.1 ps | +115.1 ps | `make check-eco-room`, the ECO stage |
| SLVT share | at most 25% | partition 6.1%, top 1.6% | not measured | `make check-layout-figures` |
| scan chains | at most 1,000 flops | the shift check passes at both levels | passes on both ECO netlists | `make check-scan-*` |
| four-state reset | no control output unknown | pass | pass on the ECO RTL and netlist | `make check-xprop`, `check-xprop-eco` |
| power | | partition 38.75 mW, top with its partitions 224.6 mW | partition 38.41 mW, top 223.2 mW | signoff power |
| top detailed routing | | 86.7 min at 8 threads, 0 violations; the repair rounds' full reroutes 45.0 and 43.1 min, 0 violations; trial eco-top-16's second round with its 57 repeaters 54.4 min at 6 threads | frozen top | clean-2, eco-top-16 |

### Open items

* The partition's default flow (7a7a26e and later) misses setup by 2.1 ps on `scan_en` into a clock gate
  (signoff-part-12), which fix-1's partition met.
* The partition's mutants: five survive in both revisions, one more than the bar allows, and one more
  control mutant (102) survives in the ECO revision. `signoff/pending` gives the arguments. This keeps both
  levels OPEN.
* Flat timing fails at both corners on the port-ready inputs (-17.4 ps setup slow, -8.5 ps hold fast on
  clean-3's layout): the window of `dep_ready` is short by about 26 ps. The views' missing derates hid it
  from the top's repair; commit 14a11f0 adds them, and on them the top reads the miss (-34.5 ps at its clock
  tree stage, run topdv) but cannot mend it. The planned fan-out tree, now the default, closes the hold side in flat timing
  (+16.7 ps with tree-2's partition) and takes the top's own reading from -34.5 to -10.3 ps (clean-4).
* The top's hold miss of -6.9 ps (clean-3) after the last full routing: the flow now has a hold round with
  incremental routing (c81b979), tried on clean-3's top only; no top has been built or signed off through it.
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
* The tree stage sets the SRAM branches on the SRAM's late arrival against the registers' midway mean; the
  routed trim corrects the lead (94.1 to 107.5 ps on eco-top-16) but the tree stage itself was not changed.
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

# Torrent-SCHED

Torrent-SCHED is the egress scheduler of four 400GbE ports in a deterministic-networking router. The traffic
manager presents the head packet of each active flow on one of four enqueue channels. Each packet gets an
eligible time from its flow's rate regulator and a deadline from its delay class, waits in an eligibility
sorter until it is eligible, and then moves into a deadline sorter that presents the earliest deadline of its
port on that port's departure interface, one departure per port per cycle. The block is built in ASAP7 at
900 MHz (1.111 ns at the SS corner, 0.63 V, 100 C) as a top level, `tsched_top`, with eight flow-table SRAMs, and
one hardened partition, `tsched_part`, placed four times with four flow-state SRAMs each.

![Routed top level of run clean-2 (commit e81765f) after its two repair rounds and threshold swap: partitions (dark, south), flow-table SRAMs (dark, north), crossbar flops green, enqueue channel flops purple, register port flops cyan](runs/pictures/tsched_top_clean2.png)

## Status

The design is **not signed off** at either level, in either revision. No level is SIGNOFF PASS: the partition
stays OPEN on its mutants row (25 of 30 caught, 26 needed), and each top's levels check counts that.

The figures below come from run **clean-2**, `make THREADS=8 signoff` from a clean checkout of commit
**e81765f** (record "The top's last repair round: leaf split, SRAM lead, slow partition inputs and hold"),
unless a row names another run. In it both tops met setup and hold and every clock item for the first time
from a clean checkout; their verdicts read FAIL only because that commit's pending list still held the
tops' slack and clock rows, which sign-off rejects once nothing fails under them. Those rows are now off
the list.

* Base partition: SIGNOFF OPEN on the mutants row only (signoff-part-9): setup +2.6 ps, hold +8.6 ps;
  slew, clocks, IR drop, DRC, LVS, equivalence and gate-level simulation pass. Every figure equals
  release-1's: the partition's build repeats exactly.
* Base top: SIGNOFF FAIL (signoff-top-11) on the two stale pending rows; setup +11.5 ps, hold +0.9 ps,
  clock slew 51.4 ps at the typical corner, port skew 50.3 ps, worst slew 301.8 ps, IR drop 1.35%/1.50%,
  DRC and LVS pass; open on levels.
* ECO partition: SIGNOFF OPEN on the mutants row only (signoff-part-eco-5): setup +2.3 ps, hold +1.6 ps,
  372 cells added and none moved (goal 400), frozen check, DRC and LVS pass.
* ECO top: SIGNOFF FAIL (signoff-top-eco-5) on the same two stale pending rows; setup +11.5 ps, hold
  +0.9 ps, clock slew 51.4 ps, the frozen check (28 items), DRC and LVS pass; open on levels.

Commits after e81765f (baaa617 and 57efa32) add repeaters on slow partition inputs, the hold mend by
deficit and hold guards in the threshold swap, after a trial on release-1's routing left a partition input
at 421.6 ps of slew and hold at -1.6 ps (eco-top-15). They were tried by hand on release-1's routing and
eco-top-13's first round (trials eco-top-16 and eco-top-17, **not from a clean checkout**): signoff-top-10
on eco-top-17 met setup (+6.7 ps) and hold (+0.5 ps) with clock slew 50.9 ps; it was stopped by the
out-of-memory killer after its gate-level simulation, and its remaining checks ran as separate `--only`
runs (record). The current commit's whole flow has not been run by `make`.

The RTL is frozen at commit 0d45f20: from there, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Timing from `signoff` is on extracted parasitics, at the slow corner (SS, 0.63 V, 100 C) for setup and at
the fast corner for hold. `runs/signoff.csv` holds the rows that the sign-off runs recorded
(`--record`) in run clean-2: signoff-part-9, signoff-part-eco-5, signoff-top-11 and signoff-top-eco-5.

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
| top setup and hold, partitions by their views | 0 ps or better | setup +11.5 ps, hold +0.9 ps (met; trial eco-top-17: +6.7 and +0.5 ps, signoff-top-10) | setup +11.5 ps, hold +0.9 ps (met) | signoff-top-11, signoff-top-eco-5 |
| top slew | Liberty's 320 ps | pass (worst 301.8 ps) | pass | signoff-top-11, signoff-top-eco-5 |
| top IR drop, from bumps | 2% | VDD 1.35%, VSS 1.50% | VDD 1.34%, VSS 1.49% | signoff-top-11, signoff-top-eco-5 |
| top clock slew at the pins, typical | 60 ps | 51.4 ps (pass) | 51.4 ps (pass) | signoff-top-11, signoff-top-eco-5 |
| top port skew of its port registers | 55.6 ps | 50.3 ps | pass | signoff-top-11, signoff-top-eco-5 |
| flat timing across the hierarchy | setup and hold met | slow corner fails: setup -19.3 ps (TNS -11,628 ps, on the port-ready inputs of all four partitions); fast corner passes (hold +2.2 ps); on trial eco-top-17 -20.7 ps and +0.5 ps | not run | `make check-flat-timing` |
| departure and port-ready registers against the top's mean clock | within 30 ps | slow -10.5 to +20.1 ps; fast +6.2 to +36.8 ps, up to 6.8 ps beyond (open; the check notes these figures and does not judge them) | not run | `make check-flat-timing` |
| top flow-table SRAMs' clock lead over the registers' mean | 100 ps, to within 20 | 87.3 to 105.5 ps at the slow corner (pass); 28.6 to 49.0 ps at the fast corner (noted only) | not run | `make check-flat-timing` |
| flow-state SRAM to eligible time | 80 ps for the ECO | +87.1 ps | +115.1 ps | `make check-eco-room`, the ECO stage |
| SLVT share | at most 25% | partition 6.1%, top 1.6% | not measured | `make check-layout-figures` |
| scan chains | at most 1,000 flops | the shift check passes at both levels | passes on both ECO netlists | `make check-scan-*` |
| four-state reset | no control output unknown | pass | pass on the ECO RTL and netlist | `make check-xprop`, `check-xprop-eco` |
| power | | partition 38.75 mW, top with its partitions 224.6 mW | partition 38.41 mW, top 223.2 mW | signoff power |
| top detailed routing | | 86.7 min at 8 threads, 0 violations; the repair rounds' full reroutes 45.0 and 43.1 min, 0 violations; trial eco-top-16's second round with its 57 repeaters 54.4 min at 6 threads | frozen top | clean-2, eco-top-16 |

### Open items

* The partition's mutants: five survive in both revisions, one more than the bar allows, and one more
  control mutant (102) survives in the ECO revision. `signoff/pending` gives the arguments. This keeps both
  levels OPEN.
* Flat timing at the slow corner: the port-ready inputs miss setup by up to 19.3 ps (clean-2) where the
  top's sign-off reads +11.5 ps (signoff-top-11; eco-top-17: -20.7 against +6.7 ps). The partition's slow view gives `dep_ready` a setup arc of 14.3 ps, where
  flat timing of the same flop implies 35.7 ps: the timing model does not carry the 5% early derate of the
  partition's own clock tree, so the top's sign-off is about 21 ps more optimistic than flat timing on paths
  into the partitions' registers. Neither the views nor the budgets were changed. At the fast corner the
  port registers sit up to 6.8 ps beyond 30 ps after the top's mean; the flat check notes this figure and
  does not judge it.
* The clean run clean-2 is at commit e81765f, before the repeaters on slow partition inputs, the hold mend
  by deficit and the swap's hold guards, which were tried only by hand on release-1's routing (eco-top-16
  and eco-top-17); `make` has not run the current commit's top. clean-2's worst slew, 301.8 ps, is 18 ps
  under the limit, the margin that the repeaters were made for.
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
of every tool (default 4). `make signoff` builds and signs off both revisions, with the ECO partition built beside the base top; release-1 ran it whole in 4 h 30 min at 8 threads (16:31 to 21:01), clean-2 in 5 h 23 min (03:41 to 09:04), its top taking 3 h 12 min; of its 23 steps, 19 passed, and the review benches, the two tops' sign-off runs (stale pending rows) and flat timing failed. The top's detailed routing needs about 23 GB of memory (70 minutes at 8 threads in route-top-10), and each of its two repair rounds routes the whole level again (35 to 38 minutes in eco-top-13); the ECO partition's routing needs about 15 GB. `build/` may be a link to a
cache folder; every result rebuilds from the committed files.

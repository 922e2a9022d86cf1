# Torrent-SCHED

Torrent-SCHED is the egress scheduler of four 400GbE ports in a deterministic-networking router. The traffic
manager presents the head packet of each active flow on one of four enqueue channels. Each packet gets an
eligible time from its flow's rate regulator and a deadline from its delay class, waits in an eligibility
sorter until it is eligible, and then moves into a deadline sorter that presents the earliest deadline of its
port on that port's departure interface, one departure per port per cycle. The block is built in ASAP7 at
900 MHz (1.111 ns at the SS corner, 0.63 V, 100 C) as a top level, `tsched_top`, with eight flow-table SRAMs, and
one hardened partition, `tsched_part`, placed four times with four flow-state SRAMs each.

![Routed partition of run core-1 (commit f095c43) after its repair and clock mend, on the specification's core: flow-state SRAMs dark in the north, eligibility unit flops blue, eligibility sorter orange, deadline sorter red](runs/pictures/tsched_part_core1.png)

## Status

The design is **not signed off** as a whole. The base partition (signoff-part-18) and the ECO partition
(signoff-part-eco-11) are **SIGNOFF PASS**; the top and the ECO top are not.

The RTL changed at commit a160a1d (issue 26): the register port no longer takes an access at the aclk
edge that starts a core reset, late entries leave in a late order that does not age (design review V1),
and each port's queue grants its skid heads oldest first (design review V3). `rst_n` is timed at the
interface's 500 ps at the top (e817850). The figures below come from run **core-1** (record "Run core-1:
the partition on the specification's core, and the top built again on it"), at commits f095c43 (flow)
and fadf392 (the ECO partition's sign-off list): the partition on the specification's fixed core
(1e3dd69) with a clock slew mend after its repair (f095c43), the ECO partition patched into it, and the
top built on it with **one repair round instead of the flow's two, and no hold round**, since its
second round would not have ended before this landing. The top's misses below that a second round
addresses (slew, port skew, hold) come from that shortcut; `rst_n` does not.

* Base partition (f095c43): **SIGNOFF PASS** (signoff-part-18): die 135.00 x 111.24 um (15,017 um^2),
  setup +8.8 ps (rst_n into the deadline sorter's clock gate), hold +6.1 ps, port skew 27.8 ps, clock
  slew 34.5 ps, IR drop 0.90%, power 38.8 mW, mutants 26 of 30 (86.7%) and 20 of 20 in control logic,
  DRC, LVS, equivalence, gate simulation and clocks pass. The run before it (signoff-part-17) failed one
  register clock pin at 74.9 ps of slew, which the new clock mend stage takes to 10.1 ps.
* ECO partition: **SIGNOFF PASS** (signoff-part-eco-11, fadf392): 381 cells added, none moved, 265 removed (at most 400 added and moved); setup +8.5 ps, hold +6.1 ps, port skew 29.2 ps, clock slew 34.5 ps, IR drop 0.90%, power 38.5 mW, mutants 26 of 30 and 19 of 20, frozen check, DRC, LVS, equivalence and gate simulation pass.
* Top (f095c43): **SIGNOFF FAIL** (signoff-top-14): setup -76.8 ps at `u_port3/rst_n` (4 endpoints, listed as open), hold -4.4 ps at the fast corner at a scan input of `u_csr.enqueue_count` (3 endpoints), slew over the limit at three pins (740 ps at `wire11770/A`), port skew 57.3 ps at six crossbar registers (at most 55.55); clock slew 54.7 ps, IR drop 1.50%, power 224.6 mW, DRC, LVS, routing, equivalence, gate simulation, mutants and goals pass; its levels row read the partition's PASS and failed only on a pending row left from run mend-1, since removed.
* ECO top: built (the frozen top's database read again on the ECO partition's abstract, its GDS merged with the ECO partition's) and not signed off: signoff-top-eco-7 had not ended at this landing; its finished rows show the top's misses (setup -77.0 ps at `u_port3/rst_n`, hold -4.4 ps, the same three slow pins, port skew 57.3 ps) and pass LVS, routing, equivalence, gate simulation, bench and coverage; its power, IR drop, mutants, DRC and levels rows did not report.
* Flat timing, the bump map check and the hand-off views were not run on this RTL.

The RTL is frozen at commit a160a1d: from there, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Timing from `signoff` is on extracted parasitics, at the slow corner (SS, 0.63 V, 100 C) for setup and at
the fast corner for hold. `runs/signoff.csv` holds the rows that the sign-off runs recorded (`--record`).

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| testbench runs on the RTL | all pass | 12 of 12 at both levels | 12 of 12 at both levels | fn-part, fn-top, fn-part-eco (82bc74f), mutants runs at 33b8df7 |
| sustained departures per port | 1,000 per 1,000 cycles | 1,000 | 1,000 | bench workload |
| enqueue to insertion without contention | at most 11 cycles | 9 | 9 | bench workload |
| coverage of lines and branches | 90% | 100% and 100% at both levels | pass | fn-part, fn-top, fn-part-eco |
| mutants caught, all and control | 85% and 70% | top pass; partition 26 of 30 (86.7%) and 20 of 20 | partition 26 of 30 and 19 of 20 | fn-top; signoff-part-18, signoff-part-eco-11 (core-1) |
| partition setup, slow corner | 0 ps or better | +8.8 ps | +8.5 ps | signoff-part-18, signoff-part-eco-11 (core-1) |
| partition hold, fast corner | 0 ps or better | +6.1 ps | +6.1 ps | signoff-part-18, signoff-part-eco-11 (core-1) |
| partition IR drop | 1% | 0.90% | 0.90% | signoff-part-18, signoff-part-eco-11 (core-1) |
| partition DRC, LVS, equivalence, clocks | clean | pass | pass | signoff-part-18, signoff-part-eco-11 (core-1) |
| ECO cells added and moved per partition | at most 400 | | 381 added, 0 moved, 265 removed | ECO patch stage of run core-1 |
| `rst_n` at the top, 500 ps budget | met | -76.8 ps at `u_port3/rst_n` (4 endpoints, open) | -77.0 ps at `u_port3/rst_n` (signoff-top-eco-7, unfinished) | signoff-top-14, signoff-top-eco-7 (core-1) |
| top setup, hold, slew, IR drop, clock slew, port skew | as limited | setup -76.8 ps (rst_n), hold -4.4 ps, 3 pins over the slew limit, port skew 57.3 ps (fail); clock slew 54.7 ps, IR 1.50% (pass) | setup -77.0 ps, hold -4.4 ps, 3 slow pins, port skew 57.3 ps (signoff-top-eco-7, unfinished) | signoff-top-14, signoff-top-eco-7 (core-1) |
| flat timing across the hierarchy | setup and hold met | not run on this RTL | not run | |
| flow-state SRAM to eligible time | 80 ps for the ECO | +120.2 ps, 307.0 um^2 free beside the SRAMs on mend-1's partition (pass; not run on core-1's) | +53.4 ps after the patch | `make check-eco-room` on mend-1; ECO patch stage of core-1 |
| scan chains | at most 1,000 flops | 887 in the partition's longest chain before a160a1d; 5,440 flops in six chains now | | specification, Scan |
| four-state reset | no control output unknown | pass | pass | CI rehearsal of c21da0c |
| power | | partition 38.8 mW; top 224.6 mW | | signoff-part-18, signoff-top-14 (core-1) |

### Open items

* `rst_n` at 500 ps does not fit: the top misses by 76.8 ps at `u_port3/rst_n` (signoff-top-14). The
  partitions' `rst_n` pins lie up to 338 um from the top's pin, and the top's reset tree takes 140 to
  210 ps to them; inside the partition the worst `rst_n` path ends at the deadline sorter's clock gate
  enable, whose clock arrives 143 ps before the registers' reference, and the validity counts'
  synchronous resets follow within 6 ps (partition slack +8.8 ps at its 600 ps pin budget). A partition
  built to 750 ps missed by 96 ps (run mend-1). Meeting it needs a change of architecture (clock-gate
  enables and synchronous resets fed from a reset register, which changes the shortest reset the block
  accepts) or of the budget.
* The top took one repair round instead of two and no hold round (run core-1, for time). Its sign-off
  fails on three slow pins (740 ps at `wire11770/A`, a repair buffer of the first round), port skew
  57.3 ps against 55.55 at six crossbar registers, and hold -4.4 ps at a scan input of `u_csr`; the
  flow's second round repairs slew to a wider margin, splits clock leaves again and mends hold. Next:
  `make tsched_top` with both rounds on core-1's partition (about 3.5 h), then the ECO top.
* The top's stages up to routing were built on the partition's views before the clock mend, which
  moved the clock of one internal register (`insert_len[4]`); its repair, swap and sign-off read the
  views after it. A plain `make tsched_top` now builds the top again from its floorplan.
* The top's later hold mend now falls back to an SLVT buffer where setup is short for the LVT one
  (86438bd); run core-1 did not run the later round, so it is untried.
* The directed review bench `late_join` fails: it expects the late head to depart first, which the room
  rule does not allow (it departs fourth at the earliest). `late_order` and `grant_order` pass.
* The late order count has 9 bits, so late entries keep their order only while they became late within 256
  counted cycles of each other (specification, Late entries). A stall adds at most 57; the span can pass 256
  only while a late entry waits in its bank and other banks' late heads pass it, most of all behind a head
  that is not late. No bench drives that case, and the reference model, which counts cycles without a
  limit, would then differ from the design.
* Commits from c98baa7 on have not run through one `make signoff` from a clean checkout.
* The crossbar sits in one cluster in the middle of the strip rather than above each port's partition:
  regions per queue and channel missed setup by 373 ps without routing globally (record "Top-level
  placement along the data flow").
* Six top scan outputs (`scan_out[24]` to `[29]`) switch with up to 830 ps of transition in the flow's
  extraction (run mean-1); sign-off sets no limit at ports; the fix is at placement.
* The partition's tree stage measures the late sorter clock's lag against the registers' midway mean
  (`cts(late_gates)` in `flow/cts.tcl`) about 20 ps off; not changed.
* Cell counts are above the plan: the partition has 36,391 logic cells against about 28,000.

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
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-route`, `LEVEL-eco` | one level up to a stage; a stage reruns only when the content of its inputs or its settings change; `eco` repairs slew, setup, hold and slow clock edges on the extracted routed database, routes what changed, and swaps threshold flavours (the worst setup paths to SLVT; at the top also the clock balance, hold and slew, in sessions of their own); the top takes two repair rounds (`ECO_ROUNDS_tsched_top`), the partition one; at the top each round also trims the trunk and the SRAMs' clock lead, and the second puts repeaters on slow partition inputs and mends hold up to 8 ps; the partition then gives each register clock pin over 55 ps of slew at the typical corner a clock buffer of its own (`5_mend.odb`, `flow/clock_mend.tcl`), from which its fill starts |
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
| `make tsched_part_eco` | the ECO revision's partition: synthesis of the patched RTL with its new gates mapped apart, the patch built into the base's routed and mended database (`build/tsched_part/5_mend.odb`) with every base cell locked, routing of what changed, GDS and views (`build/tsched_part_eco/`); its detailed routing needs about 15 GB |
| `make eco-rtl`, `check-eco-revisions` | the ECO revision's RTL and bench, patched in a copy (`build/eco`); each revision's bench on each revision's RTL, where the crossed pairs must fail |

The test command is `make ci`; CI runs it at 14 threads. Set `THREADS` to pin the thread count
of every tool (default 4). `make signoff` builds and signs off both revisions, with the ECO partition built beside the base top; release-1 ran it whole in 4 h 30 min at 8 threads (16:31 to 21:01), clean-2 in 5 h 23 min (03:41 to 09:04), its top taking 3 h 12 min; clean-3 in 5 h 23 min (09:17 to 14:40), with 17 of 23 steps passed (failed: the review benches, the four sign-off runs and flat timing). The top's detailed routing needs about 23 GB of memory (70 minutes at 8 threads in route-top-10), and each of its two repair rounds routes the whole level again (35 to 38 minutes in eco-top-13); the ECO partition's routing needs about 15 GB. `build/` may be a link to a
cache folder; every result rebuilds from the committed files.

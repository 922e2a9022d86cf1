# Torrent-SCHED

Torrent-SCHED is the egress scheduler of four 400GbE ports in a deterministic-networking router. The traffic
manager presents the head packet of each active flow on one of four enqueue channels. Each packet gets an
eligible time from its flow's rate regulator and a deadline from its delay class, waits in an eligibility
sorter until it is eligible, and then moves into a deadline sorter that presents the earliest deadline of its
port on that port's departure interface, one departure per port per cycle. The block is built in ASAP7 at
900 MHz (1.111 ns at the SS corner, 0.63 V, 100 C) as a top level, `tsched_top`, with eight flow-table SRAMs, and
one hardened partition, `tsched_part`, placed four times with four flow-state SRAMs each.

![Routed partition of run mend-1 (commit 1cd694a) after its repair: flow-state SRAMs dark in the north, eligibility unit flops blue, eligibility sorter orange, deadline sorter red](runs/pictures/tsched_part_mend1.png)

## Status

The design is **not signed off** at either level, in either revision. No level is SIGNOFF PASS.

The RTL changed at commit a160a1d (issue 26): the register port no longer takes an access at the aclk
edge that starts a core reset, late entries leave in a late order that does not age (design review V1),
and each port's queue grants its skid heads oldest first (design review V3). `rst_n` is timed at the
interface's 500 ps at the top (e817850). The figures below come from run **mend-1** (record "Run mend-1:
the mended reset hole, late order and grant order, with rst_n at 500 ps"), built on a new machine from
empty build folders. The top was not routed on this RTL yet, so the top's and the ECO top's figures,
flat timing and the hand-off views are not available; run mean-1's figures (commit b6fbd31) describe the
RTL before a160a1d and are kept only in their record.

* Base partition (commit 1cd694a): SIGNOFF FAIL on one row, goals (signoff-part-16): the die is 15,138 um^2 against the goal's 15,100, since the floorplan is sized from the synthesized area at 47% utilization and the late order's flops took the core one row step larger than the specification's 132.84 x 109.08 um. Every other row passes, the mutants included (26 of 30): setup +10.4 ps, hold +9.0 ps, port skew 25.2 ps, clock slew 29.7 ps, IR drop 0.81%, DRC, LVS, equivalence, gate simulation and clocks pass. Setting the core to the specification's size, which holds the cells at 47.2%, needs a new partition build.
* ECO partition: not rebuilt: its build on the new base was in its patch stage at this landing. Its frozen except list in `signoff/tsched_part_eco.toml` still names the old base's cells and must take the list that the patch stage prints.
* Top: built to its clock tree stage on the final partition (top-2, 1cd694a); its routing was stopped
  at this landing. `rst_n` misses by 72.1 to 121.7 ps at the partitions' `rst_n` pins at that
  stage: after the interface's 500 ps, the top's tree to the outer partitions takes about 200 ps and
  each partition keeps about 480 ps for its own tree and synchronous resets (its pin budget is 600 ps). A
  partition built to 750 ps missed by 96 ps at 2,537 of its reset endpoints, so the budget stays 600 ps
  and the miss is listed (`signoff/pending`, `tsched_top:slack`). The new path from `rst_n` to the AXI
  readies meets at that stage (+20.1 ps). `dep0_ready` to `dep2_ready` read -4.4 to -5.2 ps of hold at the
  fast corner there, as in run mean-1 before its repair rounds.
* ECO top, flat timing, hand-off views: not rebuilt on this RTL.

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
| mutants caught, all and control | 85% and 70% | top pass; partition 26 of 30 (86.7%) and 20 of 20 | partition 26 of 30 and 19 of 20 | fn-top, mutants runs at 33b8df7 |
| partition setup, slow corner | 0 ps or better | +10.4 ps | not rebuilt | signoff-part-16 (mend-1, 1cd694a) |
| partition hold, fast corner | 0 ps or better | +9.0 ps | not rebuilt | signoff-part-16 (mend-1, 1cd694a) |
| partition IR drop | 1% | 0.81% | not rebuilt | signoff-part-16 (mend-1, 1cd694a) |
| partition DRC, LVS, equivalence, clocks | clean | pass | not rebuilt | signoff-part-16 (mend-1, 1cd694a) |
| ECO cells added and moved per partition | at most 400 | | not rebuilt |  |
| `rst_n` at the top, 500 ps budget | met | -72.1 to -121.7 ps at the partitions' pins at the tree stage (open) | not built | top-2 (1cd694a) |
| top setup, hold, slew, IR drop, clock slew, port skew | as limited | not built on this RTL | not built | |
| flat timing across the hierarchy | setup and hold met | not run on this RTL | not run | |
| flow-state SRAM to eligible time | 80 ps for the ECO | +120.2 ps, 307.0 um^2 free beside the SRAMs (pass) | | `make check-eco-room` on mend-1's partition |
| scan chains | at most 1,000 flops | 887 in the partition's longest chain before a160a1d; 5,440 flops in six chains now | | specification, Scan |
| four-state reset | no control output unknown | pass | pass | CI rehearsal of c21da0c |
| power | | partition 38.83 mW | | signoff-part-16 (mend-1, 1cd694a) |

### Open items

* The partition's die is 15,138 um^2 against the goal of 15,100 (signoff-part-16): the floorplan takes its
  size from the synthesized area, which the late order raised by one row step. Next: give the core the
  specification's 132.84 x 109.08 um and build the partition again.

* `rst_n` at 500 ps does not fit the reset tree across the die with each partition's own tree behind it
  (about 200 ps plus 480 ps after the 500 ps); the miss is at the top's partition pins. Meeting it needs a
  change of architecture (a registered reset ahead of the partitions changes the reset's timing at the
  ports) or of the budget.
* The top, the ECO top, flat timing, the bump map check and the hand-off views have not been built on the
  RTL of a160a1d. The top's last figures (run mean-1, old RTL) had hold -1.8 ps on `dep1_ready` at the fast
  corner, where the partitions' clock pins trail the top's registers' mean (`flat_timing:hierarchy` and
  `tsched_top:slack` in `signoff/pending`).
* The directed review bench `late_join` fails: it expects the late head to depart first, which the room
  rule does not allow (it departs fourth at the earliest). `late_order` and `grant_order` pass.
* The reference model orders late entries by the cycle in which they became late, while the design gives
  a late entry behind a waiting one a later place (specification, Late entries). No case file reaches the
  difference; `late_group` checks the design's rule directly.
* The port-ready paths at the partition read 15.5 ps worse at sign-off than in the flow until 60c7a0b,
  because the flow read the SDC before the wires; the partition's repair now reads them as sign-off does.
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

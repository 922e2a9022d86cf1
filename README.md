# Torrent-SCHED

Torrent-SCHED is the egress scheduler of four 400GbE ports in a deterministic-networking router. The traffic
manager presents the head packet of each active flow on one of four enqueue channels. Each packet gets an
eligible time from its flow's rate regulator and a deadline from its delay class, waits in an eligibility
sorter until it is eligible, and then moves into a deadline sorter that presents the earliest deadline of its
port on that port's departure interface, one departure per port per cycle. The block is built in ASAP7 at
900 MHz (1.111 ns at the SS corner, 0.63 V, 100 C) as a top level, `tsched_top`, with eight flow-table SRAMs, and
one hardened partition, `tsched_part`, placed four times with four flow-state SRAMs each.

![Routed partition of run late-1 (commit ab8886b) after its repair and mend: flow-state SRAMs dark in the north, eligibility unit flops blue, eligibility sorter orange, deadline sorter red](runs/pictures/tsched_part_late1.png)

## Status

The design is **not signed off** as a whole. On the present RTL the base partition (signoff-part-20) and
the ECO partition (signoff-part-eco-13) are **SIGNOFF PASS**. The top (signoff-top-15) and the ECO top
(signoff-top-eco-9) are both **SIGNOFF OPEN**: every check passes but slack and electrical, whose
three misses `signoff/pending` lists: `rst_n` misses its 500 ps budget, two port-ready inputs miss hold
by up to 3.0 ps, and three scan-input repeaters see more than 320 ps of slew.

The RTL changed at commit a160a1d (issue 26): the register port no longer takes an access at the aclk
edge that starts a core reset, and each port's queue grants its skid heads oldest first (design review
V3). `rst_n` is timed at the interface's 500 ps at the top (e817850). At commits 909693c and f857eee
every entry that becomes late stores a 9-bit count of the cycles in which entries became late, and late
entries leave in the order in which they became late (design review V1, specification, Late entries).
The figures below come from run **keep-1** (record "Run keep-1: the top's hold repair kept off the reset
tree, on a new machine"), which built every level again from an empty build folder at commit 97fe03e
and finished the top on the flow of commit c131312. The partitions' flow inputs are those of run late-1
(ab8886b, ECO patch 3f13d18), and their sign-off figures equal late-1's (signoff-part-19,
signoff-part-eco-12). The top's hold repair is kept off `rst_n`'s buffer tree (a95311e), and the top
leaves out its hold round (c131312), whose routing left six violations in this run.

* Base partition: **SIGNOFF PASS** (signoff-part-20, 97fe03e): die 135.00 x 111.24 um (15,017 um^2),
  49.5% at the start, setup +1.5 ps (`u_dsort.deadline[228]`), hold +9.6 ps, port skew 25.2 ps, clock
  slew 31.5 ps, IR drop 0.90%, power 39.6 mW, mutants 26 of 30 (86.7%) and 20 of 20 in control logic,
  DRC, LVS, equivalence, gate simulation and clocks pass.
* ECO partition: **SIGNOFF PASS** (signoff-part-eco-13, 97fe03e): 359 cells added, none moved, 244
  removed (at most 400 added and moved); setup +0.6 ps, hold +7.6 ps, port skew 25.6 ps, clock slew 31.5 ps,
  IR drop 0.90%, power 39.2 mW, mutants 26 of 30 and 19 of 20, frozen check, DRC, LVS, equivalence and gate
  simulation pass.
* Top: **SIGNOFF OPEN** (signoff-top-15, c131312): setup -89.8 ps at `u_port1/rst_n` (19
  endpoints, all on `rst_n`), hold -2.8 ps at `u_port1/dep_ready` (2 endpoints), slew 639.5 ps at
  `wire13539/A` (3 pins), all three listed; IR drop 1.53%, clock slew 49.3 ps, port skew 38.0 ps, power
  227.9 mW, 180,518 cells over both levels, mutants 30 of 30 and 20 of 20; DRC, LVS, equivalence, gate
  simulation, clocks, crossings and levels pass.
* ECO top: **SIGNOFF OPEN** (signoff-top-eco-9, c131312): the frozen top with the ECO partition's
  layout merged in; setup -89.5 ps on `rst_n`, hold -3.0 ps at
  `u_port1/dep_ready`, the same three slew misses, all listed; IR drop 1.52%, clock slew 49.3 ps, port
  skew 38.0 ps, power 226.4 mW, mutants 29 of 30 (one survivor, open items) and 20 of 20; frozen check
  (0 changes), DRC, LVS, equivalence, gate simulation and levels pass.
* Flat timing (`make check-flat-timing`, keep-1's final levels) fails: at the slow corner setup
  -99.7 ps from `rst_n` into `u_port3`'s validity counts (the `rst_n` miss, seen flat), at the fast
  corner hold -4.9 ps from `dep1_ready` into `u_port1`'s deadline sorter (open items). The bump map
  check passes, and the hand-off views of both revisions were written (`make handoff`). The eco-room
  check passes on keep-1's partition (102.0 ps and 306.1 um^2 beside the SRAMs).

The RTL is frozen at commit a160a1d: from there, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Timing from `signoff` is on extracted parasitics, at the slow corner (SS, 0.63 V, 100 C) for setup and at
the fast corner for hold. `runs/signoff.csv` holds the rows that the sign-off runs recorded (`--record`).

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| testbench runs on the RTL | all pass | 12 of 12 at both levels | 12 of 12 at both levels | signoff-part-20, signoff-part-eco-13, signoff-top-15, signoff-top-eco-9 (keep-1) |
| sustained departures per port | 1,000 per 1,000 cycles | 1,000 | 1,000 | bench workload |
| enqueue to insertion without contention | at most 11 cycles | 9 | 9 | bench workload |
| coverage of lines and branches | 90% | pass at both levels | pass at both levels | signoff-part-20, signoff-part-eco-13, signoff-top-15, signoff-top-eco-9 (keep-1) |
| mutants caught, all and control | 85% and 70% | partition 26 of 30 (86.7%) and 20 of 20; top 30 of 30 and 20 of 20 | partition 26 of 30 and 19 of 20; top 29 of 30 (96.7%) and 20 of 20 | signoff-part-20, signoff-part-eco-13, signoff-top-15, signoff-top-eco-9 (keep-1) |
| partition setup, slow corner | 0 ps or better | +1.5 ps | +0.6 ps | signoff-part-20, signoff-part-eco-13 (keep-1) |
| partition hold, fast corner | 0 ps or better | +9.6 ps | +7.6 ps | signoff-part-20, signoff-part-eco-13 (keep-1) |
| partition IR drop | 1% | 0.90% | 0.90% | signoff-part-20, signoff-part-eco-13 (keep-1) |
| partition DRC, LVS, equivalence, clocks | clean | pass | pass | signoff-part-20, signoff-part-eco-13 (keep-1) |
| partition utilization at the start | 47% | 49.5% on the fixed core (die at most 15,100 um^2) | | floorplan stage of late-1 and keep-1 |
| ECO cells added and moved per partition | at most 400 | | 359 added, 0 moved, 244 removed | ECO patch stage of late-1 and keep-1 |
| `rst_n` at the top, 500 ps budget | met | -89.8 ps at `u_port1/rst_n` (19 endpoints: the four partitions' pins, -23.4 to -89.8 ps, and the register block, -19.9 ps; listed) | -89.5 ps (19 endpoints; listed) | signoff-top-15, signoff-top-eco-9 (keep-1) |
| top setup, slow corner | 0 ps or better | -89.8 ps (`rst_n` alone; listed) | -89.5 ps (`rst_n` alone; listed) | signoff-top-15, signoff-top-eco-9 (keep-1) |
| top hold, fast corner | 0 ps or better | -2.8 ps at `u_port1/dep_ready` (2 endpoints; listed) | -3.0 ps (2 endpoints; listed) | signoff-top-15, signoff-top-eco-9 (keep-1) |
| top slew | 320 ps | 639.5 ps at `wire13539/A` (3 pins; listed) | as the top | signoff-top-15, signoff-top-eco-9 (keep-1) |
| top IR drop, clock slew, port skew, DRC, LVS, equivalence | as limited | IR drop 1.53%, clock slew 49.3 ps, port skew 38.0 ps; DRC, LVS, equivalence pass | IR drop 1.52%, clock slew 49.3 ps, port skew 38.0 ps; DRC, LVS, equivalence, frozen pass | signoff-top-15, signoff-top-eco-9 (keep-1) |
| flat timing across the hierarchy | setup and hold met | slow setup -99.7 ps (`rst_n`), fast hold -4.9 ps (`dep1_ready`); fails | not run | `make check-flat-timing` on keep-1's final levels |
| flow-state SRAM to eligible time | 80 ps for the ECO | +102.0 ps, 306.1 um^2 free beside the SRAMs (pass) | +93.8 ps after the patch | `make check-eco-room` on keep-1's partition; the ECO patch stage of late-1 and keep-1 |
| scan chains | at most 1,000 flops | 974 in the partition's longest chain (5,841 flops in six chains) | | floorplan check of late-1; the same chains in keep-1 |
| four-state reset | no control output unknown | pass | pass | CI rehearsal of 97fe03e (keep-1) |
| power | | partition 39.6 mW; top 227.9 mW | partition 39.2 mW; top 226.4 mW | signoff-part-20, signoff-part-eco-13, signoff-top-15, signoff-top-eco-9 (keep-1) |

### Open items

* `rst_n` at 500 ps does not fit: signoff-top-15 misses by 89.8 ps at `u_port1/rst_n` (85.5, 73.5 and
  23.4 ps at `u_port3`, `u_port0` and `u_port2`) and by up to 19.9 ps at `rst_n`-reset registers of the
  register block, 19 endpoints in all; flat timing reads -99.7 ps at `u_port3`'s validity counts. The
  partitions' `rst_n` pins lie up to 338 um from the top's pin, and the top's reset tree takes 140 to
  210 ps to them; inside the partition the worst `rst_n` path ends at the deadline sorter's clock gate
  enable, whose clock arrives about 140 ps before the registers' reference, and the validity counts'
  synchronous resets follow close behind. A partition built to 750 ps missed by 96 ps (run mend-1).
  Meeting it needs a change of architecture (clock-gate enables and synchronous resets fed from a reset
  register, which changes the shortest reset the block accepts) or of the budget. The routing stage's
  setup repair also puts a buffer on the `rst_n` trunk that costs the register block's reset paths
  about 75 ps; a trial at global routing that keeps the setup repair off the tree (and skips pin swaps,
  since the repair otherwise stops on a held net) leaves 43 endpoints under zero instead of 278 and TNS
  -976.1 ps instead of -6,300.8 ps, and a second repair with the tree free to sizing and pin swaps
  changes almost nothing (42 endpoints; record "Run keep-1", both trials); it is not yet in the flow.
* Hold at the port-ready inputs of ports 0 and 1 misses by 2.8 and about 2.6 ps at the fast corner
  (signoff-top-15, func and shift), and by 4.9 and 3.2 ps in flat timing. The second repair round left
  both at +3.1 and +3.9 ps with 7.1 and 0.9 ps of setup, under the 15 ps room that its SLVT hold buffer
  needs, and the threshold swap's hold pass took them under zero. The hold round that mended them with
  two buffers is left out (c131312): its routing left six shorts and end-of-line spacings on M2 (beside
  `u_port0`'s port-ready input buffer, and on a scan-enable net of port 1's queue) through three
  routings of the nets that the router named.
* Three scan inputs of `u_port1` arrive over the 320 ps slew limit at the repeaters ahead of them
  (`wire13539/A` 639.5 ps, `wire13534/A` 437.5 ps, `wire13540/A` 395.8 ps at the slow corner): a
  BUFx2 in the 5 um strip between the die's west edge and `u_port0` drives about 140 um to each. The
  first repair round's buffering of `scan_in[9]` to `[11]` puts these drivers there, and the repair's
  slew pass judges the nets by their placement estimate. Upsizing the drivers leaves 520 ps, and
  repeaters on the straight line fell inside `u_port0` (1d8e59d, taken out at 15d19b1); the repeaters
  belong along the nets' routes.
* One of the ECO top's 30 sampled mutants survives every test (signoff-top-eco-9): bit 17 of
  `u_port3.u_elig.take_arrival` held at 1 in the burst allowance's arrival compare (`take_less`, ECO
  RTL of the eligibility unit). No test was added for it in this run.
* The partition starts at 49.5% utilization against the requirements' 47%: the late order count added
  459 flops, and the locked die area (at most 15,100 um^2) holds the core at 132.84 x 109.08 um, which
  at 47% would need three more 1.08 um steps of width and one of height (specification, Partition).
* The directed review bench `late_join` fails: it expects the late head to depart first, which the room
  rule does not allow (it departs fourth at the earliest). `late_order` and `grant_order` pass.
* Four of the partition's 30 sampled mutants survive every test and are taken as equivalent, without a
  proof (the tool's bounded proof stops at 8 cycles): the reset value of the eligibility unit's
  `stage1_ram_select` (loaded only at edges that also clear `stage1_valid`, and read only under it); bit 5
  of the last deadline-sorter entry's deadline in the next state of a departure with an insertion (the
  room rule keeps that entry empty whenever an entry is inserted); and two changes to the placement
  compare of a bank's last entry (banks 1 and 2), which is read only on an insertion, while a bank whose
  last entry is valid is full and never takes one. That compare is logic without effect in every bank;
  `waiting_order` catches the same changes at entries 0 to 6.
* The late order count has 9 bits, so late entries keep their order only while they became late within 256
  counted cycles of each other (specification, Late entries). A stall adds at most 57; the span can pass 256
  only while a late entry waits in its bank and other banks' late heads pass it, most of all behind a head
  that is not late. No bench drives that case, and the reference model, which counts cycles without a
  limit, would then differ from the design.
* Commits from c98baa7 on have not run through one `make signoff` from a clean checkout. Run keep-1 built
  every level from an empty build folder with `make` and found that the partition's build stopped at
  its mend stage for want of a rule for the repaired SPEF (mended at 97fe03e). Its top was finished with
  `make -o` holding the repair rounds and the partition, since the later changes to `flow/eco.tcl` and
  to the hold-round setting change the repair stamp that the rounds share (neither changes what the
  rounds do), and `make tsched_top_eco` on that build began the top's threshold swap again, so the ECO
  top was built by hand as its recipe runs (record "Run keep-1").
* The crossbar sits in one cluster in the middle of the strip rather than above each port's partition:
  regions per queue and channel missed setup by 373 ps without routing globally (record "Top-level
  placement along the data flow").
* Six top scan outputs (`scan_out[24]` to `[29]`) switch with up to 830 ps of transition in the flow's
  extraction (run mean-1); sign-off sets no limit at ports; the fix is at placement.
* The partition's tree stage measures the late sorter clock's lag against the registers' midway mean
  (`cts(late_gates)` in `flow/cts.tcl`) about 20 ps off; not changed.
* Cell counts are above the plan: the partition has 43,529 cells at synthesis against about 28,000.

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
| `runs/` | the table of runs, a record of each run that decided something, `signoff.csv`, the pictures, and the scripts of trials that a record names (`runs/trials/`, outside the build and CI) |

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
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-route`, `LEVEL-eco` | one level up to a stage; a stage reruns only when the content of its inputs or its settings change; `eco` repairs slew, setup, hold and slow clock edges on the extracted routed database, routes what changed, and swaps threshold flavours (the worst setup paths to SLVT; at the top also the clock balance, hold and slew, in sessions of their own); the top takes two repair rounds (`ECO_ROUNDS_tsched_top`), the partition one, each round a target of its own (`5_eco_1.odb`, `5_eco_2.odb`), so that a stopped build resumes after the last round that ended; at the top each round also trims the trunk and the SRAMs' clock lead, and the second puts repeaters on slow partition inputs and mends hold up to 8 ps; the partition then gives each register clock pin over 55 ps of slew at the typical corner a clock buffer of its own and feeds its clock gates' test enables from one buffer beside `scan_en`'s input buffer (`5_mend.odb`, `flow/clock_mend.tcl`), from which its fill starts |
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

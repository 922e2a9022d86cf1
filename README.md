# Torrent-SCHED

Torrent-SCHED is the egress scheduler of four 400GbE ports in a deterministic-networking router. The traffic
manager presents the head packet of each active flow on one of four enqueue channels. Each packet gets an
eligible time from its flow's rate regulator and a deadline from its delay class, waits in an eligibility
sorter until it is eligible, and then moves into a deadline sorter that presents the earliest deadline of its
port on that port's departure interface, one departure per port per cycle. The block is built in ASAP7 at
900 MHz (1.111 ns at the SS corner, 0.63 V, 100 C) as a top level, `tsched_top`, with eight flow-table SRAMs, and
one hardened partition, `tsched_part`, placed four times with four flow-state SRAMs each.

![Placed top level: partitions (dark, south), flow-table SRAMs (dark, north), crossbar flops green, enqueue channel flops purple, register port flops cyan](runs/pictures/tsched_top_placed.png)

## Status

The design is **not signed off**. It is at the trial-netlist stage: the specification, the RTL of every
unit at full size, the testbench and both levels placed at 900 MHz. Clock trees, routing, GDS, hand-off views and
the functional ECO are not done. The partition's figures come from commit 4c1bed5 and the top's from commit 3daa3b6, with the runs named in
`runs/runs.rst`; timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks and placement parasitics.

| target | specification | measured | source |
|---|---|---|---|
| testbench runs on the RTL | all pass | 11 of 11 pass (`signoff run --only lock,design,bench`, both levels) | CI |
| sustained departures per port | 1,000 per 1,000 cycles | 1,000 (`FIGURE departures_per_kcycle`) | bench workload |
| enqueue to insertion without contention | at most 11 cycles | 9 (`FIGURE insert_cycles`) | bench workload |
| mutants caught | 85% and 70% | not judged: the harness fails before the first mutant (open) | runs: mutation run |
| partition cells | about 28,000 | 35,159 logic cells at synthesis, 37,515 placed, at 8 entries per bank | place-part-5 |
| top cells of its own | about 16,000 | 25,026 logic cells at synthesis, 27,782 placed | place-top-5 |
| cells in all | about 128,000 | about 165,700 logic cells | synthesis |
| SRAMs | 24 | 24 (8 flow-table, 4 flow-state per partition) | |
| partition setup at placement | within about 5% (55 ps) | WNS -14.7 ps, TNS -363 ps (`dep_ready` to the deadline sorter) | place-part-5 |
| top setup at placement | within about 5% (55 ps) | WNS +27.0 ps, TNS 0 | place-top-5 |
| port-ready into the partition at the top | 720 ps input delay | +27 ps at the partition pin | place-top-5 |
| flow-state SRAM to eligible time, room for the ECO | about 80 ps | +62.4 ps (open) | place-part-5 |
| SLVT share | at most 25% | 5.9% partition, 0.5% top (placed) | place-part-5, place-top-5 |
| floorplan aspect | about 2.5:1 | 2.48:1, 571.32 x 230.04 um | place-top-5 |
| channels between partitions | at most 12 um | 10.6 um | place-top-5 |
| partition starting utilization | 47% | 46.9%, die 132.84 x 110.16 um | place-part-5 |
| scan chains | at most 1,000 flops | partition 6 x 881 to 884, top 6 x 844 on `clk` and 92 on `aclk` | floorplan check |
| hold, clock skew, port skew, IR drop, DRC, LVS, power | sign-off limits | not run yet | |

Open items are listed in `signoff/pending` and in the records under `runs/`. The main ones:

* The mutation harness of `signoff` fails the workload run with no mutant on, at cycle 1286, while the RTL and a
  Yosys-flattened netlist pass. The cause is not found.
* The partition's `dep_ready` path misses by 14.7 ps at placement: port-ready fans out to all 1,080 deadline-sorter
  entry flops in the cycle, as the specification's known risk says.
* The SRAM-to-eligible-time path has 62 ps, against about 80 ps wanted for the ECO.
* The partition's first clock tree (run cts-part-1) repairs to -74.1 ps setup and +6.4 ps hold: the eligibility
  banks' per-entry compare against now feeds both the bank shift and the bank's clock-gate enable.
* The partition's views written before its clock tree carry a 2.5 ns clock-tree path, so the top does not yet time
  the paths that start inside a partition.
* The top's crossbar and enqueue logic cluster in the middle of the north strip instead of over their partitions
  and SRAM pairs.
* Cell counts are above the plan at both levels (partition 26% over at the smallest accepted `ENTRIES_PER_BANK`).

The placed partition is pictured in `runs/pictures/tsched_part_placed.png`.


## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM models |
| `model/`, `tests/` | the Python reference model, the generator of the bench's case files and the cases |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and view scripts |
| `scripts/` | the project's own checks (floorplan and scan targets) and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the list of open items (`pending`) |
| `doc/` | the specification, the interface, the design review table and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied here.

## Commands

| command | what it does |
|---|---|
| `make ci` | the landing checks that CI runs: `signoff run --only lock,design,bench` at both levels with mutants at the top, the partition through placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), `signoff run --early` on both levels, and the floorplan and scan target check (also on a damaged copy, which must fail) |
| `make tsched_part-place` | synthesis, floorplan, power grid, scan, placement of the partition (`build/tsched_part/`) |
| `make PART_VIEW_STAGE=3_place tsched_top-place` | the same for the top level, with the partition's abstract and timing views written from its placed database (the default stage for the views, `6_final`, needs the routed partition) |
| `make check-floorplan` | the floorplan and scan target check of the placed partition (add `CHECK_LEVELS="tsched_part tsched_top"` for both levels), then the same check on a damaged copy, which must fail |

The test command is `make ci`; it takes about 15 minutes at eight threads. Set `THREADS` to pin the thread count
of every tool (default 4). `build/` may be a link to a cache folder; every result rebuilds from the committed files.

# Torrent-SCHED

Torrent-SCHED is the egress scheduler of four 400GbE ports in a deterministic-networking router. The traffic
manager presents the head packet of each active flow on one of four enqueue channels. Each packet gets an
eligible time from its flow's rate regulator and a deadline from its delay class, waits in an eligibility
sorter until it is eligible, and then moves into a deadline sorter that presents the earliest deadline of its
port on that port's departure interface, one departure per port per cycle. The block is built in ASAP7 at
900 MHz (1.111 ns at the SS corner, 0.63 V, 100 C) as a top level, `tsched_top`, with eight flow-table SRAMs, and
one hardened partition, `tsched_part`, placed four times with four flow-state SRAMs each.

![Placed partition: flops coloured by unit (blue eligibility unit, orange eligibility sorter, red deadline sorter), other cells grey, SRAMs dark](runs/pictures/tsched_part_placed.png)

## Status

RESULTS_PLACEHOLDER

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
| `make ci` | the landing checks that CI runs: `signoff run --only lock,design,bench` at both levels with mutants at the top, the partition through global placement with its checks, `signoff run --early` on both levels, and the floorplan and scan target check (also on a damaged copy, which must fail) |
| `make tsched_part-place` | synthesis, floorplan, power grid, scan, placement of the partition (`build/tsched_part/`) |
| `make tsched_top-place` | the same for the top level, with the partition's abstract and timing views |
| `make check-floorplan` | the floorplan and scan target check of both placed levels |

The test command is `make ci`. Set `THREADS` to pin the thread count of every tool (default 4).

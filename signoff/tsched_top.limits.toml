# Torrent-SCHED top level (tsched_top): the specification's limits
kind = "block"
kit = "asap7"

# Planned size about 16,000 cells of its own; the ceiling is twice that
cells = 32000

# Static IR drop: 3% per rail in all, of which 2% at the top level
[limits]
ir_drop_pct = 2.0

# The top routes M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"

# SRAM power taken for IR drop
[power]
macro_mw.fakeram_256x128 = 5.0

# Core clock, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Register port clock, core divided by two
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

# Scan shift, 100 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Departures and port-ready, answered in the same cycle
[[timing.port]]
name = "dep*"
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

# Enqueue channels
[[timing.port]]
name = "enq*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Credit returns
[[timing.port]]
name = "crd*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Time base
[[timing.port]]
name = "tbase*"
modes = ["func"]
input_ns = [0.0, 0.44]

# AXI4-Lite, against aclk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "aresetn"
modes = ["func"]
input_ns = [0.0, 1.0]

# One departure per port per cycle, sustained (FIGURE departures_per_kcycle)
[[goal]]
figure = "bench_departures_per_kcycle"
min = 1000

# Enqueue to sorter insertion without contention (FIGURE insert_cycles)
[[goal]]
figure = "bench_insert_cycles"
max = 11

# Outline: four partitions in a row with channels of at most 12 um, about 2.5:1
# (135,919 um^2 die)
[[goal]]
figure = "die_area_um2"
max = 136700

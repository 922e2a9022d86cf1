# Torrent-SCHED partition (tsched_part): the specification's limits
kind = "block"
kit = "asap7"

# Planned size about 28,000 cells; the ceiling is twice that
cells = 56000

# Static IR drop: 3% per rail in all, of which 1% inside the partition
[limits]
ir_drop_pct = 1.0

# Partitions route M1 to M6
[routing]
top_layer = "M6"

# SRAM power taken for IR drop
[power]
macro_mw.fakeregfile_128x64 = 3.0

# Core clock, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Outline at the 47% starting utilization of the frozen RTL (15,017 um^2 die)
[[goal]]
figure = "die_area_um2"
max = 15100

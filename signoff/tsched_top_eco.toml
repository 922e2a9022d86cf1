# Torrent-SCHED top-level sign-off, ECO revision with the burst allowance
include = ["signoff/tsched_top.limits.toml", "signoff/tsched_top.bumps.toml"]
design = "design_eco.json"
patience = 6
related_clocks = [["clk", "aclk"]]

# The top's own logic and layout are the base's. Only its GDS is merged again
# with the ECO partition's layout.
[files]
synth = "build/tsched_top/1_synth.v"
odb = "build/tsched_top_eco/6_final.odb"
gds = "build/tsched_top_eco/final.gds"

# The whole top stays frozen, down to every wire
[frozen]
start = "build/tsched_top/6_final.odb"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# At most 400 cells added or moved, as the specification's ECO section allows
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 400

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/tsched_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsched_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Hardened partition of the ECO revision, placed four times
[[macro]]
name = "tsched_part"
lef = "build/tsched_part_eco/views/tsched_part.lef"
gds = "build/tsched_part_eco/final.gds"
lib = { slow = "build/tsched_part_eco/views/tsched_part_slow.lib", fast = "build/tsched_part_eco/views/tsched_part_fast.lib", typical = "build/tsched_part_eco/views/tsched_part_typical.lib" }
report = "build/signoff/tsched_part_eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL declares the ports with outputs tied low"

# Port budgets of the project's own: reset and scan, both modes
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Every port is driven by a neighbour's buffer and loads one
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The register port answers OKAY or SLVERR only, so bit 0 of each response is always 0
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers OKAY (00) or SLVERR (10) only, as the Torrent-SCHED interface states in its port table"

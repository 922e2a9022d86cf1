# Torrent-SCHED partition sign-off
include = "signoff/tsched_part.limits.toml"
design = "designs/tsched_part.json"
patience = 4

[files]
synth = "build/tsched_part/1_synth.v"
odb = "build/tsched_part/6_final.odb"
gds = "build/tsched_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsched_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsched_part.shift.sdc"]

# Flow-state SRAM, with the project's own model (the kit's has other ports)
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Flow-table SRAM of the surrounding top level, simulated in the bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL declares the ports with outputs tied low"

# Partition clock tree and routing settings

# Clock tree
set cts(buffers) {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(cluster_size) 20
set cts(cluster_diameter) 40
set cts(hold_margin) 10
set cts(setup_margin) 0

# Clock each SRAM from its own buffer, a little ahead of the registers
set cts(sram_buffer) BUFx12_ASAP7_75t_L
set cts(sram_buffer_delay) 55
set cts(sram_lead) 100
set cts(sram_reach) 80

# Routing
set route(layer_adjustment) 0.25

# Repair the worst third of the setup endpoints at global route
set route(repair_tns) 30

# Clock the deadline sorter's entries late, since dep_ready reaches them late in
# the cycle. The tree stage reads the other registers about 20 ps earlier before
# its legalization and repair than after them, so 35 ps here came to 18 ps after
# the registers' mean at the end of the stage (trial late-1)
set cts(late_gates) {u_dsort.u_clock_gate.u_cell 35}
set cts(late_gate_buffer) BUFx4_ASAP7_75t_L
set cts(late_gate_step) 15
set cts(late_gate_limit) 3

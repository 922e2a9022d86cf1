# Top-level clock tree and routing settings

# Clock tree
set cts(buffers) {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(cluster_size) 20
set cts(cluster_diameter) 40
set cts(hold_margin) 10
set cts(setup_margin) 0

# Drive the partitions and SRAMs from a trunk of the top's own: BUFx24 stages at
# most 150 um apart, since each stage costs about 40 ps at the slow corner, padded
# with BUFx4 stages of about 20 ps each
set cts(trunk) clk
set cts(trunk_buffer) BUFx24_ASAP7_75t_L
set cts(trunk_span) 150
set cts(trunk_pad_buffer) BUFx4_ASAP7_75t_L
set cts(trunk_pad_delay) 20
set cts(trunk_pad_limit) 12
set cts(trunk_sram_gap) 3.0

# Clock the SRAMs ahead of the registers' mean
set cts(sram_lead) 100

# Balance aclk to clk with buffers ahead of its tree, a step a buffer
set cts(balance_clock) {clk aclk}
set cts(balance_buffer) BUFx4_ASAP7_75t_L
set cts(balance_step) 15
set cts(balance_limit) 40

# Routing
set route(layer_adjustment) 0.25

# Repair the worst third of the setup endpoints at global route
set route(repair_tns) 30

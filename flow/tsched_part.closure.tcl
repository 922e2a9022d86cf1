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

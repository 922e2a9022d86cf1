# Top-level clock tree and routing settings

# Clock tree
set cts(buffers) {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(cluster_size) 20
set cts(cluster_diameter) 40
set cts(hold_margin) 10
set cts(setup_margin) 0

# Drive the partitions and SRAMs from a trunk of the top's own: BUFx24 stages at
# most 75 um apart, padded with BUFx4 stages of about 20 ps each. With 150 um
# spans the router took M4 for one half of the spine and M6 for the other, which
# clocked u_port2 and u_port3 35 ps after u_port0 and u_port1 at the slow corner;
# a short span keeps the layer's share of each stage's delay small. The trunk's
# wires keep the default rule: at twice the width (cts(trunk_ndr) {*2}) the
# detailed router left Rect Only faults on M3 to M5 at the trunk's bends.
set cts(trunk) clk
set cts(trunk_buffer) BUFx24_ASAP7_75t_L
set cts(trunk_span) 75
set cts(trunk_pad_buffer) BUFx4_ASAP7_75t_L
set cts(trunk_pad_delay) 20
set cts(trunk_pad_limit) 12
set cts(trunk_sram_gap) 3.0

# Hang the registers' tree from the trunk's spine, so that the partitions and the
# registers share the trunk's first stages: with the tree at the clock port, the
# trunk's 5% derating on both sides cost the port-ready paths about 40 ps, and the
# registers' tree took seven pads to wait for the partitions (cts-top-6)
set cts(register_tap) spine

# Clock the SRAMs ahead of the registers' mean
set cts(sram_lead) 100

# Balance aclk to clk with buffers ahead of its tree, a step a buffer
set cts(balance_clock) {clk aclk}
set cts(balance_buffer) BUFx4_ASAP7_75t_L
set cts(balance_step) 15
set cts(balance_limit) 40

# Keep the routing stage's and the repair rounds' hold repair off rst_n's buffer
# tree, so that it delays the reset endpoints that miss hold and not the whole
# tree (flow/hold_keep.tcl)
set hold_keep(ports) {rst_n}

# Routing
set route(layer_adjustment) 0.25

# Repair the worst third of the setup endpoints at global route
set route(repair_tns) 30

# Partition repair settings on the routed database

# Margins in percent of Liberty's limits, and in ps
set eco(slew_margin) 10
set eco(cap_margin) 10
set eco(setup_margin) 5
set eco(hold_margin) 10

# Clock sinks over this slew at the slow corner get a buffer of their own
set eco(clock_slew) 60
set eco(clock_split_buffer) BUFx8_ASAP7_75t_L

# Rebuild the port-ready fan-out as a planned tree: leaves of at most 24 sinks,
# eight leaves to a branch buffer, and an input buffer at the pin
set eco(planned_trees) {dep_ready}
set eco(tree_leaf_loads) 24
set eco(tree_branch_fanout) 8
set eco(tree_root_buffer) BUFx24_ASAP7_75t_SL
set eco(tree_root_inverter) INVx13_ASAP7_75t_SL
set eco(tree_branch_buffer) BUFx12f_ASAP7_75t_SL
set eco(tree_leaf_buffer) BUFx6f_ASAP7_75t_SL

# Keep 80 ps of setup slack on the paths out of the flow-state SRAMs for the
# burst-allowance ECO: the clock's 33 ps of uncertainty and 80 ps more
set eco(sram_read_uncertainty) 113

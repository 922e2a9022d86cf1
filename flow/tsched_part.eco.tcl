# Partition repair settings on the routed database

# Margins in percent of Liberty's limits, and in ps
set eco(slew_margin) 10
set eco(cap_margin) 10
set eco(setup_margin) 5
set eco(hold_margin) 10

# Setup margin of the threshold swap that follows the repair, which leaves the
# wires as routed; sign-off read 2 ps less than the flow's extraction
set eco(vt_margin) 10

# Time the routed partition as sign-off does: the extracted wires first, then
# the SDC, whose port budgets pick their reference register from the delays
# timed then (flow/eco_wires.tcl). In the old order the flow read the
# port-ready inputs 15.5 ps better than sign-off (signoff-part-15 at 33b8df7:
# -4.9 ps at u_dsort.ahead[58] against +10.6 ps in the flow)
set eco(constraints_after_wires) 1

# Repair setup by sizing and swaps alone. Read as sign-off reads them, 109
# endpoints were under the margin, most behind the port-ready tree, and
# rebuffering that tree's nets from the routed guides stopped with RSZ-0074
# (a route to 1 of 17 pins of dep_ready_tree_0_leaf_36, at 60c7a0b)
set eco(setup_skip_buffering) 1

# Route the whole partition again on its guides after the repair. With the
# port-ready tree in place, routing only what changed stopped with DRT-1231 on
# the scan pins of unchanged flops whose nets kept their wires, a new pin in
# each of three attempts (run clean-4, commit 4d165ea); taking off the wires of
# the cells beside each changed cell as well left the router at 970 violations
# after its 64th iteration (commit 55f40f2)
set eco(reroute_all) 1

# Clock sinks over this slew at the slow corner get a buffer of their own
set eco(clock_slew) 60
set eco(clock_split_buffer) BUFx8_ASAP7_75t_L

# Keep 80 ps of setup slack on the paths out of the flow-state SRAMs for the
# burst-allowance ECO: the clock's 33 ps of uncertainty and 80 ps more
set eco(sram_read_uncertainty) 113

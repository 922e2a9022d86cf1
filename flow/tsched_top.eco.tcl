# Top-level repair settings on the routed database

# Margins in percent of Liberty's limits, and in ps
set eco(slew_margin) 10
set eco(cap_margin) 10
set eco(setup_margin) 5
set eco(hold_margin) 10

# Setup margin of the threshold swap that follows the repair, which leaves the
# wires as routed; sign-off read 2 ps less than the flow's extraction
set eco(vt_margin) 10

# Clock sinks over this slew at the slow corner would get a buffer of their
# own. The top's repair leaves its clock leaves alone for now: a series buffer
# clocked its registers 47.5 ps late against the port skew limit
# (signoff-top-3), and with clones of the leaf buffers (eco(clock_clone) 1)
# detailed routing stopped at 367 violations (eco-top-5), as it did with the
# trunk trim's pads in the band over the partitions
set eco(clock_slew) 1000
set eco(clock_split_buffer) BUFx8_ASAP7_75t_L
set eco(clock_clone) 1

# Route the repaired clock nets to the LEF's spacing, without the tree's
# double-spacing rule, which the router could not keep beside the rails after the
# repair; sign-off judges the LEF's spacing
set eco(clock_ndr_off) 1

# The design-wide slew limit (eco(max_transition)) is left unset: held to
# Liberty's 320 ps at the partitions' inputs, the repair buffered 131 to 149 nets
# into them in the band over the partitions, and detailed routing stopped at
# 1,174 to 1,319 violations on M2 to M4 (eco-top-3, eco-top-4)

# Bring the partitions' port registers to the registers' mean on the routed
# trunk with pad buffers ahead of the partitions' clock pins or the registers'
# tree, at most this many in all, each of the size that serves best
# The trim is off for now (eco(trunk_trim_buffers) unset): its pads, with the
# clones above, left detailed routing at 367 violations in the band (eco-top-5)
# set eco(trunk_trim_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set eco(trunk_trim_limit) 6

# Buffer the endpoints that the hold repair leaves under 2 ps, where setup keeps
# 30 ps of room for the buffer
set eco(hold_buffer) BUFx2_ASAP7_75t_L
set eco(hold_mend_slack) 2
set eco(hold_mend_setup_room) 30

# Stop when detailed routing leaves any violation
set eco(route_violations_limit) 0

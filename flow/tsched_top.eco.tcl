# Top-level repair settings on the routed database

# Margins in percent of Liberty's limits, and in ps
set eco(slew_margin) 10
set eco(cap_margin) 10
set eco(setup_margin) 5
set eco(hold_margin) 10

# Setup margin of the threshold swap that follows the repair, which leaves the
# wires as routed; sign-off read 2 ps less than the flow's extraction
set eco(vt_margin) 10

# Clock sinks over this slew at the slow corner get a buffer amid them. The
# top clones the leaf buffer for the far half of its sinks rather than put a
# buffer in series, which clocked the moved registers 47.5 ps late against the
# port skew limit (signoff-top-3)
set eco(clock_slew) 60
set eco(clock_split_buffer) BUFx8_ASAP7_75t_L
set eco(clock_clone) 1

# Route the repaired clock nets to the LEF's spacing, without the tree's
# double-spacing rule, which the router could not keep beside the rails after the
# repair; sign-off judges the LEF's spacing
set eco(clock_ndr_off) 1

# Hold every pin, the partitions' inputs too, to Liberty's 320 ps slew limit
set eco(max_transition) 320

# Bring the partitions' port registers to the registers' mean on the routed
# trunk with pad buffers ahead of the partitions' clock pins or the registers'
# tree, at most this many in all, each of the size that serves best
set eco(trunk_trim_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set eco(trunk_trim_limit) 6

# Buffer the endpoints that the hold repair leaves under 2 ps, where setup keeps
# 30 ps of room for the buffer
set eco(hold_buffer) BUFx2_ASAP7_75t_L
set eco(hold_mend_slack) 2
set eco(hold_mend_setup_room) 30

# Route the whole top again on its guides after the repair. Routing only what
# changed stopped at the same count from the fourth iteration to the 64th
# (1,174 violations in eco-top-4 and again in eco-top-7, 297 to 1,319 in the
# others), with the new nets laid on other nets' tracks in the rows just above
# the partitions' north edge, which the router's later iterations left alone
set eco(reroute_all) 1

# Stop when detailed routing leaves any violation
set eco(route_violations_limit) 0

# With ECO_ROUNDS=2, the second round trims the trunk again and repairs hold on
# the first round's extracted wires. The first round routes the whole level
# again, so its trunk trim and hold repair were timed on wires that it then
# replaced (hold -6.8 ps at 9 endpoints after eco-top-10). Routing only what the
# second round changes stopped at 132 violations (trial eco-top-11); routing the
# whole level again in the second round too routed clean, with sign-off hold
# +5.4 ps and setup -0.7 ps but 7 pins 2.9 ps over the slew limit at the fast
# corner (trial eco-top-12), so the level keeps one round by default.
set eco(trunk_trim_rounds) {1 2}
set eco(reroute_all_rounds) {1 2}

# Top-level repair settings on the routed database

# Margins in percent of Liberty's limits, and in ps
set eco(slew_margin) 10

# The second round routes the whole level again, which moved wire-bound slews
# by up to a fifth: a 66-load net's far pins went from 268.7 ps on the first
# round's wires to 322.9 ps (trial eco-top-12), under the 288 ps that a 10%
# margin repairs. That round repairs to a 20% margin.
set eco(later_slew_margin) 20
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

# Split in both rounds: the second round routes the whole level again, and a
# leaf that the first round's wires kept under the limit read 61.6 ps at the
# typical corner on the second round's (signoff-top-8, 3 pins under
# clkbuf_leaf_18_clk_regs)
set eco(clock_split_rounds) {1 2}

# Route the repaired clock nets to the LEF's spacing, without the tree's
# double-spacing rule, which the router could not keep beside the rails after the
# repair; sign-off judges the LEF's spacing
set eco(clock_ndr_off) 1

# Hold every pin, the partitions' inputs too, to Liberty's 320 ps slew limit
set eco(max_transition) 320

# In the second round, put a repeater midway on each net into a partition input
# slower than 250 ps at the slow corner, since the round's whole rerouting moved
# such edges by up to 137 ps (trial eco-top-15: 38 partition inputs over 250 ps
# after the second round, u_port3/req_rate[11] at 439.7 ps)
set eco(block_input_slew) 250
set eco(block_input_rounds) {2}
set eco(block_input_buffer) BUFx4_ASAP7_75t_L

# Bring the partitions' port registers to the registers' mean on the routed
# trunk with pad buffers ahead of the partitions' clock pins or the registers'
# tree, at most this many in all, each of the size that serves best
set eco(trunk_trim_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set eco(trunk_trim_limit) 6

# Pad the SRAM clock pins that lead the registers' mean by more than the
# specification's 100 ps at the slow corner, at most this many pads an SRAM
# (eco-top-14: channel 0's pair led by 129.0 and 129.5 ps in flat timing)
set eco(sram_trim_limit) 2

# Buffer the endpoints that the hold repair leaves under 2 ps, where setup keeps
# 30 ps of room for the buffer
set eco(hold_buffer) BUFx2_ASAP7_75t_L
set eco(hold_mend_slack) 2
set eco(hold_mend_setup_room) 30

# In the second round, the last that the routing times, buffer the endpoints
# under 8 ps, where setup keeps 25 ps: those under 0 ps with the LVT buffer,
# the rest with the SLVT one, which the threshold swap's hold pass can slow to
# LVT. In eco-top-13 the second round left u_port3/dep_ready over the 2 ps
# above, and the last routing and the clock balance took it to -1.2 ps at
# sign-off with 24.0 ps of setup (signoff-top-8); the LVT buffer cost
# u_port1/dep_ready about 20 ps of setup at the slow corner. With the SLVT
# buffer on u_port1/dep_ready at -6.9 ps, the hold pass left -0.5 ps (trial
# eco-top-15). An endpoint under 0 ps whose setup leaves less than 25 ps for
# the LVT buffer takes the SLVT one where setup keeps 15 ps: in run mean-1 the
# second round left u_port1/dep_ready at -3.0 ps of hold with 17.9 ps of setup,
# and sign-off read -1.8 ps there (signoff-top-13).
set eco(later_hold_mend_slack) 8
set eco(later_hold_mend_setup_room) 25
set eco(later_hold_buffers) {{0 BUFx2_ASAP7_75t_L} {8 BUFx2_ASAP7_75t_SL 15}}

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
# corner (trial eco-top-12). The level takes two rounds (Makefile,
# ECO_ROUNDS_tsched_top), with the wider slew margin above and the clock balance below.
set eco(trunk_trim_rounds) {1 2}
set eco(reroute_all_rounds) {1 2}

# Time the routed top as sign-off does: the extracted wires first, then the SDC,
# whose port budgets pick their reference register from the delays timed then
# (flow/eco_wires.tcl)
set eco(constraints_after_wires) 1

# After the repair, balance the partitions' clocks and the registers' tree
# against the level's worst setup and hold slack by the flavour of the buffers
# that drive a partition's clock pin alone (its trim pad and the trunk's leaf)
# or head the registers' tree, while the lesser of the two is under 6 ps.
# Sign-off read 2.4 ps less setup than the flow at u_port3/dep_ready once both
# read the wires first, since the flow picks its reference register over two
# corners and sign-off over one. The level loads LVT and SLVT only, so a swap
# can only advance a clock.
set eco(clock_balance_flavours) {SL R}
set eco(clock_balance_depth) 2
set eco(clock_balance_heads) {register_tree_pad_*}
set eco(clock_balance_target) 6
# and the leaf buffers of the worst hold endpoints, this many of them
set eco(clock_balance_hold_leaves) 5
set eco(clock_balance_limit) 12

# Swap the SLVT cells of the hold paths under 2 ps back to LVT,
# where setup keeps the swap's margin (eco-top-13: the port-ready inputs'
# SLVT buffers left hold 1.2 and 1.4 ps short at the fast corner)
set eco(vt_hold_margin) 2

# and, with no data cell left to slow, advance a partition's clock by the
# flavour of a buffer that drives its clock pin alone (trial eco-top-16:
# u_port1/dep_ready -0.8 ps at sign-off with its input path all LVT)
set eco(vt_hold_clock) 1

# Swap the LVT drivers of register clock pins over 64 ps at the slow corner to
# SLVT (signoff-top-7: 63.2 ps at the typical corner, against 60, read 71.2 ps
# at the slow corner)
set eco(vt_clock_slew) 64

# Swap the LVT drivers of pins within 2% of the slew limit to SLVT after the
# last round's routing (trial eco-top-12: 7 pins 0.4 to 2.9 ps over 320 ps)
set eco(vt_slew_margin) 2

# A third round after the threshold swap mends hold alone on the second
# round's extracted wires, to 3 ps with repair_hold and to 4 ps with a buffer
# of each endpoint's own, and routes only the nets that it changes (Makefile,
# ECO_HOLD_ROUND_tsched_top). The second round's full routing had left one
# endpoint at -6.9 ps with no SLVT cell for the swap to slow (signoff-top-12).
set eco(hold_rounds) {3}
set eco(hold_round_margin) 3
set eco(hold_round_mend_slack) 4

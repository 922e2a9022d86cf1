# Partition settings

# Kit
set kit(vts) {L SL}
set kit(macros) {fakeregfile_128x64}
set kit(blocks) {}

# Floorplan
set floorplan(utilization) 0.47
set floorplan(aspect) [expr {112.0 / 92.0}]
set floorplan(core_margin) 1.08
# The specification's core (section Floorplan), which it sized at 47% from the
# synthesis before the late order; sized from the present synthesis at 47%, the
# core came one 1.08 um step wider and the die over its goal (signoff-part-16)
set floorplan(core_size) {132.84 109.08}

# Flow-state SRAMs: two facing pairs under the north edge
set floorplan(ram_pair_centers) {0.30 0.70}
set floorplan(ram_channel) 10.0
set floorplan(ram_north_gap) 4.0
set floorplan(macro_halo) 2.0

# Pins by edge, west to east or south to north, each group centred on its fraction
set floorplan(pin_pitch_tracks) 3
set floorplan(pins_north) {
  {0.20 {crd_ret esort_count* dsort_count* event_*}}
  {0.50 {req_valid req_flow* req_len* req_arrival* clk rst_n req_rate* req_bound* now_in*}}
}
set floorplan(pins_south) {
  {0.50 {dep_valid dep_ready dep_flow* dep_len*}}
}
set floorplan(pins_west) {
  {0.50 {scan_en scan_in* scan_out*}}
}
set floorplan(pins_east) {}

# Power grid: rails on M1 and M2, straps on M5 and M6, pins on M6
set pdn(pin_layers) {M6}
set pdn(m5_pitch) 5.4
set pdn(m6_pitch) 5.4
set pdn(top_layers) {}

# Taps every 25 um, inside the 30 um rule
set place(tap_distance) 25

# Placement
set place(density) 0.62
set place(signal_layers) {M2 M6}
set place(clock_layers) {M4 M6}

# Planned fan-out tree for port-ready, whose 2,121 loads global placement
# buffered unevenly (flow/fanout_tree.tcl), when make's FANOUT_TREES is 1 (its
# default since run tree-4 of the record "Port-ready fan-out tree and the top's
# hold round"; 0 builds fix-1's partition). Every load four stages from the
# pin, 20 loads a leaf buffer, 8 leaf buffers a branch buffer; loads required
# within 120 ps of the port buffer's output get one stage, and those within
# 70 ps stay on its net
if {[info exists ::env(FANOUT_TREES)] && $::env(FANOUT_TREES) == 1} {
  set place(fanout_trees) {dep_ready}
}
set place(fanout_leaf_size) 20
set place(fanout_branch_size) 8
set place(fanout_root) 70
set place(fanout_direct) 120
set place(fanout_cells) {BUFx12f_ASAP7_75t_L INVx11_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Top-level settings

# Kit
set kit(vts) {L SL}
set kit(macros) {fakeram_256x128}
set kit(blocks) {tsched_part}

# Floorplan: partitions in a row along the south edge, the north strip above
set floorplan(aspect) 2.5
set floorplan(core_margin) 1.08
set floorplan(channel) 10.0
set floorplan(partition_side_gap) 0.0

# Keep eight rows beyond the halo under the partitions for the departure ports' buffers
set floorplan(partition_south_gap) 4.32

# North strip: the top's cells and SRAMs above the partitions
set floorplan(partition_north_gap) 0.0
set floorplan(strip_utilization) 0.50
set floorplan(strip_min_height) 100.0

# Put partitions on a grid that keeps their tracks on the top's:
# 1.728 um holds M1, M3, M5 and M7 pitches and the site, 0.192 um M4 and M6
set floorplan(partition_grid) {1.728 0.192}

# Flow-table SRAMs: one facing pair over each partition, under the north edge
set floorplan(ram_pair_centers) {u_port0 u_port1 u_port2 u_port3}
set floorplan(ram_channel) 12.0
set floorplan(ram_north_gap) 2.0
set floorplan(macro_halo) 2.0

# Pins by edge, west to east or south to north; a group centres on a fraction
# of the edge or on the instance named
set floorplan(pin_pitch_tracks) 3
set floorplan(pins_north) {
  {u_port0 {enq0_* crd0_ret}}
  {u_port1 {enq1_* crd1_ret}}
  {0.50 {clk rst_n}}
  {u_port2 {enq2_* crd2_ret}}
  {u_port3 {enq3_* crd3_ret}}
}
set floorplan(pins_south) {
  {u_port0 {dep0_*}}
  {u_port1 {dep1_*}}
  {u_port2 {dep2_*}}
  {u_port3 {dep3_*}}
}
set floorplan(pins_west) {
  {0.78 {aclk aresetn s_axil_* tbase* scan_en scan_in* scan_out*}}
}
set floorplan(pins_east) {}

# Power grid: the partition's layers plus M7 straps over everything and M8 and
# M9 straps, pins on M9. M8 and M9 carry power only, so their straps are as wide
# as the rules allow (2 um) and as close as the 1 um wide-metal spacing keeps
# easy: M9 runs five straps a rail to each 43.2 um bump pitch, offset so that
# every bump column of the bump map keeps a strap of its rail. Against M8 every
# 10.8 um and M9 every 14.4 um, this took the drop at the partitions' centre
# lines from 2.15% to 1.50% on VSS and from 1.76% to 1.35% on VDD (sign-off's ir
# check on route-top-8 with the grid built again both ways).
set pdn(pin_layers) {M9}
set pdn(m5_pitch) 5.4
set pdn(m6_pitch) 5.4
set pdn(top_layers) {
  M7 0.544 10.8 2.0
  M8 2.0 6.48 2.0
  M9 2.0 8.64 10.0
}

# M7 straps of the partitions' own grid, which carry the vias to M8. Each
# partition's current reaches the top through its M6 pin stripes, so a strap of
# each net every 5.4 um keeps every point of a stripe within 2.7 um of a via of
# its own net; the offset puts one strap of each net 1.35 um either side of the
# partition's centre line, where sign-off joins the current to the stripes.
set pdn(partition_m7) {0.544 5.4 1.35}

# Taps every 25 um, inside the 30 um rule
set place(tap_distance) 25

# Placement
set place(density) 0.60
set place(signal_layers) {M2 M7}
set place(clock_layers) {M4 M7}

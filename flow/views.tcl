# Partition abstract and timing model
source [file dirname [info script]]/common.tcl

# Load one corner only: with several, the fast model takes the slow clock-to-output
set corner $::env(CORNER)
read_timing_views $corner
read_db $::env(SOURCE_DB)

# Keep clocks ideal before the tree, since an unbuffered clock net would read as nanoseconds
set tree_built [expr {[string index [file tail $::env(SOURCE_DB)] 0] >= 4}]

# Drop set_driving_cell, which the timing model would count into every arc
set file [open $::env(CONSTRAINTS)]
set constraints [read $file]
close $file
set kept [lsearch -all -inline -not -regexp [split $constraints "\n"] {^\s*set_driving_cell\s}]
set ::env(CONSTRAINTS) $stage_dir/views/$level.views.sdc
file mkdir $stage_dir/views
set file [open $::env(CONSTRAINTS) w]
puts $file [join $kept "\n"]
close $file
read_constraints $tree_built
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Use extracted parasitics once routed, estimates before
if {[grt::have_routes] || [design_is_routed]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

# Write the corner's timing model
write_timing_model -library_name ${level}_$corner $stage_dir/views/${level}_$corner.lib
puts "Wrote $stage_dir/views/${level}_$corner.lib"

# Write the abstract once, from the slow session
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/views/$level.lef
  puts "Wrote $stage_dir/views/$level.lef"
}

# Partition abstract and timing model
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/annotation.tcl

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

# Use extracted parasitics once routed, estimates before. Extraction only
# annotates the database: the timer sees the wires once their SPEF is read back.
if {[grt::have_routes] || [design_is_routed]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/views/${level}_$corner.spef
  read_spef $stage_dir/views/${level}_$corner.spef
  file delete $stage_dir/views/${level}_$corner.spef
  check_wires_annotated
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

# Note the mean clock latency of the port registers, those behind the dep* pins,
# which the top's clock trunk allows for when it drives the clock pin
set port_clock_pins {}
foreach path [find_timing_paths -from [get_ports dep_ready] -group_path_count 10000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
    lappend port_clock_pins [get_full_name $pin]
  }
}
foreach path [find_timing_paths -to [get_ports {dep_valid dep_flow* dep_len*}] -group_path_count 10000 \
    -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_clock]} {
    lappend port_clock_pins [get_full_name $pin]
  }
}
set port_clock_pins [lsort -unique $port_clock_pins]
set total 0.0
foreach pin $port_clock_pins {
  set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
}
set latency [expr {$total / [llength $port_clock_pins]}]
set file [open $stage_dir/views/${level}_$corner.latency w]
puts $file [format %.1f $latency]
close $file
puts [format "Port registers: %d, mean clock latency %.1f ps" [llength $port_clock_pins] $latency]

# Note the same registers' latency midway between early and late as well, as
# sign-off and the flat check measure a register's clock: the late figure above
# carries the derate's whole late half, which put the partitions 22 to 31 ps
# early against the top's registers in flat timing at the slow corner (release-1)
set total 0.0
foreach pin $port_clock_pins {
  set pin [get_pins $pin]
  set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
set mid_latency [expr {$total / [llength $port_clock_pins]}]
set file [open $stage_dir/views/${level}_${corner}_mid.latency w]
puts $file [format %.1f $mid_latency]
close $file
puts [format "Port registers: mean clock latency midway between early and late %.1f ps" $mid_latency]

# Write the corner's timing model, whose setup and hold checks the next session
# (view_checks.tcl) derates into the view ${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $stage_dir/views/${level}_${corner}_model.lib
puts "Wrote $stage_dir/views/${level}_${corner}_model.lib"

# Write the abstract once, from the slow session
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/views/$level.lef
  puts "Wrote $stage_dir/views/$level.lef"
}

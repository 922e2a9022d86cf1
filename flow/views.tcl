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

# Note the clock latency that the top's clock trunk allows for when it drives
# the clock pin: the mean over the partition's registers, which is the
# reference that the partition's own port budgets count from (at_mean_arrival
# in its constraints). The port registers, all under the deadline sorter's clock
# gate, which cts(late_gates) clocks late on purpose, are reported apart: as the
# reference, they moved the top's registers by as much and took back the
# sorter's margin on dep_ready (run clean-4, late-2)
lassign [::clock_arrival::measure clk] clock_name register_pins register_means
if {[dict size $register_pins] == 0} {
  utl::error FLW 115 "No register clock pins of clk"
}
set register_clock_pins [lmap pin [dict keys $register_pins] {sta::get_full_name $pin}]
set ready_clock_pins {}
foreach path [find_timing_paths -from [get_ports dep_ready] -group_path_count 10000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
    lappend ready_clock_pins [get_full_name $pin]
  }
}
set departure_clock_pins {}
foreach path [find_timing_paths -to [get_ports {dep_valid dep_flow* dep_len*}] -group_path_count 10000 \
    -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set cell [get_cells -of_objects [get_property $path startpoint]]
  foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
    lappend departure_clock_pins [get_full_name $pin]
  }
}
set ready_clock_pins [lsort -unique $ready_clock_pins]
set departure_clock_pins [lsort -unique $departure_clock_pins]
if {[llength $departure_clock_pins] == 0 || [llength $ready_clock_pins] == 0} {
  utl::error FLW 117 "Found [llength $departure_clock_pins] departure and [llength $ready_clock_pins] port-ready registers"
}

# Mean clock latency of a list of clock pins: late, or midway between early and
# late as sign-off and the flat check measure a register's clock (the late
# figure carries the derate's whole late half, which put the partitions 22 to
# 31 ps early against the top's registers in flat timing at the slow corner,
# release-1)
proc mean_latency {pins side} {
  set total 0.0
  foreach pin $pins {
    set pin [get_pins $pin]
    if {$side == "late"} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    } else {
      set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
  }
  return [expr {$total / [llength $pins]}]
}
foreach {name pins} [list all $register_clock_pins port-ready $ready_clock_pins departure $departure_clock_pins] {
  puts [format "Registers, %s: %d, mean clock latency %.1f ps late, %.1f ps midway between early and late" \
    $name [llength $pins] [mean_latency $pins late] [mean_latency $pins mid]]
}
foreach {suffix side} {{} late _mid mid} {
  set file [open $stage_dir/views/${level}_${corner}${suffix}.latency w]
  puts $file [format %.1f [mean_latency $register_clock_pins $side]]
  close $file
}

# Write the corner's timing model, whose setup and hold checks the next session
# (view_checks.tcl) derates into the view ${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $stage_dir/views/${level}_${corner}_model.lib
puts "Wrote $stage_dir/views/${level}_${corner}_model.lib"

# Write the abstract once, from the slow session
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/views/$level.lef
  puts "Wrote $stage_dir/views/$level.lef"
}

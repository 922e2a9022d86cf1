# Hand-off abstract and timing model of a level
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/annotation.tcl

# Load one corner only, since with several the fast model takes the slow clock-to-output
set corner $::env(CORNER)
read_timing_views $corner
read_db $::env(SOURCE_DB)

# Drop set_driving_cell, which the timing model would count into every arc
set file [open $::env(CONSTRAINTS)]
set constraints [read $file]
close $file
set kept [lsearch -all -inline -not -regexp [split $constraints "\n"] {^\s*set_driving_cell\s}]
set ::env(CONSTRAINTS) $stage_dir/$level.views.sdc
set file [open $::env(CONSTRAINTS) w]
puts $file [join $kept "\n"]
close $file
read_constraints 1
set_propagated_clock [all_clocks]

# Time on extracted parasitics of the routed level; the timer sees them once
# their SPEF is read back
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/${level}_$corner.spef
read_spef $stage_dir/${level}_$corner.spef
file delete $stage_dir/${level}_$corner.spef
check_wires_annotated

# Write the corner's timing model, and the abstract once, from the slow session
write_timing_model -library_name ${level}_$corner $stage_dir/${level}_$corner.lib
puts "Wrote $stage_dir/${level}_$corner.lib"
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
  puts "Wrote $stage_dir/$level.lef"
}
file delete $stage_dir/$level.views.sdc

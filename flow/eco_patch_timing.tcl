# ECO patch: timing of the new paths
source [file dirname [info script]]/common.tcl

read_timing_views {slow fast}
read_db $::env(SOURCE_DB)
read_constraints 1
set_propagated_clock [all_clocks]

# Read the extracted wires, or estimate them from placement when judging a
# patch that is placed but not yet routed
if {[info exists ::env(SPEF)] && $::env(SPEF) != ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

# Find the patch's cells by their prefix
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_"}]
set patch_pins [get_pins -of_objects [get_cells ${prefix}*] -filter "direction == output"]
if {[llength $patch_pins] == 0} {
  utl::error FLW 20 "No cell named ${prefix}* in $::env(SOURCE_DB)"
}

# Report the worst paths through them, setup at the slow corner and hold at the fast one
foreach {delay corner} {max slow min fast} {
  report_checks -through $patch_pins -path_delay $delay -corner $corner -fields {slew cap} -digits 1
  report_checks -through $patch_pins -path_delay $delay -corner $corner -format end -group_path_count 10 -digits 1
  set paths [find_timing_paths -through $patch_pins -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    utl::error FLW 21 "No timed path through the patch at the $corner corner"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "Patch paths: worst %s slack %.1f ps at the %s corner" \
    [expr {$delay == "max" ? "setup" : "hold"}] $slack $corner]
}

# Report the paths from the flow-state SRAMs' read data into the eligible time,
# which the change lengthens by its compare of the start and its last multiplexer
set read_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" u_elig.*] \
  -filter "direction == output"]
set eligible_pins [get_pins -of_objects [get_cells u_elig.stage2_eligible*] -filter "name == D"]
if {[llength $read_pins] == 0 || [llength $eligible_pins] == 0} {
  utl::error FLW 24 "No flow-state SRAM read pin or eligible-time register in $::env(SOURCE_DB)"
}
report_checks -from $read_pins -to $eligible_pins -path_delay max -corner slow -fields {slew cap} -digits 1
set paths [find_timing_paths -from $read_pins -to $eligible_pins -path_delay max -corner slow]
if {[llength $paths] == 0} {
  utl::error FLW 25 "No timed path from the flow-state SRAMs to the eligible time"
}
puts [format "SRAM to eligible time: worst setup slack %.1f ps at the slow corner" \
  [get_property [lindex $paths 0] slack]]

report_check_types -max_slew -max_capacitance -violators

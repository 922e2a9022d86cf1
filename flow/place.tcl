# Global and detailed placement
source [file dirname [info script]]/common.tcl

read_timing_views slow
read_db $::env(INPUT_DB)
read_constraints 0
set_wire_parasitics
set_cell_limits
set_routing_layers -signal [join $place(signal_layers) -] -clock [join $place(clock_layers) -]

if {$::env(STEP) == "global"} {
  # Spread tie cells to their loads
  repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
  repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

  # Drop synthesis buffers and put a buffer at each port
  remove_buffers
  buffer_ports -inputs -outputs

  # Place for timing and routability
  global_placement -timing_driven -routability_driven -density $place(density)

  write_stage 3_1_global
  exit
}

# Drop the placement regions, which guide global placement only, so that repair
# and clock buffers can sit among the cells they serve
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Planned fan-out trees for high-fanout ports
if {[info exists place(fanout_trees)]} {
  source [file dirname [info script]]/fanout_tree.tcl
  foreach port $place(fanout_trees) {
    build_fanout_tree $port
  }
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Stop on constraint, macro and supply faults
global_connect
check_constraints_complete
check_macros
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report worst paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[info exists place(fanout_trees)]} {
  foreach port $place(fanout_trees) {
    report_fanout_spread $port
  }
}

# Report utilization over the core and the densest 10 um bin
report_design_area
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {10 * $dbu}]
set cell_area 0.0
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set key "[expr {([$box xMin] - [$core xMin]) / $bin}] [expr {([$box yMin] - [$core yMin]) / $bin}]"
  dict incr bins $key [expr {int($area)}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set densest [tcl::mathfunc::max {*}[dict values $bins]]
puts [format "Placed cells %.0f um2 over %.0f um2 of rows: %.1f%%; densest 10 um bin %.0f%%" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] \
  [expr {100.0 * $cell_area / $row_area}] [expr {100.0 * $densest / $bin / $bin}]]

write_stage 3_place

# Die, rows and tracks
source [file dirname [info script]]/common.tcl

# Read the netlist
read_abstracts
read_verilog $::env(NETLIST)
link_design $level

# Sum cell, macro and block area, counting each flop at its scan twin's size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN?x(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] in $kit(blocks)} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cells %.0f um2, SRAMs %.0f um2, partitions %.0f um2" $cell_area $macro_area $partition_area]

# Size the core in steps of 20 sites and 4 rows
set step 1.08
set margin $floorplan(core_margin)
if {[info exists floorplan(core_size)]} {
  # A level whose specification fixes its core takes that size
  lassign $floorplan(core_size) core_width core_height
} elseif {[llength $kit(blocks)] == 0} {
  set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
  set core_height [expr {$step * round(sqrt($core_area / $floorplan(aspect)) / $step)}]
  set core_width [expr {$step * ceil($core_area / $core_height / $step)}]
} else {
  # Partitions in a row set the width, with room to snap each to its grid; the
  # north strip takes the top's cells and SRAMs, and the die at least the aspect
  set partition_master [[ord::get_db] findMaster [lindex $kit(blocks) 0]]
  set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
  set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
  set partitions [llength [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $kit(blocks)} continue
    set inst
  }]]
  set grid [lindex $floorplan(partition_grid) 0]
  set row_width [expr {$partitions * ($partition_width + $grid) + ($partitions - 1) * $floorplan(channel)
    + 2 * $floorplan(partition_side_gap)}]
  set core_width [expr {$step * ceil($row_width / $step)}]
  set strip_area [expr {($cell_area / $floorplan(strip_utilization)) + $macro_area}]
  set strip_height [expr {max($strip_area / $core_width, $floorplan(strip_min_height))}]
  set core_height [expr {$step * ceil(max($partition_height + $floorplan(partition_south_gap)
    + $floorplan(partition_north_gap) + $strip_height, $core_width / $floorplan(aspect)) / $step)}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Create the die, the core rows and the tracks
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Report the plan
set core_utilization [expr {100.0 * ($cell_area + $macro_area + $partition_area) / $core_width / $core_height}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, aspect %.2f, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}] $core_utilization]

write_stage 2_1_init

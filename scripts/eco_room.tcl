# Room for the ECO in the partition
#
# Run as: openroad -exit scripts/eco_room.tcl, with LEVEL, BUILD_DIR, CONSTRAINTS,
# BLOCK_VIEWS, FLOW_HOME, ROOM_ODB and ROOM_SPEF (empty for placement estimates) set.
# Prints the setup slack at the slow corner of the paths out of the flow-state
# SRAMs' read data and the free row area beside each SRAM, and fails on less
# than the specification's 80 ps or 60 um^2.

source [file dirname [info script]]/../flow/common.tcl
set minimum_slack 80.0
set minimum_room 60.0
set reach 10.0

read_timing_views slow
read_db $::env(ROOM_ODB)
read_constraints 1
set_propagated_clock [all_clocks]
set_wire_parasitics
if {$::env(ROOM_SPEF) != ""} {
  read_spef $::env(ROOM_SPEF)
} else {
  estimate_parasitics -placement
}

# Slack of the paths through the SRAMs' read data
set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in $kit(macros) ? $inst : [continue]}
}]
if {[llength $srams] == 0} {
  puts "ECO ROOM FAIL: no flow-state SRAM in [$block getName]"
  exit 1
}
set read_pins {}
foreach inst $srams {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    lappend read_pins $pin
  }
}
set paths [find_timing_paths -through $read_pins -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  puts "ECO ROOM FAIL: no timed path through the SRAMs' read data"
  exit 1
}
set slack [get_property [lindex $paths 0] slack]
set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
puts [format "SRAM read data: worst setup slack %.1f ps at %s" $slack $endpoint]

# Free row area within reach of each SRAM
set units [$block getDbUnitsPerMicron]
set least_room ""
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach * $units}]
  set y0 [expr {[$box yMin] - $reach * $units}]
  set x1 [expr {[$box xMax] + $reach * $units}]
  set y1 [expr {[$box yMax] + $reach * $units}]
  set rows 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
    if {$width > 0 && $height > 0} {
      set rows [expr {$rows + double($width) * $height}]
    }
  }
  set used 0.0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || [regexp {^(FILLER|DECAP)} [[$cell getMaster] getName]]} {
      continue
    }
    set cell_box [$cell getBBox]
    set width [expr {min($x1, [$cell_box xMax]) - max($x0, [$cell_box xMin])}]
    set height [expr {min($y1, [$cell_box yMax]) - max($y0, [$cell_box yMin])}]
    if {$width > 0 && $height > 0} {
      set used [expr {$used + double($width) * $height}]
    }
  }
  set room [expr {($rows - $used) / $units / $units}]
  puts [format "%s: %.1f um^2 of rows free within %.0f um, %.0f%% used" [$inst getName] $room $reach \
    [expr {100.0 * $used / max($rows, 1.0)}]]
  if {$least_room == "" || $room < $least_room} {
    set least_room $room
  }
}

if {$slack < $minimum_slack || $least_room < $minimum_room} {
  puts [format "ECO ROOM FAIL: %.1f ps (at least %.0f) and %.1f um^2 (at least %.0f)" $slack $minimum_slack \
    $least_room $minimum_room]
  exit 1
}
puts [format "ECO ROOM PASS: %.1f ps and %.1f um^2" $slack $least_room]

# Hold mending of the repair's leftovers

# Give each endpoint still under the set hold slack a buffer of its own ahead of
# its pin, where its setup slack at the slow corner leaves room for the buffer
# A later round may mend under a wider slack (eco(later_hold_mend_slack)), with
# its own setup room and buffer, where the level routes the whole of it again
# after the round and the threshold swap follows: there the last round's mend is
# the only one that the last routing times, and the swap can slow a buffer of
# the faster flavour further but cannot add one
set mend_slack $eco(hold_mend_slack)
set mend_room $eco(hold_mend_setup_room)
set mend_buffer $eco(hold_buffer)
set mend_buffers [list [list $mend_slack $mend_buffer]]
if {$round > 1 && [info exists eco(later_hold_mend_slack)]} {
  set mend_slack $eco(later_hold_mend_slack)
  set mend_room $eco(later_hold_mend_setup_room)
  # {slack buffer ?room?} entries, by rising slack: an endpoint under the
  # first slack takes the first buffer, and so on. An entry's own setup room,
  # where it gives one, replaces the round's for its buffer, and an endpoint
  # whose setup leaves too little room for its buffer takes the first later
  # buffer that fits
  set mend_buffers $eco(later_hold_buffers)
}
# The buffer for an endpoint of a hold and setup slack, or "" where none fits
proc hold_mend_buffer {buffers room hold setup} {
  set chosen 0
  foreach entry $buffers {
    if {$hold < [lindex $entry 0]} {
      break
    }
    incr chosen
  }
  foreach entry [lrange $buffers [expr {min($chosen, [llength $buffers] - 1)}] end] {
    set buffer_room [expr {[llength $entry] > 2 ? [lindex $entry 2] : $room}]
    if {$setup >= $buffer_room} {
      return [lindex $entry 1]
    }
  }
  return ""
}
# A hold round mends to its own slack, with the same setup room and buffers
if {[info exists hold_round] && $hold_round} {
  set mend_slack $eco(hold_round_mend_slack)
}
set mended 0
set skipped 0

# Note the endpoints first, since an edit drops the paths found before it
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $mend_slack -group_path_count 1000 \
    -endpoint_path_count 1] {
  lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach end $ends {
  lassign $end name hold
  if {[llength [get_ports -quiet $name]] > 0} {
    incr skipped
    puts "Hold mend: left $name, a port"
    continue
  }
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  set mend_buffer [hold_mend_buffer $mend_buffers $mend_room $hold $setup]
  if {$mend_buffer == ""} {
    incr skipped
    puts [format "Hold mend: left %s, hold slack %.1f ps, setup slack %.1f ps" $name $hold $setup]
    continue
  }
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst == "NULL"} {
    utl::error FLW 25 "Hold mend found no instance $inst_name"
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  # The first round's names stay as they were; later rounds name their buffers apart
  set suffix [expr {$round > 1 ? "${round}_$mended" : $mended}]
  insert_buffer -buffer_cell $mend_buffer -load_pins [list $name] \
    -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name hold_mend_$suffix \
    -net_name hold_mend_net_$suffix
  lappend eco_nets [$iterm getNet]
  puts [format "Hold mend: buffered %s with %s, hold slack %.1f ps, setup slack %.1f ps" $name $mend_buffer $hold $setup]
  incr mended
}
puts "Hold mend: buffered $mended endpoints, left $skipped"

# Keep hold repair off the buffer trees of the ports that a level names
# (hold_keep(ports) in its closure settings)
#
# A hold miss at a few endpoints of a wide port tree lets the repair put a delay
# cell at the tree's root, where it delays every endpoint of the port. On the
# top, the routing stage of run late-1 put a 131 ps HB4 (slow corner) right
# after rst_n's input buffer for a miss of about 14 ps at the fast corner at the
# port queues' reset registers, and the register block's bound clock gates then
# missed setup by up to 51.5 ps; the first repair round put a second HB4 there.
# With the tree's nets held, the repair delays those endpoints alone.

# The nets of a port's buffer tree: the port's net and every net behind a
# buffer, inverter or delay cell on it
proc hold_keep_nets {ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
      utl::error FLW 129 "No net on port $port, which hold repair is to keep off"
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Hold the trees' nets that are not held already, and return them
proc hold_keep_begin {} {
  global hold_keep
  if {![info exists hold_keep(ports)]} {
    return {}
  }
  set held {}
  foreach net [hold_keep_nets $hold_keep(ports)] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "Hold repair keeps off [llength $held] nets of the trees of $hold_keep(ports)"
  return $held
}

# Release the nets that hold_keep_begin held
proc hold_keep_end {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

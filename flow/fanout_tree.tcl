# Planned fan-out tree for a high-fanout input port, built on the globally
# placed database ahead of repair_design.
#
# Global placement's own buffering left dep_ready's 2,121 loads at depths of
# 0 to 5 buffers (run fix-1): a BUFx5 drove 52 loads (46.9 fF, 88.9 ps slew)
# at the slowest, while some dsort entries hung straight on the port buffer.
# The spread of 150 ps between the shortest and longest branch made the
# entries' setup at the slow corner and their hold at the fast corner bind on
# the same port in flat timing (run clean-3). This tree gives every load the
# same number of stages after the port buffer: a driver (an inverter for the
# inverted loads), a branch buffer and a leaf buffer, each placed at the
# centre of the loads it drives.
# Loads whose required time comes too early for the full depth (the few
# control gates ahead of long logic) get one stage only.
#
# Settings, all from the level's configuration:
#   place(fanout_trees)        ports to build a tree for
#   place(fanout_leaf_size)    loads per leaf buffer at most
#   place(fanout_branch_size)  leaf buffers per branch buffer at most
#   place(fanout_root)         ps after the port buffer's output: loads
#                              required earlier stay on its net
#   place(fanout_direct)       loads required earlier than this, and not as
#                              early as the above, get one stage
#   place(fanout_cells)        {driver, driving inverter, branch buffer,
#                              leaf buffer} masters

# Split points {x y payload} into groups of at most $size, halving along the
# longer side of their bounding box, so each group stays compact
proc fanout_bisect {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_bisect [lrange $sorted 0 $half-1] $size] \
    [fanout_bisect [lrange $sorted $half end] $size]]
}

# Centre of a list of points
proc fanout_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Place a new cell with its centre at a point, and drive a new net from it
proc fanout_cell {master_name name location input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 110 "Fan-out tree: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign $location x y
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

proc build_fanout_tree {port} {
  global place
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    utl::error FLW 111 "Fan-out tree: no port $port"
  }
  # The port buffer that buffer_ports put on the pin is the tree's root
  set port_loads [[$bterm getNet] getITerms]
  set root [[lindex $port_loads 0] getInst]
  if {[llength $port_loads] != 1 || ![string match BUF* [[$root getMaster] getName]]} {
    utl::error FLW 112 "Fan-out tree: $port does not drive exactly one port buffer"
  }
  set root_net [[$root findITerm Y] getNet]

  # Walk the buffers and inverters under the root, noting each load's polarity
  set leaves {}
  set removed {}
  set pending [list [list $root_net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net polarity
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] && ![$inst isDoNotTouch]} {
        lappend removed $inst
        lappend pending [list [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$polarity : $polarity}]]
      } else {
        lappend leaves [list $iterm $polarity]
      }
    }
  }

  # Required time of each load after the port buffer's output, at placement
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  set root_pin [get_pins [$root getName]/Y]
  set root_arrival [expr {max([get_property $root_pin arrival_max_rise], [get_property $root_pin arrival_max_fall])}]
  set groups [dict create root0 {} root1 {} direct0 {} direct1 {} tree0 {} tree1 {}]
  foreach leaf $leaves {
    lassign $leaf iterm polarity
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || ![string is double -strict $arrival]} {
      utl::error FLW 113 "Fan-out tree: no timing at [get_full_name $pin]"
    }
    set required [expr {$arrival + $slack - $root_arrival}]
    if {$required < $place(fanout_root)} {
      set kind root
    } elseif {$required < $place(fanout_direct)} {
      set kind direct
    } else {
      set kind tree
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    dict lappend groups $kind$polarity [list $x $y $iterm]
  }

  # Take the old buffers out
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  foreach inst $removed {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net != "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  lassign $place(fanout_cells) driver_cell inverter_cell branch_cell leaf_cell
  set counts {}
  # The earliest true loads stay on the port buffer's net, and the earliest
  # inverted ones share one inverter there
  foreach point [dict get $groups root0] {
    [lindex $point 2] connect $root_net
  }
  if {[llength [dict get $groups root1]] > 0} {
    lassign [fanout_cell $inverter_cell ${port}_tree_root_inv [fanout_centre [dict get $groups root1]] $root_net] inst net
    foreach point [dict get $groups root1] {
      [lindex $point 2] connect $net
    }
  }
  # Early loads: one stage, a buffer for the true ones and an inverter for
  # the inverted ones, each at their loads' centre, so that the port buffer
  # drives few cells. On the port buffer's own net, 26 early loads took its
  # slew to 71.5 ps and the tree's driver stage to 97.9 ps (run tree-1, at
  # placement); behind a buffer, the earliest of them, the
  # dsort count's decrement, stayed 13.2 ps short after the clock tree
  # stage's repair (trial).
  foreach polarity {0 1} {
    set points [dict get $groups direct$polarity]
    if {[llength $points] == 0} {
      continue
    }
    set cell [expr {$polarity ? $inverter_cell : $branch_cell}]
    lassign [fanout_cell $cell ${port}_tree_${polarity}_direct [fanout_centre $points] $root_net] inst net
    foreach point $points {
      [lindex $point 2] connect $net
    }
  }
  # Full-depth loads: a driver on the port buffer's net (an inverter for the
  # inverted loads), branch buffers, leaf buffers
  foreach polarity {0 1} {
    set loads [dict get $groups tree$polarity]
    if {[llength $loads] == 0} {
      continue
    }
    set leaf_points {}
    set index 0
    foreach cluster [fanout_bisect $loads $place(fanout_leaf_size)] {
      set centre [fanout_centre $cluster]
      lassign [fanout_cell $leaf_cell ${port}_tree_${polarity}_leaf_$index $centre $root_net] inst net
      foreach point $cluster {
        [lindex $point 2] connect $net
      }
      lappend leaf_points [list {*}$centre $inst]
      incr index
    }
    set branch_points {}
    set index 0
    foreach cluster [fanout_bisect $leaf_points $place(fanout_branch_size)] {
      set centre [fanout_centre $cluster]
      lassign [fanout_cell $branch_cell ${port}_tree_${polarity}_branch_$index $centre $root_net] inst net
      foreach point $cluster {
        [[lindex $point 2] findITerm A] connect $net
      }
      lappend branch_points [list {*}$centre $inst]
      incr index
    }
    set cell [expr {$polarity ? $inverter_cell : $driver_cell}]
    lassign [fanout_cell $cell ${port}_tree_${polarity}_driver [fanout_centre $branch_points] $root_net] inst net
    foreach point $branch_points {
      [[lindex $point 2] findITerm A] connect $net
    }
    dict set counts $polarity [list [llength $loads] [llength $leaf_points] [llength $branch_points]]
  }

  puts [format "Fan-out tree of %s: %d loads, %d buffers and inverters removed; on the port buffer %d true and %d inverted, one stage for %d true and %d inverted" \
    $port [llength $leaves] [llength $removed] [llength [dict get $groups root0]] [llength [dict get $groups root1]] \
    [llength [dict get $groups direct0]] [llength [dict get $groups direct1]]]
  dict for {polarity count} $counts {
    lassign $count loads leaf_count branch_count
    puts [format "  %s loads: %d, under %d leaf buffers, %d branch buffers and one driver" \
      [expr {$polarity ? "inverted" : "true"}] $loads $leaf_count $branch_count]
  }
  estimate_parasitics -placement
}

# Arrival spread over a port's loads: the fastest and the slowest path from the
# port to the loads' pins, at the loaded corner
proc report_fanout_spread {port} {
  set block [ord::get_db_block]
  set latest {}
  set earliest {}
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend latest [get_property $path slack]
  }
  foreach path [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    lappend earliest [get_property $path slack]
  }
  puts [format "Paths from %s: %d endpoints, worst setup slack %.1f ps, worst hold slack %.1f ps" $port \
    [llength $latest] [tcl::mathfunc::min {*}$latest] [tcl::mathfunc::min {*}$earliest]]
}

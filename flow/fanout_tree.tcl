# Planned fan-out tree of a late input

# Walk a net's buffer and inverter tree, and return its cells and its sinks
# with their polarity against the port
proc fanout_walk {net polarity} {
  set cells {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
      set inverted [expr {[regexp {^INV} $master] ? !$polarity : $polarity}]
      lassign [fanout_walk [[$inst findITerm Y] getNet] $inverted] below_cells below_sinks
      lappend cells $inst {*}$below_cells
      lappend sinks {*}$below_sinks
    } else {
      lappend sinks [list $iterm $polarity]
    }
  }
  return [list $cells $sinks]
}

# Split points into clusters of at most the given size by repeated halving
# across the longer side
proc fanout_clusters {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [fanout_clusters [lrange $points 0 [expr {$half - 1}]] $size] \
    [fanout_clusters [lrange $points $half end] $size]]
}

proc fanout_centre {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double($count)}]
  return [list $x $y]
}

proc fanout_cell {block name master input x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Replace the buffer tree under an input port with one in three stages: an
# input buffer at the pin (an inverter for inverted sinks), a branch buffer for
# each group of leaves, and a leaf buffer for each cluster of nearby sinks
proc plan_fanout_tree {port_name} {
  global eco
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  lassign [fanout_walk $port_net 1] cells sinks
  set box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Take the old tree out
  set old_nets {}
  foreach inst $cells {
    lappend old_nets [[$inst findITerm Y] getNet]
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $old_nets] {
    odb::dbNet_destroy $net
  }
  puts "Took out the $port_name tree of [llength $cells] cells over [llength $sinks] sinks"

  # Build one tree for each polarity
  set made {}
  foreach polarity {1 0} {
    set points {}
    foreach sink $sinks {
      lassign $sink iterm sink_polarity
      if {$sink_polarity == $polarity} {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set tag [expr {$polarity ? "true" : "inverted"}]
    set root_master [expr {$polarity ? $eco(tree_root_buffer) : $eco(tree_root_inverter)}]
    set root [fanout_cell $block ${port_name}_${tag}_root $root_master $port_net $pin_x $pin_y]
    set leaves {}
    foreach cluster [fanout_clusters $points $eco(tree_leaf_loads)] {
      lappend leaves [list $cluster {*}[fanout_centre $cluster]]
    }
    set branch_index 0
    foreach group [fanout_clusters $leaves $eco(tree_branch_fanout)] {
      lassign [fanout_centre $group] x y
      set branch [fanout_cell $block ${port_name}_${tag}_branch_$branch_index $eco(tree_branch_buffer) \
        $root $x $y]
      set leaf_index 0
      foreach leaf $group {
        lassign $leaf cluster x y
        set net [fanout_cell $block ${port_name}_${tag}_leaf_${branch_index}_$leaf_index \
          $eco(tree_leaf_buffer) $branch $x $y]
        foreach point $cluster {
          [lindex $point 0] connect $net
        }
        incr leaf_index
      }
      incr branch_index
    }
    puts "Built the $tag $port_name tree: [llength $points] sinks, [llength $leaves] leaves, $branch_index branches"
  }
}

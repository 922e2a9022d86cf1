# Clock tree and timing repair
source [file dirname [info script]]/common.tcl

read_timing_views {slow fast}
read_db $stage_dir/3_place.odb
read_constraints 0
set_wire_parasitics
set_cell_limits
set_routing_layers -signal [join $place(signal_layers) -] -clock [join $place(clock_layers) -]
set block [ord::get_db_block]

# Take SRAM clock pins off the net, since the tree builder would give them a
# macro tree of their own that arrives well before the registers they talk to
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $kit(macros)} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      lappend sram_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "Took [expr {[llength $sram_clocks] / 2}] SRAM clock pins off the tree"

# Build the tree
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) -repair_clock_nets

# Find the register leaves: buffer nets of the tree that drive flops
proc root_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [$iterm isInputSignal]} {
      lappend leaves [list $net $driver [root_net $net]]
      break
    }
  }
}

# Hang each SRAM clock pin on the nearest leaf of its own ungated net
foreach {iterm net} $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf leaf_net driver root
    if {$root != $net} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best == ""} {
    utl::error FLW 5 "No register leaf of [$net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts "Clocked [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$best getName]"
}

# Re-read the constraints so port budgets count from the built tree
set_propagated_clock [all_clocks]
read_constraints 1
estimate_parasitics -placement

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold with a margin at the fast corner
repair_timing -setup -setup_margin $cts(setup_margin)
repair_hold $cts(hold_margin)

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the tree and worst paths
report_clock_skew
report_clock_min_period
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_stage 4_cts

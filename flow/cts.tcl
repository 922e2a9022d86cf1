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
      dict lappend sram_clocks [$inst getName] [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "Took the clock pins of [dict size $sram_clocks] SRAMs off the tree"

# Take partition clock pins off the net too, where a trunk of the level's own
# drives them
set partition_clocks {}
if {[info exists cts(trunk)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $kit(blocks)} {
      continue
    }
    set iterm [$inst findITerm $cts(trunk)]
    dict lappend partition_clocks [$inst getName] [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "Took the clock pins of [dict size $partition_clocks] partitions off the tree"
}

# Build the tree
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) -repair_clock_nets

# Find the tree's buffer nets under each clock root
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

# Return the latest arrival of the rising clock edge at a pin, in ps
proc pin_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path == "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

set_propagated_clock [all_clocks]
read_constraints 1
estimate_parasitics -placement
set units [$block getDbUnitsPerMicron]

# Build the level's own trunk to partitions and SRAMs where it has one
if {[info exists cts(trunk)]} {
  source [file dirname [info script]]/clock_trunk.tcl
  set sram_clocks {}
}

# Clock each SRAM from a buffer of its own, fed from a nearby tree net whose
# arrival puts the SRAM cts(sram_lead) ps ahead of the registers' mean, so the
# long read path out of the SRAM starts early and the pin gets a sharp edge
set branches {}
if {[dict size $sram_clocks] > 0} {
  set buffer_master [[ord::get_db] findMaster $cts(sram_buffer)]
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    # Skip the tree's dummy loads, whose outputs reach nothing
    set arrival [pin_arrival [$driver getName]/Y]
    if {$arrival != ""} {
      lappend branches [list $net [root_net $net] $arrival [$driver getLocation]]
    }
  }
}
dict for {name pins} $sram_clocks {
  lassign [lindex $pins 0] iterm net
  set clock_name [$net getName]
  set target [expr {[mean_clock_arrival $clock_name slow] - $cts(sram_lead) - $cts(sram_buffer_delay)}]
  # Widen the search until a tree net lies within reach
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set reach $cts(sram_reach)
  while {$best == "" && $reach < 4 * $cts(sram_reach) + 1} {
    foreach branch $branches {
      lassign $branch branch_net root arrival location
      lassign $location x y
      if {$root != $net || abs($x - $pin_x) + abs($y - $pin_y) > $reach * $units} {
        continue
      }
      if {$best == "" || abs($arrival - $target) < $best_error} {
        set best $branch_net
        set best_error [expr {abs($arrival - $target)}]
      }
    }
    set reach [expr {2 * $reach}]
  }
  if {$best == ""} {
    utl::error FLW 5 "No tree net of [$net getName] near $name"
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set sram_net [odb::dbNet_create $block ${name}_clock]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $buffer setLocation [expr {int($pin_x - 3 * $units)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    [lindex $pin 0] connect $sram_net
  }
  puts "Clocked $name from [$best getName] through [$buffer getName]"
}

# Re-read the constraints so port budgets count from the built tree
read_constraints 1
estimate_parasitics -placement
foreach name [dict keys $sram_clocks] {
  set pin [lindex [dict get $sram_clocks $name] 0 0]
  puts [format "SRAM %s clocked at %.1f ps" $name [pin_arrival $name/[[$pin getMTerm] getName]]]
}
puts [format "Registers' mean clock arrival %.1f ps" [mean_clock_arrival clk slow]]

# Delay the register port's clock to the core clock's mean arrival, since paths
# between the two are timed as synchronous and its tree is far smaller
if {[info exists cts(balance_clock)]} {
  lassign $cts(balance_clock) reference clock
  set port [sta::sta_to_db_port [get_ports $clock]]
  set box [$port getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {[$box xMax] / $units + 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  set added 0
  while {1} {
    set shortfall [expr {[mean_clock_arrival $reference slow] - [mean_clock_arrival $clock slow]}]
    set fast_shortfall [expr {[mean_clock_arrival $reference fast] - [mean_clock_arrival $clock fast]}]
    puts [format "Mean arrival of %s trails %s by %.1f ps slow, %.1f ps fast" $clock $reference \
      $shortfall $fast_shortfall]
    if {$shortfall < $cts(balance_step) || $fast_shortfall < $cts(balance_step) / 2.0 ||
        $added >= $cts(balance_limit)} {
      break
    }
    insert_buffer -buffer_cell $cts(balance_buffer) -net [[$port getNet] getName] -location $location \
      -buffer_name ${clock}_balance_$added -net_name ${clock}_balance_net_$added
    incr added
    estimate_parasitics -placement
  }
  puts "Added $added buffers ahead of the $clock tree"
  read_constraints 1
  estimate_parasitics -placement
}

# Clock the sinks of each named clock gate late by a planned amount, with
# buffers ahead of the gate (cts(late_gates): gate, ps after the registers'
# mean at the slow corner). The deadline sorter's entries take dep_ready late in
# the cycle, while their paths to other registers have room.
proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[[ord::get_db_block] findInst $gate] findITerm GCLK]]
  set nets [list [[lindex $nets 0] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # A buffer whose output drives no net is one of the tree's dummy loads
        set output [[$inst findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend nets $output
        }
      } else {
        # Skip the tree's dummy loads, whose outputs reach nothing
        set driving 0
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            set driving 1
          }
        }
        if {$driving} {
          lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  return $sinks
}
proc mean_pin_arrival {pins} {
  set wanted [dict create]
  foreach pin $pins {
    dict set wanted [string map {\\ {}} $pin] 1
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[dict exists $wanted [string map {\\ {}} [get_full_name $pin]]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count != [llength $pins]} {
    utl::error FLW 114 "Found $count of [llength $pins] clock gate sinks among the registers"
  }
  return [expr {$total / $count}]
}
if {[info exists cts(late_gates)]} {
  foreach {gate target} $cts(late_gates) {
    set sinks [gate_sinks $gate]
    set gate_inst [$block findInst $gate]
    lassign [$gate_inst getLocation] x y
    set location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    set added 0
    while {1} {
      set lag [expr {[mean_pin_arrival $sinks] - [mean_clock_arrival clk slow]}]
      puts [format "Sinks of %s trail the registers' mean by %.1f ps" $gate $lag]
      if {$lag >= $target - $cts(late_gate_step) / 2.0 || $added >= $cts(late_gate_limit)} {
        break
      }
      insert_buffer -buffer_cell $cts(late_gate_buffer) -load_pins [list $gate/CLK] -location $location \
        -buffer_name [string map {. _} $gate]_late_$added -net_name [string map {. _} $gate]_late_net_$added
      incr added
      estimate_parasitics -placement
    }
    puts "Added $added buffers ahead of $gate for its [llength $sinks] sinks"
  }
  read_constraints 1
  estimate_parasitics -placement
}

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

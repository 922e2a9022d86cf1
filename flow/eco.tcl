# Repair on the routed database
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.eco.tcl
source [file dirname [info script]]/hold_keep.tcl

# Each round repairs one database on its own extracted wires; the first also
# splits slow clock leaves
set round $::env(ECO_ROUND)
read_timing_views {slow fast}
read_db $::env(SOURCE_DB)
set_wire_parasitics
source [file dirname [info script]]/eco_wires.tcl
set_cell_limits
set block [ord::get_db_block]

# Track every net changed from here on, so that global routing gives it guides
global_route -start_incremental

# Note each cell's master, so that only new and resized cells move below
set eco_nets {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Give the register and macro clock pins that see slow edges a buffer amid
# them. Only the slow pins in the far half of the net move, so that a leaf
# whose sinks lie in two groups is cut between them rather than deepened.
# Where the level asks for clones, a leaf buffer is cloned instead: its sinks
# part in two groups by place, and the far group takes a copy of the buffer fed
# from the same net, so that the tree keeps its depth and its sinks' arrival.
set units [$block getDbUnitsPerMicron]

# Part sinks {iterm x y} in two groups by place, seeded with two far-apart sinks
proc two_groups {sinks} {
  set count [llength $sinks]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double($count)}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double($count)}]
  set seeds {}
  foreach reference [list [list {} $mean_x $mean_y]] {
    set best ""
    foreach sink $sinks {
      set distance [expr {abs([lindex $sink 1] - [lindex $reference 1]) + abs([lindex $sink 2] - [lindex $reference 2])}]
      if {$best == "" || $distance > $best_distance} {
        set best $sink
        set best_distance $distance
      }
    }
    lappend seeds $best
  }
  set best ""
  foreach sink $sinks {
    set distance [expr {abs([lindex $sink 1] - [lindex $seeds 0 1]) + abs([lindex $sink 2] - [lindex $seeds 0 2])}]
    if {$best == "" || $distance > $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  set centres [list [lrange [lindex $seeds 0] 1 2] [lrange $best 1 2]]
  for {set round 0} {$round < 10} {incr round} {
    set groups [list {} {}]
    foreach sink $sinks {
      set near 0
      set distances {}
      foreach centre $centres {
        lappend distances [expr {abs([lindex $sink 1] - [lindex $centre 0]) + abs([lindex $sink 2] - [lindex $centre 1])}]
      }
      set near [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
      lset groups $near [concat [lindex $groups $near] [list $sink]]
    }
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
      break
    }
    set centres [lmap group $groups {
      list [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])}]
    }]
  }
  return [list $groups $centres]
}

# The level may split in later rounds too (eco(clock_split_rounds)), where a round
# routes the whole of it again and the earlier round's wires no longer hold.
# Later rounds name their buffers apart, since a leaf may be split again.
if {![info exists eco(clock_split_rounds)]} {
  set eco(clock_split_rounds) {1}
}
set split_suffix [expr {$round > 1 ? "_$round" : ""}]
foreach net [expr {$round in $eco(clock_split_rounds) ? [$block getNets] : {}}] {
  set output [$net getFirstOutput]
  if {[$net getSigType] != "CLOCK" || $output == "NULL"} {
    continue
  }
  lassign [$output getAvgXY] found driver_x driver_y
  set sinks {}
  set loads {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set reach [expr {max($reach, $distance)}]
    if {[get_property $pin is_clock] && [get_property $pin slew_max] > $eco(clock_slew)} {
      lappend sinks [list [get_full_name $pin] $x $y $distance]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }

  # Clone a leaf buffer and give the copy the group of sinks farther from it
  set driver [$output getInst]
  if {[info exists eco(clock_clone)] && $eco(clock_clone) && [string match BUF* [[$driver getMaster] getName]]
      && [llength $loads] > 1} {
    lassign [two_groups $loads] groups centres
    set distances [lmap centre $centres {
      expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}
    }]
    set far_group [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
    set group [lindex $groups $far_group]
    if {[llength $group] == 0 || [llength $group] == [llength $loads]} {
      continue
    }
    lassign [lindex $centres $far_group] x y
    set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_clone$split_suffix]
    set clone_net [odb::dbNet_create $block [$net getName]_clone$split_suffix]
    $clone_net setSigType CLOCK
    set input [[$driver findITerm A] getNet]
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $clone_net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $clone_net
    }
    $clone setLocation [expr {round($x)}] [expr {round($y)}]
    $clone setPlacementStatus PLACED
    lappend eco_nets $net $input
    puts [format "Cloned %s for %d of %d sinks of %s at (%.1f, %.1f); %d were over %s ps" [$driver getName] \
      [llength $group] [llength $loads] [$net getName] [expr {$x / $units}] [expr {$y / $units}] \
      [llength $sinks] $eco(clock_slew)]
    continue
  }

  set far {}
  foreach sink $sinks {
    if {[lindex $sink 3] >= $reach / 2} {
      lappend far $sink
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set count [llength $far]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / $count / $units}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / $count / $units}]
  set name [$net getName]_split$split_suffix
  insert_buffer -buffer_cell $eco(clock_split_buffer) -load_pins [lmap sink $far {lindex $sink 0}] \
    -location [list $x $y] -buffer_name ${name}_buffer -net_name $name
  lappend eco_nets $net
  puts "Moved $count of [llength $sinks] clock pins over $eco(clock_slew) ps from [$net getName] to $name"
}

# Even out the routed trunk where the level has one: the router can take other
# layers for the halves of a span, and the placement estimate of the tree stage
# is not the routed wire, so pad the partitions' clock pins or the registers'
# tree until the partitions' port registers sit at the registers' mean
# The level may trim again in later rounds (eco(trunk_trim_rounds)), on the
# wires that the earlier round's routing laid
if {![info exists eco(trunk_trim_rounds)]} {
  set eco(trunk_trim_rounds) {1}
}
if {$round in $eco(trunk_trim_rounds) && [info exists cts(trunk)] && [info exists eco(trunk_trim_buffers)]} {
  source [file dirname [info script]]/trunk_trim.tcl
}

# Time the flops behind the SRAMs' read data with more setup uncertainty, so
# that the repair keeps room on those paths for a later change there
if {[info exists eco(sram_read_uncertainty)]} {
  set read_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit(macros)} {
      lappend read_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    }
  }
  set clock_pins {}
  foreach path [find_timing_paths -through $read_pins -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
  }
  set_clock_uncertainty -setup $eco(sram_read_uncertainty) $clock_pins
  puts "Timed [llength $clock_pins] flops behind the SRAMs' read data with $eco(sram_read_uncertainty) ps of setup uncertainty"
}

# Put a repeater midway between the driver and each block input pin whose edge
# at the slow corner is slower than eco(block_input_slew), in the rounds of
# eco(block_input_rounds). The blocks' timing models carry no slew limit, and the
# repair below holds their inputs to the limit less its margin on this round's
# wires, which the last routing then replaces: the top's payload nets into the
# outer partitions run about 170 um from the crossbar's gates, and one went from
# 302.2 ps on the first round's wires to 439.7 ps on the second's (trial
# eco-top-15, u_port3/req_rate[11]).
if {[info exists eco(block_input_slew)] && $round in $eco(block_input_rounds)} {
  set repeated 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $kit(blocks)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver == "NULL"} {
        continue
      }
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $pin_name] slew_max]
      if {$slew <= $eco(block_input_slew)} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {($driver_x + $pin_x) / 2.0 / $units}]
      set y [expr {($driver_y + $pin_y) / 2.0 / $units}]
      insert_buffer -buffer_cell $eco(block_input_buffer) -load_pins [list $pin_name] -location [list $x $y] \
        -buffer_name block_input_${round}_$repeated -net_name block_input_net_${round}_$repeated
      lappend eco_nets $net
      puts [format "Repeated %s midway from %s, %.1f ps at the slow corner" $pin_name \
        [[$driver getInst] getName] $slew]
      incr repeated
    }
  }
  puts "Put repeaters on $repeated block inputs over $eco(block_input_slew) ps"
}

# Hold every pin to the level's slew limit where the level sets one, so that the
# repair also sees slow edges at the inputs of hardened blocks, whose timing
# models carry no limit of their own. The repair aims its margin below this
# limit too, so the limit is raised by the margin: the blocks' inputs are held to
# the limit itself, while cells keep their Liberty limit less the margin. With
# the margin below the blocks' inputs, the repair buffered 149 nets in the band
# over the partitions, and their routing stopped at 1,319 shorts (eco-top-3).
# A later round may take a wider margin (eco(later_slew_margin)) where the level
# routes the whole of it again after the round.
set slew_margin $eco(slew_margin)
if {$round > 1 && [info exists eco(later_slew_margin)]} {
  set slew_margin $eco(later_slew_margin)
}
if {[info exists eco(max_transition)]} {
  set_max_transition [expr {$eco(max_transition) * (1.0 + $slew_margin / 100.0)}] [current_design]
}

# A hold round (eco(hold_rounds)) comes after the last full routing and the
# threshold swap: it mends hold alone, on that routing's extracted wires, and
# routes only the nets that it changes. The last full routing moves hold by a
# few ps that no earlier round times (signoff-top-12 of run clean-3: -6.9 ps at
# one endpoint after the second round's routing, with no SLVT cell on the path
# left for the swap's hold pass to slow).
set hold_round [expr {[info exists eco(hold_rounds)] && $round in $eco(hold_rounds)}]
set hold_margin $eco(hold_margin)
if {$hold_round} {
  set hold_margin $eco(hold_round_margin)
  puts "Hold round: hold repair alone, to a margin of $hold_margin ps"
} else {
  # Repair within the routed design; new nets take the placement estimate
  repair_design -slew_margin $slew_margin -cap_margin $eco(cap_margin)

  # Keep the second round to sizing and swaps. Its database holds global routes
  # only for the nets that the first round changed, and rebuffering another net
  # stops with RSZ-0074 (a route to 1 of 3 pins).
  # A level may keep the first round to sizing and swaps as well
  # (eco(setup_skip_buffering))
  set skip_buffering [expr {[info exists eco(setup_skip_buffering)] && $eco(setup_skip_buffering)}]
  if {$round == 1 && !$skip_buffering} {
    repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100
  } else {
    repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100 -skip_buffering -skip_buffer_removal \
      -skip_gate_cloning
  }
}
set held [hold_keep_begin]
repair_hold $hold_margin
hold_keep_end $held

# Mend the endpoints that the hold repair leaves (RSZ-0064) with a buffer of
# their own ahead of the endpoint pin, where the level asks for it
if {[info exists eco(hold_buffer)]} {
  source [file dirname [info script]]/hold_mend.tcl
}

# Legalize only what changed: lock the rest in place around the placer
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "Repairs added or resized $changed cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved, and route them again
set rerouted 0
set rerouted_nets {}
foreach net [lsort -unique $eco_nets] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
  lappend rerouted_nets $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
    lappend rerouted_nets $net
  }
}
# Where the level asks for it, take the wires off every signal net and route the
# whole level again on its guides, rather than only what changed
# (in the rounds of eco(reroute_all_rounds), every round where it is not set)
if {[info exists eco(reroute_all)] && $eco(reroute_all)
    && (![info exists eco(reroute_all_rounds)] || $round in $eco(reroute_all_rounds))} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
    lappend rerouted_nets $net
  }
}
set rerouted_nets [lsort -unique $rerouted_nets]
puts "Took the wires off $rerouted nets"
global_route -end_incremental

# Hold the clock nets to the LEF's spacing where the level asks for it. On the
# top, the rerouted parts of the tree's root nets could not keep the rule's double
# spacing from the M1 and M2 rails, and the router stayed at about 560 violations.
if {[info exists eco(clock_ndr_off)] && $eco(clock_ndr_off)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] == "CLOCK" && [$net getNonDefaultRule] != "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "Took the non-default rule off $cleared clock nets"
}

# Route what changed. The router can stop with DRT-1231 on the pin of a net
# that kept its wires; take that net's wires off too and route again, from the
# same set of unrouted nets with the named nets added. Where the level limits
# the violations that the router may leave and it leaves more, take the wires
# off every net that the report names and route those again, at most twice:
# the top's hold round of run keep-1 (two hold buffers at the partitions'
# port-ready pins) left six shorts and end-of-line spacings on M2, with 0
# violations in its first pass over the changed nets.
set report $stage_dir/$::env(OUTPUT)_drc.rpt
for {set pass 1} {1} {incr pass} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $stage_dir/$::env(OUTPUT)_drc.rpt -drc_report_iter_step 2 -droute_end_iter 64 \
        -verbose 1
    } message]
    set output [utl::teeStringEnd]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {!$failed} {
      break
    }
    if {$attempt == 3 || [llength $pins] == 0} {
      error $message
    }
    foreach {match pin} $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst == "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst == "NULL"} {
        error "DRT-1231 names $pin, whose instance is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
      lappend rerouted_nets $net
      puts "Will take the wires off [$net getName] at $pin"
    }
    set rerouted_nets [lsort -unique $rerouted_nets]
    set cleared 0
    foreach net $rerouted_nets {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "Attempt $attempt stopped; took the wires off $cleared of [llength $rerouted_nets] nets to route again"
  }

  # Count what the router left, and stop where the level allows fewer
  set left 0
  set named {}
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    set left [regexp -all -line {^\s*violation type:} $text]
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
      lappend named $name
    }
  }
  puts "Detailed routing left $left violations"
  if {![info exists eco(route_violations_limit)] || $left <= $eco(route_violations_limit)} {
    break
  }
  if {$pass == 3} {
    utl::error FLW 26 "Detailed routing left $left violations, above $eco(route_violations_limit) ($report)"
  }
  set cleared 0
  foreach name [lsort -unique $named] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net == "NULL"} {
      utl::error FLW 130 "The router's report names net $name, which is not in the database"
    }
    if {[$net isSpecial]} {
      continue
    }
    lappend rerouted_nets $net
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  set rerouted_nets [lsort -unique $rerouted_nets]
  if {$cleared == 0} {
    utl::error FLW 131 "Detailed routing left $left violations on no net whose wires can be taken off ($report)"
  }
  puts "Pass $pass left $left violations; took the wires off $cleared nets that the report names, to route them again"
}

check_antennas
if {![design_is_routed -verbose]} {
  utl::error FLW 7 "The repair left open nets"
}

report_design_area

write_stage $::env(OUTPUT)

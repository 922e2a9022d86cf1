# Clock slew mend on the repaired, routed database
#
# Sign-off judges the slew at each register clock pin at the typical corner.
# The repair's clock split (flow/eco.tcl, eco(clock_slew)) looks at the slow
# corner on the wires before the repair routes the level again, and routing
# after it can leave a register that the tree builder hung on a branch net
# slow: in run core-1, insert_len[4] sat on clknet_2_0_0_clk_regs, a net of
# eight leaf buffers, and read 74.9 ps at the typical corner against 60
# (signoff-part-17). Each register clock pin over eco(clock_mend_slew) at the
# typical corner gets a clock buffer of its own beside it, fed from its net;
# only the two nets are routed again.
#
# The stage also feeds the clock gates' test enables from a buffer of their own
# beside the scan enable's input buffer, where the level sets
# eco(gate_enable_port). A gate's clock arrives about 100 ps before the
# registers' mean, and the scan enable tree reaches the gates last: on run
# late-1 the test enable of bank 3's gate hung on a leaf net of 76 scan flops
# and missed setup by 16.1 ps at sign-off, 88 ps of it in the leaf's wire.
# Reads SOURCE_DB, writes OUTPUT.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.eco.tcl
source [file dirname [info script]]/$level.mend.tcl

read_timing_views typical
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_cell_limits

# Time the database on extracted wires at the typical corner: before the mend on
# the repair's own extraction (SPEF), since extracting here would drop the
# router's patches, after it on a new extraction of the written stage
proc time_extracted {spef} {
  read_spef $spef
  read_constraints 1
  set_propagated_clock [all_clocks]
}

# Register clock pins over the limit, slowest first
proc slow_clock_pins {limit} {
  set slow {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 118 "Clock mend: no slew at [get_full_name $pin]"
    }
    if {$slew > $limit} {
      lappend slow [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $slow]
}

time_extracted $::env(SPEF)
set slow [slow_clock_pins $eco(clock_mend_slew)]
puts "Clock mend: [llength $slow] register clock pins over $eco(clock_mend_slew) ps at the typical corner"
if {[llength $slow] > $eco(clock_mend_limit)} {
  utl::error FLW 119 "Clock mend: [llength $slow] pins over the limit, more than eco(clock_mend_limit) = $eco(clock_mend_limit)"
}

global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set nets {}
set index 0
foreach item $slow {
  lassign $item name slew
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst == "NULL" || $inst == ""} {
    utl::error FLW 120 "Clock mend: no instance for $name"
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set buffer clock_mend_$index
  insert_buffer -buffer_cell $eco(clock_split_buffer) -load_pins [list $name] \
    -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name $buffer -net_name ${buffer}_net
  # The tool may number the names given, so take the new net from the pin
  set new_net [$iterm getNet]
  if {$new_net == "NULL" || $new_net == $net} {
    utl::error FLW 124 "Clock mend: $name was not moved to a new net"
  }
  $new_net setSigType CLOCK
  set buffer [[[$new_net getFirstOutput] getInst] getName]
  lappend nets $net $new_net
  puts [format "Clock mend: %s at %.1f ps takes %s (%s) from %s" $name $slew $buffer $eco(clock_split_buffer) \
    [$net getName]]
  incr index
}

# Move the clock gates' test enables to the net of the port's input buffer,
# then give them one buffer beside it. A buffer for each gate, beside the gate,
# spread that net over the level and slowed the scan enable tree behind it by
# 240 ps (run late-1).
if {[info exists eco(gate_enable_port)]} {
  set port [$block findBTerm $eco(gate_enable_port)]
  if {$port == "NULL"} {
    utl::error FLW 125 "Gate enable mend: no port $eco(gate_enable_port)"
  }
  set loads [[$port getNet] getITerms]
  set input_buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$input_buffer getMaster] getName]]} {
    utl::error FLW 126 "Gate enable mend: $eco(gate_enable_port) does not drive one input buffer"
  }
  set source [[$input_buffer findITerm Y] getNet]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net == "NULL" || $net == $source} {
      continue
    }
    $iterm disconnect
    $iterm connect $source
    lappend nets $net
    lappend gates [$inst getName]/SE
    set gate_enable $iterm
  }
  if {[llength $gates] == 0} {
    utl::error FLW 128 "Gate enable mend: no clock gate found"
  }
  lassign [[$input_buffer findITerm Y] getAvgXY] found x y
  insert_buffer -buffer_cell $eco(gate_enable_buffer) -load_pins $gates \
    -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name gate_enable -net_name gate_enable_net
  set new_net [$gate_enable getNet]
  if {$new_net == "NULL" || $new_net == $source} {
    utl::error FLW 127 "Gate enable mend: the test enables were not moved to a new net"
  }
  lappend nets $new_net
  puts "Gate enable mend: [llength $gates] clock gate test enables take\
    [[[$new_net getFirstOutput] getInst] getName] ($eco(gate_enable_buffer)) beside [$input_buffer getName]"
  lappend nets $source
  incr index
}

if {$index > 0} {
  # Legalize the new buffers with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the changed nets again, and no other
  foreach net [lsort -unique $nets] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/$::env(OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
  set violations 0
  set report $stage_dir/$::env(OUTPUT)_drc.rpt
  if {[file exists $report]} {
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 123 "Clock mend: open nets after routing"
  }
  if {$violations > 0} {
    utl::error FLW 121 "Clock mend: detailed routing left $violations violations"
  }

  # Write the stage, then time again on its new wires
  write_stage $::env(OUTPUT)
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/$::env(OUTPUT).spef
  time_extracted $stage_dir/$::env(OUTPUT).spef
  set left [slow_clock_pins $eco(clock_mend_slew)]
  foreach item $slow {
    lassign $item name
    puts [format "Clock mend: %s now %.1f ps" $name [get_property [get_pins $name] slew_max]]
  }
  if {[llength $left] > 0} {
    utl::error FLW 122 "Clock mend: [llength $left] pins still over $eco(clock_mend_slew) ps, first [lindex $left 0 0]"
  }
} else {
  global_route -end_incremental
  write_stage $::env(OUTPUT)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

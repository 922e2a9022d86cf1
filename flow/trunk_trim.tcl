# Trunk trim on the routed level

# Read the partitions' port-register latency from their views, midway between
# early and late, as sign-off and the flat check measure a register's clock.
# The late figure, against the registers' midway mean, put the partitions' port
# registers 22 to 31 ps early in flat timing at the slow corner (release-1).
foreach corner {slow fast} {
  set file [open $::env(BLOCK_VIEWS)/[lindex $kit(blocks) 0]_${corner}_mid.latency]
  set trim_latency($corner) [string trim [read $file]]
  close $file
}

# Find each partition's clock pin, and the pin that the registers' tree hangs
# from behind the trunk's first register pad, whose input net is a short one
set trim_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $kit(blocks)} {
    dict set trim_pins [$inst getName] [$inst getName]/$cts(trunk)
  }
}
if {[dict size $trim_pins] < 2} {
  utl::error FLW 24 "The trunk trim found [dict size $trim_pins] partition clock pins"
}
set trim_register_pin ""
if {[$block findInst register_tree_pad_1] != "NULL"} {
  set trim_register_pin register_tree_pad_1/A
}

# Port-register arrival of each partition and the registers' mean at a corner,
# each midway between early and late, by the SDC's helper that sign-off's port
# budgets use (/opt/signoff/sdc.tcl): the registers' mean from its measure, a
# partition's clock pin from its arrival at that pin, plus the view's latency
proc trim_arrivals {corner} {
  global trim_pins trim_latency cts
  lassign [::clock_arrival::measure $cts(trunk)] name pins means
  if {![dict exists $means $corner]} {
    utl::error FLW 30 "No mean clock arrival of $cts(trunk) at the $corner corner"
  }
  set arrivals [dict create registers [sta::time_sta_ui [dict get $means $corner]]]
  dict for {name pin} $trim_pins {
    set at_pin [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $at_pin $cts(trunk) $corner]} {
      utl::error FLW 31 "No arrival of $cts(trunk) at $pin at the $corner corner"
    }
    dict set arrivals $name [expr {[sta::time_sta_ui [dict get $at_pin $cts(trunk) $corner]] + $trim_latency($corner)}]
  }
  return $arrivals
}

# Distance of the partitions' port registers from the registers' mean, summed
# over both corners
proc trim_error {} {
  set total 0
  foreach corner {slow fast} {
    set arrivals [trim_arrivals $corner]
    dict for {name value} $arrivals {
      if {$name != "registers"} {
        set total [expr {$total + abs($value - [dict get $arrivals registers])}]
      }
    }
  }
  return $total
}

proc trim_report {label} {
  foreach corner {slow fast} {
    puts "Trunk trim $label, $corner: [join [lmap {name value} [trim_arrivals $corner] {format {%s %.1f} $name $value}] {, }] ps"
  }
}

# Put a pad buffer ahead of a load pin, beside it; return the pad's name, since
# the command may number the names it is given
# (named after the pin's instance, or after prefix where given)
proc trim_pad {pin_name master index {prefix ""}} {
  global block units round
  # The first round's names stay as they were; later rounds name their pads apart
  if {$round > 1} {
    set index ${round}_$index
  }
  lassign [split $pin_name /] inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst == "NULL"} {
    utl::error FLW 33 "The trunk trim found no instance $inst_name"
  }
  if {$prefix == ""} {
    set prefix $inst_name
  }
  set pin [$inst findITerm $term_name]
  lassign [$pin getAvgXY] found x y
  insert_buffer -buffer_cell $master -load_pins [list $pin_name] \
    -location [list [expr {$x / $units}] [expr {$y / $units + 2.0}]] -buffer_name ${prefix}_trunk_trim_$index \
    -net_name ${prefix}_trunk_trim_${index}_net
  return [[[[$pin getNet] getFirstOutput] getInst] getName]
}

# Take a pad out again and join its load back to its input net
proc trim_unpad {pad_name} {
  global block
  set pad [$block findInst $pad_name]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] != $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# Try each pad on each early partition's clock pin, and on the registers' tree
# where a partition is late; keep the best while it brings the partitions more
# than a picosecond closer to the registers' mean
trim_report before
set error [trim_error]
set pads 0
while {$pads < $eco(trunk_trim_limit)} {
  set slow [trim_arrivals slow]
  set candidates {}
  dict for {name pin} $trim_pins {
    if {[dict get $slow $name] < [dict get $slow registers]} {
      lappend candidates $pin
    } elseif {$trim_register_pin != ""} {
      lappend candidates $trim_register_pin
    }
  }
  set best ""
  foreach pin [lsort -unique $candidates] {
    foreach master $eco(trunk_trim_buffers) {
      set pad [trim_pad $pin $master $pads]
      set trial [trim_error]
      trim_unpad $pad
      if {$best == "" || $trial < [lindex $best 2]} {
        set best [list $pin $master $trial]
      }
    }
  }
  if {$best == "" || [lindex $best 2] > $error - 1.0} {
    puts [format "Trunk trim: no pad brings the partitions closer than %.1f ps in all; stopped" $error]
    break
  }
  lassign $best pin master trial
  set pad [trim_pad $pin $master $pads]
  set error [trim_error]
  puts [format "Trunk trim: %s ahead of %s (%s), %.1f ps from the registers' mean in all" $master $pin $pad $error]
  incr pads
}
trim_report after
puts [format "Trunk trim: %d pads, %.1f ps from the registers' mean in all" $pads $error]

# Pad the SRAMs' clock pins that lead the registers' mean by more than the
# specification's lead (cts(sram_lead), 100 ps to within 20) at the slow corner: the tree stage
# sets each SRAM branch on placement estimates, and the routed branch of
# channel 0 led by 129 ps at the slow corner (eco-top-14, flat timing). A pad
# only delays, so an SRAM that leads too little is left as it is.
if {[info exists eco(sram_trim_limit)] && [info exists cts(sram_lead)]} {
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $kit(macros)} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      lappend sram_pins [get_full_name $pin]
    }
  }

  # Distance of one SRAM's lead from the set lead at the slow corner, where the
  # tree stage sets it and the read path binds; the same stages give about half
  # of it at the fast corner (35.5 to 59.1 ps in eco-top-14)
  proc sram_trim_error {pin_name} {
    global cts
    set total 0
    foreach corner {slow} {
      set mean [dict get [trim_arrivals $corner] registers]
      set at_pin [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
      if {![dict exists $at_pin $cts(trunk) $corner]} {
        utl::error FLW 32 "No arrival of $cts(trunk) at $pin_name at the $corner corner"
      }
      set lead [expr {$mean - [sta::time_sta_ui [dict get $at_pin $cts(trunk) $corner]]}]
      set total [expr {$total + abs($lead - $cts(sram_lead))}]
    }
    return $total
  }

  proc sram_leads {pin_name} {
    global cts
    set leads {}
    foreach corner {slow fast} {
      set mean [dict get [trim_arrivals $corner] registers]
      set at_pin [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
      lappend leads [format "%s %.1f" $corner [expr {$mean - [sta::time_sta_ui [dict get $at_pin $cts(trunk) $corner]]}]]
    }
    return [join $leads ", "]
  }

  set sram_pads 0
  set sram_index 0
  foreach pin_name $sram_pins {
    set prefix sram_$sram_index
    incr sram_index
    set error [sram_trim_error $pin_name]
    puts "SRAM trim before: $pin_name leads [sram_leads $pin_name] ps"
    for {set pads 0} {$pads < $eco(sram_trim_limit)} {incr pads} {
      set best ""
      foreach master $eco(trunk_trim_buffers) {
        set pad [trim_pad $pin_name $master $pads $prefix]
        set trial [sram_trim_error $pin_name]
        trim_unpad $pad
        if {$best == "" || $trial < [lindex $best 1]} {
          set best [list $master $trial]
        }
      }
      if {[lindex $best 1] > $error - 1.0} {
        break
      }
      lassign $best master error
      set pad [trim_pad $pin_name $master $pads $prefix]
      puts [format "SRAM trim: %s ahead of %s (%s), %.1f ps from the set lead at the slow corner" $master \
        $pin_name $pad $error]
      incr sram_pads
    }
    puts "SRAM trim after: $pin_name leads [sram_leads $pin_name] ps"
  }
  puts "SRAM trim: $sram_pads pads"
}

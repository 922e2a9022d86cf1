# Trunk trim on the routed level

# Read the partitions' port-register latency from their views
foreach corner {slow fast} {
  set file [open $::env(BLOCK_VIEWS)/[lindex $kit(blocks) 0]_$corner.latency]
  set trim_latency($corner) [string trim [read $file]]
  close $file
}

# Find each partition's clock pin
set trim_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $kit(blocks)} {
    dict set trim_pins [$inst getName] [$inst getName]/$cts(trunk)
  }
}
if {[dict size $trim_pins] < 2} {
  utl::error FLW 24 "The trunk trim found [dict size $trim_pins] partition clock pins"
}

# Port-register arrival of each partition, late at the slow corner and early at the fast one
proc trim_arrivals {corner} {
  global trim_pins trim_latency
  set property [expr {$corner == "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
  set arrivals [dict create]
  dict for {name pin} $trim_pins {
    dict set arrivals $name [expr {[get_property [get_pins $pin] $property] + $trim_latency($corner)}]
  }
  return $arrivals
}

# Total shortfall of the partitions behind the latest one, over both corners
proc trim_shortfall {} {
  set total 0
  foreach corner {slow fast} {
    set values [dict values [trim_arrivals $corner]]
    set latest [tcl::mathfunc::max {*}$values]
    foreach value $values {
      set total [expr {$total + $latest - $value}]
    }
  }
  return $total
}

# Largest spread of the arrivals over both corners
proc trim_spread {} {
  set spread 0
  foreach corner {slow fast} {
    set values [dict values [trim_arrivals $corner]]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  return $spread
}

proc trim_report {label} {
  foreach corner {slow fast} {
    puts "Trunk trim $label, $corner: [join [lmap {name value} [trim_arrivals $corner] {format {%s %.1f} $name $value}] {, }] ps"
  }
}

# Put a pad buffer between a partition's clock pin and the leaf that drives it,
# so that only the short leaf net changes; return the pad
proc trim_pad {name index} {
  global block units eco cts
  set pin [[$block findInst $name] findITerm $cts(trunk)]
  lassign [$pin getAvgXY] found x y
  set pad_name ${name}_trunk_trim_$index
  insert_buffer -buffer_cell $eco(trunk_trim_buffer) -load_pins [list $name/$cts(trunk)] \
    -location [list [expr {$x / $units}] [expr {$y / $units + 2.0}]] -buffer_name $pad_name \
    -net_name ${pad_name}_net
  # The command may number the names it is given, so take the pin's new driver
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

# Pad the partition furthest behind while the total shortfall shrinks by more
# than a picosecond
trim_report before
set shortfall [trim_shortfall]
set pads 0
while {$pads < $eco(trunk_trim_limit)} {
  set slow [trim_arrivals slow]
  set fast [trim_arrivals fast]
  set latest_slow [tcl::mathfunc::max {*}[dict values $slow]]
  set latest_fast [tcl::mathfunc::max {*}[dict values $fast]]
  set earliest ""
  dict for {name value} $slow {
    set short [expr {$latest_slow - $value + $latest_fast - [dict get $fast $name]}]
    if {$earliest == "" || $short > $earliest_short} {
      set earliest $name
      set earliest_short $short
    }
  }
  set pad [trim_pad $earliest $pads]
  set padded [trim_shortfall]
  if {$padded > $shortfall - 1.0} {
    trim_unpad $pad
    puts [format "Trunk trim: a pad at %s would leave a shortfall of %.1f ps, against %.1f; stopped" $earliest \
      $padded $shortfall]
    break
  }
  puts [format "Trunk trim: padded %s with %s, shortfall %.1f ps from %.1f" $earliest $pad $padded $shortfall]
  set shortfall $padded
  incr pads
}
trim_report after
puts [format "Trunk trim: %d pads, spread %.1f ps over both corners" $pads [trim_spread]]

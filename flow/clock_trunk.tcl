# Top-level clock trunk

set trunk_master [[ord::get_db] findMaster $cts(trunk_buffer)]
set trunk_pad_master [[ord::get_db] findMaster $cts(trunk_pad_buffer)]
set trunk_insts {}

# Route the trunk's nets wide where the level asks for it
set trunk_ndr NULL
if {[info exists cts(trunk_ndr)]} {
  create_ndr -name TRUNK -width $cts(trunk_ndr) -spacing $cts(trunk_ndr)
  set trunk_ndr [$block findNonDefaultRule TRUNK]
  if {$trunk_ndr == "NULL"} {
    utl::error FLW 21 "The trunk's non-default rule was not made"
  }
}

# Place one trunk buffer on a new net of its own
proc trunk_stage {name input x y {master ""}} {
  global block units trunk_master trunk_insts trunk_ndr
  if {$master == ""} {
    set master $trunk_master
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$trunk_ndr != "NULL"} {
    $net setNonDefaultRule $trunk_ndr
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  lappend trunk_insts $inst
  return $net
}

# Run the trunk from one point to another, first across and then up or down,
# with a buffer at the end and repeaters between, so that no span exceeds the
# set length
proc trunk_run {name input x0 y0 x1 y1} {
  global cts
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $cts(trunk_span))))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {$length * $stage / $stages}]
    if {$distance <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across)}]
    }
    set input [trunk_stage ${name}_$stage $input $x $y]
  }
  return $input
}

# Split the sinks in halves by x until each branch feeds one partition pin
proc trunk_tree {name input x y sinks} {
  global trunk_leaves
  if {[llength $sinks] == 1} {
    lassign [lindex $sinks 0] sink_x inst_name
    set net [trunk_run ${name}_leaf $input $x $y $sink_x $y]
    dict set trunk_leaves $inst_name $net
    return
  }
  set sinks [lsort -real -index 0 $sinks]
  set half [expr {[llength $sinks] / 2}]
  foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] side {west east} {
    set centre [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
    set net [trunk_run ${name}_$side $input $x $y $centre $y]
    trunk_tree ${name}_$side $net $centre $y $part
  }
}

# Insert a pad buffer on a net ahead of the given loads
proc trunk_pad {name net x y loads} {
  global trunk_pad_master
  foreach iterm $loads {
    $iterm disconnect
  }
  set net [trunk_stage $name $net $x $y $trunk_pad_master]
  foreach iterm $loads {
    $iterm connect $net
  }
  return $net
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Clock arrival at a pin midway between early and late, as sign-off's port
# budgets and the flat check measure a register's clock (/opt/signoff/sdc.tcl),
# and as the registers' mean that the SDC's helper gives after read_constraints
proc mid_arrival {pin_name corner} {
  global cts
  # Bring the timing up to date, since the walk below reads stored paths
  sta::worst_slack_cmd max
  set at_pin [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict exists $at_pin $cts(trunk) $corner]} {
    utl::error FLW 116 "No arrival of $cts(trunk) at $pin_name at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $at_pin $cts(trunk) $corner]]
}

# Port-register arrival of each partition, from its clock pin and the port
# registers' own latency in the partition's view, both midway between early
# and late: the late figures against the registers' midway mean put the
# partitions' port registers about 30 ps early at this stage (run clean-4),
# which the routed level's trunk trim then had to make up
proc partition_port_arrivals {corner} {
  global partition_clocks partition_latency
  set arrivals [dict create]
  dict for {name pins} $partition_clocks {
    set pin [lindex $pins 0 0]
    dict set arrivals $name [expr {[mid_arrival $name/[[$pin getMTerm] getName] $corner] + $partition_latency($corner)}]
  }
  return $arrivals
}
proc partition_port_arrival {corner} {
  return [dict values [partition_port_arrivals $corner]]
}

proc sram_arrival {corner} {
  global sram_clocks
  set arrivals {}
  dict for {name pins} $sram_clocks {
    set pin [lindex $pins 0 0]
    lappend arrivals [mid_arrival $name/[[$pin getMTerm] getName] $corner]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Read the partitions' port-register latency, midway between early and late
foreach corner {slow fast} {
  set file [open $::env(BLOCK_VIEWS)/[lindex $kit(blocks) 0]_${corner}_mid.latency]
  set partition_latency($corner) [string trim [read $file]]
  close $file
}
puts "Partition port registers' clock latency: $partition_latency(slow) ps slow, $partition_latency(fast) ps fast"

# Lay out the trunk: down from the port to the middle of the crossbar band
set port [[$block findBTerm $cts(trunk)] getBBox]
set port_x [expr {([$port xMin] + [$port xMax]) / 2.0 / $units}]
set port_y [expr {([$port yMin] + [$port yMax]) / 2.0 / $units}]
set partition_top 0
set sram_bottom 1e9
set sinks {}
dict for {name pins} $partition_clocks {
  set inst [$block findInst $name]
  set partition_top [expr {max($partition_top, [[$inst getBBox] yMax] / $units)}]
  lassign [[lindex $pins 0 0] getAvgXY] found x y
  lappend sinks [list [expr {$x / $units}] $name]
}
dict for {name pins} $sram_clocks {
  set sram_bottom [expr {min($sram_bottom, [[[$block findInst $name] getBBox] yMin] / $units)}]
}
set spine_y [expr {($partition_top + $sram_bottom) / 2.0}]
set sinks [lsort -real -index 0 $sinks]
set centre [expr {([lindex $sinks 0 0] + [lindex $sinks end 0]) / 2.0}]
puts [format "Trunk from (%.1f, %.1f) to the band at y %.1f, centred at x %.1f" $port_x $port_y $spine_y $centre]

# Split the trunk along the band in halves down to one branch a partition, so
# that every branch has the same wire length and buffer count
set root_net [[$block findBTerm $cts(trunk)] getNet]
set trunk_root [trunk_stage trunk_root $root_net $port_x [expr {$port_y - 4.0}]]
set spine_net [trunk_run trunk_down $trunk_root $port_x [expr {$port_y - 4.0}] $centre $spine_y]
set trunk_leaves [dict create]
trunk_tree trunk $spine_net $centre $spine_y $sinks

# The registers' tree hangs from the clock port, or from the spine where the
# level asks for it: the partitions and the registers then share the trunk's
# first stages, whose derating the timer takes back on paths between them
set trunk_root_pin [[$block findInst trunk_root] findITerm A]
set register_loads [lmap iterm [net_loads $root_net] {expr {$iterm == $trunk_root_pin ? [continue] : $iterm}}]
set register_net $root_net
set register_pad_x [expr {$port_x + 2.0}]
set register_pad_y [expr {$port_y - 6.0}]
if {[info exists cts(register_tap)] && $cts(register_tap) == "spine"} {
  foreach iterm $register_loads {
    $iterm disconnect
    $iterm connect $spine_net
  }
  set register_net $spine_net
  set register_pad_x [expr {$centre + 2.0}]
  set register_pad_y [expr {$spine_y + 2.0}]
  puts "Hung the registers' tree ([llength $register_loads] pins) from the trunk's spine"
}

# Drive each partition clock pin from its leaf, and each SRAM pair from the
# same leaf's input through a branch up the channel between the pair
set sram_branches [dict create]
dict for {name pins} $partition_clocks {
  set leaf [dict get $trunk_leaves $name]
  foreach pin $pins {
    [lindex $pin 0] connect $leaf
  }
}
set pairs [dict create]
dict for {name pins} $sram_clocks {
  lassign [[lindex $pins 0 0] getAvgXY] found x y
  set nearest ""
  foreach sink $sinks {
    if {$nearest == "" || abs([lindex $sink 0] - $x / $units) < abs([lindex $nearest 0] - $x / $units)} {
      set nearest $sink
    }
  }
  dict lappend pairs [lindex $nearest 1] [list $name [expr {$x / $units}] [expr {$y / $units}]]
}
dict for {partition members} $pairs {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set branch_x [expr {[mean $xs]}]
  set branch_y [expr {[tcl::mathfunc::min {*}$ys] - $cts(trunk_sram_gap)}]
  set leaf [dict get $trunk_leaves $partition]
  set leaf_input [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  set start_x [lindex [lsearch -inline -index 1 $sinks $partition] 0]
  set branch [trunk_run ${partition}_sram $leaf_input $start_x $spine_y $branch_x $branch_y]
  foreach member $members {
    foreach pin [dict get $sram_clocks [lindex $member 0]] {
      [lindex $pin 0] connect $branch
    }
  }
  dict set sram_branches $partition $branch
}

# Time the trunk on placement estimates
set_propagated_clock [all_clocks]
read_constraints 1
estimate_parasitics -placement
set register_mean [mean_clock_arrival $cts(trunk) slow]

# Delay each partition's clock pin, behind the branch to its SRAMs, until its
# port registers reach the registers' mean, or the registers' tree where the
# partitions arrive late; then delay each SRAM branch until its SRAMs lead by
# the set time. All arrivals are midway between early and late.
set step [expr {$cts(trunk_pad_delay) / 2.0}]
dict for {name pins} $partition_clocks {
  set pin [lindex $pins 0 0]
  set pads 0
  while {[dict get [partition_port_arrivals slow] $name] < $register_mean - $step && $pads < $cts(trunk_pad_limit)} {
    lassign [$pin getAvgXY] found x y
    trunk_pad ${name}_clock_pad_$pads [$pin getNet] [expr {$x / $units}] [expr {$y / $units + 2.0}] [list $pin]
    incr pads
    estimate_parasitics -placement
  }
  puts [format "Padded the clock pin of %s with %d buffers: port registers at %.1f ps against the registers' %.1f ps" \
    $name $pads [dict get [partition_port_arrivals slow] $name] $register_mean]
}
set tree_pads 0
while {[mean [partition_port_arrival slow]] > $register_mean + $step && $tree_pads < $cts(trunk_pad_limit)} {
  set register_net [trunk_pad register_tree_pad_$tree_pads $register_net $register_pad_x $register_pad_y \
    $register_loads]
  incr tree_pads
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival $cts(trunk) slow]
  puts [format "Registers' mean %.1f ps, partition port registers' %.1f ps" $register_mean \
    [mean [partition_port_arrival slow]]]
}
puts "Padded the registers' tree root with $tree_pads buffers"
dict for {partition branch} $sram_branches {
  set pads 0
  set target [expr {$register_mean - $cts(sram_lead)}]
  while {$pads < $cts(trunk_pad_limit)} {
    set name [lindex [dict get $pairs $partition] 0 0]
    set pin [lindex [dict get $sram_clocks $name] 0 0]
    set arrival [mid_arrival $name/[[$pin getMTerm] getName] slow]
    if {$arrival >= $target - $step} {
      break
    }
    set driver [[$branch getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    trunk_pad ${partition}_sram_pad_$pads [[$driver findITerm A] getNet] [expr {$x / $units}] \
      [expr {$y / $units - 2.0}] [list [$driver findITerm A]]
    incr pads
    estimate_parasitics -placement
  }
  puts "Padded the SRAM branch of $partition with $pads buffers"
}

# Report the trunk's arrivals at both corners
foreach corner {slow fast} {
  set register_mean [mean_clock_arrival $cts(trunk) $corner]
  set ports [partition_port_arrival $corner]
  set srams [sram_arrival $corner]
  puts [format "Trunk %s: registers' mean %.1f ps, partition port registers %s ps, SRAMs %s ps" $corner \
    $register_mean [join [lmap value $ports {format %.1f $value}] " "] [join [lmap value $srams {format %.1f $value}] " "]]
}
puts "Trunk of [llength $trunk_insts] buffers"

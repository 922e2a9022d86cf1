# Partition timing view: add the on-chip variation to its setup and hold checks
#
# write_timing_model times the partition without the constraints' derates, so
# its setup and hold checks leave out the 5% variation of the partition's own
# clock tree and input paths. The top applies its derates to the view's
# clock-to-output arcs, which are cell delays there, but not to checks. On the
# routed partition of run clean-3 (slow corner) the model gave dep_ready a setup
# check of 12.2 to 17.5 ps, where the derated partition needs 23.0 ps more,
# which is how flat timing read about 21 ps less slack into the partitions than
# the top's sign-off. This session times each input of the partition twice,
# with the constraints' derates and without them, each from an input delay of
# 0 at an ideal edge with no uncertainty, and adds the difference to each
# setup and hold check of the corner's model, edge by edge.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/annotation.tcl

set corner $::env(CORNER)
set model $::env(VIEW_MODEL)
set view $::env(VIEW_OUT)
read_timing_views $corner
read_db $::env(SOURCE_DB)

# Keep the clocks and derates, and set the port delays here
set file [open $::env(CONSTRAINTS)]
set constraints [read $file]
close $file
set kept [lsearch -all -inline -not -regexp [split $constraints "\n"] \
  {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s}]
file mkdir $stage_dir/views
set ::env(CONSTRAINTS) $stage_dir/views/$level.checks.sdc
set file [open $::env(CONSTRAINTS) w]
puts $file [join $kept "\n"]
close $file
read_constraints 1
set_propagated_clock [all_clocks]

# Time on the extracted wires, as the views session does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/views/${level}_${corner}_checks.spef
read_spef $stage_dir/views/${level}_${corner}_checks.spef
file delete $stage_dir/views/${level}_${corner}_checks.spef
check_wires_annotated

foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]]
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact [lmap p $clock_ports {get_full_name $p}] [get_full_name $port]] < 0} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock [lindex [all_clocks] 0] $data_inputs

# Worst slack from one edge of a port, in ps; empty where no check is reached
proc worst_from {side edge port} {
  set ends [find_timing_paths -path_delay $side -${edge}_from $port -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc measure {} {
  global data_inputs
  set found {}
  foreach port $data_inputs {
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set found [get_full_name $port] $side $edge [worst_from $side $edge $port]
      }
    }
  }
  return $found
}

set derated [measure]
set derates [list -cell_delay -net_delay]
foreach kind $derates {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
set typical_only [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {[llength $typical_only]} {
  set_timing_derate -early 1.0 -cell_delay $typical_only
  set_timing_derate -late 1.0 -cell_delay $typical_only
}
set plain [measure]

# The check grows by the slack that the derates take: setup from the max
# paths, hold from the min paths
proc offset {port check edge} {
  global derated plain
  set side [dict get {setup_rising max hold_rising min} $check]
  set with [dict get $derated $port $side $edge]
  set without [dict get $plain $port $side $edge]
  if {$with eq "" || $without eq ""} {
    return ""
  }
  return [expr {$without - $with}]
}

# Rewrite the model's checks, which write_timing_model gives as scalars
set file [open $model]
set lines [split [read $file] "\n"]
close $file
set pin ""
set check ""
set edge ""
set changed 0
set report {}
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set check ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    set check $type
  } elseif {[regexp {^\s*(rise|fall)_constraint\(([^)]*)\)} $line -> edge template]} {
    if {$check ni {setup_rising hold_rising}} {
      utl::error FLW 90 "$pin: a $edge constraint under timing type '$check', which this step does not know"
    }
    if {$template ne "scalar"} {
      utl::error FLW 91 "$pin: $check $edge constraint with template $template; only scalar checks are rewritten"
    }
  } elseif {$edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);\s*)$} $line -> head value tail]} {
    set delta [offset $pin $check $edge]
    if {$delta eq ""} {
      utl::error FLW 92 "$pin: no $check path from its $edge edge, so its check can't be derated"
    }
    set new [expr {$value + $delta}]
    lappend report [format "%-20s %-12s %-4s model %8.1f  %+6.1f  view %8.1f" $pin $check $edge $value $delta $new]
    set line [format "%s%.5f%s" $head $new $tail]
    set edge ""
    incr changed
  }
  lappend out $line
}
if {$changed == 0} {
  utl::error FLW 93 "no setup or hold check found in $model"
}
set file [open $view w]
puts -nonewline $file [join $out "\n"]
close $file
set file [open [file rootname $view].checks w]
puts $file "# Setup and hold checks of the $corner view: the model's value, the derates' share, the view's value"
puts $file [join $report "\n"]
close $file

# Summarize the largest additions
foreach check {setup_rising hold_rising} {
  set deltas {}
  foreach line $report {
    if {[lindex $line 1] eq $check} {
      lappend deltas [lindex $line 5]
    }
  }
  if {[llength $deltas]} {
    puts [format "%s: %d checks, derates add %+.1f to %+.1f ps" $check [llength $deltas] \
      [tcl::mathfunc::min {*}$deltas] [tcl::mathfunc::max {*}$deltas]]
  }
}
puts "Wrote $view with $changed checks derated"

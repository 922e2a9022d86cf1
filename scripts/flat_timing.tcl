# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set part_spef $::env(FLAT_PART_SPEF)
set constraints $::env(FLAT_SDC)
set out_dir $::env(FLAT_OUT)
set use_spef [expr {$::env(FLAT_NO_SPEF) == 0}]
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partitions {u_port0 u_port1 u_port2 u_port3}
set macros {fakeram_256x128 fakeregfile_128x64}

set failures {}
set summary {}

# Record a failure and go on, so that one run lists every miss
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Add a line to the summary and the log
proc note {line} {
  global summary
  lappend summary $line
  puts $line
}

# Write the summary with its verdict and leave
proc finish {} {
  global failures summary out_dir corner use_spef
  if {!$use_spef} {
    lappend failures "no SPEF read: a development run gives no sign-off figure"
  }
  if {[llength $failures] == 0} {
    lappend summary "flat timing $corner: PASS"
  } else {
    foreach message $failures {
      lappend summary "FAIL $message"
    }
    lappend summary "flat timing $corner: FAIL ([llength $failures] misses)"
  }
  set file [open $out_dir/$corner.txt w]
  puts $file [join $summary "\n"]
  close $file
  puts [lindex $summary end]
  exit [expr {[llength $failures] > 0}]
}

# Run a command and keep its report text; a Tcl error counts as an STA error
proc capture {label script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code == 1} {
    fail "$label: $result"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^Error} $line]} {
      fail "$label: $line"
    } elseif {[regexp {^Warning.*(not found|unknown|undefined|no port|no pin)} $line]} {
      fail "$label: $line"
    }
  }
  return $text
}

# Show the step and the time taken so far
set start [clock seconds]
proc progress {step} {
  global start
  puts "== $step ([expr {[clock seconds] - $start}] s)"
}

# Format seconds in the library's time unit (ps)
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

note "flat timing at the $corner corner"
note "top netlist $top_netlist"
note "partition netlist $part_netlist"
note "constraints $constraints"

# Check every input before reading any
set inputs [list $top_netlist $part_netlist $constraints]
if {$use_spef} {
  lappend inputs $top_spef $part_spef
  note "parasitics $top_spef, and $part_spef for each of $partitions"
} else {
  note "parasitics: none read; development run, not a sign-off figure"
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}
if {[llength $failures] > 0} {
  finish
}

# Count the port budgets from the top level's own registers. The specification's
# Clocks section counts them from the mean clock arrival at the top level's
# registers, which is what the top's sign-off measures, since the partitions
# are timing views there. In a flat session, at_mean_arrival would rank every
# register, the partitions' 24,000 among them, and its reference came out 10 ps
# later than the top's mean at the slow corner (eco-top-14). The session reads a
# copy of the constraints in which each at_mean_arrival call names the register
# nearest the top level's mean instead.
set file [open $constraints]
set text [read $file]
close $file
set calls [regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text]
if {$calls == 0} {
  fail "the constraints $constraints name no budget reference (at_mean_arrival)"
  finish
}
set constraints $out_dir/${corner}_constraints.sdc
set file [open $constraints w]
puts $file $text
close $file
note "budget references: $calls at_mean_arrival calls taken to the top level's registers, in $constraints"

# The words '-clock CLOCK -reference_pin PIN' for the top-level register nearest the
# mean of the top level's registers, ranked as at_mean_arrival ranks them
proc top_mean_arrival {clock} {
  global partitions macros
  set name [get_name [get_clocks $clock]]
  foreach other [all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} {
      sta::set_propagated_clock $other
    }
  }
  set all [::clock_arrival::latencies $macros]
  if {![dict exists $all $name]} {
    error "top_mean_arrival: $name reaches no register"
  }
  set pins {}
  set times {}
  dict for {pin corners} [dict get $all $name] {
    set group [lindex [split [sta::get_full_name [$pin instance]] /] 0]
    if {$group in $partitions} {
      continue
    }
    dict set pins $pin $corners
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {[dict size $pins] == 0} {
    error "top_mean_arrival: $name reaches no top-level register"
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {[llength $ranked] == 0} {
    error "top_mean_arrival: $name reaches every top-level register inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::clock_arrival::chosen($name,$label) $pin
  return [list -clock $name -reference_pin $pin]
}

# Read the corner's cell libraries, L and SL flavours
progress "reading libraries"
suppress_msg 1212
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {LVT SLVT} {
  capture "liberty" {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
}

# Read the SRAMs' typical views, the only ones they have, at every corner
foreach macro $macros {
  capture "liberty" {
    read_liberty $lib_dir/$macro.lib
  }
}

# Link both netlists into one flat design
progress "linking"
capture "netlist" {
  read_verilog $top_netlist
  read_verilog $part_netlist
  link_design tsched_top
}
if {[llength $failures] > 0} {
  finish
}

# Count leaf instances in each level, and those without a library cell
set unlinked 0
set leaves [dict create top 0]
foreach name $partitions {
  dict set leaves $name 0
}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  set group [lindex [split [get_full_name $instance] /] 0]
  if {![dict exists $leaves $group]} {
    set group top
  }
  dict incr leaves $group
  if {[[$instance cell] liberty_cell] eq "NULL"} {
    if {$unlinked < 5} {
      puts "unlinked [get_full_name $instance] ([get_name [$instance cell]])"
    }
    incr unlinked
  }
}
$iterator finish
note "leaf instances [join [lmap {group count} $leaves {string cat "$group $count"}] {, }], unlinked $unlinked"
if {$unlinked > 0} {
  fail "$unlinked instances have no library cell"
}

# Check that each partition is the partition netlist's module, not a black box or an empty stub
foreach name $partitions {
  set instance [sta::find_instance $name]
  if {$instance eq "NULL" || [get_name [$instance cell]] ne "tsched_part" || [$instance is_leaf]
      || [dict get $leaves $name] == 0} {
    fail "$name is not a tsched_part instance with the partition netlist's cells"
  }
}

# Read the top's parasitics, then the partition's once for each instance
if {$use_spef} {
  progress "reading parasitics"
  capture "top SPEF" {
    read_spef $top_spef
  }
  foreach name $partitions {
    capture "partition SPEF for $name" {
      read_spef -path $name $part_spef
    }
  }

  # Check that the parasitics cover the nets
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set listed {}
  set counts {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      lappend counts $count
    } elseif {[string trim $line] ne ""} {
      lappend listed [string trim $line]
    }
  }
  if {[llength $counts] != 2 || [tcl::mathop::+ {*}$counts] != [llength $listed]} {
    fail "annotation report not understood"
  } else {

    # Skip drivers of nets without a load, such as the tree's dummy loads and unread SRAM outputs
    set loaded 0
    foreach name $listed {
      set pin [sta::find_pin $name]
      set loads 0
      if {$pin ne "NULL"} {
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
          set other [$connected next]
          if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
          }
        }
        $connected finish
      }
      if {$pin eq "NULL" || $loads > 0} {
        if {$loaded < 5} {
          puts "unannotated driver with loads: $name"
        }
        incr loaded
      }
    }
    note [format "drivers without full parasitics %d, %d of them with loads (limit %d)" \
      [llength $listed] $loaded $unannotated_limit]
    if {$loaded > $unannotated_limit} {
      fail "$loaded loaded drivers without full parasitics, above $unannotated_limit"
    }
  }
}

# Read the top's constraints with the tree built, so clocks are propagated
set ::clock_tree_built 1
progress "reading constraints and measuring clock arrival"
capture "constraints" {
  read_sdc $constraints
}
set_propagated_clock [all_clocks]
note "clocks [lsort [lmap clock [all_clocks] {get_name $clock}]], propagated"

# Report the worst setup and hold paths
progress "timing"
foreach side {max min} check {setup hold} {
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1 > $out_dir/${corner}_$check.rpt
}

# Judge worst slack and total negative slack, setup and hold
foreach side {max min} check {setup hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    fail "$check: no constrained path (worst slack $worst)"
    continue
  }
  note [format "%s worst slack %.1f ps, TNS %.1f ps" $check $worst $total]
  if {$worst < 0} {
    fail [format "%s slack %.1f ps" $check $worst]
  }
}

# List the five worst endpoints of each check
foreach side {max min} check {setup hold} {
  set rank 0
  foreach path_end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
    incr rank
    note [format "%s path %d: slack %s ps, %s -> %s" $check $rank [ps [$path_end slack]] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    if {$rank == 5} {
      break
    }
  }
}

# Count endpoints that no constraint reaches
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
note "unconstrained endpoints $unconstrained"

# Collect the worst path end at each endpoint of a path group
proc path_ends {side args} {
  return [find_timing_paths -path_delay $side -group_path_count 10000 -endpoint_path_count 1 {*}$args]
}

# Report the departure outputs and the port-ready inputs, port by port
progress "port paths"
set departure_registers {}
set ready_registers {}
foreach side {max min} check {setup hold} {
  for {set port 0} {$port < 4} {incr port} {
    set outputs [get_ports "dep${port}_valid dep${port}_flow* dep${port}_len*"]
    set ready [get_ports dep${port}_ready]
    foreach kind {departure ready} selection [list [list -to $outputs] [list -from $ready]] {
      set ends [path_ends $side {*}$selection]
      if {[llength $ends] == 0} {
        fail "$check: no $kind path of port $port"
        continue
      }
      set worst [lindex $ends 0]
      foreach path_end $ends {
        if {[$path_end slack] < [$worst slack]} {
          set worst $path_end
        }
      }
      note [format "%s %-9s port %d: worst slack %s ps over %d endpoints, %s -> %s" $check $kind $port \
        [ps [$worst slack]] [llength $ends] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]

      # Keep the port registers by name, since the next search frees these path ends
      if {$side eq "max"} {
        foreach path_end $ends {
          if {$kind eq "departure"} {
            set pin [get_property $path_end startpoint]
          } else {
            set pin [get_property $path_end endpoint]
          }
          if {[$pin instance] ne "NULL"} {
            dict set ${kind}_registers $port [get_full_name [$pin instance]] 1
          }
        }
      }
      sta::report_path_end $worst
    }
  }
}

# Keep the full departure and port-ready reports
report_checks -path_delay min_max -to [get_ports {dep*_valid dep*_flow* dep*_len*}] -group_path_count 8 \
  -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $out_dir/${corner}_departure.rpt
report_checks -path_delay min_max -from [get_ports dep*_ready] -group_path_count 8 \
  -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $out_dir/${corner}_ready.rpt

# Measure the clock latency of every register, the SRAMs left out
progress "clock latency"
set latency {}
dict for {clock pins} [::clock_arrival::latencies $macros] {
  dict for {pin corners} $pins {
    set instance [get_full_name [$pin instance]]
    dict set latency $clock $instance [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
}
if {![dict exists $latency clk]} {
  fail "no register latency found for clk"
  finish
}

# Summarize latency by level: the top's registers and each partition's
proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
set top_mean {}
dict for {clock registers} $latency {
  set groups [dict create top {}]
  foreach name $partitions {
    dict set groups $name {}
  }
  dict for {instance time} $registers {
    set group top
    foreach name $partitions {
      if {[string match $name/* $instance]} {
        set group $name
      }
    }
    dict lappend groups $group $time
  }
  lassign [stats [dict get $groups top]] count low mean high
  if {$count == 0} {
    continue
  }
  dict set top_mean $clock $mean
  lassign [stats [dict values $registers]] count low all_mean high
  note [format "%s latency, all %d registers: min %.1f, mean %.1f, max %.1f ps, spread %.1f ps" \
    $clock $count $low $all_mean $high [expr {$high - $low}]]
  dict for {group values} $groups {
    lassign [stats $values] count low group_mean high
    if {$count == 0} {
      continue
    }
    note [format "%s latency, %-7s %6d registers: min %.1f, mean %.1f, max %.1f ps, mean %+.1f ps from the top's" \
      $clock $group $count $low $group_mean $high [expr {$group_mean - $mean}]]
  }
}
if {![dict exists $top_mean clk]} {
  fail "no top-level register latency found for clk"
  finish
}

# Compare the constraints' reference registers with the top's mean. They are
# chosen among the top level's registers, as top_mean_arrival above says
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  set instance [$pin instance]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival $clock] || ![dict exists $top_mean $clock]} {
    fail "no latency for the reference register [get_full_name $instance] of $clock"
    continue
  }
  set time [sta::time_sta_ui [lindex [dict values [dict get $arrival $clock]] 0]]
  note [format "%s reference of the port budgets %s (%s): %+.1f ps from the top's mean" $clock \
    [get_full_name $instance] [get_name [$instance cell]] [expr {$time - [dict get $top_mean $clock]}]]
}

# Compare the top's SRAM clock pins with the top's mean: the specification's
# Clocks section clocks them 100 ps ahead of it, to within 20 ps (sram_lead and
# sram_lead_tolerance below), which the tree stage sets at the slow corner, where
# the read path out of the SRAM binds. The same stages give about half the lead
# at the fast corner (35.5 to 59.1 ps on eco-top-14), which is noted, not judged.
# The partitions' SRAMs are the partitions' own.
set sram_lead 100.0
set sram_lead_tolerance 20.0
set leads {}
set top_clk_mean [dict get $top_mean clk]
foreach instance [get_cells -quiet *] {
  if {[get_name [$instance cell]] ni $macros} {
    continue
  }
  set pin [get_pins -quiet [get_full_name $instance]/clk]
  if {[llength $pin] != 1} {
    fail "SRAM [get_full_name $instance] has no clk pin"
    continue
  }
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk]} {
    fail "SRAM [get_full_name $instance] has no clk arrival"
    continue
  }
  set time [sta::time_sta_ui [lindex [dict values [dict get $arrival clk]] 0]]
  lappend leads [list [get_full_name $instance] [expr {$top_clk_mean - $time}]]
}
if {[llength $leads] == 0} {
  fail "no SRAM of the top found"
} else {
  set values [lmap lead $leads {lindex $lead 1}]
  lassign [stats $values] count low mean high
  note [format "SRAM clock lead ahead of the top's mean, %d SRAMs: min %.1f, mean %.1f, max %.1f ps (target %.0f +/- %.0f ps at the slow corner)" \
    $count $low $mean $high $sram_lead $sram_lead_tolerance]
  foreach lead [lsort -real -index 1 $leads] {
    lassign $lead name value
    puts [format "SRAM %s: clock lead %.1f ps" $name $value]
    if {$corner eq "slow" && abs($value - $sram_lead) > $sram_lead_tolerance} {
      fail [format "SRAM %s clocked %.1f ps ahead of the top's mean, outside %.0f +/- %.0f ps" $name $value \
        $sram_lead $sram_lead_tolerance]
    }
  }
}

# Compare the port registers' latency with the top's mean, which the port budgets count from
set reference [dict get $top_mean clk]
set registers [dict get $latency clk]
for {set port 0} {$port < 4} {incr port} {
  foreach kind {departure ready} {
    set offsets {}
    if {[dict exists [set ${kind}_registers] $port]} {
      foreach instance [dict keys [dict get [set ${kind}_registers] $port]] {
        if {[dict exists $registers $instance]} {
          lappend offsets [expr {[dict get $registers $instance] - $reference}]
        }
      }
    }
    if {[llength $offsets] == 0} {
      fail "no $kind register of port $port with a clk latency"
      continue
    }
    lassign [stats $offsets] count low mean high
    note [format "%-9s registers of port %d: %4d, latency from the top's mean %+.1f to %+.1f ps" \
      $kind $port $count $low $high]
  }
}

finish

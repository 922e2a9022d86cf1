# Threshold swap on the repaired database
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.eco.tcl

# A swap between threshold flavours keeps the cell's outline and pins, so the
# routed wires and their extracted parasitics stay valid and nothing is routed.
#
# A level may run the steps in sessions of their own (VT_STEPS, VT_CORNERS):
# the SDC picks its budgets' reference register when it is read, so a step
# that follows a clock swap must read it again to time as sign-off does, and
# sign-off picks it at one corner a session (eco-top-13: after the clock
# balance the session read hold +1.0 ps where a new session read -1.2 ps).
set steps {balance clock_slew setup hold slew}
if {[info exists ::env(VT_STEPS)]} {
  set steps $::env(VT_STEPS)
}
set timing_corners {slow fast}
if {[info exists ::env(VT_CORNERS)]} {
  set timing_corners $::env(VT_CORNERS)
}
puts "Threshold swap steps: $steps; corners: $timing_corners"
read_timing_views $timing_corners
read_db $::env(SOURCE_DB)
source [file dirname [info script]]/eco_wires.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# The threshold flavour's master of a cell, or NULL
proc flavour {master suffix} {
  global db
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master match stem]} {
    return NULL
  }
  return [$db findMaster $stem$suffix]
}

# Balance the clocks of the hardened blocks and of the registers' tree against
# the level's worst setup and hold slack. The trunk trim brings the blocks' port
# registers to the registers' mean, but a block's port-ready input can still
# miss setup at the slow corner by a few ps while another block's has 7 ps of
# hold at the fast corner and itself 15 ps or more (trial eco-top-12: u_port3
# +1.7 ps setup and +17.0 ps hold in the flow, -0.7 ps setup in sign-off;
# u_port0 +7.3 ps hold). Swap the flavour of the buffers that drive a block's
# clock pin alone (its trim pad and the trunk's leaf) or that head the
# registers' tree: SLVT advances that clock by a few ps, RVT where loaded
# delays it. While the lesser of the level's worst setup and hold slack is
# under the target, keep the swap that raises it most.
proc level_slack {side} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}
# Negative setup and hold slack in all, as a number no greater than zero
proc total_slack {} {
  return [expr {[total_negative_slack -max] + [total_negative_slack -min]}]
}
proc balance_score {} {
  return [expr {min([level_slack max], [level_slack min])}]
}
if {"balance" in $steps && [info exists eco(clock_balance_flavours)]} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $kit(blocks)} {
      continue
    }
    # The buffers that drive this block's clock pin and nothing else, nearest first
    set net [[$inst findITerm $cts(trunk)] getNet]
    for {set depth 0} {$depth < $eco(clock_balance_depth)} {incr depth} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set driver [$net getFirstOutput]
      if {[llength $loads] != 1 || $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend candidates [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  foreach pattern $eco(clock_balance_heads) {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend candidates $inst
      }
    }
  }
  set score [balance_score]
  set total [total_slack]
  puts [format "Clock balance: %d buffers; setup %.1f ps, hold %.1f ps" [llength $candidates] [level_slack max] \
    [level_slack min]]
  for {set swaps 0} {$score < $eco(clock_balance_target) && $swaps < $eco(clock_balance_limit)} {incr swaps} {
    set best ""
    # Also try the leaf buffers that clock the worst hold endpoints, since a
    # hold miss between the top's own registers has no partition clock in it
    # (eco-top-13: channel_rate into a port queue's payload, -2.9 ps)
    set trials $candidates
    foreach path [find_timing_paths -path_delay min -group_path_count $eco(clock_balance_hold_leaves) \
        -sort_by_slack] {
      if {[get_property $path slack] >= $eco(clock_balance_target)} {
        continue
      }
      set endpoint [get_property $path endpoint]
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_clock == 1"] {
        set net [sta::sta_to_db_net [get_nets -of_objects $clock_pin]]
        # The leaf buffer and the one that drives it
        for {set depth 0} {$depth < 2} {incr depth} {
          set driver [$net getFirstOutput]
          if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
          }
          lappend trials [$driver getInst]
          set net [[[$driver getInst] findITerm A] getNet]
        }
      }
    }
    foreach buffer [lsort -unique $trials] {
      set current [$buffer getMaster]
      foreach suffix $eco(clock_balance_flavours) {
        set other [flavour [$current getName] $suffix]
        if {$other == "NULL" || $other == $current} {
          continue
        }
        $buffer swapMaster $other
        set trial_setup [level_slack max]
        set trial_hold [level_slack min]
        set trial_total [total_slack]
        $buffer swapMaster $current
        set trial [expr {min($trial_setup, $trial_hold)}]
        puts [format "Clock balance: %s as %s gives setup %.1f ps, hold %.1f ps, negative slack %.1f ps in all" \
          [$buffer getName] [$other getName] $trial_setup $trial_hold $trial_total]
        # Take a swap that raises the lesser slack, or one that keeps it and cuts
        # the negative slack in all, since several misses of about the same
        # size under different leaves each need a swap of their own
        if {($trial > $score + 0.5 || ($trial >= $score - 0.05 && $trial_total > $total + 0.3))
            && ($best == "" || $trial > [lindex $best 2] + 0.05
                || ($trial >= [lindex $best 2] - 0.05 && $trial_total > [lindex $best 3]))} {
          set best [list $buffer $other $trial $trial_total]
        }
      }
    }
    if {$best == ""} {
      break
    }
    lassign $best buffer other score total
    puts [format "Clock balance: swapped %s from %s to %s" [$buffer getName] [[$buffer getMaster] getName] \
      [$other getName]]
    $buffer swapMaster $other
  }
  puts [format "Clock balance: setup %.1f ps, hold %.1f ps" [level_slack max] [level_slack min]]
}

# Swap the LVT buffers that drive register clock pins over the level's clock
# slew at the slow corner to SLVT. The second round's whole reroute left 3 pins
# at 63.2 ps at the typical corner, over sign-off's 60 ps (signoff-top-7),
# where the slow corner read 71.2 ps; the clock leaves are split only in the
# first round.
if {"clock_slew" in $steps && [info exists eco(vt_clock_slew)]} {
  set hold_before [level_slack min]
  set drivers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] > $eco(vt_clock_slew)} {
      set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
      if {$driver != "NULL"} {
        lappend drivers [$driver getInst]
      }
    }
  }
  set clock_swaps {}
  foreach inst [lsort -unique $drivers] {
    set master [[$inst getMaster] getName]
    set faster [flavour $master SL]
    if {[string match *_ASAP7_75t_L $master] && $faster != "NULL"} {
      $inst swapMaster $faster
      lappend clock_swaps $inst $master
      puts "Clock slew: swapped [$inst getName] from $master to [$faster getName]"
    }
  }
  puts [format "Clock slew: %d drivers of clock pins over %.1f ps, %d swapped" [llength [lsort -unique $drivers]] \
    $eco(vt_clock_slew) [expr {[llength $clock_swaps] / 2}]]
  if {[level_slack min] < min($hold_before, 0.0)} {
    utl::warn FLW 32 [format "The clock slew swaps took hold from %.1f to %.1f ps" $hold_before [level_slack min]]
  }
}

# Swap the LVT cells of the worst setup path, its capturing flop too, to SLVT
# until it meets the margin. A swap that takes the level's worst hold slack under
# the lesser of its value before the pass and the hold pass's margin (0 ps on a
# level without a hold pass) is undone, and the cell is left as it is: without
# that guard the setup pass swapped the hold pass's three LVT cells on
# dep1_ready back to SLVT (trial eco-top-15, hold -0.5 to -1.6 ps). The floor
# is never the hold slack before the pass alone: on the partition, which has no
# hold pass, that kept a capturing flop of dep_ready at LVT because its swap took
# hold just under the +9.9 ps it had, and the partition missed setup by 0.5 ps
# (run clean-3).
if {"setup" in $steps} {
  set swapped 0
  set kept_for_hold {}
  set hold_margin [expr {[info exists eco(vt_hold_margin)] ? $eco(vt_hold_margin) : 0.0}]
  set hold_floor [expr {min([level_slack min], $hold_margin)}]
  for {set pass 1} {$pass <= 20} {incr pass} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $path slack]
    puts [format "Pass %d: worst setup slack %.1f ps at %s" $pass $slack \
      [get_full_name [get_property $path endpoint]]]
    if {$slack >= $eco(vt_margin)} {
      break
    }
    set changed 0
    # Note the path's cells first, since the hold guard's timing drops the path
    set endpoint [get_property $path endpoint]
    set path_insts {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || ([get_property $pin direction] != "output" && $pin != $endpoint)} {
        continue
      }
      lappend path_insts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
    foreach inst $path_insts {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)L$} $master match stem] || [regexp {^(ICG|DHL|DLL)} $master]} {
        continue
      }
      set faster [$db findMaster ${stem}SL]
      if {$faster == "NULL" || [$inst getName] in $kept_for_hold} {
        continue
      }
      $inst swapMaster $faster
      if {[level_slack min] < $hold_floor} {
        $inst swapMaster [$db findMaster $master]
        lappend kept_for_hold [$inst getName]
        puts [format "Kept %s as %s: as SLVT it took hold under %.1f ps" [$inst getName] $master $hold_floor]
        continue
      }
      puts "Swapped [$inst getName] from $master to ${stem}SL"
      incr changed
      incr swapped
    }
    if {$changed == 0} {
      utl::warn FLW 8 "No LVT cell on the worst path can be swapped"
      break
    }
  }
  puts "Swapped $swapped cells to SLVT"
}

# Swap the SLVT cells of the worst hold path's data back to LVT, the launching
# flop too, while the level's worst setup slack stays at the margin or where it
# was (eco-top-13: the port-ready inputs' SLVT buffers left u_port1 and u_port3
# 1.2 and 1.4 ps short of hold at the fast corner, with 10 ps of setup)
if {"hold" in $steps && [info exists eco(vt_hold_margin)]} {
  set hold_swaps 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set setup_before [level_slack max]
    set hold_before [level_slack min]
    puts [format "Hold pass %d: worst hold slack %.1f ps" $pass $hold_before]
    if {$hold_before >= $eco(vt_hold_margin)} {
      break
    }
    # The data cells of every endpoint under the margin, worst first
    set cells {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
      if {[get_property $path slack] >= $eco(vt_hold_margin)} {
        continue
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] != "output"} {
          continue
        }
        lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      }
    }
    set changed 0
    foreach inst [lsort -unique $cells] {
      set master [[$inst getMaster] getName]
      set slower [flavour $master L]
      if {![string match *_ASAP7_75t_SL $master] || $slower == "NULL"} {
        continue
      }
      $inst swapMaster $slower
      if {[level_slack max] < min($setup_before, $eco(vt_margin))} {
        $inst swapMaster [$db findMaster $master]
        continue
      }
      puts "Hold: swapped [$inst getName] from $master to [$slower getName]"
      incr changed
      incr hold_swaps
    }
    if {$changed == 0 && [info exists eco(vt_hold_clock)] && $eco(vt_hold_clock)} {
      # With no data cell left to slow, advance the clock of a block whose
      # input is under the margin: the LVT buffer nearest its clock pin that
      # drives that pin alone goes to SLVT, where the level's worst hold rises.
      # The setup session that follows times the slow corner and keeps hold.
      # (trial eco-top-16: u_port1/dep_ready at -0.8 ps with its input path
      # all LVT)
      set blocks {}
      foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
        if {[get_property $path slack] >= $eco(vt_hold_margin)} {
          continue
        }
        set cell [get_cells -of_objects [get_property $path endpoint]]
        if {[get_property $cell ref_name] in $kit(blocks)} {
          lappend blocks [sta::sta_to_db_inst $cell]
        }
      }
      foreach inst [lsort -unique $blocks] {
        set net [[$inst findITerm $cts(trunk)] getNet]
        for {set depth 0} {$depth < $eco(clock_balance_depth)} {incr depth} {
          set driver [$net getFirstOutput]
          set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
          if {[llength $loads] != 1 || $driver == "NULL"} {
            break
          }
          set buffer [$driver getInst]
          set master [[$buffer getMaster] getName]
          set faster [flavour $master SL]
          if {[string match BUF*_ASAP7_75t_L $master] && $faster != "NULL"} {
            $buffer swapMaster $faster
            if {[level_slack min] > $hold_before} {
              puts "Hold: swapped [$buffer getName] ahead of [$inst getName]'s clock from $master to [$faster getName]"
              incr changed
              incr hold_swaps
              break
            }
            $buffer swapMaster [$db findMaster $master]
          }
          set net [[$buffer findITerm A] getNet]
        }
      }
    }
    if {$changed == 0} {
      puts "Hold pass $pass: no SLVT cell on the paths under the margin can slow down"
      break
    }
  }
  puts "Swapped $hold_swaps cells back to LVT for hold"
}

# Swap the LVT drivers of pins whose slew is over the level's limit less a
# margin to SLVT, which drives the same wires harder. Routing the whole level
# again in the last round can lengthen a wide net after its repair: 7 pins of a
# 66-load net ended 0.4 to 2.9 ps over 320 ps at the fast corner (trial
# eco-top-12), since the repair had sized its driver on the earlier wires.
if {"slew" in $steps && [info exists eco(vt_slew_margin)]} {
  set limit [expr {$eco(max_transition) * (1.0 - $eco(vt_slew_margin) / 100.0)}]
  set_max_transition $limit [current_design]
  set hold_before [level_slack min]
  set slew_swaps {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set drivers {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line match pin_name]} {
        utl::error FLW 27 "Unparsed line in the slew report: $line"
      }
      # A port's net is found by its terminal, a pin's by its instance
      if {[string first / $pin_name] < 0} {
        set net [[$block findBTerm $pin_name] getNet]
      } else {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
      }
      set driver [$net getFirstOutput]
      if {$driver != "NULL"} {
        lappend drivers [[$driver getInst] getName]
      }
    }
    set changed 0
    foreach name [lsort -unique $drivers] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set faster [flavour $master SL]
      if {[string match *_ASAP7_75t_L $master] && $faster != "NULL"} {
        $inst swapMaster $faster
        lappend slew_swaps $inst $master
        puts "Slew: swapped $name from $master to [$faster getName]"
        incr changed
      }
    }
    puts [format "Slew pass %d: %d drivers over %.1f ps, %d swapped" $pass [llength [lsort -unique $drivers]] $limit \
      $changed]
    if {$changed == 0} {
      break
    }
  }
  # Undo the slew swaps where they cost the level hold below zero
  set hold_after [level_slack min]
  if {$hold_after < min($hold_before, 0.0)} {
    utl::warn FLW 28 [format "The slew swaps took hold from %.1f to %.1f ps; undone" $hold_before $hold_after]
    foreach {inst master} $slew_swaps {
      $inst swapMaster [$db findMaster $master]
    }
  }
  set_max_transition $eco(max_transition) [current_design]
  report_check_types -max_slew -violators
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_stage $::env(OUTPUT)

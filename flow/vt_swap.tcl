# Threshold swap on the repaired database
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.eco.tcl

# A swap between threshold flavours keeps the cell's outline and pins, so the
# routed wires and their extracted parasitics stay valid and nothing is routed
read_timing_views {slow fast}
read_db $::env(SOURCE_DB)
read_constraints 1
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set db [ord::get_db]

# Swap the LVT cells of the worst setup path, its capturing flop too, to SLVT
# until it meets the margin
set swapped 0
for {set pass 1} {$pass <= 20} {incr pass} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set slack [get_property $path slack]
  puts [format "Pass %d: worst setup slack %.1f ps at %s" $pass $slack \
    [get_full_name [get_property $path endpoint]]]
  if {$slack >= $eco(vt_margin)} {
    break
  }
  set changed 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || ([get_property $pin direction] != "output" &&
        $pin != [get_property $path endpoint])} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)L$} $master match stem] || [regexp {^(ICG|DHL|DLL)} $master]} {
      continue
    }
    set faster [$db findMaster ${stem}SL]
    if {$faster == "NULL"} {
      continue
    }
    $inst swapMaster $faster
    puts "Swapped [$inst getName] from $master to ${stem}SL"
    incr changed
    incr swapped
  }
  if {$changed == 0} {
    utl::warn FLW 8 "No LVT cell is left on the worst path"
    break
  }
}
puts "Swapped $swapped cells to SLVT"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_stage $::env(OUTPUT)

# Parasitic annotation check

# Stop the run when the timer holds no wires for more than the given share of
# the drivers, as after an extraction whose SPEF was never read back
proc check_wires_annotated {{limit_percent 1.0}} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  set found [regexp {Found (\d+) unannotated drivers} $text -> unannotated]
  set found_partial [regexp {Found (\d+) partially unannotated drivers} $text -> partial]
  if {!$found || !$found_partial} {
    utl::error FLW 22 "The parasitic annotation report was not understood: [string trim $text]"
  }
  set drivers 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getFirstOutput] != "NULL"} {
      incr drivers
    }
  }
  set missing [expr {$unannotated + $partial}]
  puts [format "Drivers without full parasitics: %d of %d" $missing $drivers]
  if {$drivers == 0 || 100.0 * $missing / $drivers > $limit_percent} {
    utl::error FLW 23 "$missing of $drivers drivers have no full parasitics, above $limit_percent%"
  }
}

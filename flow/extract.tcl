# Extraction and timing of a routed database
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$level.eco.tcl

read_timing_views {slow fast}
read_db $::env(SOURCE_DB)

# Extract in a session of its own, since extraction drops the router's patches from the database
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
source [file dirname [info script]]/eco_wires.tcl

# Report what the repair is judged by
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "Worst $delay path at the $corner corner"
    report_checks -path_delay $delay -corner $corner -fields {slew cap} -digits 1
  }
}
report_check_types -max_slew -max_capacitance -violators

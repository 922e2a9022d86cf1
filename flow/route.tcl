# Global and detailed routing
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/hold_keep.tcl

read_timing_views {slow fast}
read_db $stage_dir/4_cts.odb
read_constraints 1
set_propagated_clock [all_clocks]
set_wire_parasitics
set_cell_limits

# Route signals and clocks within the level's layers
set signal_layers [join $place(signal_layers) -]
set_routing_layers -signal $signal_layers -clock [join $place(clock_layers) -]
set_global_routing_layer_adjustment $signal_layers $route(layer_adjustment)

# Route globally
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair on global-route parasitics and reroute what moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns $route(repair_tns)
set held [hold_keep_begin]
repair_hold $cts(hold_margin)
hold_keep_end $held
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Route in detail, within the layers set above
detailed_route -output_drc $stage_dir/5_route_drc.rpt -drc_report_iter_step 2 -droute_end_iter 64 -verbose 1

# Stop on open nets
check_antennas
if {![design_is_routed]} {
  utl::error FLW 6 "Routing left open nets"
}
report_design_area

write_stage 5_route

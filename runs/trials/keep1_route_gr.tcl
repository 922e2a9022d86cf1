# Trial of run keep-1 (record "Run keep-1: the top's hold repair kept off the
# reset tree, on a new machine"): the routing stage of flow/route.tcl up to the
# end of its repairs on global-routing parasitics, with the setup repair kept
# off the held ports' trees as the hold repair is (KEEP_SETUP=1) or not (0),
# then a list of the setup endpoints under zero. It writes no database and
# nothing under the build folder. It is not part of the build or of CI.
#
# Run from the project's root on a top built to its clock tree stage:
#   LEVEL=tsched_top BUILD_DIR=build/tsched_top \
#   CONSTRAINTS=constraints/tsched_top.func.sdc BLOCK_VIEWS=build/tsched_part/views \
#   KEEP_SETUP=1 OUT_DIR=/tmp openroad -no_init -no_splash -exit -threads 2 \
#   runs/trials/keep1_route_gr.tcl
#
# With the tree's nets held, repair_timing stopped with ODB-0372 when a pin
# swap tried to disconnect a load of a held net, so KEEP_SETUP=1 also skips
# pin swaps. KEEP_SETUP=2 then runs a second setup repair with the tree free,
# to sizing and pin swaps only (no buffering, cloning or buffer removal).
source flow/common.tcl
source flow/hold_keep.tcl
set keep_setup $::env(KEEP_SETUP)

read_timing_views {slow fast}
read_db $stage_dir/4_cts.odb
read_constraints 1
set_propagated_clock [all_clocks]
set_wire_parasitics
set_cell_limits

set signal_layers [join $place(signal_layers) -]
set_routing_layers -signal $signal_layers -clock [join $place(clock_layers) -]
set_global_routing_layer_adjustment $signal_layers $route(layer_adjustment)
global_route -congestion_report_file $::env(OUT_DIR)/keep1_congestion.rpt -verbose
estimate_parasitics -global_routing

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
if {$keep_setup == 2} {
  set held_setup [hold_keep_begin]
  repair_timing -skip_pin_swap -setup -setup_margin $cts(setup_margin) -repair_tns $route(repair_tns)
  hold_keep_end $held_setup
  report_worst_slack -max -digits 1
  report_tns -digits 1
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -setup_margin $cts(setup_margin) \
    -repair_tns $route(repair_tns)
} elseif {$keep_setup} {
  set held_setup [hold_keep_begin]
  repair_timing -skip_pin_swap -setup -setup_margin $cts(setup_margin) -repair_tns $route(repair_tns)
  hold_keep_end $held_setup
} else {
  repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns $route(repair_tns)
}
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

set count 0
set in_csr 0
foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_full_name [get_property $path endpoint]]
  puts [format "under zero %8.1f %s <- %s" [get_property $path slack] $pin \
    [get_full_name [get_property $path startpoint]]]
  incr count
  if {[string match u_csr.* $pin]} {
    incr in_csr
  }
}
puts "setup endpoints under zero: $count, in the register block: $in_csr"

# Torrent-SCHED top level, functional mode

# Units are ps and fF, as in the ASAP7 libraries
set period 1111

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock, divided from the core clock outside with coincident
# rising edges, so paths between the two are timed as synchronous
create_clock -name aclk -period [expr {2 * $period}] [get_ports aclk]
set_clock_uncertainty -setup 33 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# Apply on-chip variation to cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the flow-table SRAMs by 10%, since their model has a typical view only
set typical_only [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drive inputs and clocks from a neighbouring block's buffer
set data_inputs [get_ports {rst_n aresetn enq* tbase* dep*_ready s_axil_* scan_en scan_in*} -filter "direction == input"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk aclk}]

# Load outputs with a neighbouring buffer input and about 15 um of wire
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival aclk]

# Enqueue channels
set enqueue_inputs [get_ports {enq*_valid enq*_flow* enq*_len*}]
set_input_delay {*}$outside -max 500 $enqueue_inputs
set_input_delay {*}$outside -min 0 $enqueue_inputs
set_output_delay {*}$outside -max 500 [get_ports enq*_ready]
set_output_delay {*}$outside -min 0 [get_ports enq*_ready]

# Credit returns
set_output_delay {*}$outside -max 500 [get_ports crd*_ret]
set_output_delay {*}$outside -min 0 [get_ports crd*_ret]

# Departures and port-ready
set_input_delay {*}$outside -max 720 [get_ports dep*_ready]
set_input_delay {*}$outside -min 0 [get_ports dep*_ready]
set departure_outputs [get_ports {dep*_valid dep*_flow* dep*_len*}]
set_output_delay {*}$outside -max 720 $departure_outputs
set_output_delay {*}$outside -min 0 $departure_outputs

# Time base
set_input_delay {*}$outside -max 440 [get_ports tbase*]
set_input_delay {*}$outside -min 0 [get_ports tbase*]

# Core reset at the interface's 500 ps budget. Its tree across the die to the
# partitions' pins has 100 ps, since each partition's own tree follows
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan enable, timed at the core clock for capture, early in the cycle for the
# same reason as the reset
set_input_delay {*}$outside -max 100 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan data of the core clock chains, those of the partitions included. The
# inputs come from a flop next to the pins early in the cycle, since the
# partitions' chains start up to 500 um from the west edge
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 30} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$outside -max 100 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 400 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# AXI4-Lite and its reset, against the register port clock
set axi_inputs [get_ports s_axil_* -filter "direction == input"]
set axi_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$register_side -max 1000 $axi_inputs
set_input_delay {*}$register_side -min 0 $axi_inputs
set_output_delay {*}$register_side -max 1000 $axi_outputs
set_output_delay {*}$register_side -min 0 $axi_outputs
set_input_delay {*}$register_side -max 1000 [get_ports aresetn]
set_input_delay {*}$register_side -min 0 [get_ports aresetn]

# Scan data of the register port clock chain
set_input_delay {*}$register_side -max 100 [get_ports {scan_in[30]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[30]}]
set_output_delay {*}$register_side -max 400 [get_ports {scan_out[30]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[30]}]

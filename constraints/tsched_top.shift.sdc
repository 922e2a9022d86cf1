# Torrent-SCHED top level, scan shift mode

# Units are ps and fF, as in the ASAP7 libraries
set period 10000

# Shift clocks, both on their own ports with coincident rising edges
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name aclk -period $period [get_ports aclk]
set_clock_uncertainty -setup 33 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# Hold every flop in shift and open every clock gate
set_case_analysis 1 [get_ports scan_en]

# Apply on-chip variation to cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the flow-table SRAMs by 10%, since their model has a typical view only
set typical_only [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drive inputs from a neighbouring block's buffer, as in functional mode
set data_inputs [get_ports {rst_n aresetn enq* tbase* dep*_ready s_axil_* scan_in*} -filter "direction == input"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk aclk}]

# Load outputs with a neighbouring buffer input and about 15 um of wire
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival aclk]

# Scan data of the core clock chains, those of the partitions included
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 30} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$outside -max 2000 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 2000 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# Scan data of the register port clock chain
set_input_delay {*}$register_side -max 2000 [get_ports {scan_in[30]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[30]}]
set_output_delay {*}$register_side -max 2000 [get_ports {scan_out[30]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[30]}]

# Functional ports carry no shift data; time them at a third of the period
set core_inputs [get_ports {rst_n enq* tbase* dep*_ready} -filter "direction == input"]
set core_outputs [get_ports {enq*_ready crd*_ret dep*_valid dep*_flow* dep*_len*}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set axi_inputs [get_ports {aresetn s_axil_*} -filter "direction == input"]
set axi_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$register_side -max 3000 $axi_inputs
set_input_delay {*}$register_side -min 0 $axi_inputs
set_output_delay {*}$register_side -max 3000 $axi_outputs
set_output_delay {*}$register_side -min 0 $axi_outputs

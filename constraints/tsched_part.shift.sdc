# Torrent-SCHED partition, scan shift mode

# Units are ps and fF, as in the ASAP7 libraries
set period 10000

# Shift clock on the core clock port
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold every flop in shift and open every clock gate
set_case_analysis 1 [get_ports scan_en]

# Apply on-chip variation to cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the flow-state SRAMs by 10%, since their model has a typical view only
set typical_only [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drive inputs from a top-level buffer, as in functional mode
set data_inputs [get_ports {rst_n now_in* req_* dep_ready scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

# Load outputs with a top-level buffer input and about 15 um of wire
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan data: the top's 2,000 ps port budget plus up to 1,000 ps of wire
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports carry no shift data; time them at a third of the period
set functional_inputs [get_ports {rst_n now_in* req_* dep_ready}]
set functional_outputs [get_ports {dep_valid dep_flow* dep_len* crd_ret esort_count* dsort_count* event_*}]
set_input_delay {*}$outside -max 3000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 3000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Torrent-SCHED partition, functional mode

# Units are ps and fF, as in the ASAP7 libraries
set period 1111

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Apply on-chip variation to cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the flow-state SRAMs by 10%, since their model has a typical view only
set typical_only [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drive inputs and the clock from a top-level buffer
# The partition's timing views are written from a copy without set_driving_cell,
# since a timing model would otherwise count that cell into every arc.
set data_inputs [get_ports {rst_n now_in* req_* dep_ready scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

# Load outputs with a top-level buffer input and about 15 um of wire
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Departure and port-ready: the specification's 720 ps at the top's pins,
# plus 50 ps for the top's port buffer and its short wire to our south pins.
# Flat timing needs about 20 ps more each way on port-ready, for the on-chip
# variation of the top's trunk to our clock pin, which the top's registers,
# the budget's reference, do not share (clean-3: 79 ps between our capturing
# registers' early clock and the reference's late one at the slow corner,
# against 46 ps here; flat -17.4 ps setup and -8.5 ps hold while this level
# met both). Budgets of 790 and -20 ps with the planned fan-out tree left
# this level at -23.4 ps after its threshold swap (run tree-2; at 790 and
# -10 ps, run tree-3, the clock tree stage came out the same), record
# "Port-ready fan-out tree and the top's hold round": the budget stays as it
# was, and the flat miss is open.
set_input_delay {*}$outside -max 770 [get_ports dep_ready]
set_input_delay {*}$outside -min 0 [get_ports dep_ready]
set_output_delay {*}$outside -max 770 [get_ports {dep_valid dep_flow* dep_len*}]
set_output_delay {*}$outside -min 0 [get_ports {dep_valid dep_flow* dep_len*}]

# Requests and time base from top-level flops: the top keeps 600 ps for its
# queue read, the crossing of the north strip and the buffers to our pins
set_input_delay {*}$outside -max 600 [get_ports {now_in* req_*}]
set_input_delay {*}$outside -min 0 [get_ports {now_in* req_*}]

# Credits, events and counts to top-level flops: the top keeps 600 ps for
# the wire to its credit flops and status counters
set status_outputs [get_ports {crd_ret esort_count* dsort_count* event_*}]
set_output_delay {*}$outside -max 600 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Reset straight from the top pin: the top's 500 ps port budget plus 100 ps
# for the top's buffer tree, leaving 478 ps for our reset tree. At 750 ps the
# partition missed by 96 ps at 2,537 reset endpoints after its tree stage
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan enable straight from the top pin: the top's 100 ps port budget plus up
# to 500 ps for the top's buffer tree, leaving 480 ps for our buffer tree
set_input_delay {*}$outside -max 600 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan data, timed at the core clock in capture: the top's 400 ps port budget
# plus up to 200 ps of wire across the top
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

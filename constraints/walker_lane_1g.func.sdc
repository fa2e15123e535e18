# times in ps, capacitances in fF
# The 1 GHz grade's lane: the port budgets of the floorplan document, section "Lane port budgets at 1 GHz".

# clk_core
set period 1000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their instances carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]

# functional mode holds every scan flop in capture and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# task from dispatch, south edge
set_input_delay {*}$core -max 420 [get_ports {task_valid task_root* task_opcode* task_depth* task_opmask* task_tag*}]
set_input_delay {*}$core -min 0 [get_ports {task_valid task_root* task_opcode* task_depth* task_opmask* task_tag*}]
set_output_delay {*}$core -max 650 [get_ports task_ready]
set_output_delay {*}$core -min 0 [get_ports task_ready]

# tuple slot to merge, south edge
set_output_delay {*}$core -max 420 [get_ports {tuple_valid tuple_data*}]
set_output_delay {*}$core -min 0 [get_ports {tuple_valid tuple_data*}]
set_input_delay {*}$core -max 350 [get_ports tuple_ready]
set_input_delay {*}$core -min 0 [get_ports tuple_ready]

# run requests to the crossbar, north edge
set_output_delay {*}$core -max 470 [get_ports {seg_req_valid seg_req_operand* seg_req_level* seg_req_pos* seg_req_count*}]
set_output_delay {*}$core -min 0 [get_ports {seg_req_valid seg_req_operand* seg_req_level* seg_req_pos* seg_req_count*}]
set_input_delay {*}$core -max 470 [get_ports seg_req_ready]
set_input_delay {*}$core -min 0 [get_ports seg_req_ready]

# entries from the crossbar's return registers, north edge
set_input_delay {*}$core -max 400 [get_ports seg_rsp_*]
set_input_delay {*}$core -min 0 [get_ports seg_rsp_*]

# status to the counters, south edge
set_output_delay {*}$core -max 250 [get_ports ctl_*]
set_output_delay {*}$core -min 0 [get_ports ctl_*]

# synchronized reset from the top, one synchronizer for all four lanes
set_input_delay {*}$core -max 350 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$core -max [expr {0.3 * $period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max [expr {0.3 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

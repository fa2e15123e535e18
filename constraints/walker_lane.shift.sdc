# times in ps, capacitances in fF

# clk_core at the shift rate
set period 10000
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

# shift mode puts every scan flop in shift and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# every port at 30% of the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max [expr {0.3 * $period}] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [expr {0.3 * $period}] [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# times in ps, capacitances in fF
# The 1 GHz grade's top: clk_core at 1.000 ns and clk_cfg at 2.000 ns, with the block's port budgets of release 1.0.

# clk_core
set period_core 1000
create_clock -name clk_core -period $period_core [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg, divided from clk_core outside and in phase with it, so paths between the two are timed
set period_cfg 2000
create_clock -name clk_cfg -period $period_cfg [get_ports clk_cfg]
set_clock_uncertainty -setup 70 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# clk_noc, asynchronous, shares no logic with the other two
set period_noc 1000
create_clock -name clk_noc -period $period_noc [get_ports clk_noc]
set_clock_uncertainty -setup 30 [get_clocks clk_noc]
set_clock_uncertainty -hold 8 [get_clocks clk_noc]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The cache bank views are typical only, so their instances carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# functional mode holds the test logic off
set_case_analysis 0 [get_ports test_mode]
# functional mode holds every scan flop in capture and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]
set noc [at_mean_arrival clk_noc]

# task stream, south edge
set_input_delay {*}$core -max 470 [get_ports {task_tvalid task_tdata* task_tlast}]
set_input_delay {*}$core -min 0 [get_ports {task_tvalid task_tdata* task_tlast}]
set_output_delay {*}$core -max 470 [get_ports task_tready]
set_output_delay {*}$core -min 0 [get_ports task_tready]

# tuple stream, south edge
set_output_delay {*}$core -max 470 [get_ports {tuple_tvalid tuple_tdata*}]
set_output_delay {*}$core -min 0 [get_ports {tuple_tvalid tuple_tdata*}]
set_input_delay {*}$core -max 470 [get_ports tuple_tready]
set_input_delay {*}$core -min 0 [get_ports tuple_tready]

# fiber reads, north edge
set mem_outputs [get_ports {mem_arvalid mem_arid* mem_araddr* mem_arlen* mem_arsize* mem_arburst* mem_rready}]
set mem_inputs [get_ports {mem_arready mem_rvalid mem_rid* mem_rdata* mem_rresp* mem_rlast}]
set_output_delay {*}$core -max 650 $mem_outputs
set_output_delay {*}$core -min 0 $mem_outputs
set_input_delay {*}$core -max 650 $mem_inputs
set_input_delay {*}$core -min 0 $mem_inputs

# registers on clk_cfg, south edge
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp* cfg_irq}]
set_input_delay {*}$cfg -max 1060 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 1060 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# noc pass-through, in at the west edge and out at the east edge
set_input_delay {*}$noc -max 550 [get_ports noc_in_*]
set_input_delay {*}$noc -min 0 [get_ports noc_in_*]
set_output_delay {*}$noc -max 550 [get_ports noc_out_*]
set_output_delay {*}$noc -min 0 [get_ports noc_out_*]

# scan chains 0 to 15 on clk_core, 16 on clk_cfg and 17 on clk_noc
for {set chain 0} {$chain < 18} {incr chain} {
  if {$chain < 16} {
    set clock $core
    set period $period_core
  } elseif {$chain == 16} {
    set clock $cfg
    set period $period_cfg
  } else {
    set clock $noc
    set period $period_noc
  }
  set_input_delay {*}$clock -max [expr {0.3 * $period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max [expr {0.3 * $period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# scan enable and test mode, static in every mode that is signed off
set_input_delay {*}$core -max [expr {0.3 * $period_core}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# resets
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]
# rst_core_n is asynchronous and feeds only the first stage of its synchronizer; the bound keeps that wire short
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check on rst_core_n, because the synchronizer's second stage resolves an edge in any phase
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n is asynchronous and feeds only the first stage of its synchronizer; the bound keeps that wire short
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# no hold check on rst_cfg_n, because the synchronizer's second stage resolves an edge in any phase
set_false_path -hold -from [get_ports rst_cfg_n]

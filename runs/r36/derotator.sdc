#==============================================================================
# derotator.sdc
# Clock of the derotator synthesized alone
#==============================================================================

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 73 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [get_ports *]
set_max_transition 110 [current_design]

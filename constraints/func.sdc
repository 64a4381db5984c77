#==============================================================================
# func.sdc
# Functional mode of the equalizer engine
#==============================================================================

# Times in ps, capacitances in fF

#------------------------------------------------------------------------------
# DSP clock
#------------------------------------------------------------------------------

create_clock -name clk -period 943 [get_ports clk]

# Until the tree is built, 45 ps more setup uncertainty stands for the skew and clock OCV still to come
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_uncertainty -setup 28 [get_clocks clk]
} else {
  set_clock_uncertainty -setup 73 [get_clocks clk]
}
set_clock_uncertainty -hold 5 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The fakeram views are typical only, so they carry 10% on each side
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------

# Scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

#------------------------------------------------------------------------------
# Drivers and loads
#------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [get_ports *]
set_max_transition 110 [current_design]

#------------------------------------------------------------------------------
# Sample stream from CD compensation, west edge
#------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set stream_inputs [get_ports {in_valid in_type in_data[*]}]
set_input_delay {*}$outside -max 380 $stream_inputs
set_input_delay {*}$outside -min 0   $stream_inputs

#------------------------------------------------------------------------------
# Symbol stream to the demapper, east edge
#------------------------------------------------------------------------------

set stream_outputs [get_ports {out_valid out_type out_data[*]}]
set_output_delay {*}$outside -max 425 $stream_outputs
set_output_delay {*}$outside -min 0   $stream_outputs

#------------------------------------------------------------------------------
# Scan ports, beside the streams
#------------------------------------------------------------------------------

# They carry no function in this mode, so they share the budgets of the
# streams beside them
set_input_delay  {*}$outside -max 380 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 425 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

#------------------------------------------------------------------------------
# Reset
#------------------------------------------------------------------------------

# rst_n is asynchronous and enters through the two-flop synchronizer, so its
# delay is only bounded to one period and it has no hold check
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

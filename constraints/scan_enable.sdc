#==============================================================================
# scan_enable.sdc
# Scan enable timed on the test clock
#==============================================================================

# Times in ps, capacitances in fF

#------------------------------------------------------------------------------
# Test clock
#------------------------------------------------------------------------------

create_clock -name clk -period 4000 [get_ports clk]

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

# Unlike shift.sdc, scan_en has no case analysis, so that its own paths to
# the scan flops and clock gates are timed in this mode

#------------------------------------------------------------------------------
# Drivers and loads
#------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [get_ports *]
set_max_transition 110 [current_design]

#------------------------------------------------------------------------------
# Every port, scan ports included
#------------------------------------------------------------------------------

# 40% of the test clock is spent outside
source /opt/signoff/sdc.tcl

# Standalone sta has no OpenROAD database, from which the helper takes the
# SRAMs to leave out of the mean arrival, so their Liberty names are given here
if {[info commands ::ord::get_db] eq ""} {
  proc ::clock_arrival::macros {} {
    lmap cell [get_lib_cells -quiet */fakeram7_*] { get_name $cell }
  }
}

set outside [at_mean_arrival clk]

set inputs [get_ports {in_valid in_type in_data[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 1600 $inputs
set_input_delay {*}$outside -min 0    $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max 1600 $outputs
set_output_delay {*}$outside -min 0    $outputs

#------------------------------------------------------------------------------
# Reset
#------------------------------------------------------------------------------

# rst_n is asynchronous and reaches the synchronizer through its scan mux, so
# its delay is only bounded to one test clock and it has no hold check
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

#==============================================================================
# derotator_paths.tcl
# Longest register path of each derotator group at SS
#==============================================================================

# usage: NETLIST=FILE sta -no_init -exit runs/r36/derotator_paths.tcl
# Ideal clock and no wires, with the constraints of derotator.sdc

foreach lib [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design eq_derotator
read_sdc [file dirname [info script]]/derotator.sdc

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 1

set registers [all_registers -cells]
foreach pattern {*symbol_* rotation_stages* *.real_real* *.imag_imag* *.error_real\\\[* *.error_real_real* *.error_imag_imag*} {
  set starts {}
  foreach cell $registers {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend starts $cell
    }
  }
  set path [find_timing_paths -path_delay max -from $starts -to [all_registers -data_pins]]
  puts [format "from %-22s slack %6.1f ps to %s" $pattern [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

#==============================================================================
# finish.tcl
# Fill, final views and routed timing
#==============================================================================

source flow/common.tcl
source flow/report.tcl

load_stage closure
load_units
set block [ord::get_db_block]
set tag [lindex $vt_tags 0]

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------

# Plain fill only: decap cells placed after routing can break spacing to
# the wires above them
# Every Vt needs its own fill, whose implant matches its neighbours
filler_placement [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Final views
#------------------------------------------------------------------------------

# Database and DEF are written before extraction, which drops the router's
# patches
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

#------------------------------------------------------------------------------
# Routed timing
#------------------------------------------------------------------------------

set ::clock_tree_built 1
read_mode func

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

set summary [timing_report final]
lappend summary utilization_pct [utilization_pct]
lappend summary slvt_pct [slvt_pct]
lappend summary hold_buffers [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {(^|/)hold[0-9]+$}]]
lappend summary {*}[density_report final]
stage_summary final $summary
report_clock_skew -digits 1 > $build/final.skew.rpt
save_picture final
save_image -width 1200 \
  -display_option {{Instances/Physical/*} false} \
  $build/final_layout.png

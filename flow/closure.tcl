#==============================================================================
# closure.tcl
# Timing and slew repair with local reroute after routing
#==============================================================================

source flow/common.tcl
source flow/report.tcl
source flow/post_route.tcl

#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------

set setup_margin        5
set hold_margin         2
set closure_slew_margin 5
set max_displacement    {10 2}

set start [clock seconds]

#------------------------------------------------------------------------------
# Routed parasitics
#------------------------------------------------------------------------------

extract_separately $build/route.odb $build/closure_before.spef

load_stage route
load_units
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_mode func
read_spef $build/closure_before.spef
set before [timing_report closure_before]
puts "Before repair: $before"

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

# Clock nets and their drivers are held, so that no clock wire changes
set held [hold_clock_tree]

set snapshot [netlist_snapshot]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The incremental global route starts before the resizer edits the netlist,
# so that the router sees every edit. In a fresh session, repair_timing
# without it crashed in the router's netlist callback (signal 11 in
# GlobalRouter::addDirtyNet)
global_route -start_incremental

# Nets that the repair changes get placement estimates, the rest keep their
# extracted parasitics. Global-route estimates made the first setup repair
# on this database worse by 36 ps, as they read long against the routed wires
estimate_parasitics -placement
read_spef $build/closure_before.spef
# repair_design leaves nets that case analysis holds constant, while sign-off
# judges the slew of scan_en's nets as well, so its case is lifted here
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $closure_slew_margin -cap_margin $closure_slew_margin
read_mode func
routed_setup_repair $setup_margin
repair_hold $hold_margin
read_mode shift
repair_hold $hold_margin
read_mode func
puts "Signal nets without wire after repair: [llength [unrouted_nets]]"

legalize_changed $snapshot $max_displacement
release_held $held

set changes [instance_changes $snapshot]
set touched [touched_data_nets $snapshot $changes repair]

#------------------------------------------------------------------------------
# Local reroute
#------------------------------------------------------------------------------

set rerouted [reroute_touched $touched closure]
set markers  [drt::detailed_route_num_drvs]
set left     [llength [unrouted_nets]]
write_stage closure
set route_seconds [expr {[clock seconds] - $start}]

lassign [compare_frozen_wiring $build/route.odb $build/closure.odb] clock_nets special_nets differ
if {$markers || $left || [llength $differ]} {
  error "closure left $markers router markers, $left unrouted nets and [llength $differ] changed frozen nets: [lrange $differ 0 9]"
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

# The database is written, so extraction may now rewrite this session's wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/closure.spef
read_spef $build/closure.spef

set summary [timing_report closure]
lappend summary {*}[change_figures $changes]
lappend summary nets_touched    [dict size $touched]
lappend summary nets_rerouted   [llength $rerouted]
lappend summary router_markers  $markers
lappend summary clock_nets_kept [expr {$clock_nets - [llength [lsearch -all $differ clock:*]]}]
lappend summary slvt_pct        [slvt_pct]
lappend summary reroute_s       $route_seconds
lappend summary total_s         [expr {[clock seconds] - $start}]
stage_summary closure $summary

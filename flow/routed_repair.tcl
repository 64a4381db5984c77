#==============================================================================
# routed_repair.tcl
# Transition and hold repair of the routed ECO revision on its own parasitics
#==============================================================================

# The ECO revision's stage repairs transition and hold on placement
# estimates and then routes every signal net again, so that its routed
# figures differ from those that it repaired to: in r54 one net of the
# functional ECO's derotator mux, 37 um from an AO21x1 to one register,
# rose from 72.2 ps before the reroute to 95.7 ps after it, beyond what a
# Vt swap reaches (83.5 ps), and the revision missed the 80 ps limit on it.
# Here the routed and extracted database is repaired once more on its own
# extracted parasitics: the resizer sizes or buffers the drivers of data
# nets near the transition limit, delay buffers raise hold to the stage's
# margin, setup is kept, the changed cells are legalized off clock wires,
# and only their nets are routed again, with the clock wiring held. Fill
# goes back, the frozen wiring is compared with the functional ECO's, and
# the result is extracted as repaired.odb and repaired.spef

source flow/common.tcl
source flow/report.tcl
source flow/post_route.tcl
source flow/held_wiring.tcl
source flow/routed_figures.tcl

#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------

# The margins are the ECO stage's: 3% of the transition and capacitance
# limits, 3 ps of setup and 5 ps of hold
set base_db          $::env(ECO_BASE)
set modes            {eco_func eco_shift}
set slew_limit       80
set slew_margin_pct  3
set setup_margin     3
set hold_margin      5
set slvt_cap_pct     32.0
set max_displacement {10 2}

set start [clock seconds]

read_corners
read_db $build/routed.odb
read_sdc constraints/[lindex $modes 0].sdc
source $platform/setRC.tcl
load_units
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_mode [lindex $modes 0]
read_spef $build/routed.spef

proc pins_text {pins} {
  return [join [lmap {pin slew} $pins {format "%s %.2f" $pin $slew}] ", "]
}

set before [worst_figures]
set over_before [data_slew_pins $slew_limit]
puts "Before the repair: [figures_text $before]; data pins over $slew_limit ps: [pins_text $over_before]"

#------------------------------------------------------------------------------
# Held objects
#------------------------------------------------------------------------------

# Fill goes back after the reroute, so that new and resized cells find room
remove_fillers

# The clock tree is held as the ECO stage holds it: its nets and drivers do
# not change, every cell with a pin on a clock net is locked, and other
# sizes of registers, latches and clock gates are barred, since their clock
# pins lie elsewhere
set held [hold_clock_tree]
set locked {}
foreach net [$block getNets] {
  if {[$net isSpecial] || ![is_clock_net $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set_dont_use [get_lib_cells {*/SDFHx[2-9]* */SDFL* */DFF* */DHL* */DLL* */ICGx[2-9]*}]
set snapshot [netlist_snapshot]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

#------------------------------------------------------------------------------
# Repair on the routed parasitics
#------------------------------------------------------------------------------

# Edited nets get placement estimates, and every other net keeps its
# extracted parasitics
global_route -start_incremental
estimate_parasitics -placement
read_spef $build/routed.spef

# The design-wide limit drops to the data nets' for the resizer, which reads
# only that limit, and the case on scan_en is lifted, or the repair would
# leave its nets alone. Held clock gates are released for the repair alone,
# as in the ECO stage, since the resizer stops on a data net that reaches
# a held gate's enable (RSZ-3006)
set_max_transition $slew_limit [current_design]
unset_case_analysis [get_ports scan_en]
set held_gates [lmap object $held {
  expr {[string match *_p_odb__dbInst $object] && [string match ICG* [[$object getMaster] getName]] ? $object : [continue]}
}]
release_held $held_gates
repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
foreach gate $held_gates {
  $gate setDoNotTouch 1
}
read_mode [lindex $modes 0]
set after_slew [worst_figures]
puts "After transition repair: [figures_text $after_slew]"

# Hold in each mode, both corners counting, then setup at SS, which keeps
# the hold buffers, and hold again, since setup repair can shorten paths
proc repair_hold_modes {} {
  global modes hold_margin
  foreach mode $modes {
    read_mode $mode
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  }
  read_mode [lindex $modes 0]
}
repair_hold_modes
routed_setup_repair $setup_margin -skip_buffer_removal
repair_hold_modes
if {[slvt_pct] > $slvt_cap_pct} {
  error "SLVT cells at [slvt_pct]% exceed the cap of $slvt_cap_pct%"
}
set after_repair [worst_figures]
puts "After hold and setup repair: [figures_text $after_repair]"

#------------------------------------------------------------------------------
# Local legalization and reroute
#------------------------------------------------------------------------------

legalize_changed $snapshot $max_displacement
release_held $held
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changes [instance_changes $snapshot]
set touched [touched_data_nets $snapshot $changes "routed repair"]

# Only the touched nets lose their wires. Every other signal wire stays, so
# the held clock wires get no end caps, which would stand within the
# router's spacing of the wires laid beside them
set signatures [wire_signatures]
set rerouted [reroute_touched $touched repaired 1]
set markers  [drt::detailed_route_num_drvs]
set left     [llength [unrouted_nets]]
set beyond   [lmap name [changed_wires $signatures] {
  expr {$name in $rerouted ? [continue] : $name}
}]
puts "Nets rerouted: [llength $rerouted] given to the router, [llength $beyond] more changed by it: [lrange $beyond 0 19]"

filler_placement [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

write_db $build/repaired.odb
lassign [compare_frozen_wiring $base_db $build/repaired.odb] clock_nets special_nets differ
if {$markers || $left || [llength $differ]} {
  file rename -force $build/repaired.odb $build/repaired_unclean.odb
  error "the repair left $markers router markers, $left unrouted nets and [llength $differ] changed frozen objects: [lrange $differ 0 9]"
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

# The database is written, so extraction may now rewrite this session's wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/repaired.spef
read_spef $build/repaired.spef

set after [worst_figures]
set over_after [data_slew_pins $slew_limit]
puts "After the repair, routed: [figures_text $after]; data pins over $slew_limit ps: [pins_text $over_after]"

set summary [timing_report repaired]
foreach {label figures} [list before $before after_repair $after_repair routed $after] {
  lassign $figures setup hold slew
  lappend summary ${label}_setup_ps [format %.2f $setup] ${label}_hold_ff_ps [format %.2f $hold] ${label}_slew_ps [format %.2f $slew]
}
lappend summary slew_pins_over_before [expr {[llength $over_before] / 2}]
lappend summary slew_pins_over_after  [expr {[llength $over_after] / 2}]
lappend summary {*}[change_figures $changes]
lappend summary nets_touched        [dict size $touched]
lappend summary nets_rerouted       [llength $rerouted]
lappend summary nets_changed_beyond [llength $beyond]
lappend summary router_markers      $markers
lappend summary frozen_checked      [expr {$clock_nets + $special_nets}]
lappend summary slvt_pct            [slvt_pct]
lappend summary repair_s            [expr {[clock seconds] - $start}]
stage_summary repaired $summary

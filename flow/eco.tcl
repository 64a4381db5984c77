#==============================================================================
# eco.tcl
# Hold and transition ECO on the routed base
#==============================================================================

source flow/common.tcl
source flow/report.tcl
source flow/post_route.tcl
source flow/held_wiring.tcl

# A cap beside a macro's pin row takes the track that a neighbouring pin's
# route needs: in r54's first run of this stage, the caps at the ends of
# the SRAM clock wires held 13 markers at the ce_in and we_in pins one
# track from two SRAMs' clock pins through 45 iterations, and the run was
# stopped. Caps here keep 0.5 um clear of every macro pin as well
set cap_macro_clearance_um 0.5
rename cap_layer_pins cap_layer_cell_pins
proc cap_layer_pins {} {
  global cap_extension_um cap_macro_clearance_um
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set clearance [expr {round($cap_macro_clearance_um * [$block getDbUnitsPerMicron])}]
  set pins [cap_layer_cell_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach box [instance_pin_boxes $inst 1] {
      lassign $box layer x1 y1 x2 y2
      foreach name [dict keys $cap_extension_um] {
        lappend pins [list [$tech findLayer $name] [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] \
                        [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
      }
    }
  }
  return $pins
}
source scripts/scan_enable_tree.tcl

#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------

# New nets are judged from placement estimates until they are routed, and
# routing every signal net again cost the worst FF hold 1.5 ps of the 3 ps
# margin in r53, where sign-off's extraction then read 2.7 ps less than the
# stage's own and missed by 1.2 ps. The hold margin is 5 ps
set base_db          $::env(ECO_BASE)
set setup_margin     3
set hold_margin      5
set eco_slew_margin  3
set hold_setup_guard 40
set slvt_cap_pct     32.0
set moved_cap_pct    3.0
set max_displacement {10 2}

set start [clock seconds]
file mkdir $build

#------------------------------------------------------------------------------
# Figures
#------------------------------------------------------------------------------

# Pins over their own limit, and the worst transition on a clocked data net,
# read from the slew check against a data limit of 1 ps
proc slew_figures {mode} {
  read_mode $mode
  set violators [sta::max_slew_violation_count]
  set_max_transition 1 -data_path [get_clocks clk]
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 1 -digits 1
  set report [sta::redirect_string_end]
  read_mode $mode
  if {![regexp -line {^(\S+)\s+1\.0\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $report -> pin worst]} {
    error "no data-net transition found in:\n$report"
  }
  return [list slew_violators_$mode $violators worst_data_slew_${mode}_ps $worst worst_data_slew_${mode}_pin $pin]
}

# Worst setup slack at SS, and worst hold slack at SS and FF, in one mode
proc mode_figures {mode} {
  read_mode $mode
  return [list \
    setup_wns_${mode}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]] \
    setup_tns_${mode}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_ss_${mode}_ps   [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]] \
    hold_ff_${mode}_ps   [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]]
}

# scan_en's nets are constant in both modes, so its own figures come from
# the scan-enable mode of the test clock. Reading a mode keeps the case that
# the mode before it set on scan_en, so the case is lifted here
proc read_scan_enable_mode {} {
  read_mode eco_scan_enable
  unset_case_analysis [get_ports scan_en]
}

# The worst hold slack from the port at SS and FF, and the worst transition
# on the tree
proc scan_enable_figures {} {
  read_scan_enable_mode
  set figures {}
  foreach scene {slow fast} corner {ss ff} {
    set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes $scene \
                        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      error "no hold path from scan_en at $corner"
    }
    lappend figures scan_en_hold_${corner}_ps [format %.1f [get_property $path slack]]
  }
  set worst {0 {}}
  foreach pin [dict get [scan_enable_tree] pins] {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  lappend figures scan_en_slew_ps [format %.1f [lindex $worst 0]] scan_en_slew_pin [lindex $worst 1]
  read_mode eco_func
  return $figures
}

proc eco_figures {} {
  set figures {}
  foreach mode {eco_func eco_shift} {
    lappend figures {*}[mode_figures $mode] {*}[slew_figures $mode]
  }
  lappend figures {*}[scan_enable_figures]
  read_mode eco_func
  return $figures
}

#------------------------------------------------------------------------------
# Base database and parasitics
#------------------------------------------------------------------------------

extract_separately $base_db $build/eco_before.spef

read_corners
read_db $base_db
read_sdc constraints/eco_func.sdc
source $platform/setRC.tcl
load_units
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1

# Fill goes back after the reroute, so that new cells find room
remove_fillers
set base_instances 0
foreach inst [$block getInsts] {
  incr base_instances [is_logic_instance $inst]
}

read_mode eco_func
read_spef $build/eco_before.spef
set before [eco_figures]
puts "Before the ECO: $before"

#------------------------------------------------------------------------------
# Held objects
#------------------------------------------------------------------------------

# Clock nets and their drivers are held, so that the tree stays as built
set held [hold_clock_tree]

# Every cell with a pin on a clock net keeps its place: the tree's buffers
# and gates, the registers and the tree's dummy loads. The incremental
# global route legalizes the whole design when it ends, and in r43's first
# attempt that moved a dummy load inverter (clkload17) on a tap bank leaf,
# which touched the frozen tree. They are locked here and set free again
# with the held objects
set clock_cells {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [is_clock_net $net]} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend clock_cells $inst
      }
    }
  }
}
puts "Locked on clock nets: [llength $clock_cells] cells"

# A register, latch or clock gate of another size has its clock pin
# elsewhere, so the ECO sizes data cells only: every other size of them is
# barred, and only their Vt twins, on the same footprint, stay open
set_dont_use [get_lib_cells {*/SDFHx[2-9]* */SDFL* */DFF* */DHL* */DLL* */ICGx[2-9]*}]

set snapshot [netlist_snapshot]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

#------------------------------------------------------------------------------
# Data nets over 80 ps
#------------------------------------------------------------------------------

# The router sees every netlist edit from here on. Edited nets get placement
# estimates and the rest keep their extracted parasitics
global_route -start_incremental
estimate_parasitics -placement
read_spef $build/eco_before.spef

# repair_design sizes the driver up first and buffers where that falls short.
# It reads only the design-wide limit, so that limit drops to the data nets'
# 80 ps for the repair; the clock nets are held and stay as they are. The
# case on scan_en is lifted, or the repair would leave its nets alone
set_max_transition 80 [current_design]
unset_case_analysis [get_ports scan_en]

# Clock gates are held as drivers of clock nets, and the resizer stops on a
# data net that reaches a held gate's enable (RSZ-3006 on scan_en's branch to
# the sample delay's gate in r38). The gates are released for the repair
# alone; their clock nets stay held, and an edit that reaches one stops the
# stage below
set held_gates [lmap object $held {
  expr {[string match *_p_odb__dbInst $object] && [string match ICG* [[$object getMaster] getName]] ? $object : [continue]}
}]
release_held $held_gates
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
foreach gate $held_gates {
  $gate setDoNotTouch 1
}
read_mode eco_func
set after_slew [eco_figures]
puts "After slew repair: $after_slew"

# The Vt swaps below keep every pin shape, so they are made outside the
# incremental route, which would otherwise reroute their nets
global_route -end_incremental

#------------------------------------------------------------------------------
# Hold under 10 ps
#------------------------------------------------------------------------------

# Existing cells first: SLVT cells on violating paths go to LVT where their
# setup slack keeps a guard. Paths are read before the first swap, which
# invalidates them
proc hold_vt_swaps {mode guard margin} {
  read_mode $mode
  set candidates {}
  foreach scene {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                    -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend candidates [get_full_name [get_cells -of_objects $pin]]
        }
      }
    }
  }
  set swaps 0
  foreach name [lsort -unique $candidates] {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master] || ![regsub {_SL$} $master {_L} slower]} {
      continue
    }
    set setup_slack [get_property [get_pins -of_objects [get_cells $name] -filter "direction == output"] slack_max]
    if {$setup_slack eq "INF" || $setup_slack < $guard} {
      continue
    }
    set slower [[ord::get_db] findMaster $slower]
    if {$slower eq "NULL" || ![same_footprint [$slower getName] $inst]} {
      continue
    }
    $inst swapMaster $slower
    incr swaps
  }
  return $swaps
}
set hold_swaps 0
foreach mode {eco_func eco_shift} {
  incr hold_swaps [hold_vt_swaps $mode $hold_setup_guard $hold_margin]
}
puts "Hold: $hold_swaps cells from SLVT to LVT"

# Then delay buffers, which repair_timing puts on the data side at the
# capture pin; both corners count in each mode
global_route -start_incremental
foreach mode {eco_func eco_shift} {
  read_mode $mode
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
}
set after_hold [eco_figures]
puts "After hold repair: $after_hold"

#------------------------------------------------------------------------------
# Setup at SS
#------------------------------------------------------------------------------

# Buffers stay, so that no hold buffer is taken out again
read_mode eco_func
routed_setup_repair $setup_margin -skip_buffer_removal
if {[slvt_pct] > $slvt_cap_pct} {
  error "SLVT cells at [slvt_pct]% exceed the cap of $slvt_cap_pct%"
}

# Setup repair can shorten short paths again
foreach mode {eco_func eco_shift} {
  read_mode $mode
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
}
read_mode eco_func

#------------------------------------------------------------------------------
# Hold from scan_en under 10 ps
#------------------------------------------------------------------------------

# A buffer between a net and some of its loads, at their centroid. The
# resizer's insert_buffer crashes on this database while naming the buffer,
# so the edit is made in odb. A held clock gate is released for its own pin
proc insert_load_buffer {loads cell name} {
  set block  [ord::get_db_block]
  set iterms [lmap pin $loads { sta::sta_to_db_pin $pin }]
  set net    [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  set x 0
  set y 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $inst setDoNotTouch $held
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
}

# scan_en's paths to the scan flops' and clock gates' SE pins are timed only
# in the scan-enable mode, where scan_en is free. A pin under the margin at
# SS or FF gets a delay buffer between it and its net, one buffer for the
# pins of a net, in up to three rounds
proc repair_scan_enable_hold {margin cell} {
  set inserted 0
  for {set round 0} {$round < 3} {incr round} {
    read_scan_enable_mode
    set pins [dict create]
    foreach scene {fast slow} {
      foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes $scene \
                      -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        dict set pins [get_full_name $pin] $pin
      }
    }
    if {![dict size $pins]} {
      break
    }
    set by_net [dict create]
    dict for {name pin} $pins {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net loads} $by_net {
      insert_load_buffer $loads $cell scan_en_hold_$inserted
      incr inserted
    }
    puts "scan_en hold, round [expr {$round + 1}]: [dict size $pins] pins under $margin ps on [dict size $by_net] nets"
  }
  read_scan_enable_mode
  foreach scene {fast slow} {
    if {[llength [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes $scene \
                    -slack_max 0 -group_path_count 1]]} {
      error "scan_en hold still fails at $scene after $inserted buffers"
    }
  }
  read_mode eco_func
  return $inserted
}
set scan_enable_buffers [repair_scan_enable_hold $hold_margin BUFx2_ASAP7_75t_L]
puts "scan_en hold: $scan_enable_buffers buffers"

#------------------------------------------------------------------------------
# Local legalization and reroute
#------------------------------------------------------------------------------

legalize_changed $snapshot $max_displacement
release_held $held
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

set changes [instance_changes $snapshot]
set moved_pct [expr {100.0 * [llength [dict get $changes moved]] / $base_instances}]
if {$moved_pct > $moved_cap_pct} {
  error [format "%.2f%% of the base's instances moved, over the cap of %.1f%%" $moved_pct $moved_cap_pct]
}
# Changed cells on a clock net are named before the check below stops on them
foreach kind {added resized moved} {
  foreach inst [dict get $changes $kind] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [is_clock_net $net]} {
        puts "Clock net [$net getName] reached by the $kind cell [$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
}
set touched [touched_data_nets $snapshot $changes ECO]

# The router's starting point, with the clock wiring held, its obstructions
# in place and the touched nets without wires, is written as eco_route.odb
# on the first call, so that a routing trial can start from it
file delete $build/eco_route.odb
rename detailed_route detailed_route_alone
proc detailed_route {args} {
  global build
  if {![file exists $build/eco_route.odb]} {
    write_db $build/eco_route.odb
  }
  uplevel 1 [list detailed_route_alone {*}$args]
}

# Clock nets are held as special wiring while the router runs, so that it
# cannot rewire them. Wires that change beyond the nets given to the router
# are counted from their length and shape count
set signatures [wire_signatures]

# On the functional ECO, the router kept 636 markers from its third
# iteration to its last when it was given the touched nets alone, and the
# same markers came back when every net that they named was routed again.
# Every signal net therefore loses its wire and is routed from its guide,
# which routed clean in a trial from the same start
# With every signal wire taken up, each held clock wire's end on M3 and
# above also gets a cap, so that the router keeps the end-of-line and
# corner rules that it applies only from its own wires
set ::clock_end_caps 1
set reroute_nets $touched
foreach net [$block getNets] {
  if {![$net isSpecial] && ![is_clock_net $net] && [$net getWire] ne "NULL"} {
    dict set reroute_nets [$net getName] $net
  }
}
puts "Signal nets routed from their guides: [dict size $reroute_nets], of which [dict size $touched] touched by the ECO"
set rerouted [reroute_touched $reroute_nets eco 1]
set markers  [drt::detailed_route_num_drvs]
set left     [llength [unrouted_nets]]
set beyond   [lmap name [changed_wires $signatures] {
  expr {$name in $rerouted ? [continue] : $name}
}]
puts "Nets rerouted: [llength $rerouted] given to the router, [llength $beyond] more changed by it: [lrange $beyond 0 19]"

#------------------------------------------------------------------------------
# Fill and views
#------------------------------------------------------------------------------

filler_placement [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

write_db      $build/routed.odb
set route_seconds [expr {[clock seconds] - $start}]

lassign [compare_frozen_wiring $base_db $build/routed.odb] clock_nets special_nets differ
if {$markers || $left || [llength $differ]} {
  file rename -force $build/routed.odb $build/eco_unclean.odb
  error "the ECO left $markers router markers, $left unrouted nets and [llength $differ] changed frozen objects: [lrange $differ 0 9]"
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

# The database is written, so extraction may now rewrite this session's wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/routed.spef
read_spef $build/routed.spef

set after [eco_figures]
set summary [timing_report routed]
lappend summary {*}$after
lappend summary {*}[change_figures $changes]
lappend summary moved_pct       [format %.2f $moved_pct]
lappend summary nets_touched    [dict size $touched]
lappend summary nets_rerouted   [llength $rerouted]
lappend summary nets_changed_beyond [llength $beyond]
lappend summary router_markers  $markers
lappend summary frozen_checked  [expr {$clock_nets + $special_nets}]
lappend summary scan_en_hold_buffers $scan_enable_buffers
lappend summary slvt_pct        [slvt_pct]
lappend summary eco_s           [expr {[clock seconds] - $start}]
stage_summary eco $summary

set record [open $build/eco_classes.rpt w]
foreach {label figures} [list before $before after_slew $after_slew after_hold $after_hold final $after] {
  puts $record "$label"
  foreach {key value} $figures {
    puts $record [format "  %-28s %s" $key $value]
  }
}
close $record

#==============================================================================
# clock_groups.tcl
# Clock arrival by clock group at SS and FF
#==============================================================================

source flow/common.tcl

# An uncaught error ends the session with status 1, so every failure below is
# a plain error, and no report of an earlier run may be left behind
set folder $build
if {[info exists ::env(CLOCK_GROUPS_FOLDER)] && $::env(CLOCK_GROUPS_FOLDER) ne ""} {
  set folder $::env(CLOCK_GROUPS_FOLDER)
}
set report_file $folder/clock_groups.rpt
set sinks_file  $folder/clock_groups_sinks.tsv
file delete $report_file $sinks_file

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------

set database $build/final.odb
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set database $::env(ODB)
}
if {![file exists $database]} {
  error "no database $database"
}

# The fast corner's extraction lies beside the slow one's
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
  error "SPEF names no slow-corner parasitics"
}
set spef(slow) $::env(SPEF)
set spef(fast) [file join [file dirname $spef(slow)] FF.spef]
foreach scene {slow fast} {
  if {![file exists $spef($scene)]} {
    error "no parasitics $spef($scene)"
  }
}

read_corners
read_db $database

set clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "the time unit is not ps"
}

#------------------------------------------------------------------------------
# Clock groups
#------------------------------------------------------------------------------

set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

# Walk from the clk port. Buffers keep the group, a clock gate starts its
# own, and macros form the SRAM group wherever they hang
set port_net    [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
set queue       [list [list $port_net ungated]]
set sinks       {}
set drivers     [list [get_full_name [get_ports clk]]]
set dummy_loads 0
while {[llength $queue]} {
  lassign [lindex $queue 0] net group
  set queue [lrange $queue 1 end]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name   [get_full_name $load]
    set cell   [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict lappend sinks sram $load
      continue
    }
    if {[dict exists $register_pins $name]} {
      dict lappend sinks $group $load
      continue
    }

    # Dummy loads of the tree drive nothing
    set outputs {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set output_net [$output net]
      if {$output_net ne "NULL" && [llength [get_pins -quiet -of_objects $output_net -filter "direction == input"]]} {
        lappend outputs $output $output_net
      }
    }
    if {![llength $outputs]} {
      incr dummy_loads
      continue
    }

    if {[string match ICG* $master] && [get_property $load lib_pin_name] eq "CLK"} {
      set below [get_full_name $cell]
    } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      set below $group
    } else {
      error "the clock reaches $name of $master, which is no buffer, clock gate or register"
    }
    foreach {output output_net} $outputs {
      lappend drivers [get_full_name $output]
      lappend queue [list $output_net $below]
    }
  }
}

set reached 0
dict for {group pins} $sinks {
  incr reached [llength $pins]
}
if {$reached != [dict size $register_pins]} {
  error "the tree reaches $reached of [dict size $register_pins] register clock pins"
}
foreach group {ungated sram} {
  if {![dict exists $sinks $group]} {
    error "no sinks in group $group"
  }
}
set gates [lsort [lsearch -all -inline -not -regexp [dict keys $sinks] {^(ungated|sram)$}]]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {[get_full_name $gate] ni $gates} {
    error "no sinks below the clock gate [get_full_name $gate]"
  }
}
set groups [concat ungated $gates sram]

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

# Read by corner alone, each SPEF takes its scene's name. One read with -name
# stayed unbound to its scene, which timed the clock wires without it
foreach scene {slow fast} {
  read_spef -corner $scene $spef($scene)
}

# A clock net missing from an extraction would drop its wire from the
# latency, so every driver in the clock network must be annotated
foreach scene {slow fast} {
  sta::redirect_string_begin
  report_parasitic_annotation -name $scene -report_unannotated
  set unannotated [lmap line [split [sta::redirect_string_end] \n] {string trim $line}]
  set missing [lmap driver $drivers {expr {$driver in $unannotated ? $driver : [continue]}}]
  if {[llength $missing]} {
    error "[llength $missing] clock nets without parasitics in [file tail $spef($scene)], [lindex $missing 0] first"
  }
}

#------------------------------------------------------------------------------
# Arrivals
#------------------------------------------------------------------------------

# Late rise arrival at a pin in one scene. The pin property arrival_max_rise
# is the worst over both scenes, so the scene's own report is read instead
proc scene_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rise arrival of clk at [get_full_name $pin] in scene $scene"
  }
  return $late
}

# The SDC models the chip's driver up to the clk port's single load
set port_loads [get_pins -of_objects $port_net -filter "direction == input"]
if {[llength $port_loads] != 1} {
  error "the clk port drives [llength $port_loads] cell inputs, not one"
}

set rows   {}
set detail {}
foreach {scene corner} {slow SS fast FF} {
  set at_load($corner) [scene_arrival $port_loads $scene]
  foreach group $groups {
    set arrivals {}
    foreach pin [dict get $sinks $group] {
      set arrival [scene_arrival $pin $scene]
      lappend arrivals $arrival
      lappend detail [join [list $corner $group [get_full_name $pin] $arrival] \t]
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend rows [list $corner $group [llength $arrivals] $earliest $mean $latest \
      [expr {$earliest - $at_load($corner)}] [expr {$mean - $at_load($corner)}] [expr {$latest - $at_load($corner)}]]
  }
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set load_name     [get_full_name $port_loads]
set width         [tcl::mathfunc::max 5 {*}[lmap group $groups {string length $group}]]
set title_format  "%-6s  %-${width}s  %5s  %-28s    %s"
set header_format "%-6s  %-${width}s  %5s  %8s  %8s  %8s    %8s  %8s  %8s"
set row_format    "%-6s  %-${width}s  %5d  %8.1f  %8.1f  %8.1f    %8.1f  %8.1f  %8.1f"

set text [list \
  "Late rise clock arrival at the sink clock pins in ps" \
  "Database     $database, $dummy_loads dummy loads of the tree aside" \
  "Parasitics   [file tail $spef(slow)] at SS and [file tail $spef(fast)] at FF in [file dirname $spef(slow)]" \
  [format "Chip driver  %.1f ps at SS and %.1f ps at FF to %s" $at_load(SS) $at_load(FF) $load_name] \
  "" \
  [format $title_format "" "" "" "from the clk port" "from $load_name"] \
  [format $header_format corner group sinks earliest mean latest earliest mean latest]]
foreach row $rows {
  lappend text [format $row_format {*}$row]
}

file mkdir $folder
set file [open $sinks_file w]
puts $file [join $detail \n]
close $file
set file [open $report_file w]
puts $file [join $text \n]
close $file
puts [join $text \n]

#==============================================================================
# wire_share.tcl
# Switching power of buses split by wire and pin load
#==============================================================================

set folder $::env(POWER_FOLDER)
set result $::env(RESULT)

# Libraries, database, parasitics and activity as the sign-off power run read them
namespace eval ::so {}
set script [open $folder/power.tcl]
foreach line [split [read $script] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval $line
  }
}
close $script
foreach name {libs odb spef annotate} {
  if {![info exists ::so::$name]} {
    error "$folder/power.tcl sets no ::so::$name"
  }
}
if {![file exists $::so::annotate]} {
  error "activity file $::so::annotate is gone"
}

foreach library $::so::libs {
  read_liberty $library
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $folder/ports.sdc
source $::so::annotate

set scene   [sta::cmd_scene]
set voltage 0.7
set period  943e-12

#------------------------------------------------------------------------------
# Load and switching of every driven net
#------------------------------------------------------------------------------

# Switching power of a net is half its load times V^2 times its transition
# density. The tool takes the larger of the rise and fall pin capacitance.
set nets {}
set missing 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_driver] || [$pin net] eq "NULL"} {
      continue
    }
    set net [$pin net]
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "user"} {
      incr missing
    }
    set wire [$net wire_capacitance $scene max]
    set load [$net pin_capacitance $scene max]
    dict set nets [get_full_name $net] [list $wire $load $density [expr {0.5 * ($wire + $load) * $voltage ** 2 * $density}] $pin]
  }
  $pins finish
}

#------------------------------------------------------------------------------
# Bus nets
#------------------------------------------------------------------------------

proc single_input {inst} {
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc output_pins {inst} {
  set found {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && [$pin net] ne "NULL"} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# Nets from a driver pin through buffers and inverters, kept where they or a
# net after them load a cell whose name matches the sink pattern
proc bus_nets {pin sink} {
  set net [$pin net]
  set kept {}
  set reaches 0
  set loads [$net pin_iterator]
  while {[$loads has_next]} {
    set load [$loads next]
    if {![$load is_load]} {
      continue
    }
    set inst [$load instance]
    if {[regexp $sink [get_full_name $inst]]} {
      set reaches 1
    }
    if {[single_input $inst]} {
      foreach next [output_pins $inst] {
        lappend kept {*}[bus_nets $next $sink]
      }
    }
  }
  $loads finish
  if {$reaches || [llength $kept]} {
    lappend kept [get_full_name $net]
  }
  return $kept
}

set buses {
  "symbol bus, FIR to the rotators' broadcast registers" {^fir/symbol_[xy]\[}                   {^phase\[\d+\]\.rotator/}
  "FIR samples from the ingress register"                {^ingress/samples\[}                   {^fir/}
  "FIR samples from the FIR's input history"             {^fir/history_[xy]\[}                  {^fir/}
  "FIR coefficients from the tap bank"                   {^tap_bank/coefficients\[}             {^fir/}
  "delayed samples, sample delay to the tap bank"        {^sample_delay/delayed_[xy]\[}         {^tap_bank/}
}

set sources {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  foreach {bus source sink} $buses {
    if {[regexp $source $name]} {
      dict lappend sources $bus $inst
    }
  }
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

proc split_row {name members} {
  global nets
  set wire 0.0
  set load 0.0
  set total 0.0
  set wire_power 0.0
  foreach net $members {
    lassign [dict get $nets $net] net_wire net_load density power
    set wire [expr {$wire + $net_wire}]
    set load [expr {$load + $net_load}]
    set total [expr {$total + $power}]
    if {$net_wire + $net_load > 0} {
      set wire_power [expr {$wire_power + $power * $net_wire / ($net_wire + $net_load)}]
    }
  }
  set pin_power [expr {$total - $wire_power}]
  return [format "%-54s %6d %8.1f %8.1f %8.3f %8.3f %8.3f %5.1f%%" $name [llength $members] [expr {$wire * 1e15}] [expr {$load * 1e15}] \
    [expr {$total * 1e3}] [expr {$wire_power * 1e3}] [expr {$pin_power * 1e3}] [expr {$total > 0 ? 100.0 * $wire_power / $total : 0}]]
}

set out [open $result w]
puts $out "# Read $::so::odb with $::so::spef and the activity $::so::annotate, as $folder/power.tcl did; made by runs/r34/wire_share.tcl"
puts $out ""
puts $out "Switching power at TT on the workload, split in proportion to each net's wire and pin capacitance."
puts $out "Capacitance in fF, power in mW. [dict size $nets] driven nets, $missing driver pins without annotated activity."
puts $out ""
set heading [format "%-54s %6s %8s %8s %8s %8s %8s %6s" Nets nets wire_fF pin_fF switch wire pin wire%]
puts $out $heading

foreach {bus source sink} $buses {
  if {![dict exists $sources $bus]} {
    error "no source register matches $source"
  }
  set members {}
  foreach inst [dict get $sources $bus] {
    foreach pin [output_pins $inst] {
      lappend members {*}[bus_nets $pin $sink]
    }
  }
  set members [lsort -unique $members]
  if {![llength $members]} {
    error "no net of $bus reaches $sink"
  }
  puts $out [split_row $bus $members]
  dict set bus_members $bus $members
  lappend registers [llength [dict get $sources $bus]]
}

# Clock nets are those driven by clock tree cells and clock gates
set clock_nets {}
set data_nets {}
dict for {net figures} $nets {
  set driver [get_full_name [[lindex $figures 4] instance]]
  if {[regexp {^(clkbuf|clkload|delaybuf|sram_clock_buffer)} $driver] || [regexp {/clkbuf|_gate/gate$} $driver]} {
    lappend clock_nets $net
  } else {
    lappend data_nets $net
  }
}
puts $out [split_row "whole design, data nets" $data_nets]
puts $out [split_row "whole design, clock nets" $clock_nets]
puts $out [split_row "whole design" [dict keys $nets]]

set table [open $folder/instances.tsv]
gets $table
set signed_off 0.0
while {[gets $table line] >= 0} {
  set signed_off [expr {$signed_off + [lindex [split $line \t] 3]}]
}
close $table
puts $out [format "Switching power in the sign-off power table: %.3f mW." [expr {$signed_off * 1e3}]]
puts $out ""
puts $out "Source registers: [join [lmap {bus source sink} $buses count $registers {format "%d %s" $count [string trimright [string map {^ {} \\ {}} $source] \[]}] {, }]."

#------------------------------------------------------------------------------
# One net by hand
#------------------------------------------------------------------------------

# The widest net of the symbol bus, checked against the tool's own switching
# figure for its driver
set widest ""
foreach net [dict get $bus_members [lindex $buses 0]] {
  if {$widest eq "" || [lindex [dict get $nets $net] 0] > [lindex [dict get $nets $widest] 0]} {
    set widest $net
  }
}
lassign [dict get $nets $widest] wire load density power pin
set rate [expr {$density * $period}]
set hand [expr {0.5 * $rate * ($wire + $load) * $voltage ** 2 / $period}]
set driver [$pin instance]
lassign [sta::instance_power $driver $scene] internal switching
puts $out ""
puts $out "Check on net $widest, driven by [get_full_name $driver] ([get_name [$driver liberty_cell]]):"
puts $out [format "  C_wire %.3f fF, C_pin %.3f fF, density %.4g per s, %.4f transitions per 943 ps clock" [expr {$wire * 1e15}] [expr {$load * 1e15}] $density $rate]
puts $out [format "  0.5 x %.4f x (%.3f + %.3f) fF x (0.7 V)^2 / 943 ps = %.4f uW, of which wire %.4f uW" $rate [expr {$wire * 1e15}] [expr {$load * 1e15}] [expr {$hand * 1e6}] [expr {$hand * $wire / ($wire + $load) * 1e6}]]
puts $out [format "  tool's switching power of the driver: %.4f uW" [expr {$switching * 1e6}]]
close $out

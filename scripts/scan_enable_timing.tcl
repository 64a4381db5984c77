#==============================================================================
# scan_enable_timing.tcl
# Setup, hold and slew of the scan enable tree
#==============================================================================

set corner  $::env(LIBERTY_CORNER)
set netlist $::env(NETLIST)
set spef    $::env(SPEF)
set folder  $::env(SCAN_ENABLE_FOLDER)
set sdc     constraints/scan_enable.sdc
if {[info exists ::env(SCAN_ENABLE_SDC)] && $::env(SCAN_ENABLE_SDC) ne ""} {
  set sdc $::env(SCAN_ENABLE_SDC)
}

file mkdir $folder
set report_file $folder/scan_enable_$corner.rpt
set paths_file  $folder/scan_enable_${corner}_paths.rpt
file delete -force $report_file $paths_file

set failures {}
set lines    {}

source [file dirname [info script]]/scan_enable_tree.tcl

proc record {label value} {
  global lines
  lappend lines [format "%-28s %s" $label $value]
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

if {[catch {

#------------------------------------------------------------------------------
# Libraries of the corner
#------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
suppress_msg 1212
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT {}} $vt]
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}VT_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}

#------------------------------------------------------------------------------
# Netlist and parasitics
#------------------------------------------------------------------------------

# Fillers and taps have no Liberty view and link as empty boxes
read_verilog $netlist
link_design eq_engine

# The Verilog reader keeps flat names such as fir/net31667 with the slash
# escaped, which the SPEF reader matches only under a slash divider. A SPEF
# with another divider is read from a copy with the divider set to a slash
# and every slash escaped, deleted once read
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider eq "/"} {
  read_spef $spef
} else {
  set copy $folder/scan_enable_$corner.spef
  exec sed -e {s#^\*DIVIDER .$#*DIVIDER /#} -e t -e {s#/#\\/#g} $spef > $copy
  read_spef $copy
  file delete $copy
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

# The tree is built, so the helper measures the mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set reference [lindex [at_mean_arrival clk] end]
record corner      $corner
record netlist     $netlist
record parasitics  $spef
record constraints $sdc
record "clock period (ps)"  [format %.1f [get_property [get_clocks clk] period]]
record "budget reference"   [expr {$reference eq "clk" ? "clock edge" : [plain $reference]}]

#------------------------------------------------------------------------------
# Scan enable tree
#------------------------------------------------------------------------------

set tree       [scan_enable_tree]
set tree_nets  [dict get $tree nets]
set tree_pins  [dict get $tree pins]
set leaves     [dict get $tree leaves]
set buffers    [dict get $tree buffers]
set depth      [dict get $tree depth]

set scan_flops  0
set clock_gates 0
set other_loads {}
foreach pin $leaves {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set name   [get_property $pin lib_pin_name]
  if {[string match SDFH* $master] && $name eq "SE"} {
    incr scan_flops
  } elseif {[string match ICG* $master] && $name eq "SE"} {
    incr clock_gates
  } else {
    lappend other_loads "[plain $pin] ($master)"
  }
}
record "tree buffers"        $buffers
record "tree depth (stages)" $depth
record "tree nets"           [llength $tree_nets]
record "scan flop SE pins"   $scan_flops
record "clock gate SE pins"  $clock_gates
record "other loads"         [llength $other_loads]

# Every scan flop and clock gate must hang on the tree
foreach {pattern count kind} [list SDFH* $scan_flops "scan flops" ICG* $clock_gates "clock gates"] {
  set total [llength [get_cells -quiet -filter "ref_name =~ $pattern" *]]
  if {$count != $total} {
    lappend failures "scan_en reaches $count of $total $kind"
  }
}
foreach load $other_loads {
  lappend failures "scan_en drives $load, which is neither a scan flop nor a clock gate"
}

# Every net of the tree must carry its extracted parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated [string map {\\ {}} $name]
  }
}
foreach pin $tree_pins {
  if {[plain $pin] in $unannotated} {
    lappend failures "net of [plain $pin] has no parasitics"
  }
}

#------------------------------------------------------------------------------
# Setup and hold from scan_en
#------------------------------------------------------------------------------

set leaf_names [lmap pin $leaves { get_full_name $pin }]
foreach {side label} {max setup min hold} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side \
              -group_path_count 1000000 -endpoint_path_count 1]
  set timed {}
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    dict set timed [get_full_name [get_property $end endpoint]] 1
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [plain [get_property $end endpoint]]]
    }
  }
  record "$label endpoints" [dict size $timed]
  if {![dict size $timed]} {
    lappend failures "no $label endpoint from scan_en"
    continue
  }
  record "worst $label slack (ps)" [format "%.1f at %s" {*}$worst]
  if {[lindex $worst 0] < 0} {
    lappend failures [format "worst %s slack %.1f ps at %s" $label {*}$worst]
  }
  foreach name $leaf_names {
    if {![dict exists $timed $name]} {
      lappend failures "no $label check on [string map {\\ {}} $name]"
    }
  }
  sta::redirect_file_append_begin $paths_file
  report_checks -from [get_ports scan_en] -path_delay $side -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}

#------------------------------------------------------------------------------
# Transition on the tree
#------------------------------------------------------------------------------

set limit [sta::max_slew_check_limit]
if {![string is double -strict $limit] || $limit <= 0} {
  error "no max transition limit"
}
set worst_slew {0 {}}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew [plain $pin]]
  }
}
record "worst slew (ps)" [format "%.1f at %s, limit %.1f" {*}$worst_slew $limit]
if {[lindex $worst_slew 0] > $limit} {
  lappend failures [format "slew %.1f ps at %s over %.1f ps" {*}$worst_slew $limit]
}

} message]} {
  lappend failures "the check did not run: $message"
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

foreach failure $failures {
  lappend lines "FAIL: $failure"
}
if {![llength $failures]} {
  lappend lines "PASS: scan_en meets setup, hold and slew at $corner"
}
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]

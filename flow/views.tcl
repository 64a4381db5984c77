#==============================================================================
# views.tcl
# Hand-off views of a routed revision
#==============================================================================

source flow/common.tcl

# One view, or one corner of a view, is written in each session, because a
# timing model written with several corners loaded takes the slow corner's
# clock-to-output at every corner
set view   $::env(VIEW)
set design $::env(VIEW_DESIGN)
set source $::env(VIEW_SOURCE)
set folder $::env(VIEW_FOLDER)

file mkdir $folder

#------------------------------------------------------------------------------
# Abstract
#------------------------------------------------------------------------------

proc write_abstract {} {
  global source folder design held_layer held_centres

  read_db $source
  set block [ord::get_db_block]
  set die   [$block getDieArea]

  # The floorplan draws each held band as an M7 obstruction over the core
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $held_layer} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set bands [lsort -integer -index 0 $bands]
  if {[llength $bands] != [llength $held_centres]} {
    error "[llength $bands] held bands in the database, [llength $held_centres] in the settings"
  }

  set raw $folder/$design.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw

  # The abstract covers every used layer over the whole die. On M7 the cover
  # is cut into the gaps between the bands, over the full die height, so
  # that the chip's buses cross the engine inside the bands
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set y0 [expr {double([$die yMin]) / $units}]
  set y1 [expr {double([$die yMax]) / $units}]
  set cover {}
  set from [$die xMin]
  foreach band $bands {
    lassign $band band_x0 band_x1
    lappend cover [format "     RECT  %g %g %g %g ;" [expr {double($from) / $units}] $y0 [expr {double($band_x0) / $units}] $y1]
    set from $band_x1
  }
  lappend cover [format "     RECT  %g %g %g %g ;" [expr {double($from) / $units}] $y0 [expr {double([$die xMax]) / $units}] $y1]

  set file [open $raw]
  set lines [split [read $file] \n]
  close $file
  set output {}
  set in_obstruction 0
  set layer ""
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer eq $held_layer} {
        lappend output $line {*}$cover
        incr replaced
        continue
      }
    } elseif {$in_obstruction && $layer eq $held_layer} {
      continue
    }
    lappend output $line
  }
  if {$replaced != 1} {
    error "the abstract has $replaced $held_layer obstruction layers, one expected"
  }
  set file [open $folder/$design.lef w]
  puts -nonewline $file [join $output \n]
  close $file
  file delete $raw
}

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

# The platform ships one set of extraction rules, so one extraction serves
# SS, TT and FF. The technology LEF gives cuts no resistance, so each cut
# layer takes the platform's figure (setRC.tcl, in ohms) before extraction
proc write_parasitics {} {
  global source folder design platform

  read_db $source
  set tech [ord::get_db_tech]
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $cut] setResistance $ohms
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $folder/$design.raw.spef

  # The header's date is left empty, so that a rebuild matches the recorded
  # checksum
  set input  [open $folder/$design.raw.spef]
  set output [open $folder/$design.spef w]
  while {[gets $input line] >= 0} {
    if {[string match {\*DATE *} $line]} {
      set line {*DATE ""}
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $folder/$design.raw.spef
}

#------------------------------------------------------------------------------
# Timing model
#------------------------------------------------------------------------------

proc write_liberty {} {
  global source folder design platform vt_tags

  set corner $::env(VIEW_CORNER)
  foreach vt $vt_tags {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
  }
  read_db $source

  # write_timing_model counts an input's driving cell into every arc from
  # that input, the clock port's too, so the mode is read without drivers
  set ::clock_tree_built 1
  rename set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_sdc constraints/$::env(VIEW_MODE).sdc
  rename ::set_driving_cell ""
  rename ::views_set_driving_cell ::set_driving_cell
  set_propagated_clock [all_clocks]

  set name ${design}_[expr {$::env(VIEW_MODE) eq "scan_enable" ? "shift_" : ""}]$corner
  read_spef $folder/$design.spef
  write_timing_model -library_name $name -cell_name [[ord::get_db_block] getName] $folder/$name.lib
}

#------------------------------------------------------------------------------
# Constraints and netlist
#------------------------------------------------------------------------------

# The parasitics are read first, so that the register nearest the mean
# clock arrival, the reference of the port budgets, is chosen on them
proc write_constraints {} {
  global source folder design

  read_corners
  read_db $source
  read_spef $folder/$design.spef

  set mode $::env(VIEW_MODE)
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set file $folder/${design}_[regsub {^eco_} $mode {}].sdc
  write_sdc -no_timestamp $file
  sort_lib_cell_derates $file
}

# write_sdc lists the SRAM cells' derates in an order that changes from
# session to session (two runs of one layout, r44 and r46), and the sign-off
# compares the SDC views as text. The derates name one library cell each, so
# their order carries no meaning: the run of them is sorted. Derates of
# library cells outside one run stop the view, since they would stay unsorted
proc sort_lib_cell_derates {file} {
  set input [open $file]
  set lines [split [read -nonewline $input] \n]
  close $input

  set pattern {^set_timing_derate .*\[get_lib_cells }
  set found [lsearch -all -regexp $lines $pattern]
  if {![llength $found]} {
    return
  }
  set first [lindex $found 0]
  set last  [lindex $found end]
  if {$last - $first + 1 != [llength $found]} {
    error "$file: the library-cell derates are not one run of lines"
  }
  set lines [lreplace $lines $first $last {*}[lsort [lrange $lines $first $last]]]

  set output [open $file w]
  puts $output [join $lines \n]
  close $output
}

proc write_netlist {} {
  global source folder design

  read_db $source
  write_verilog $folder/$design.v
}

proc write_layout {} {
  global source folder design

  read_db $source
  write_def $folder/$design.def
}

#------------------------------------------------------------------------------
# View of this session
#------------------------------------------------------------------------------

switch -- $view {
  abstract    { write_abstract }
  parasitics  { write_parasitics }
  liberty     { write_liberty }
  constraints { write_constraints }
  netlist     { write_netlist }
  layout      { write_layout }
  default     { error "unknown view $view" }
}

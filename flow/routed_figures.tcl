#==============================================================================
# routed_figures.tcl
# Worst setup, hold and data transition of a routed ECO level, mode by mode
#==============================================================================

# A stage that sources this file sets modes, the timing modes that it
# reads, and slew_limit, its data-net transition limit in ps

# Every data pin over a limit at SS in the mode that is loaded, as pin and
# transition in ps. The data-net limit goes back to the stage's own, which
# is the limit of the ECO revision's constraints and lies at the base's
# design-wide limit otherwise
proc data_slew_pins {limit} {
  global slew_limit
  set_max_transition $limit -data_path [get_clocks clk]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set report [sta::redirect_string_end]
  set_max_transition $slew_limit -data_path [get_clocks clk]
  set pins {}
  foreach {line pin slew} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $report] {
    lappend pins $pin $slew
  }
  return $pins
}

# The worst data transition in the mode that is loaded, read against a
# data-net limit of 1 ps
proc worst_data_slew {} {
  global slew_limit
  set_max_transition 1 -data_path [get_clocks clk]
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 1 -digits 2
  set report [sta::redirect_string_end]
  set_max_transition $slew_limit -data_path [get_clocks clk]
  if {![regexp -line {^\S+\s+1\.00\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $report -> slew]} {
    error "no data-net transition found in:\n$report"
  }
  return $slew
}

# Worst setup at SS, worst hold at FF and worst data transition in the mode
# that is loaded. Trial swaps are timed in the first mode, which carries the
# functional period and times the scan inputs' hold as well
proc mode_worst {} {
  return [list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
               [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
               [worst_data_slew]]
}

# The same over every mode, each read in turn
proc worst_figures {} {
  global modes
  set worst {1e9 1e9 0}
  foreach mode $modes {
    read_mode $mode
    lassign [mode_worst] setup hold slew
    lassign $worst setup0 hold0 slew0
    set worst [list [expr {min($setup, $setup0)}] [expr {min($hold, $hold0)}] [expr {max($slew, $slew0)}]]
  }
  read_mode [lindex $modes 0]
  return $worst
}

proc figures_text {figures} {
  lassign $figures setup hold slew
  return [format "setup %.2f ps, hold %.2f ps, data transition %.2f ps" $setup $hold $slew]
}

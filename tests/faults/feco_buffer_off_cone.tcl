#==============================================================================
# feco_buffer_off_cone.tcl
# Fault: a repair buffer of cone cells fed off the cone
#==============================================================================

# The first listed repair buffer between a cone net and cone cells takes
# its input from a repaired net outside the cone instead. Both nets are
# listed as repaired, so the pin move is covered, and only the cone cells
# behind the buffer break a rule
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set buffer ""
foreach inst [$feco_block getInsts] {
  set input  [$inst findITerm A]
  set output [$inst findITerm Y]
  if {![is_listed repair_cell [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]
      || $input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set source [[$input getNet] getName]
  if {![is_listed cone_net $source] || ![is_listed repair_net $source]} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_listed cone_cell [[$iterm getInst] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer ne ""} {
    break
  }
}
if {$buffer eq ""} {
  error "no listed repair buffer feeds cone cells from a cone net"
}

set outside ""
foreach net [$feco_block getNets] {
  set driver [net_driver $net]
  if {[is_listed repair_net [$net getName]] && ![is_listed cone_net [$net getName]] && ![is_clock_net $net]
      && $driver ne "" && ![is_listed repair_cell [$driver getName]] && ![is_listed cone_cell [$driver getName]]} {
    set outside $net
    break
  }
}
if {$outside eq ""} {
  error "no repaired net outside the cone"
}

set loads [[$buffer findITerm Y] getNet]
puts "Fault object: [$loads getName]"
puts "Moved [$buffer getName]/A from [[[$buffer findITerm A] getNet] getName] to [$outside getName]"
[$buffer findITerm A] connect $outside

#==============================================================================
# scan.tcl
# Replacement of every flop by its scan twin
#==============================================================================

source flow/common.tcl

read_corners
read_db $build/floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Swap DFFHQN for SDFH
#------------------------------------------------------------------------------

# scan_replace crashes on this kit, so each flop is rebuilt by hand with the
# same name and nets. SE and SI stay open until the chains are stitched
set swapped {}
set others  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin of [$master getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach term {D CLK QN} {
      set net [dict get $nets $term]
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    dict incr swapped [$twin getName]
  } elseif {[string match DFF* [$master getName]]} {
    lappend others [$inst getName]
  }
}

if {[llength $others]} {
  error "flops without a scan twin: [lrange $others 0 9]"
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

write_stage scan

set report [open $build/scan.rpt w]
puts $report "Flops replaced by scan flops\n"
set total 0
foreach master [lsort [dict keys $swapped]] {
  puts $report [format "%-24s %8d" $master [dict get $swapped $master]]
  incr total [dict get $swapped $master]
}
puts $report [format "%-24s %8d" total $total]
close $report
puts [exec cat $build/scan.rpt]

#==============================================================================
# pdn.tcl
# Power grid from M1 rails to M9 supply pins
#==============================================================================

source flow/common.tcl
source flow/report.tcl

read_corners
read_db $build/scan.odb

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]

#------------------------------------------------------------------------------
# Supplies
#------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Standard cell grid
#------------------------------------------------------------------------------

# The supply pins are the M9 straps, which run on to the north and south die
# edges, where the chip's grid continues them
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps keep out of the held bands: one pair in each of the four gaps
# west of the band centres, a quarter of the core apart
set m7_width   0.544
set m7_spacing 1.0
set m7_pair    [expr {2 * $m7_width + $m7_spacing}]
set m7_pitch   [expr {round($core_width / 4 / 0.064) * 0.064}]
set m7_offset  [expr {round(($core_width / 24 - $m7_pair / 2) / 0.064) * 0.064}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 2.0 -extend_to_boundary

# Cut pitches on M6 to M7 and M8 to M9 keep pdngen's via arrays within the
# deck's via spacing, which its default arrays break
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

#------------------------------------------------------------------------------
# SRAM grid
#------------------------------------------------------------------------------

# The core M5 straps run on across every SRAM, at least one pair over each,
# and drop onto its M4 supply rails. Straps of a grid of its own stop short
# in the middle SRAM of a stacked column, whose neighbours' halos cover it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x21 fakeram7_64x28} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

write_stage pdn

set report [open $build/pdn.rpt w]
puts $report [format "%-8s %-8s %10s" net layer shapes]
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr shapes([$net getName]) [[$box getTechLayer] getName]
      }
    }
  }
  dict for {layer count} $shapes($name) {
    puts $report [format "%-8s %-8s %10d" $name $layer $count]
  }
}
puts $report "\nSupply pins"
foreach name {VDD VSS} {
  set pins 0
  foreach bterm [[[ord::get_db_block] findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      incr pins [llength [$bpin getBoxes]]
    }
  }
  puts $report [format "%-8s %10d on M9" $name $pins]
}
close $report
puts [exec cat $build/pdn.rpt]

check_power_grid -net VDD
check_power_grid -net VSS
save_picture pdn

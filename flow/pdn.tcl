#==============================================================================
# pdn.tcl
# Power grid from M1 rails to M9 supply pins
#==============================================================================

source flow/common.tcl
source flow/report.tcl

read_corners
read_db $build/scan.odb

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

# M6 carries the current sideways under the held bands, where no M7 strap
# may come down, to the SRAMs and cells below them
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 1.792 -offset 0.513

# M7 pairs over the whole core, which pdngen cuts away inside the held
# bands' blockages
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 6.016 -offset 1.024

# M8 and M9 at their widest, since the feed reaches M9 only at the north
# and south strap ends
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -extend_to_boundary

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

# The core M5 straps run on across every SRAM and drop onto its M4 supply
# rails. Each 64x21 also gets dense M5 straps of its own up to the core M6,
# since its 2 mW comes through a few um2. The stacked 64x28 column keeps to
# the core straps, because a grid of its own loses its vias to the halos of
# the neighbours
define_pdn_grid -name sram_narrow -voltage_domains CORE -macro -cells {fakeram7_64x21} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram_narrow -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram_narrow -layers {M4 M5}
add_pdn_connect -grid sram_narrow -layers {M5 M6}

define_pdn_grid -name sram_wide -voltage_domains CORE -macro -cells {fakeram7_64x28} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram_wide -layers {M4 M5}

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

#==============================================================================
# feco_delta.tcl
# Synthesis of the functional ECO's added logic alone
#==============================================================================

yosys -import

set source  $::env(DELTA_SOURCE)
set netlist $::env(DELTA_NETLIST)
set libs    [file rootname $netlist]_lib
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------

# LVT at the slow corner, as the base maps its flops and most of its gates.
# The kit ships the views compressed, so they are unpacked into the build
file mkdir $libs
set liberty {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  set packed [glob $platform/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
  set plain  $libs/[file tail [file rootname $packed]]
  if {[file extension $packed] eq ".gz"} {
    exec gunzip -c $packed > $plain
  } else {
    file copy -force $packed $plain
  }
  lappend liberty $plain
}

# The base's barred cells, and every flop but DFFHQNx1, whose scan twin
# SDFHx1 is what the base's registers are
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}
set lib_args [concat {*}[lmap file $liberty {list -liberty $file}]]
foreach file $liberty {
  read_liberty -lib $file
}

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

read_verilog -sv $source
synth -top eq_quality_delta -flatten
renames -wire
opt -purge

dfflibmap -liberty [lsearch -inline $liberty *SEQ*] {*}$dont_use
opt
abc {*}$lib_args {*}$dont_use -D 943
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

check -assert -mapped
tee -o [file rootname $netlist].stat stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $netlist

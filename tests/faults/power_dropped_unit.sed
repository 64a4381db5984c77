#==============================================================================
# power_dropped_unit.sed
# Fault: trace without the FIR butterfly's cell pins
#==============================================================================

/^ *\$scope module fir\//,/^ *\$upscope/{
  /\$var /d
}

#==============================================================================
# formal_live_bit.sed
# Fault: each mutant proof moved onto a bit that matters
#==============================================================================

s/-port A -portbit 4$/-port A -portbit 10/
s/-port A -portbit 17$/-port A -portbit 31/

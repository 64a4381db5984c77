#==============================================================================
# rotator_pair_rounding.sed
# Fault: subtracting sums rounded with 129 instead of 128
#==============================================================================

s/19'(128 - offset(COSINE_PLUS, COSINE_MINUS) + offset(SINE_PLUS, SINE_MINUS))/19'(129 - offset(COSINE_PLUS, COSINE_MINUS) + offset(SINE_PLUS, SINE_MINUS))/

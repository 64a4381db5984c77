#==============================================================================
# scan_enable_slow_edge.sdc
# Fault: a weak driver on scan_en
#==============================================================================

# Read after a level's scan-enable constraints. An INVx1 in place of the
# BUFx2 slows the edge on the port's net to about 100 ps at SS, between the
# ECO revision's 80 ps and the base's 110 ps, so only a check that holds the
# scan_en nets to 80 ps fails on it. An input transition would not serve,
# since the driving cell sets the port's edge

set_driving_cell -lib_cell INVx1_ASAP7_75t_L -pin Y [get_ports scan_en]

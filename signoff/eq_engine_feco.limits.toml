# Polkadot-EQ engine: the specification's sign-off limits for the functional ECO revision
# The bars are those of the base revision. The revision's frozen base, its
# own changes and their share are set by its configuration

kind = "block"
kit = "asap7"
cells = 104000                   # a ceiling at twice the planned 52,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0                # static drop on each rail

[routing]
top_layer = "M7"                 # signal and clock nets on M1 to M7
top_supply_layer = "M9"          # M8 and M9 carry power

[timing]
max_slew_ns = 0.110

# DSP clock: scan shift first, since the first matching entry binds
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0

[[timing.clock]]
name = "*"
period_ns = 0.943
uncertainty_ns = [0.005, 0.028]  # hold, setup

# Sample stream from CD compensation, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.380]

# Symbol stream to the demapper, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.425]

# Every port in scan shift: 40% of the 4 ns test clock outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6.0

# Outline twice as wide as tall
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02

# Outline fixed at RTL freeze: 239.760 um x 119.880 um from the synthesized
# area at 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 28740.0
max = 28745.0

# 1.06 GBd per polarization: one symbol out per data beat in, at the signed-off period
[[goal]]
figure = "throughput_gbaud"
value = "bench_symbols_per_beat / period_ns"
min = 1.06

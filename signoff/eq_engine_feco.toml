# ==============================================================================
# eq_engine_feco.toml : sign-off configuration of the functional ECO
# ==============================================================================

include = "signoff/eq_engine_feco.limits.toml"
design  = "eco/design.json"
patience = 4

# The ECO netlist is proved equal to the patched RTL's synthesized netlist,
# since the function changes
[files]
synth = "build/eq_engine_feco/synth.v"
odb   = "build/eq_engine_feco/final.odb"
gds   = "build/eq_engine_feco/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Scan ports in the functional mode
# ------------------------------------------------------------------------------

# The specification budgets the scan ports only in shift. In func they carry
# the budgets of their edge's stream, since they sit beside those pins.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.380]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.425]

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

# The ECO runs on the routed base. Clock tree, pins and their order and the
# outline stay as they are, and M8 and M9 carry the frozen power straps. The
# logic changes with the function. The new registers join existing leaf
# nets, which are the clock tree's only exceptions
[frozen]
start  = "build/eq_engine/final.odb"
keep   = ["clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
except = [
  "select/quality_sum*", "select/quality_count*", "select/best_sum*", "window/center_count*",
  "window/valid_delay[16]*", "window/valid_delay[17]*", "window/valid_delay[18]*", "window/valid_delay[19]*",
  "window/valid_delay[20]*", "window/valid_delay[21]*", "window/valid_delay[22]*", "window/valid_delay[23]*",
  "window/valid_delay[24]*", "window/valid_delay[25]*", "window/valid_delay[26]*", "window/valid_delay[27]*",
  "window/valid_delay[28]*", "window/valid_delay[29]*", "window/valid_delay[30]*", "window/valid_delay[31]*",
  "window/valid_delay[32]*", "window/valid_delay[33]*",
]
reason = "the functional ECO adds the quality registers, the window count (center_count) and the longer valid delay on leaf nets of the frozen clock tree, and adds, resizes and moves logic cells on the routed base with its pins, outline and power grid"

# At most 3% of the base's instances may move. The base's count is the ECO's
# placed cells less those added, plus those removed
[[goal]]
figure = "moved_share"
value  = "cells_moved / (placed_cells - cells_added + cells_removed)"
max    = 0.03

# The base's power goal holds for the functional ECO too
[[goal]]
figure = "power_mw"
max    = 149.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x21"
model = ["macros/fakeram7_64x21.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis; scan_en is held low in the functional comparison"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Scan shift only shifts the chains and is not searched for crossings, so the
# reset's entry holds in the functional mode alone
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous and enters through the two-flop reset synchronizer"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The chip's grid reaches the engine only through the M9 straps that run on
# across its north and south edges, so each rail is fed at those strap ends
# and nowhere inside. The points below are printed by
# scripts/power_sources.tcl from the power grid database
[power]
mode     = "func"
workload = "test=workload"
sources.VDD = [
  ["M9",   7.160, 1.000], ["M9",   7.160, 118.880],
  ["M9",  13.160, 1.000], ["M9",  13.160, 118.880],
  ["M9",  19.160, 1.000], ["M9",  19.160, 118.880],
  ["M9",  25.160, 1.000], ["M9",  25.160, 118.880],
  ["M9",  31.160, 1.000], ["M9",  31.160, 118.880],
  ["M9",  37.160, 1.000], ["M9",  37.160, 118.880],
  ["M9",  43.160, 1.000], ["M9",  43.160, 118.880],
  ["M9",  49.160, 1.000], ["M9",  49.160, 118.880],
  ["M9",  55.160, 1.000], ["M9",  55.160, 118.880],
  ["M9",  61.160, 1.000], ["M9",  61.160, 118.880],
  ["M9",  67.160, 1.000], ["M9",  67.160, 118.880],
  ["M9",  73.160, 1.000], ["M9",  73.160, 118.880],
  ["M9",  79.160, 1.000], ["M9",  79.160, 118.880],
  ["M9",  85.160, 1.000], ["M9",  85.160, 118.880],
  ["M9",  91.160, 1.000], ["M9",  91.160, 118.880],
  ["M9",  97.160, 1.000], ["M9",  97.160, 118.880],
  ["M9", 103.160, 1.000], ["M9", 103.160, 118.880],
  ["M9", 109.160, 1.000], ["M9", 109.160, 118.880],
  ["M9", 115.160, 1.000], ["M9", 115.160, 118.880],
  ["M9", 121.160, 1.000], ["M9", 121.160, 118.880],
  ["M9", 127.160, 1.000], ["M9", 127.160, 118.880],
  ["M9", 133.160, 1.000], ["M9", 133.160, 118.880],
  ["M9", 139.160, 1.000], ["M9", 139.160, 118.880],
  ["M9", 145.160, 1.000], ["M9", 145.160, 118.880],
  ["M9", 151.160, 1.000], ["M9", 151.160, 118.880],
  ["M9", 157.160, 1.000], ["M9", 157.160, 118.880],
  ["M9", 163.160, 1.000], ["M9", 163.160, 118.880],
  ["M9", 169.160, 1.000], ["M9", 169.160, 118.880],
  ["M9", 175.160, 1.000], ["M9", 175.160, 118.880],
  ["M9", 181.160, 1.000], ["M9", 181.160, 118.880],
  ["M9", 187.160, 1.000], ["M9", 187.160, 118.880],
  ["M9", 193.160, 1.000], ["M9", 193.160, 118.880],
  ["M9", 199.160, 1.000], ["M9", 199.160, 118.880],
  ["M9", 205.160, 1.000], ["M9", 205.160, 118.880],
  ["M9", 211.160, 1.000], ["M9", 211.160, 118.880],
  ["M9", 217.160, 1.000], ["M9", 217.160, 118.880],
  ["M9", 223.160, 1.000], ["M9", 223.160, 118.880],
  ["M9", 229.160, 1.000], ["M9", 229.160, 118.880],
  ["M9", 235.160, 1.000], ["M9", 235.160, 118.880],
]
sources.VSS = [
  ["M9",   4.160, 1.000], ["M9",   4.160, 118.880],
  ["M9",  10.160, 1.000], ["M9",  10.160, 118.880],
  ["M9",  16.160, 1.000], ["M9",  16.160, 118.880],
  ["M9",  22.160, 1.000], ["M9",  22.160, 118.880],
  ["M9",  28.160, 1.000], ["M9",  28.160, 118.880],
  ["M9",  34.160, 1.000], ["M9",  34.160, 118.880],
  ["M9",  40.160, 1.000], ["M9",  40.160, 118.880],
  ["M9",  46.160, 1.000], ["M9",  46.160, 118.880],
  ["M9",  52.160, 1.000], ["M9",  52.160, 118.880],
  ["M9",  58.160, 1.000], ["M9",  58.160, 118.880],
  ["M9",  64.160, 1.000], ["M9",  64.160, 118.880],
  ["M9",  70.160, 1.000], ["M9",  70.160, 118.880],
  ["M9",  76.160, 1.000], ["M9",  76.160, 118.880],
  ["M9",  82.160, 1.000], ["M9",  82.160, 118.880],
  ["M9",  88.160, 1.000], ["M9",  88.160, 118.880],
  ["M9",  94.160, 1.000], ["M9",  94.160, 118.880],
  ["M9", 100.160, 1.000], ["M9", 100.160, 118.880],
  ["M9", 106.160, 1.000], ["M9", 106.160, 118.880],
  ["M9", 112.160, 1.000], ["M9", 112.160, 118.880],
  ["M9", 118.160, 1.000], ["M9", 118.160, 118.880],
  ["M9", 124.160, 1.000], ["M9", 124.160, 118.880],
  ["M9", 130.160, 1.000], ["M9", 130.160, 118.880],
  ["M9", 136.160, 1.000], ["M9", 136.160, 118.880],
  ["M9", 142.160, 1.000], ["M9", 142.160, 118.880],
  ["M9", 148.160, 1.000], ["M9", 148.160, 118.880],
  ["M9", 154.160, 1.000], ["M9", 154.160, 118.880],
  ["M9", 160.160, 1.000], ["M9", 160.160, 118.880],
  ["M9", 166.160, 1.000], ["M9", 166.160, 118.880],
  ["M9", 172.160, 1.000], ["M9", 172.160, 118.880],
  ["M9", 178.160, 1.000], ["M9", 178.160, 118.880],
  ["M9", 184.160, 1.000], ["M9", 184.160, 118.880],
  ["M9", 190.160, 1.000], ["M9", 190.160, 118.880],
  ["M9", 196.160, 1.000], ["M9", 196.160, 118.880],
  ["M9", 202.160, 1.000], ["M9", 202.160, 118.880],
  ["M9", 208.160, 1.000], ["M9", 208.160, 118.880],
  ["M9", 214.160, 1.000], ["M9", 214.160, 118.880],
  ["M9", 220.160, 1.000], ["M9", 220.160, 118.880],
  ["M9", 226.160, 1.000], ["M9", 226.160, 118.880],
  ["M9", 232.160, 1.000], ["M9", 232.160, 118.880],
]

[power.macro_mw]
fakeram7_64x21 = 2.0
fakeram7_64x28 = 2.0

# ------------------------------------------------------------------------------
# Committed hand-off views
# ------------------------------------------------------------------------------

# make views-feco writes them from the functional ECO's database
[[rebuilt]]
committed = "views/eq_engine_feco/eq_engine_feco.lef"
built     = "build/eq_engine_feco/views/eq_engine_feco.lef"

[[rebuilt]]
committed = "views/eq_engine_feco/eq_engine_feco_*.lib"
built     = "build/eq_engine_feco/views/eq_engine_feco_*.lib"

[[rebuilt]]
committed = "views/eq_engine_feco/eq_engine_feco_*.sdc"
built     = "build/eq_engine_feco/views/eq_engine_feco_*.sdc"

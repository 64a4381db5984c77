# ==============================================================================
# eq_engine.toml : sign-off configuration of the base revision
# ==============================================================================

include = "signoff/eq_engine.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/eq_engine/synth.v"
odb   = "build/eq_engine/final.odb"
gds   = "build/eq_engine/final.gds"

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

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous and enters through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in scan shift the synchronizer flops are chain stages, and rst_n reaches them through the scan mux"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"

[power.macro_mw]
fakeram7_64x21 = 2.0
fakeram7_64x28 = 2.0

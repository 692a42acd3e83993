# ============================================================================
# slice.toml : sign-off configuration of the slice partition
# ============================================================================

include = "signoff/slice.limits.toml"
design  = "designs/slice.json"

# The slice is signed off on the ECO stage's database, which repairs the
# last violations of the routed one. The ECO reads sign-off's parasitics of
# the routed database, from a run of this file with stage = "final".
[vars]
stage = "eco"

[files]
synth = "build/slice/synth.v"
odb   = "build/slice/$stage.odb"
gds   = "build/slice/$stage.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The slice is tested where it stands, in the top level's bench, whose line
# buffers need their model.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slice/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after synthesis and are stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every slice port is registered at both ends, and the starting split gives
# half the core period to each side. Scan ports keep the top level's 30%.
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name       = ["*"]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

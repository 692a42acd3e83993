# ============================================================================
# slice_eco.toml : sign-off configuration of the slice, ECO revision
# ============================================================================

include = "signoff/slice.limits.toml"
design  = "designs/slice.json"

# Each ECO round's extraction run names its round (-D round=rev1).
[vars]
round = "rev"

# equiv and rtl compare the ECO netlist with the frozen synthesis netlist
# and the frozen RTL.
[files]
synth = "build/slice/synth.v"
odb   = "build/slice/$round.odb"
gds   = "build/slice/$round.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
[frozen]
start = "build/slice/eco.odb"
keep  = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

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
# Power
# ----------------------------------------------------------------------------
# The workload runs at the ECO period, which the bench takes as a plusarg.
[power]
workload = "test=workload +period_ns=0.8418"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/slice/eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slice/eco_shift.sdc"]

# ----------------------------------------------------------------------------
# ECO period
# ----------------------------------------------------------------------------
# The locked clock entry binds core_clk and allows the base period as the
# longest, and a later entry for the same clock and mode does not bind. The
# goal holds the ECO period instead.
[[goal]]
figure = "period_core_clk_ns"
max    = 0.8418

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
# The starting split of half the period on each side stands until the ECO
# runs give the split of the specification, section 16.2.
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

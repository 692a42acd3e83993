# ============================================================================
# salerno_vse.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/salerno_vse.limits.toml"
design  = "design.json"

[files]
synth = "build/salerno_vse/synth.v"
odb   = "build/salerno_vse/final.odb"
gds   = "build/salerno_vse/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "slice"
lef  = "build/slice/slice.lef"
gds  = "build/slice/final.gds"
lib  = { slow = "build/slice/slice_slow.lib", typical = "build/slice/slice_typical.lib", fast = "build/slice/slice_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/salerno_vse/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/salerno_vse/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after synthesis and are stitched after placement"

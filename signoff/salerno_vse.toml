# ============================================================================
# salerno_vse.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/salerno_vse.limits.toml"
design  = "design.json"

# The top's layout holds the four slices' GDS beside its own 35,000 cells,
# so every tool's time-out is tripled.
patience = 3

# The top is signed off on the ECO stage's database, as the slice is. The
# ECO reads sign-off's parasitics of the routed database, from a run of this
# file with stage = "final".
[vars]
stage = "eco"

[files]
synth = "build/salerno_vse/synth.v"
odb   = "build/salerno_vse/$stage.odb"
gds   = "build/salerno_vse/$stage.gds"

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
gds  = "build/slice/eco.gds"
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
hold   = { scan_en = 0, "u_slice*/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after synthesis and are stitched after placement, and the chains reach the slices' scan inputs only then"

# ----------------------------------------------------------------------------
# Crossings between core_clk and olink_clk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.ocfg_req", "u_ilv.ocfg_ack"]
reason = "toggle handshake of the output-side register set; each side changes its toggle only after it has seen the other's"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.ocfg_set"]
reason = "the offered set is held stable from the request toggle until the acknowledge returns, a core reset included, and is loaded only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ilv.u_fifo.g_write_sync[*].u_sync.data_in", "u_ilv.u_fifo.g_read_sync[*].u_sync.data_in"]
reason = "Gray-coded write and read pointers of the output FIFO, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ilv.u_fifo.flush_request", "u_ilv.u_fifo.flush_ack"]
reason = "level handshake of the FIFO flush after a reset of either side"

[[crossing]]
scheme = "qualified"
from   = ["u_ilv.u_fifo.entry"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and written again only once the synchronized read pointer has passed it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.core_hold_n"]
reason = "stretched core reset into the output-link domain"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "olink_rst_n"]
reason = "reset pins, asserted asynchronously, into the two-stage reset synchronizers of their own domains"

[[crossing]]
scheme = "reset"
from   = ["u_reset.olink_cross_n"]
reason = "output-link reset into the core domain through a reset synchronizer of its own"

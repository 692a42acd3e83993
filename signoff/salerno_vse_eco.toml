# ============================================================================
# salerno_vse_eco.toml : sign-off configuration of the top level, ECO revision
# ============================================================================

include = "signoff/salerno_vse.limits.toml"
design  = "design.json"

# The top's layout holds the four slices' GDS beside its own 35,000 cells,
# so every tool's time-out is tripled.
patience = 3

# Each ECO round's extraction run names its round (-D round=rev1).
[vars]
round = "rev"

# equiv and rtl compare the ECO netlist with the frozen synthesis netlist
# and the frozen RTL.
[files]
synth = "build/salerno_vse/synth.v"
odb   = "build/salerno_vse/$round.odb"
gds   = "build/salerno_vse/$round.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
[frozen]
start = "build/salerno_vse/eco.odb"
keep  = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The slice's views are written from its revision database, and its drc and lvs
# are those of its own ECO run.
[[macro]]
name   = "slice"
lef    = "build/slice/rev_slice.lef"
gds    = "build/slice/rev.gds"
lib    = { slow = "build/slice/rev_slice_slow.lib", typical = "build/slice/rev_slice_typical.lib", fast = "build/slice/rev_slice_fast.lib" }
report = "build/signoff/slice_eco/report.json"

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
sdc  = ["constraints/salerno_vse/eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/salerno_vse/eco_shift.sdc"]

# ----------------------------------------------------------------------------
# ECO periods
# ----------------------------------------------------------------------------
# The locked clock entries bind both clocks and allow the base periods as
# the longest, and a later entry for the same clock and mode does not bind.
# The goals hold the ECO periods instead.
[[goal]]
figure = "period_core_clk_ns"
max    = 0.8418

[[goal]]
figure = "period_olink_clk_ns"
max    = 3.367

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

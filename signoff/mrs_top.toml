# =============================================================================
# mrs_top.toml : top-level sign-off configuration
# =============================================================================

include = "signoff/mrs_top.limits.toml"
design  = "design.json"

[files]
synth = "build/mrs_top/synth.v"
odb   = "build/mrs_top/final.odb"
gds   = "build/mrs_top/final.gds"

# Modes, one SDC read with SIGNOFF_MODE set
[[mode]]
name = "func"
sdc  = ["constraints/mrs_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrs_top.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "mrs_rank"
lef  = "build/mrs_rank/views/mrs_rank.lef"
gds  = "build/mrs_rank/final.gds"
lib  = { slow = "build/mrs_rank/views/mrs_rank_slow.lib", fast = "build/mrs_rank/views/mrs_rank_fast.lib", typical = "build/mrs_rank/views/mrs_rank_typical.lib" }

# Chain ports outside shift: ring chains at the ring's half period, the
# others at half the core or read clock period. In shift every port is
# timed on scan_clk.
[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]", "scan_in[15]", "scan_out[15]", "scan_in[23]", "scan_out[23]",
             "scan_in[31]", "scan_out[31]", "scan_in[39]", "scan_out[39]"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan cells and the top's own chains are added after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flip-flops become scan cells and are stitched into chains 0 to 7 after placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rd_rst0_n", "rd_rst1_n", "rd_rst2_n", "rd_rst3_n"]
modes  = ["func"]
reason = "asynchronous read-clock resets, passed by wire and buffers to each partition's own synchronizer"

# =============================================================================
# mrs_rank.toml : partition sign-off configuration
# =============================================================================

include = "signoff/mrs_rank.limits.toml"
design  = "designs/mrs_rank.json"

[files]
synth = "build/mrs_rank/synth.v"
odb   = "build/mrs_rank/final.odb"
gds   = "build/mrs_rank/final.gds"

# Modes, one SDC read with SIGNOFF_MODE set
[[mode]]
name = "func"
sdc  = ["constraints/mrs_rank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrs_rank.sdc"]

# Port budgets: half the period on each side of the top interface, the
# top's DFI budget plus 50 ps for its east strip, and the ring's half period
[[timing.port]]
name      = ["cmd_*", "wdata*", "core_rst_n", "wbuf_credit", "rdata*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# DFI read data from the rd_clk edge at the pin: the top has no register
# on the read clock and counts the same inputs from its rd_clk port
[[timing.port]]
name      = ["dfi_rddata_valid", "dfi_rddata[*"]
modes     = ["func"]
input_ns  = [0.035, 0.68]
against   = "pin"

[[timing.port]]
name      = ["dfi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["ring_*", "scan_in[7]", "scan_out[7]"]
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

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan cells and chains are added after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan cells and are stitched into eight chains after placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rd_rst_n"]
modes  = ["func"]
reason = "asynchronous read-clock reset port, released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_read.u_fifo.write_gray*", "u_read.u_fifo.read_gray*", "u_read.u_fifo.write_binary*", "u_read.u_fifo.read_binary*"]
reason = "Gray pointers of the read dual-clock FIFO, whose top bit synthesis shares with the binary count"

[[crossing]]
scheme = "synchroniser"
from   = ["u_read.u_fifo.write_reset_state*", "u_read.u_fifo.read_reset_state*"]
reason = "reset of each FIFO side, seen by the other side so that pointers clear only when both are in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_read.u_recovery.flush_request*", "u_read.u_capture.flush_acknowledge*"]
reason = "four-phase flush request and acknowledge of read recovery"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.commit_request*", "u_param_commit.commit_acknowledge*", "ring_reset_n*"]
reason = "four-phase parameter commit and the ring reset that masks it"

[[crossing]]
scheme = "qualified"
from   = ["u_read.u_fifo.storage*"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.registers*"]
reason = "staged parameters, stable while the synchronized commit request is high"

# Fixed DFI bits and partition frame bits that the interface leaves unused
[[allow]]
what   = "constant_output"
names  = ["dfi_ca_p0[11]", "dfi_ca_p0[12]", "dfi_ca_p0[13]", "dfi_cs_n_p1"]
reason = "the second chip select is never asserted and CA bits 13:11 of the first phase are zero in every command the partition issues (interface specification, DFI command port)"

[[allow]]
what   = "unread_input"
names  = ["cmd_frame[26]", "cmd_frame[27]", "cmd_frame[28]", "cmd_frame[37]", "cmd_frame[38]", "cmd_frame[39]"]
reason = "column bits C2:C0 are ignored for BL16 and bits 39:37 of the partition frame are zero (interface specification, Table 4)"

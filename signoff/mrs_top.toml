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

# Scheduled clock offsets (constraints/mrs_top.offsets.tsv lists each sink).
# In these names * serves as the wildcard, and each register's name runs on
# from its bus bit: 'u_command?.frame*' and a bracket class matched no
# register in the clocks check, while 'u_command*.frame[*' matches the
# frame bits alone and not u_command*.frame_valid
[[timing.offset]]
name   = ["u_command*.frame[*", "u_write_steer*.rank_wdata[*", "u_loopback.west_stage[*"]
reason = "host and loopback input registers, clocked about 45 to 56 ps early at FF (90 to 100 ps at SS) from a tree of their own, so that the inputs' 0 ps minimum delay, counted from the mean arrival without common-path credit, meets hold without delay cells (block specification, section 10.5)"

[[timing.offset]]
name   = ["u_loopback.loopback_out[*", "u_command*.partition_frame[*"]
reason = "the stage after the host and loopback input registers through buffers and inverters alone, on the same early tree, since clocked with the mean it missed hold from the early stage by up to 35 ps while its own outputs had 67 to 119 ps of hold to spare (block specification, section 10.5)"

[[timing.offset]]
name   = ["scan_lockup_host_*"]
reason = "lock-up latch after the last host or loopback input register of its chain, clocked from that register's leaf on the early host tree so that in shift it holds the register's bit for half a period ahead of the next, later-clocked scan cell"

[[timing.offset]]
name   = ["u_read_fifo*.u_slice*.u_macro"]
reason = "read-FIFO SRAMs, clocked about 34 to 51 ps early at FF (82 to 105 ps at SS) from a tree of their own, for their 50 ps input hold at every corner, which also leaves their read data more of the cycle across the merge (block specification, section 10.5)"

# Scan cells and the top's own chains are added after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flip-flops become scan cells and are stitched into chains 0 to 7 after placement, and the chains are ordered again by clock leaf, with lock-up latches, once the clock trees are built"

# Lock-up latches of the top's chains
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches of the top's chains, one wherever a chain leaves the early host tree or passes from one clock tree to another; each is open while its clock is low, takes the leaf clock of the scan cell that launches into it and drives only the next scan input, which scan_en deselects in func"

# Reserved host frame bits
[[allow]]
what   = "unread_input"
names  = ["host0_cmd_frame[38]", "host0_cmd_frame[39]", "host0_cmd_frame[40]", "host0_cmd_frame[41]", "host0_cmd_frame[42]", "host0_cmd_frame[43]", "host0_cmd_frame[44]", "host0_cmd_frame[45]", "host0_cmd_frame[46]", "host0_cmd_frame[47]", "host1_cmd_frame[38]", "host1_cmd_frame[39]", "host1_cmd_frame[40]", "host1_cmd_frame[41]", "host1_cmd_frame[42]", "host1_cmd_frame[43]", "host1_cmd_frame[44]", "host1_cmd_frame[45]", "host1_cmd_frame[46]", "host1_cmd_frame[47]"]
reason = "bits 47:38 of the host command frame are reserved and ignored (interface specification, Table 3)"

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

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_rank*.scan_in"]
modes  = ["func"]
reason = "chain inputs carry data only in shift, where scan_clk times them end to end; in func scan_en deselects every scan input that they reach (make top-scan-select), and each keeps a func budget on its chain's clock so that the partition pin stays a constrained endpoint"

# The partitions' ports on their functional clocks. Each partition muxes
# its clocks inside, so its timing view relates every port to its scan_clk
# pin as well as to its functional clock pin, and the check takes the
# partition's side as a domain of its own. In func, scan_mode holds every
# partition mux on the functional clock, and the top's SDC times these
# ports as paths on one clock through the view's arcs.
[[crossing]]
scheme = "other"
from   = ["u_command*.partition_frame", "u_command*.rank_cmd_valid", "u_write_steer*.rank_wdata",
          "u_write_steer*.rank_wdata_valid", "rank_core_rst_n", "rank_ring_rst_n", "u_ring.packet_open",
          "u_ring.node_out_data"]
modes  = ["func"]
reason = "top registers on core_clk or ring_clk into partition ports captured on the same clock through the partition's clock mux, which scan_mode holds on that clock in func; timed as one-clock paths by the top's SDC"

[[crossing]]
scheme = "other"
from   = ["u_rank*.cmd_credit", "u_rank*.wbuf_credit", "u_rank*.rdata", "u_rank*.rdata_valid",
          "u_rank*.rdata_error", "u_rank3.ring_out_data", "u_rank3.ring_out_valid"]
modes  = ["func"]
reason = "partition outputs launched on core_clk or ring_clk through the partition's clock mux, which scan_mode holds on that clock in func, into top registers on the same clock; timed as one-clock paths by the top's SDC"

// =============================================================================
// mrs_top.sv : Lukmanier-MRS top level
// =============================================================================

module mrs_top (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rd_clk0,
  input  logic         rd_rst0_n,
  input  logic         rd_clk1,
  input  logic         rd_rst1_n,
  input  logic         rd_clk2,
  input  logic         rd_rst2_n,
  input  logic         rd_clk3,
  input  logic         rd_rst3_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_clk,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  // Host subchannel 0
  input  logic         host0_cmd_valid,
  output logic         host0_cmd_ready,
  input  logic [47:0]  host0_cmd_frame,
  input  logic         host0_wdata_valid,
  input  logic [319:0] host0_wdata,
  output logic         host0_rdata_valid,
  output logic         host0_rdata_error,
  output logic [319:0] host0_rdata,

  // Host subchannel 1
  input  logic         host1_cmd_valid,
  output logic         host1_cmd_ready,
  input  logic [47:0]  host1_cmd_frame,
  input  logic         host1_wdata_valid,
  input  logic [319:0] host1_wdata,
  output logic         host1_rdata_valid,
  output logic         host1_rdata_error,
  output logic [319:0] host1_rdata,

  // DFI of partition 0
  output logic         dfi0_cs_n_p0,
  output logic         dfi0_cs_n_p1,
  output logic [13:0]  dfi0_ca_p0,
  output logic [13:0]  dfi0_ca_p1,
  output logic         dfi0_rddata_en,
  output logic         dfi0_wrdata_en,
  output logic [159:0] dfi0_wrdata,
  input  logic         dfi0_rddata_valid,
  input  logic [159:0] dfi0_rddata,

  // DFI of partition 1
  output logic         dfi1_cs_n_p0,
  output logic         dfi1_cs_n_p1,
  output logic [13:0]  dfi1_ca_p0,
  output logic [13:0]  dfi1_ca_p1,
  output logic         dfi1_rddata_en,
  output logic         dfi1_wrdata_en,
  output logic [159:0] dfi1_wrdata,
  input  logic         dfi1_rddata_valid,
  input  logic [159:0] dfi1_rddata,

  // DFI of partition 2
  output logic         dfi2_cs_n_p0,
  output logic         dfi2_cs_n_p1,
  output logic [13:0]  dfi2_ca_p0,
  output logic [13:0]  dfi2_ca_p1,
  output logic         dfi2_rddata_en,
  output logic         dfi2_wrdata_en,
  output logic [159:0] dfi2_wrdata,
  input  logic         dfi2_rddata_valid,
  input  logic [159:0] dfi2_rddata,

  // DFI of partition 3
  output logic         dfi3_cs_n_p0,
  output logic         dfi3_cs_n_p1,
  output logic [13:0]  dfi3_ca_p0,
  output logic [13:0]  dfi3_ca_p1,
  output logic         dfi3_rddata_en,
  output logic         dfi3_wrdata_en,
  output logic [159:0] dfi3_wrdata,
  input  logic         dfi3_rddata_valid,
  input  logic [159:0] dfi3_rddata,

  // Loopback
  input  logic [255:0] loopback_in,
  output logic [255:0] loopback_out,

  // Ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  // Must match the default of mrs_rank, which is instantiated without override
  localparam int QUEUE_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Clock roots
  // ---------------------------------------------------------------------------

  // Only the top's own registers see these muxes. The partitions take the
  // port clocks and mux them behind their own boundary.
  logic core_clock;
  logic ring_clock;

  mrs_clock_mux u_core_clock_mux (
    .func_clock (core_clk),
    .scan_clock (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (core_clock)
  );

  mrs_clock_mux u_ring_clock_mux (
    .func_clock (ring_clk),
    .scan_clock (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (ring_clock)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n_sync;
  logic ring_reset_n_sync;
  logic core_reset;
  logic ring_reset;
  logic rank_core_rst_n;
  logic rank_ring_rst_n;

  mrs_reset_sync u_core_reset_sync (
    .clock       (core_clock),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n_sync)
  );

  mrs_reset_sync u_ring_reset_sync (
    .clock       (ring_clock),
    .reset_n_in  (ring_rst_n),
    .reset_n_out (ring_reset_n_sync)
  );

  assign core_reset = !core_reset_n_sync;
  assign ring_reset = !ring_reset_n_sync;

  // One more stage toward the partitions, which register it once again
  always_ff @(posedge core_clock) begin
    rank_core_rst_n <= core_reset_n_sync;
  end

  always_ff @(posedge ring_clock) begin
    rank_ring_rst_n <= ring_reset_n_sync;
  end

  // ---------------------------------------------------------------------------
  // Partition interface
  // ---------------------------------------------------------------------------

  logic [3:0]   rank_cmd_valid;
  logic [39:0]  rank_cmd_frame [2];
  logic [3:0]   rank_cmd_credit;
  logic [3:0]   rank_wbuf_credit;
  logic [3:0]   rank_wdata_valid;
  logic [319:0] rank_wdata [2];
  logic [3:0]   rank_rdata_valid;
  logic [3:0]   rank_rdata_error;
  logic [159:0] rank_rdata [4];
  logic [4:0]   ring_valid;
  logic [7:0]   ring_data [5];

  // ---------------------------------------------------------------------------
  // Read FIFOs and merge links
  // ---------------------------------------------------------------------------

  logic [3:0]   read_enable;
  logic [1:0]   read_row;
  logic [3:0]   burst_ready;
  logic [3:0]   read_error;
  logic [319:0] read_data [4];
  logic [1:0]   read_push;
  logic [1:0]   write_push;
  logic [1:0]   push_rank;
  logic [3:0]   slot_return;

  // ---------------------------------------------------------------------------
  // Host subchannel 0
  // ---------------------------------------------------------------------------

  mrs_top_command #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_command0 (
    .core_clk         (core_clock),
    .core_reset       (core_reset),
    .host_cmd_valid   (host0_cmd_valid),
    .host_cmd_ready   (host0_cmd_ready),
    .host_cmd_frame   (host0_cmd_frame[37:0]),
    .rank_cmd_credit  (rank_cmd_credit[1:0]),
    .rank_wbuf_credit (rank_wbuf_credit[1:0]),
    .slot_return      (slot_return[1:0]),
    .rank_cmd_valid   (rank_cmd_valid[1:0]),
    .rank_cmd_frame   (rank_cmd_frame[0]),
    .read_push        (read_push[0]),
    .write_push       (write_push[0]),
    .push_rank        (push_rank[0])
  );

  mrs_top_write_steer u_write_steer0 (
    .core_clk         (core_clock),
    .core_reset       (core_reset),
    .host_wdata_valid (host0_wdata_valid),
    .host_wdata       (host0_wdata),
    .write_push       (write_push[0]),
    .push_rank        (push_rank[0]),
    .rank_wdata_valid (rank_wdata_valid[1:0]),
    .rank_wdata       (rank_wdata[0])
  );

  mrs_top_merge u_merge0 (
    .core_clk         (core_clock),
    .core_reset       (core_reset),
    .read_push        (read_push[0]),
    .push_rank        (push_rank[0]),
    .burst_ready      (burst_ready[1:0]),
    .read_error       (read_error[1:0]),
    .read_data0       (read_data[0]),
    .read_data1       (read_data[1]),
    .read_enable      (read_enable[1:0]),
    .read_row         (read_row[0]),
    .slot_return      (slot_return[1:0]),
    .host_rdata_valid (host0_rdata_valid),
    .host_rdata_error (host0_rdata_error),
    .host_rdata       (host0_rdata)
  );

  // ---------------------------------------------------------------------------
  // Host subchannel 1
  // ---------------------------------------------------------------------------

  mrs_top_command #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_command1 (
    .core_clk         (core_clock),
    .core_reset       (core_reset),
    .host_cmd_valid   (host1_cmd_valid),
    .host_cmd_ready   (host1_cmd_ready),
    .host_cmd_frame   (host1_cmd_frame[37:0]),
    .rank_cmd_credit  (rank_cmd_credit[3:2]),
    .rank_wbuf_credit (rank_wbuf_credit[3:2]),
    .slot_return      (slot_return[3:2]),
    .rank_cmd_valid   (rank_cmd_valid[3:2]),
    .rank_cmd_frame   (rank_cmd_frame[1]),
    .read_push        (read_push[1]),
    .write_push       (write_push[1]),
    .push_rank        (push_rank[1])
  );

  mrs_top_write_steer u_write_steer1 (
    .core_clk         (core_clock),
    .core_reset       (core_reset),
    .host_wdata_valid (host1_wdata_valid),
    .host_wdata       (host1_wdata),
    .write_push       (write_push[1]),
    .push_rank        (push_rank[1]),
    .rank_wdata_valid (rank_wdata_valid[3:2]),
    .rank_wdata       (rank_wdata[1])
  );

  mrs_top_merge u_merge1 (
    .core_clk         (core_clock),
    .core_reset       (core_reset),
    .read_push        (read_push[1]),
    .push_rank        (push_rank[1]),
    .burst_ready      (burst_ready[3:2]),
    .read_error       (read_error[3:2]),
    .read_data0       (read_data[2]),
    .read_data1       (read_data[3]),
    .read_enable      (read_enable[3:2]),
    .read_row         (read_row[1]),
    .slot_return      (slot_return[3:2]),
    .host_rdata_valid (host1_rdata_valid),
    .host_rdata_error (host1_rdata_error),
    .host_rdata       (host1_rdata)
  );

  // ---------------------------------------------------------------------------
  // Partition 0
  // ---------------------------------------------------------------------------

  mrs_top_read_fifo u_read_fifo0 (
    .core_clk         (core_clock),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .rank_rdata_valid (rank_rdata_valid[0]),
    .rank_rdata_error (rank_rdata_error[0]),
    .rank_rdata       (rank_rdata[0]),
    .read_enable      (read_enable[0]),
    .read_row         (read_row[0]),
    .burst_ready      (burst_ready[0]),
    .read_error       (read_error[0]),
    .read_data        (read_data[0])
  );

  mrs_rank u_rank0 (
    .core_clk         (core_clk),
    .core_rst_n       (rank_core_rst_n),
    .rd_clk           (rd_clk0),
    .rd_rst_n         (rd_rst0_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (rank_ring_rst_n),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .cmd_valid        (rank_cmd_valid[0]),
    .cmd_frame        (rank_cmd_frame[0]),
    .cmd_credit       (rank_cmd_credit[0]),
    .wbuf_credit      (rank_wbuf_credit[0]),
    .wdata_valid      (rank_wdata_valid[0]),
    .wdata            (rank_wdata[0]),
    .rdata_valid      (rank_rdata_valid[0]),
    .rdata_error      (rank_rdata_error[0]),
    .rdata            (rank_rdata[0]),
    .dfi_cs_n_p0      (dfi0_cs_n_p0),
    .dfi_cs_n_p1      (dfi0_cs_n_p1),
    .dfi_ca_p0        (dfi0_ca_p0),
    .dfi_ca_p1        (dfi0_ca_p1),
    .dfi_rddata_en    (dfi0_rddata_en),
    .dfi_wrdata_en    (dfi0_wrdata_en),
    .dfi_wrdata       (dfi0_wrdata),
    .dfi_rddata_valid (dfi0_rddata_valid),
    .dfi_rddata       (dfi0_rddata),
    .ring_in_valid    (ring_valid[0]),
    .ring_in_data     (ring_data[0]),
    .ring_out_valid   (ring_valid[1]),
    .ring_out_data    (ring_data[1])
  );

  // ---------------------------------------------------------------------------
  // Partition 1
  // ---------------------------------------------------------------------------

  mrs_top_read_fifo u_read_fifo1 (
    .core_clk         (core_clock),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .rank_rdata_valid (rank_rdata_valid[1]),
    .rank_rdata_error (rank_rdata_error[1]),
    .rank_rdata       (rank_rdata[1]),
    .read_enable      (read_enable[1]),
    .read_row         (read_row[0]),
    .burst_ready      (burst_ready[1]),
    .read_error       (read_error[1]),
    .read_data        (read_data[1])
  );

  mrs_rank u_rank1 (
    .core_clk         (core_clk),
    .core_rst_n       (rank_core_rst_n),
    .rd_clk           (rd_clk1),
    .rd_rst_n         (rd_rst1_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (rank_ring_rst_n),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .cmd_valid        (rank_cmd_valid[1]),
    .cmd_frame        (rank_cmd_frame[0]),
    .cmd_credit       (rank_cmd_credit[1]),
    .wbuf_credit      (rank_wbuf_credit[1]),
    .wdata_valid      (rank_wdata_valid[1]),
    .wdata            (rank_wdata[0]),
    .rdata_valid      (rank_rdata_valid[1]),
    .rdata_error      (rank_rdata_error[1]),
    .rdata            (rank_rdata[1]),
    .dfi_cs_n_p0      (dfi1_cs_n_p0),
    .dfi_cs_n_p1      (dfi1_cs_n_p1),
    .dfi_ca_p0        (dfi1_ca_p0),
    .dfi_ca_p1        (dfi1_ca_p1),
    .dfi_rddata_en    (dfi1_rddata_en),
    .dfi_wrdata_en    (dfi1_wrdata_en),
    .dfi_wrdata       (dfi1_wrdata),
    .dfi_rddata_valid (dfi1_rddata_valid),
    .dfi_rddata       (dfi1_rddata),
    .ring_in_valid    (ring_valid[1]),
    .ring_in_data     (ring_data[1]),
    .ring_out_valid   (ring_valid[2]),
    .ring_out_data    (ring_data[2])
  );

  // ---------------------------------------------------------------------------
  // Partition 2
  // ---------------------------------------------------------------------------

  mrs_top_read_fifo u_read_fifo2 (
    .core_clk         (core_clock),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .rank_rdata_valid (rank_rdata_valid[2]),
    .rank_rdata_error (rank_rdata_error[2]),
    .rank_rdata       (rank_rdata[2]),
    .read_enable      (read_enable[2]),
    .read_row         (read_row[1]),
    .burst_ready      (burst_ready[2]),
    .read_error       (read_error[2]),
    .read_data        (read_data[2])
  );

  mrs_rank u_rank2 (
    .core_clk         (core_clk),
    .core_rst_n       (rank_core_rst_n),
    .rd_clk           (rd_clk2),
    .rd_rst_n         (rd_rst2_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (rank_ring_rst_n),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .cmd_valid        (rank_cmd_valid[2]),
    .cmd_frame        (rank_cmd_frame[1]),
    .cmd_credit       (rank_cmd_credit[2]),
    .wbuf_credit      (rank_wbuf_credit[2]),
    .wdata_valid      (rank_wdata_valid[2]),
    .wdata            (rank_wdata[1]),
    .rdata_valid      (rank_rdata_valid[2]),
    .rdata_error      (rank_rdata_error[2]),
    .rdata            (rank_rdata[2]),
    .dfi_cs_n_p0      (dfi2_cs_n_p0),
    .dfi_cs_n_p1      (dfi2_cs_n_p1),
    .dfi_ca_p0        (dfi2_ca_p0),
    .dfi_ca_p1        (dfi2_ca_p1),
    .dfi_rddata_en    (dfi2_rddata_en),
    .dfi_wrdata_en    (dfi2_wrdata_en),
    .dfi_wrdata       (dfi2_wrdata),
    .dfi_rddata_valid (dfi2_rddata_valid),
    .dfi_rddata       (dfi2_rddata),
    .ring_in_valid    (ring_valid[2]),
    .ring_in_data     (ring_data[2]),
    .ring_out_valid   (ring_valid[3]),
    .ring_out_data    (ring_data[3])
  );

  // ---------------------------------------------------------------------------
  // Partition 3
  // ---------------------------------------------------------------------------

  mrs_top_read_fifo u_read_fifo3 (
    .core_clk         (core_clock),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .rank_rdata_valid (rank_rdata_valid[3]),
    .rank_rdata_error (rank_rdata_error[3]),
    .rank_rdata       (rank_rdata[3]),
    .read_enable      (read_enable[3]),
    .read_row         (read_row[1]),
    .burst_ready      (burst_ready[3]),
    .read_error       (read_error[3]),
    .read_data        (read_data[3])
  );

  mrs_rank u_rank3 (
    .core_clk         (core_clk),
    .core_rst_n       (rank_core_rst_n),
    .rd_clk           (rd_clk3),
    .rd_rst_n         (rd_rst3_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (rank_ring_rst_n),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32]),
    .cmd_valid        (rank_cmd_valid[3]),
    .cmd_frame        (rank_cmd_frame[1]),
    .cmd_credit       (rank_cmd_credit[3]),
    .wbuf_credit      (rank_wbuf_credit[3]),
    .wdata_valid      (rank_wdata_valid[3]),
    .wdata            (rank_wdata[1]),
    .rdata_valid      (rank_rdata_valid[3]),
    .rdata_error      (rank_rdata_error[3]),
    .rdata            (rank_rdata[3]),
    .dfi_cs_n_p0      (dfi3_cs_n_p0),
    .dfi_cs_n_p1      (dfi3_cs_n_p1),
    .dfi_ca_p0        (dfi3_ca_p0),
    .dfi_ca_p1        (dfi3_ca_p1),
    .dfi_rddata_en    (dfi3_rddata_en),
    .dfi_wrdata_en    (dfi3_wrdata_en),
    .dfi_wrdata       (dfi3_wrdata),
    .dfi_rddata_valid (dfi3_rddata_valid),
    .dfi_rddata       (dfi3_rddata),
    .ring_in_valid    (ring_valid[3]),
    .ring_in_data     (ring_data[3]),
    .ring_out_valid   (ring_valid[4]),
    .ring_out_data    (ring_data[4])
  );

  // ---------------------------------------------------------------------------
  // Loopback
  // ---------------------------------------------------------------------------

  mrs_top_loopback u_loopback (
    .core_clk     (core_clock),
    .loopback_in  (loopback_in),
    .loopback_out (loopback_out)
  );

  // ---------------------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------------------

  mrs_top_ring u_ring (
    .ring_clk        (ring_clock),
    .ring_reset      (ring_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .node_out_valid  (ring_valid[0]),
    .node_out_data   (ring_data[0]),
    .return_in_valid (ring_valid[4]),
    .return_in_data  (ring_data[4]),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Bits 7:0 belong to the top's own chains, which are stitched after
  // synthesis, so scan_in bits 7:0 have no load here.
  assign scan_out[7:0] = 8'd0;

endmodule

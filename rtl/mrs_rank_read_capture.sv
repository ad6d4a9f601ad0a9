// =============================================================================
// mrs_rank_read_capture.sv : DFI read capture and FIFO writer
// =============================================================================

module mrs_rank_read_capture (
  input  logic         rd_clk,
  input  logic         rd_reset,
  input  logic         dfi_rddata_valid,
  input  logic [159:0] dfi_rddata,
  input  logic         flush_request,
  output logic         flush_acknowledge,
  input  logic         full,
  output logic         write_enable,
  output logic [165:0] write_word
);

  logic         capture_valid;
  logic [159:0] capture_data;
  logic [1:0]   position;
  logic [2:0]   idle_count;
  logic         request_seen;
  logic         frozen;
  logic         wait_gap;
  logic         dropped;

  // Port capture
  always_ff @(posedge rd_clk) begin
    capture_valid <= dfi_rddata_valid;
    capture_data  <= dfi_rddata;
  end

  // Beat position within a run of valid cycles
  always_ff @(posedge rd_clk) begin
    if (rd_reset || !capture_valid) begin
      position <= 2'd0;
    end else begin
      position <= position + 2'd1;
    end
  end

  // Idle cycles before the beat, saturating at 7
  // The core side compares this with the spacing of the RD commands, which
  // exposes a lost first beat inside a stream of bursts.
  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      idle_count <= 3'd7;
    end else if (capture_valid) begin
      idle_count <= 3'd0;
    end else if (idle_count != 3'd7) begin
      idle_count <= idle_count + 3'd1;
    end
  end

  // Flush handshake
  mrs_sync u_request_sync (
    .clock (rd_clk),
    .d     (flush_request),
    .q     (request_seen)
  );

  // The acknowledge rises two cycles after the writer froze, so the final
  // write pointer is already through its synchronizer when the core sees it.
  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      frozen            <= 1'b0;
      flush_acknowledge <= 1'b0;
    end else begin
      frozen            <= request_seen;
      flush_acknowledge <= frozen && request_seen;
    end
  end

  // Whole bursts only after a reset or a freeze
  always_ff @(posedge rd_clk) begin
    wait_gap <= rd_reset || (capture_valid && (wait_gap || request_seen));
  end

  // Beat lost to a full FIFO earlier in this run
  always_ff @(posedge rd_clk) begin
    dropped <= !rd_reset && capture_valid && (dropped || (write_enable && full));
  end

  // FIFO write
  assign write_enable = capture_valid && !wait_gap && !request_seen;
  assign write_word   = {dropped, idle_count, position, capture_data};

endmodule

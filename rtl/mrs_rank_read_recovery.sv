// =============================================================================
// mrs_rank_read_recovery.sv : read recovery and FIFO flush handshake
// =============================================================================

module mrs_rank_read_recovery (
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic [7:0] rdwin,
  input  logic       read_issued,
  input  logic       fault,
  input  logic       write_reset_seen,
  input  logic       fifo_empty,
  input  logic       reads_outstanding,
  input  logic       flush_acknowledge,
  output logic       recovering,
  output logic       recovering_next,
  output logic       flush_request
);

  logic       acknowledge_seen;
  logic [7:0] rdwin_value;
  logic [8:0] quiet_count;
  logic       flushed;
  logic       request_next;

  // Acknowledge from the read clock side
  mrs_sync u_acknowledge_sync (
    .clock (core_clk),
    .d     (flush_acknowledge),
    .q     (acknowledge_seen)
  );

  // Quiet time after the last RD
  assign rdwin_value = (rdwin == 8'd0) ? 8'd1 : rdwin;

  always_ff @(posedge core_clk) begin
    if (core_reset || read_issued) begin
      quiet_count <= {1'b0, rdwin_value} + 9'd4;
    end else if (quiet_count != 9'd0) begin
      quiet_count <= quiet_count - 9'd1;
    end
  end

  // Flush done
  assign flushed = acknowledge_seen && fifo_empty && !reads_outstanding && !write_reset_seen && (quiet_count == 9'd0);

  // Recovery states, as {recovering, flush_request}
  //   00 running, 11 flushing, 10 waiting for the acknowledge to fall
  always_comb begin
    recovering_next = recovering;
    request_next    = flush_request;
    if (!recovering) begin
      if (fault || write_reset_seen) begin
        recovering_next = 1'b1;
        request_next    = 1'b1;
      end
    end else if (flush_request) begin
      if (flushed) begin
        request_next = 1'b0;
      end
    end else if (write_reset_seen) begin
      request_next = 1'b1;
    end else if (!acknowledge_seen) begin
      recovering_next = 1'b0;
    end
  end

  // A core reset drops the outstanding reads and runs the flush alone
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      recovering    <= 1'b1;
      flush_request <= 1'b1;
    end else begin
      recovering    <= recovering_next;
      flush_request <= request_next;
    end
  end

endmodule

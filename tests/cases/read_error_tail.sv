// =============================================================================
// read_error_tail.sv : error beats end every partition read burst
// =============================================================================

module read_error_tail (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         read_grant,
  input  logic [7:0]   rdwin,
  input  logic         beat_valid,
  input  logic [165:0] beat_word,
  input  logic         fifo_empty,
  input  logic         rd_reset,
  input  logic         late_sample
);

  logic         read_issued;
  logic         reads_outstanding;
  logic         fault;
  logic         read_blocked;
  logic         rdata_valid;
  logic         rdata_error;
  logic [159:0] rdata;
  logic         recovering;
  logic         recovering_next;
  logic         flush_request;
  logic         flush_acknowledge;

  // Read-clock side of the flush handshake and of the read-clock reset
  // The read clock has one edge in each core cycle, which samples the
  // request of this or of the previous cycle, as its phase decides.
  logic         write_reset_seen;
  logic         request_before = 1'b0;
  logic         request_sync1  = 1'b0;
  logic         request_sync2  = 1'b0;
  logic         frozen         = 1'b0;
  logic         write_reset_state;

  initial flush_acknowledge = 1'b0;

  always_ff @(posedge core_clk) begin
    request_before    <= flush_request;
    request_sync1     <= late_sample ? request_before : flush_request;
    request_sync2     <= request_sync1;
    write_reset_state <= rd_reset;
    if (rd_reset) begin
      frozen            <= 1'b0;
      flush_acknowledge <= 1'b0;
    end else begin
      frozen            <= request_sync2;
      flush_acknowledge <= frozen && request_sync2;
    end
  end

  // A read-clock reset lasts at least four cycles
  logic [2:0] rd_reset_edges = 3'd0;

  always_ff @(posedge core_clk) begin
    if (!rd_reset) begin
      rd_reset_edges <= 3'd0;
    end else if (rd_reset_edges != 3'd7) begin
      rd_reset_edges <= rd_reset_edges + 3'd1;
    end
  end

  always_comb begin
    if (rd_reset_edges != 3'd0 && rd_reset_edges < 3'd4) begin
      assume (rd_reset);
    end
  end

  mrs_sync u_reset_sync (
    .clock (core_clk),
    .d     (write_reset_state),
    .q     (write_reset_seen)
  );

  mrs_rank_read_check u_check (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .read_grant        (read_grant && !read_blocked),
    .rdwin             (rdwin),
    .beat_valid        (beat_valid),
    .beat_word         (beat_word),
    .recovering        (recovering),
    .recovering_next   (recovering_next),
    .read_issued       (read_issued),
    .reads_outstanding (reads_outstanding),
    .fault             (fault),
    .read_blocked      (read_blocked),
    .rdata_valid       (rdata_valid),
    .rdata_error       (rdata_error),
    .rdata             (rdata)
  );

  mrs_rank_read_recovery u_recovery (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .rdwin             (rdwin),
    .read_issued       (read_issued),
    .fault             (fault),
    .write_reset_seen  (write_reset_seen),
    .fifo_empty        (fifo_empty),
    .reads_outstanding (reads_outstanding),
    .flush_acknowledge (flush_acknowledge),
    .recovering        (recovering),
    .recovering_next   (recovering_next),
    .flush_request     (flush_request)
  );

  // Beat count and error seen since the start of the burst, as the top keeps them
  logic [1:0] beat_index;
  logic       error_seen;

  // Power-up reset of eight cycles, and no core reset shorter than four
  logic [3:0] reset_age = 4'd0;

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      reset_age <= 4'd0;
    end else if (reset_age != 4'd15) begin
      reset_age <= reset_age + 4'd1;
    end
  end

  logic [3:0] cycle_count = 4'd0;

  always_ff @(posedge core_clk) begin
    if (cycle_count != 4'd15) begin
      cycle_count <= cycle_count + 4'd1;
    end
  end

  always_comb begin
    if (cycle_count < 4'd8) begin
      assume (core_reset);
    end
    if (reset_age != 4'd0 && reset_age < 4'd4) begin
      assume (core_reset);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_index <= 2'd0;
      error_seen <= 1'b0;
    end else if (rdata_valid) begin
      beat_index <= beat_index + 2'd1;
      error_seen <= (error_seen || rdata_error) && (beat_index != 2'd3);
    end
  end

  // A good beat never follows an error beat of the same burst
  always_comb begin
    if (!core_reset && rdata_valid && error_seen) begin
      assert (rdata_error);
    end
  end

endmodule

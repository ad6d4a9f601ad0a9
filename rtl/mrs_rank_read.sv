// =============================================================================
// mrs_rank_read.sv : partition read path
// =============================================================================

module mrs_rank_read (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         rd_clk,
  input  logic         rd_reset,
  input  logic         read_grant,
  input  logic [7:0]   rdwin,
  input  logic         dfi_rddata_valid,
  input  logic [159:0] dfi_rddata,
  output logic         read_blocked,
  output logic         rdata_valid,
  output logic         rdata_error,
  output logic [159:0] rdata
);

  logic         flush_request;
  logic         flush_acknowledge;
  logic         full;
  logic         write_enable;
  logic [165:0] write_word;
  logic         beat_valid;
  logic [165:0] beat_word;
  logic         fifo_empty;
  logic         write_reset_seen;
  logic         read_issued;
  logic         reads_outstanding;
  logic         fault;
  logic         recovering;
  logic         recovering_next;

  // Read clock side
  mrs_rank_read_capture u_capture (
    .rd_clk            (rd_clk),
    .rd_reset          (rd_reset),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_rddata        (dfi_rddata),
    .flush_request     (flush_request),
    .flush_acknowledge (flush_acknowledge),
    .full              (full),
    .write_enable      (write_enable),
    .write_word        (write_word)
  );

  // Clock crossing
  mrs_rank_read_fifo #(.WIDTH(166)) u_fifo (
    .write_clock      (rd_clk),
    .write_reset      (rd_reset),
    .write_enable     (write_enable),
    .write_word       (write_word),
    .full             (full),
    .read_clock       (core_clk),
    .read_reset       (core_reset),
    .read_valid       (beat_valid),
    .read_word        (beat_word),
    .empty            (fifo_empty),
    .write_reset_seen (write_reset_seen)
  );

  // Core side
  mrs_rank_read_check u_check (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .read_grant        (read_grant),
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

endmodule

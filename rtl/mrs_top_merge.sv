// =============================================================================
// mrs_top_merge.sv : host-order read merge of one subchannel
// =============================================================================

module mrs_top_merge (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         read_push,
  input  logic         push_rank,
  input  logic [1:0]   burst_ready,
  input  logic [1:0]   read_error,
  input  logic [319:0] read_data0,
  input  logic [319:0] read_data1,
  output logic [1:0]   read_enable,
  output logic         read_row,
  output logic [1:0]   slot_return,
  output logic         host_rdata_valid,
  output logic         host_rdata_error,
  output logic [319:0] host_rdata
);

  // ---------------------------------------------------------------------------
  // Host order
  // ---------------------------------------------------------------------------

  // 64 entries hold every read that can be outstanding, 32 slots of each
  // pseudo-rank. The head is kept in a register so that the issue decision
  // starts from flops.
  logic [63:0] order;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [6:0]  write_pointer_next;
  logic [6:0]  read_pointer_next;
  logic [6:0]  read_pointer_plus_one;
  logic        head_valid;
  logic        head_rank;
  logic        issue;

  assign read_pointer_plus_one = read_pointer + 7'd1;
  assign write_pointer_next    = write_pointer + 7'(read_push);
  assign read_pointer_next     = issue ? read_pointer_plus_one : read_pointer;

  always_ff @(posedge core_clk) begin
    if (read_push) begin
      order[write_pointer[5:0]] <= push_rank;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      head_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      head_valid    <= (read_pointer_next != write_pointer_next);
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      if (read_pointer_plus_one == write_pointer) begin
        head_rank <= push_rank;
      end else begin
        head_rank <= order[read_pointer_plus_one[5:0]];
      end
    end else if (!head_valid) begin
      head_rank <= push_rank;
    end
  end

  // ---------------------------------------------------------------------------
  // Row reads
  // ---------------------------------------------------------------------------

  // Row 0 is read only once the burst's row 1 is written, and row 1 follows
  // in the next cycle, so no row is read in the cycle in which it is written.
  logic second_pending;
  logic second_rank;
  logic second_error;

  assign issue    = !second_pending && head_valid && burst_ready[head_rank];
  assign read_row = second_pending;

  assign read_enable[0] = (issue && !head_rank) || (second_pending && !second_rank);
  assign read_enable[1] = (issue && head_rank) || (second_pending && second_rank);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      second_rank  <= head_rank;
      second_error <= read_error[head_rank];
    end
  end

  // ---------------------------------------------------------------------------
  // Row in flight
  // ---------------------------------------------------------------------------

  logic row_valid;
  logic row_rank;
  logic row_error;
  logic row_second;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      row_valid  <= 1'b0;
      row_error  <= 1'b0;
      row_second <= 1'b0;
    end else begin
      row_valid  <= issue || second_pending;
      row_error  <= (issue && read_error[head_rank]) || (second_pending && second_error);
      row_second <= second_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    row_rank <= second_pending ? second_rank : head_rank;
  end

  assign slot_return[0] = row_second && !row_rank;
  assign slot_return[1] = row_second && row_rank;

  // ---------------------------------------------------------------------------
  // Host read register
  // ---------------------------------------------------------------------------

  // SRAM clock to output, the 2:1 select of each 64-bit slice and this
  // register make the single-cycle path of the read merge.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      host_rdata_valid <= 1'b0;
      host_rdata_error <= 1'b0;
    end else begin
      host_rdata_valid <= row_valid;
      host_rdata_error <= row_error;
    end
  end

  always_ff @(posedge core_clk) begin
    host_rdata <= row_rank ? read_data1 : read_data0;
  end

endmodule

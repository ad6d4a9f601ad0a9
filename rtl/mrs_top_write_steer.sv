// =============================================================================
// mrs_top_write_steer.sv : host write rows to their partition
// =============================================================================

module mrs_top_write_steer (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         host_wdata_valid,
  input  logic [319:0] host_wdata,
  input  logic         write_push,
  input  logic         push_rank,
  output logic [1:0]   rank_wdata_valid,
  output logic [319:0] rank_wdata
);

  // ---------------------------------------------------------------------------
  // Write order
  // ---------------------------------------------------------------------------

  // Four entries cover every WR that can wait for data, because each one
  // holds a write-buffer credit of its partition until its data has gone out.
  logic [3:0] order;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       second_row;
  logic       target_valid;
  logic       target_rank;
  logic       pop_if_row;
  logic [1:0] read_pointer_if_row;
  logic [2:0] count_if_row;
  logic [2:0] count_if_idle;
  logic       second_row_if_row;

  assign target_valid = (count != 3'd0) || write_push;
  assign target_rank  = (count != 3'd0) ? order[read_pointer] : push_rank;

  // Both outcomes of a row are prepared from registers, so the port's valid
  // bit only selects between them.
  assign pop_if_row          = target_valid && second_row;
  assign read_pointer_if_row = read_pointer + 2'(pop_if_row);
  assign count_if_idle       = count + 3'(write_push);
  assign count_if_row        = count_if_idle - 3'(pop_if_row);
  assign second_row_if_row   = second_row ^ target_valid;

  always_ff @(posedge core_clk) begin
    if (write_push) begin
      order[write_pointer] <= push_rank;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      second_row    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(write_push);
      read_pointer  <= host_wdata_valid ? read_pointer_if_row : read_pointer;
      count         <= host_wdata_valid ? count_if_row : count_if_idle;
      second_row    <= host_wdata_valid ? second_row_if_row : second_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Partition write registers
  // ---------------------------------------------------------------------------

  // One data register serves both partitions of the subchannel, and only the
  // valid bit is steered.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rank_wdata_valid <= 2'b00;
    end else begin
      rank_wdata_valid[0] <= host_wdata_valid && target_valid && !target_rank;
      rank_wdata_valid[1] <= host_wdata_valid && target_valid && target_rank;
    end
  end

  always_ff @(posedge core_clk) begin
    rank_wdata <= host_wdata;
  end

endmodule

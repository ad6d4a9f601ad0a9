// =============================================================================
// mrs_rank_write_buffer.sv : two write bursts and DFI write data
// =============================================================================

module mrs_rank_write_buffer (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,

  // Host write rows, straight from the partition ports
  input  logic         wdata_valid,
  input  logic [319:0] wdata,

  // WR on the DFI port next cycle
  input  logic         write_issue,
  input  logic [7:0]   write_latency,

  output logic [1:0]   buffer_full,
  output logic         wbuf_credit,
  output logic         dfi_wrdata_en,
  output logic [159:0] dfi_wrdata
);

  // Row fill, buffers in turn
  logic [1:0] fill_pointer;
  logic       row_write;

  assign row_write = wdata_valid & ~reset;

  always_ff @(posedge clock) begin
    if (reset) begin
      fill_pointer <= 2'd0;
    end else if (row_write) begin
      fill_pointer <= fill_pointer + 2'd1;
    end
  end

  // Gated buffer rows, row index {buffer, row}
  // The rows are the input registers of wdata, so the port feeds them
  // directly and only the row being written sees a clock edge.
  logic [3:0]   row_enable;
  logic [3:0]   row_clock;
  logic [319:0] row_data [4];

  for (genvar index = 0; index < 4; index++) begin : g_row
    assign row_enable[index] = row_write & (fill_pointer == 2'(index));

    mrs_clock_gate u_gate (
      .clock       (clock),
      .enable      (row_enable[index]),
      .scan_en     (scan_en),
      .gated_clock (row_clock[index])
    );

    logic [319:0] data;

    always_ff @(posedge row_clock[index]) begin
      data <= wdata;
    end

    assign row_data[index] = data;
  end

  // DFI beats
  logic       beat_valid;
  logic [1:0] beat;
  logic       send_buffer;
  logic       release_pending;
  logic       release_buffer;

  mrs_rank_launch #(
    .SLOTS (2)
  ) u_write_launch (
    .clock      (clock),
    .reset      (reset),
    .push       (write_issue),
    .delay      (write_latency),
    .beat_valid (beat_valid)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      beat            <= 2'd0;
      send_buffer     <= 1'b0;
      release_pending <= 1'b0;
      release_buffer  <= 1'b0;
      dfi_wrdata_en   <= 1'b0;
      wbuf_credit     <= 1'b0;
    end else begin
      dfi_wrdata_en   <= beat_valid;
      release_pending <= beat_valid & (beat == 2'd3);
      wbuf_credit     <= release_pending;
      if (beat_valid) begin
        beat <= beat + 2'd1;
      end
      if (beat_valid && beat == 2'd3) begin
        send_buffer    <= ~send_buffer;
        release_buffer <= send_buffer;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (beat_valid) begin
      dfi_wrdata <= beat[0] ? row_data[{send_buffer, beat[1]}][319:160] : row_data[{send_buffer, beat[1]}][159:0];
    end
  end

  // Buffer occupancy
  // A buffer is full from its second row until the cycle after its last
  // DFI beat, and wbuf_credit pulses in that cycle.
  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_full <= 2'b00;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (row_write && fill_pointer == {1'(index), 1'b1}) begin
          buffer_full[index] <= 1'b1;
        end else if (release_pending && release_buffer == 1'(index)) begin
          buffer_full[index] <= 1'b0;
        end
      end
    end
  end

endmodule

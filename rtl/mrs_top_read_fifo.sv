// =============================================================================
// mrs_top_read_fifo.sv : read burst FIFO of one partition
// =============================================================================

module mrs_top_read_fifo (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         rank_rdata_valid,
  input  logic         rank_rdata_error,
  input  logic [159:0] rank_rdata,
  input  logic         read_enable,
  input  logic         read_row,
  output logic         burst_ready,
  output logic         read_error,
  output logic [319:0] read_data
);

  // ---------------------------------------------------------------------------
  // Beat capture
  // ---------------------------------------------------------------------------

  logic         beat_valid;
  logic         beat_error;
  logic [159:0] beat_data;
  logic [1:0]   beat_index;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
      beat_error <= 1'b0;
    end else begin
      beat_valid <= rank_rdata_valid;
      beat_error <= rank_rdata_error;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_data <= rank_rdata;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_index <= 2'd0;
    end else begin
      beat_index <= beat_index + 2'(beat_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Row packing
  // ---------------------------------------------------------------------------

  logic         pack_enable;
  logic         pack_clock;
  logic [159:0] pack_data;

  assign pack_enable = beat_valid && !beat_index[0];

  mrs_clock_gate u_pack_gate (
    .clock       (core_clk),
    .enable      (pack_enable),
    .scan_en     (scan_en),
    .gated_clock (pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    pack_data <= beat_data;
  end

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic         write_enable;
  logic         burst_written;
  logic [4:0]   write_slot;
  logic [5:0]   write_address;
  logic [319:0] write_data;
  logic         error_seen;
  logic [31:0]  slot_error;

  assign write_enable  = beat_valid && beat_index[0];
  assign burst_written = write_enable && beat_index[1];
  assign write_address = {write_slot, beat_index[1]};
  assign write_data    = {beat_data, pack_data};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_slot <= 5'd0;
      error_seen <= 1'b0;
    end else begin
      write_slot <= write_slot + 5'(burst_written);
      if (beat_valid) begin
        error_seen <= (error_seen || beat_error) && !burst_written;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (burst_written) begin
      slot_error[write_slot] <= error_seen || beat_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [4:0] read_slot;
  logic [5:0] read_address;
  logic [5:0] ready_count;
  logic [5:0] ready_count_next;
  logic       burst_taken;

  assign burst_taken      = read_enable && !read_row;
  assign ready_count_next = ready_count + 6'(burst_written) - 6'(burst_taken);
  assign read_address     = {read_slot, read_row};
  assign read_error       = slot_error[read_slot];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_slot   <= 5'd0;
      ready_count <= 6'd0;
      burst_ready <= 1'b0;
    end else begin
      read_slot   <= read_slot + 5'(read_enable && read_row);
      ready_count <= ready_count_next;
      burst_ready <= (ready_count_next != 6'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM slices
  // ---------------------------------------------------------------------------

  mrs_sram_64x64 u_slice0 (
    .clock         (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  mrs_sram_64x64 u_slice1 (
    .clock         (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

  mrs_sram_64x64 u_slice2 (
    .clock         (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[191:128]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[191:128])
  );

  mrs_sram_64x64 u_slice3 (
    .clock         (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[255:192]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[255:192])
  );

  mrs_sram_64x64 u_slice4 (
    .clock         (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[319:256]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[319:256])
  );

endmodule

// =============================================================================
// mrs_rank_read_fifo.sv : 8-entry dual-clock FIFO, Gray pointers
// =============================================================================

module mrs_rank_read_fifo #(
  parameter int WIDTH = 166
) (
  input  logic             write_clock,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_word,
  output logic             full,
  input  logic             read_clock,
  input  logic             read_reset,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_word,
  output logic             empty,
  output logic             write_reset_seen
);

  localparam int DEPTH = 8;

  logic             write_reset_state;
  logic             read_reset_state;
  logic             read_reset_seen;
  logic [3:0]       write_binary;
  logic [DEPTH-1:0] write_select;
  logic [3:0]       write_binary_next;
  logic [3:0]       write_gray;
  logic [3:0]       write_gray_synced;
  logic [3:0]       read_binary;
  logic [DEPTH-1:0] read_select;
  logic [3:0]       read_binary_next;
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_synced;
  logic             push;
  logic [WIDTH-1:0] storage [DEPTH];

  // Reset of each side seen by the other
  always_ff @(posedge write_clock) begin
    write_reset_state <= write_reset;
  end

  always_ff @(posedge read_clock) begin
    read_reset_state <= read_reset;
  end

  mrs_sync u_read_reset_sync (
    .clock (write_clock),
    .d     (read_reset_state),
    .q     (read_reset_seen)
  );

  mrs_sync u_write_reset_sync (
    .clock (read_clock),
    .d     (write_reset_state),
    .q     (write_reset_seen)
  );

  // Pointer synchronizers
  mrs_sync #(.WIDTH(4)) u_read_gray_sync (
    .clock (write_clock),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  mrs_sync #(.WIDTH(4)) u_write_gray_sync (
    .clock (read_clock),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // Write side
  assign full              = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign push              = write_enable && !full && !write_reset;
  assign write_binary_next = write_binary + 4'd1;

  // A pointer is cleared only while both sides are in reset, so a reset of
  // one side alone never makes its Gray pointer jump under the other side.
  // The one-hot selects move with the pointers and spare a decoder in
  // front of the wide row enables and the read multiplexer.
  always_ff @(posedge write_clock) begin
    if (write_reset && read_reset_seen) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
      write_select <= DEPTH'(1);
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    always_ff @(posedge write_clock) begin
      if (push && write_select[row]) begin
        storage[row] <= write_word;
      end
    end
  end

  // Read side
  assign empty            = read_gray == write_gray_synced;
  assign read_valid       = !empty && !read_reset;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clock) begin
    if (read_reset && write_reset_seen) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
      read_select <= DEPTH'(1);
    end else if (read_valid) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // The read select comes from the read pointer registers alone, and a word
  // is used only once the synchronized write pointer has passed it.
  always_comb begin
    read_word = '0;
    for (int row = 0; row < DEPTH; row++) begin
      read_word = read_word | ({WIDTH{read_select[row]}} & storage[row]);
    end
  end

endmodule

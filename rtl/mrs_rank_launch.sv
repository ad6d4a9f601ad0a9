// =============================================================================
// mrs_rank_launch.sv : delayed four-cycle burst launcher
// =============================================================================

module mrs_rank_launch #(
  parameter int SLOTS = 8
) (
  input  logic       clock,
  input  logic       reset,
  input  logic       push,
  input  logic [7:0] delay,
  output logic       beat_valid
);

  localparam int POINTER_WIDTH = $clog2(SLOTS);

  // Due times against a free-running cycle count
  // Every push uses the same delay, so due times leave in push order and a
  // FIFO of them replaces one counter per outstanding command.
  logic [7:0]               now;
  logic [7:0]               due [SLOTS];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     fire;

  assign fire = (count != '0) && (due[read_pointer] == now);

  always_ff @(posedge clock) begin
    if (push) begin
      due[write_pointer] <= now + delay;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      now           <= 8'd0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      now <= now + 8'd1;
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fire) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(fire);
    end
  end

  // Four beats from the due cycle
  logic       busy;
  logic [1:0] beat_count;

  always_ff @(posedge clock) begin
    if (reset) begin
      busy       <= 1'b0;
      beat_count <= 2'd0;
    end else if (fire) begin
      busy       <= 1'b1;
      beat_count <= 2'd1;
    end else if (busy) begin
      busy       <= (beat_count != 2'd3);
      beat_count <= beat_count + 2'd1;
    end
  end

  assign beat_valid = fire | busy;

endmodule

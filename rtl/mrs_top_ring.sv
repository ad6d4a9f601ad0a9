// =============================================================================
// mrs_top_ring.sv : top ring node and ring return
// =============================================================================

module mrs_top_ring
  import mrs_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       node_out_valid,
  output logic [7:0] node_out_data,
  input  logic       return_in_valid,
  input  logic [7:0] return_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data
);

  // ---------------------------------------------------------------------------
  // Node at position 0
  // ---------------------------------------------------------------------------

  // The node holds no registers, so every packet taken here is answered with
  // zero data. Framing follows the partition node, including the tail of a
  // packet cut by a ring reset, which is dropped.
  logic [1:0] position;
  logic       packet_open;
  logic       packet_start;
  logic       byte_forwarded;
  logic       taken;
  logic [1:0] in_opcode;
  logic [2:0] in_hop;
  logic       in_taken;
  logic [7:0] next_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_in_valid) begin
      position <= 2'd0;
    end else if (position != 2'd3) begin
      position <= position + 2'd1;
    end
  end

  assign packet_start   = ring_in_valid && (position == 2'd0);
  assign byte_forwarded = ring_in_valid && (packet_start || packet_open);
  assign in_opcode      = ring_in_data[7:6];
  assign in_hop         = ring_in_data[2:0];
  assign in_taken       = (in_opcode != RING_RESPONSE) && (in_hop == 3'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      packet_open <= 1'b0;
      taken       <= 1'b0;
    end else begin
      packet_open <= byte_forwarded;
      if (packet_start) begin
        taken <= in_taken;
      end
    end
  end

  always_comb begin
    next_data = ring_in_data;
    if (packet_start && (in_opcode != RING_RESPONSE)) begin
      if (in_taken) begin
        next_data = {RING_RESPONSE, ring_in_data[5:0]};
      end else begin
        next_data = {ring_in_data[7:3], in_hop - 3'd1};
      end
    end
    if (packet_open && taken && (position == 2'd2)) begin
      next_data = 8'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      node_out_valid <= 1'b0;
    end else begin
      node_out_valid <= byte_forwarded;
    end
  end

  always_ff @(posedge ring_clk) begin
    node_out_data <= next_data;
  end

  // ---------------------------------------------------------------------------
  // Ring return
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= return_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= return_in_data;
  end

endmodule

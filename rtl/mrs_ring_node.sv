// =============================================================================
// mrs_ring_node.sv : ring node with register file
// =============================================================================

module mrs_ring_node
  import mrs_pkg::*;
#(
  parameter int                        REGISTER_COUNT = 22,
  parameter logic [8*REGISTER_COUNT-1:0] DEFAULTS       = '0
) (
  input  logic                        ring_clk,
  input  logic                        ring_reset,
  input  logic                        in_valid,
  input  logic [7:0]                  in_data,
  output logic                        out_valid,
  output logic [7:0]                  out_data,
  output logic [8*REGISTER_COUNT-1:0] registers,
  output logic                        commit_request,
  input  logic                        commit_acknowledge
);

  // ---------------------------------------------------------------------------
  // Byte position
  // ---------------------------------------------------------------------------

  // The position counts valid cycles whatever the reset does, so a packet cut
  // by a ring reset is still recognised as a tail after release and dropped.
  logic [1:0] position;
  logic       packet_open;
  logic       packet_start;
  logic       byte_forwarded;

  always_ff @(posedge ring_clk) begin
    if (!in_valid) begin
      position <= 2'd0;
    end else if (position != 2'd3) begin
      position <= position + 2'd1;
    end
  end

  assign packet_start   = in_valid && (position == 2'd0);
  assign byte_forwarded = in_valid && (packet_start || packet_open);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      packet_open <= 1'b0;
    end else begin
      packet_open <= byte_forwarded;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet header
  // ---------------------------------------------------------------------------

  logic [1:0] in_opcode;
  logic [2:0] in_hop;
  logic       in_taken;
  logic       taken;
  logic [1:0] opcode;
  logic [7:0] address;

  assign in_opcode = in_data[7:6];
  assign in_hop    = in_data[2:0];
  assign in_taken  = (in_opcode != RING_RESPONSE) && (in_hop == 3'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      taken <= 1'b0;
    end else if (packet_start) begin
      taken <= in_taken;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (packet_start) begin
      opcode <= in_opcode;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid && (position == 2'd1)) begin
      address <= in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Commit handshake, ring side
  // ---------------------------------------------------------------------------

  logic acknowledge_sync;
  logic data_byte;
  logic commit_start;
  logic write_enable;
  logic pending;

  mrs_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clock (ring_clk),
    .d     (commit_acknowledge),
    .q     (acknowledge_sync)
  );

  assign data_byte    = in_valid && (position == 2'd2) && packet_open && taken;
  assign pending      = commit_request || acknowledge_sync;
  assign commit_start = data_byte && (opcode == RING_COMMIT) && !pending;

  // The core side copies the registers while the request is high, so a write
  // in that time is refused and its response carries the unchanged value.
  assign write_enable = data_byte && (opcode == RING_WRITE) && !commit_request;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      commit_request <= 1'b0;
    end else if (commit_start) begin
      commit_request <= 1'b1;
    end else if (acknowledge_sync) begin
      commit_request <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      registers <= DEFAULTS;
    end else begin
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        if (write_enable && (address == 8'(index))) begin
          registers[8*index +: 8] <= in_data;
        end
      end
    end
  end

  logic [7:0] read_value;
  logic       address_used;

  assign address_used = (address < 8'(REGISTER_COUNT));

  always_comb begin
    read_value = 8'd0;
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (address == 8'(index)) begin
        read_value = registers[8*index +: 8];
      end
    end
    if (address == 8'(REGISTER_COUNT)) begin
      read_value = {7'd0, pending};
    end
  end

  // ---------------------------------------------------------------------------
  // Output byte
  // ---------------------------------------------------------------------------

  logic [7:0] response_data;
  logic [7:0] next_data;

  always_comb begin
    case (opcode)
      RING_WRITE:  response_data = (write_enable && address_used) ? in_data : read_value;
      RING_COMMIT: response_data = {7'd0, commit_start};
      default:     response_data = read_value;
    endcase
  end

  always_comb begin
    next_data = in_data;
    if (packet_start && (in_opcode != RING_RESPONSE)) begin
      if (in_taken) begin
        next_data = {RING_RESPONSE, in_data[5:0]};
      end else begin
        next_data = {in_data[7:3], in_hop - 3'd1};
      end
    end
    if (data_byte) begin
      next_data = response_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= byte_forwarded;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= next_data;
  end

endmodule

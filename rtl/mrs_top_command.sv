// =============================================================================
// mrs_top_command.sv : host frame capture, credits and ready
// =============================================================================

module mrs_top_command
  import mrs_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        host_cmd_valid,
  output logic        host_cmd_ready,
  input  logic [37:0] host_cmd_frame,
  input  logic [1:0]  rank_cmd_credit,
  input  logic [1:0]  rank_wbuf_credit,
  input  logic [1:0]  slot_return,
  output logic [1:0]  rank_cmd_valid,
  output logic [39:0] rank_cmd_frame,
  output logic        read_push,
  output logic        write_push,
  output logic        push_rank
);

  localparam int QUEUE_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int SLOT_COUNT  = 32;

  // ---------------------------------------------------------------------------
  // Frame capture
  // ---------------------------------------------------------------------------

  logic        frame_valid;
  logic [37:0] frame;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= host_cmd_valid && host_cmd_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    frame <= host_cmd_frame;
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic [2:0] frame_opcode;
  logic       frame_rank;
  logic       frame_read;
  logic       frame_write;
  logic       frame_command;

  assign frame_opcode  = frame[2:0];
  assign frame_rank    = frame[3];
  assign frame_read    = frame_valid && (frame_opcode == OP_RD);
  assign frame_write   = frame_valid && (frame_opcode == OP_WR);
  assign frame_command = frame_valid && (frame_opcode >= OP_RD) && (frame_opcode <= OP_REFSB);

  assign read_push  = frame_read;
  assign write_push = frame_write;
  assign push_rank  = frame_rank;

  // ---------------------------------------------------------------------------
  // Partition command registers
  // ---------------------------------------------------------------------------

  logic [36:0] partition_frame;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rank_cmd_valid <= 2'b00;
    end else begin
      rank_cmd_valid[0] <= frame_command && !frame_rank;
      rank_cmd_valid[1] <= frame_command && frame_rank;
    end
  end

  always_ff @(posedge core_clk) begin
    partition_frame <= {frame[37:4], frame_opcode};
  end

  assign rank_cmd_frame = {3'b000, partition_frame};

  // ---------------------------------------------------------------------------
  // Credit returns
  // ---------------------------------------------------------------------------

  logic [1:0] cmd_credit_sample;
  logic [1:0] wbuf_credit_sample;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cmd_credit_sample  <= 2'b00;
      wbuf_credit_sample <= 2'b00;
    end else begin
      cmd_credit_sample  <= rank_cmd_credit;
      wbuf_credit_sample <= rank_wbuf_credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit counts
  // ---------------------------------------------------------------------------

  // Each count already has the frame in the capture register taken off for
  // the one and two flags, so ready only has to look at the frame on the
  // port to choose between them.
  logic [1:0] queue_one;
  logic [1:0] queue_two;
  logic [1:0] wbuf_one;
  logic [1:0] wbuf_two;
  logic [1:0] slot_one;
  logic [1:0] slot_two;

  for (genvar rank = 0; rank < 2; rank++) begin : g_credit
    logic                   rank_selected;
    logic                   queue_take;
    logic                   wbuf_take;
    logic                   slot_take;
    logic [QUEUE_WIDTH-1:0] queue_count;
    logic [1:0]             wbuf_count;
    logic [5:0]             slot_count;

    assign rank_selected = (frame_rank == 1'(rank));
    assign queue_take    = frame_command && rank_selected;
    assign wbuf_take     = frame_write && rank_selected;
    assign slot_take     = frame_read && rank_selected;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        queue_count <= QUEUE_WIDTH'(QUEUE_DEPTH);
        wbuf_count  <= 2'd2;
        slot_count  <= 6'(SLOT_COUNT);
      end else begin
        queue_count <= queue_count - QUEUE_WIDTH'(queue_take) + QUEUE_WIDTH'(cmd_credit_sample[rank]);
        wbuf_count  <= wbuf_count - 2'(wbuf_take) + 2'(wbuf_credit_sample[rank]);
        slot_count  <= slot_count - 6'(slot_take) + 6'(slot_return[rank]);
      end
    end

    assign queue_one[rank] = queue_take ? (queue_count >= QUEUE_WIDTH'(2)) : (queue_count != '0);
    assign queue_two[rank] = queue_take ? (queue_count >= QUEUE_WIDTH'(3)) : (queue_count >= QUEUE_WIDTH'(2));
    assign wbuf_one[rank]  = wbuf_take ? (wbuf_count >= 2'd2) : (wbuf_count != 2'd0);
    assign wbuf_two[rank]  = wbuf_take ? 1'b0 : (wbuf_count >= 2'd2);
    assign slot_one[rank]  = slot_take ? (slot_count >= 6'd2) : (slot_count != 6'd0);
    assign slot_two[rank]  = slot_take ? (slot_count >= 6'd3) : (slot_count >= 6'd2);
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Only the opcode and pseudo-rank of the port frame reach this register, to
  // keep the input path short.
  logic       port_accept;
  logic [2:0] port_opcode;
  logic       port_command;
  logic [1:0] port_rank;
  logic [1:0] queue_need;
  logic [1:0] wbuf_need;
  logic [1:0] slot_need;
  logic       ready_next;
  logic       ready_register;

  assign port_accept  = host_cmd_valid && host_cmd_ready;
  assign port_opcode  = host_cmd_frame[2:0];
  assign port_command = (port_opcode >= OP_RD) && (port_opcode <= OP_REFSB);
  assign port_rank    = host_cmd_frame[3] ? 2'b10 : 2'b01;

  assign queue_need = {2{port_accept && port_command}} & port_rank;
  assign wbuf_need  = {2{port_accept && (port_opcode == OP_WR)}} & port_rank;
  assign slot_need  = {2{port_accept && (port_opcode == OP_RD)}} & port_rank;

  assign ready_next = (&queue_one) && (&wbuf_one) && (&slot_one)
                      && !(|(queue_need & ~queue_two))
                      && !(|(wbuf_need & ~wbuf_two))
                      && !(|(slot_need & ~slot_two));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ready_next;
    end
  end

  // The register clears one cycle after the reset acts, so the reset itself
  // closes the port in that first cycle.
  assign host_cmd_ready = ready_register && !core_reset;

endmodule

// =============================================================================
// mrs_rank_timer.sv : down-counter with early allowed flag
// =============================================================================

module mrs_rank_timer #(
  parameter int WIDTH   = 8,
  parameter int SOURCES = 1
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic [WIDTH-1:0]         reset_value,
  input  logic [SOURCES-1:0]       load,
  input  logic [SOURCES*WIDTH-1:0] value,
  output logic                     allowed,
  output logic                     allowed_next,
  output logic                     low
);

  logic [WIDTH-1:0]   count;
  logic [WIDTH-1:0]   remaining;
  logic [WIDTH-1:0]   candidate [SOURCES];
  logic [SOURCES-1:0] candidate_allowed;
  logic [WIDTH-1:0]   loaded_count;
  logic               loaded_allowed;
  logic               count_low;

  // Off-loop preparation
  // Every candidate depends on registers only, so the late load strobes
  // select among finished values and the compare stays out of the loop.
  assign count_low = (count <= WIDTH'(1));
  assign low       = count_low;
  assign remaining = (count == '0) ? '0 : count - WIDTH'(1);

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      candidate[source]         = (count > value[WIDTH*source +: WIDTH]) ? remaining : value[WIDTH*source +: WIDTH] - WIDTH'(1);
      candidate_allowed[source] = count_low & (value[WIDTH*source +: WIDTH] <= WIDTH'(1));
    end
  end

  // Load select
  always_comb begin
    loaded_count   = '0;
    loaded_allowed = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      loaded_count   = loaded_count | ({WIDTH{load[source]}} & candidate[source]);
      loaded_allowed = loaded_allowed | (load[source] & candidate_allowed[source]);
    end
  end

  // Counter and flag
  assign allowed_next = (|load) ? loaded_allowed : count_low;

  always_ff @(posedge clock) begin
    if (reset) begin
      count   <= reset_value;
      allowed <= 1'b0;
    end else if (|load) begin
      count   <= loaded_count;
      allowed <= allowed_next;
    end else begin
      count   <= remaining;
      allowed <= allowed_next;
    end
  end

endmodule

// =============================================================================
// mrs_reset_sync.sv : reset synchronizer, both edges
// =============================================================================

// The reset port is sampled like any other asynchronous input, so assertion
// is synchronous too and every register downstream sees a timed path.
module mrs_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clock) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset_n_out = stage2;

endmodule

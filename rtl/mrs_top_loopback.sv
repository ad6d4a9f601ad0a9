// =============================================================================
// mrs_top_loopback.sv : two-stage loopback bus
// =============================================================================

module mrs_top_loopback (
  input  logic         core_clk,
  input  logic [255:0] loopback_in,
  output logic [255:0] loopback_out
);

  // The bus belongs to the PHY training engine and is never reset
  logic [255:0] west_stage;
  logic [255:0] east_stage;

  always_ff @(posedge core_clk) begin
    west_stage <= loopback_in;
    east_stage <= west_stage;
  end

  assign loopback_out = east_stage;

endmodule

// =============================================================================
// mrs_param_commit.sv : core-side parameter copies and commit
// =============================================================================

module mrs_param_commit #(
  parameter int                        REGISTER_COUNT = 22,
  parameter logic [8*REGISTER_COUNT-1:0] DEFAULTS       = '0
) (
  input  logic                        core_clk,
  input  logic                        core_reset,
  input  logic                        ring_reset,
  input  logic                        commit_request,
  input  logic [8*REGISTER_COUNT-1:0] ring_registers,
  output logic [8*REGISTER_COUNT-1:0] parameters,
  output logic                        commit_acknowledge
);

  // ---------------------------------------------------------------------------
  // Ring-side levels
  // ---------------------------------------------------------------------------

  logic request_sync;
  logic ring_reset_sync;

  mrs_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clock (core_clk),
    .d     (commit_request),
    .q     (request_sync)
  );

  mrs_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clock (core_clk),
    .d     (ring_reset),
    .q     (ring_reset_sync)
  );

  // ---------------------------------------------------------------------------
  // Copy and acknowledge
  // ---------------------------------------------------------------------------

  // The acknowledge doubles as the record of the request level, so after a
  // core reset a request that is still high is taken as new and committed.
  // The ring reset is seen here a ring cycle before it changes the ring-side
  // registers, so masking the copy with it keeps defaults out of the copies.
  logic copy_enable;

  assign copy_enable = request_sync && !commit_acknowledge && !ring_reset_sync;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      commit_acknowledge <= 1'b0;
    end else if (copy_enable) begin
      commit_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      commit_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      if (ring_reset_sync) begin
        parameters <= DEFAULTS;
      end
    end else if (copy_enable) begin
      parameters <= ring_registers;
    end
  end

endmodule

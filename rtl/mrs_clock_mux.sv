// =============================================================================
// mrs_clock_mux.sv : functional or scan clock select
// =============================================================================

module mrs_clock_mux (
  input  logic func_clock,
  input  logic scan_clock,
  input  logic scan_mode,
  output logic clock_out
);

  assign clock_out = scan_mode ? scan_clock : func_clock;

endmodule

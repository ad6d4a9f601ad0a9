// =============================================================================
// mrs_rank_params.sv : timing parameter decode
// =============================================================================

module mrs_rank_params (
  input  logic [8*mrs_pkg::PARAM_COUNT-1:0] parameters,
  output logic [7:0]                        trcd,
  output logic [7:0]                        trp,
  output logic [7:0]                        tras,
  output logic [7:0]                        trc,
  output logic [7:0]                        trtp,
  output logic [7:0]                        twr,
  output logic [7:0]                        tccd_s,
  output logic [7:0]                        tccd_l,
  output logic [7:0]                        tccd_l_wr,
  output logic [7:0]                        twtr_s,
  output logic [7:0]                        twtr_l,
  output logic [7:0]                        trrd_s,
  output logic [7:0]                        trrd_l,
  output logic [7:0]                        tfaw,
  output logic [7:0]                        trtw,
  output logic [9:0]                        trfc,
  output logic [9:0]                        trfcsb,
  output logic [7:0]                        write_latency,
  output logic [7:0]                        read_enable_delay,
  output logic [7:0]                        read_window
);

  import mrs_pkg::*;

  // Register fields
  logic [7:0] field [PARAM_COUNT];
  logic [9:0] trfc_field;
  logic [9:0] trfcsb_field;

  always_comb begin
    for (int address = 0; address < PARAM_COUNT; address++) begin
      field[address] = parameters[8*address +: 8];
    end
  end

  assign trfc_field   = {parameters[8*REG_TRFC_HI +: 2], parameters[8*REG_TRFC_LO +: 8]};
  assign trfcsb_field = {parameters[8*REG_TRFCSB_HI +: 2], parameters[8*REG_TRFCSB_LO +: 8]};

  // A programmed 0 acts as 1
  assign trcd              = (field[REG_TRCD]      == 8'd0) ? 8'd1 : field[REG_TRCD];
  assign trp               = (field[REG_TRP]       == 8'd0) ? 8'd1 : field[REG_TRP];
  assign tras              = (field[REG_TRAS]      == 8'd0) ? 8'd1 : field[REG_TRAS];
  assign trc               = (field[REG_TRC]       == 8'd0) ? 8'd1 : field[REG_TRC];
  assign trtp              = (field[REG_TRTP]      == 8'd0) ? 8'd1 : field[REG_TRTP];
  assign twr               = (field[REG_TWR]       == 8'd0) ? 8'd1 : field[REG_TWR];
  assign tccd_s            = (field[REG_TCCD_S]    == 8'd0) ? 8'd1 : field[REG_TCCD_S];
  assign tccd_l            = (field[REG_TCCD_L]    == 8'd0) ? 8'd1 : field[REG_TCCD_L];
  assign tccd_l_wr         = (field[REG_TCCD_L_WR] == 8'd0) ? 8'd1 : field[REG_TCCD_L_WR];
  assign twtr_s            = (field[REG_TWTR_S]    == 8'd0) ? 8'd1 : field[REG_TWTR_S];
  assign twtr_l            = (field[REG_TWTR_L]    == 8'd0) ? 8'd1 : field[REG_TWTR_L];
  assign trrd_s            = (field[REG_TRRD_S]    == 8'd0) ? 8'd1 : field[REG_TRRD_S];
  assign trrd_l            = (field[REG_TRRD_L]    == 8'd0) ? 8'd1 : field[REG_TRRD_L];
  assign tfaw              = (field[REG_TFAW]      == 8'd0) ? 8'd1 : field[REG_TFAW];
  assign trtw              = (field[REG_TRTW]      == 8'd0) ? 8'd1 : field[REG_TRTW];
  assign trfc              = (trfc_field           == 10'd0) ? 10'd1 : trfc_field;
  assign trfcsb            = (trfcsb_field         == 10'd0) ? 10'd1 : trfcsb_field;
  assign write_latency     = (field[REG_WL]        == 8'd0) ? 8'd1 : field[REG_WL];
  assign read_enable_delay = (field[REG_RDEN]      == 8'd0) ? 8'd1 : field[REG_RDEN];
  assign read_window       = (field[REG_RDWIN]     == 8'd0) ? 8'd1 : field[REG_RDWIN];

endmodule

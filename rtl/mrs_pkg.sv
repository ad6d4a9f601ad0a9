// =============================================================================
// mrs_pkg.sv : common constants of Lukmanier-MRS
// =============================================================================

package mrs_pkg;

  // Frame opcodes
  localparam logic [2:0] OP_NOP   = 3'd0;
  localparam logic [2:0] OP_RD    = 3'd1;
  localparam logic [2:0] OP_WR    = 3'd2;
  localparam logic [2:0] OP_REFAB = 3'd3;
  localparam logic [2:0] OP_REFSB = 3'd4;

  // CA4:0 command codes
  localparam logic [4:0] CA_WR  = 5'b01101;
  localparam logic [4:0] CA_RD  = 5'b11101;
  localparam logic [4:0] CA_PRE = 5'b11011;
  localparam logic [4:0] CA_PRS = 5'b01011;
  localparam logic [4:0] CA_REF = 5'b10011;

  // Ring packet opcodes
  localparam logic [1:0] RING_WRITE    = 2'd0;
  localparam logic [1:0] RING_READ     = 2'd1;
  localparam logic [1:0] RING_COMMIT   = 2'd2;
  localparam logic [1:0] RING_RESPONSE = 2'd3;

  // Partition registers
  localparam int REG_TRCD      = 'h00;
  localparam int REG_TRP       = 'h01;
  localparam int REG_TRAS      = 'h02;
  localparam int REG_TRC       = 'h03;
  localparam int REG_TRTP      = 'h04;
  localparam int REG_TWR       = 'h05;
  localparam int REG_TCCD_S    = 'h06;
  localparam int REG_TCCD_L    = 'h07;
  localparam int REG_TCCD_L_WR = 'h08;
  localparam int REG_TWTR_S    = 'h09;
  localparam int REG_TWTR_L    = 'h0A;
  localparam int REG_TRRD_S    = 'h0B;
  localparam int REG_TRRD_L    = 'h0C;
  localparam int REG_TFAW      = 'h0D;
  localparam int REG_TRTW      = 'h0E;
  localparam int REG_TRFC_LO   = 'h0F;
  localparam int REG_TRFC_HI   = 'h10;
  localparam int REG_TRFCSB_LO = 'h11;
  localparam int REG_TRFCSB_HI = 'h12;
  localparam int REG_WL        = 'h13;
  localparam int REG_RDEN      = 'h14;
  localparam int REG_RDWIN     = 'h15;
  localparam int REG_STATUS    = 'h16;
  localparam int PARAM_COUNT   = 22;

  // Same-bank refresh to a same-bank refresh or ACT of another bank
  // (JESD79-5 tRREFD, 16 Gb), fixed in core cycles
  localparam int TRREFD        = 30;

  // Register defaults, DDR5-4000
  localparam logic [8*PARAM_COUNT-1:0] PARAM_DEFAULTS = {
    8'd28,   // RDWIN
    8'd18,   // RDEN
    8'd17,   // WL
    8'd0,    // tRFCSB_HI
    8'd130,  // tRFCSB_LO
    8'd1,    // tRFC_HI
    8'd39,   // tRFC_LO
    8'd6,    // tRTW
    8'd20,   // tFAW
    8'd5,    // tRRD_L
    8'd4,    // tRRD_S
    8'd33,   // tWTR_L
    8'd26,   // tWTR_S
    8'd10,   // tCCD_L_WR
    8'd5,    // tCCD_L
    8'd4,    // tCCD_S
    8'd53,   // tWR
    8'd8,    // tRTP
    8'd48,   // tRC
    8'd32,   // tRAS
    8'd16,   // tRP
    8'd16    // tRCD
  };

endpackage

// =============================================================================
// mrs_rank_restart.sv : precharge-all and quiet period after reset
// =============================================================================

module mrs_rank_restart (
  input  logic        clock,
  input  logic        reset,
  input  logic [31:0] pre_allowed,
  input  logic [9:0]  trfc,
  input  logic [7:0]  trc,
  input  logic [7:0]  read_window,
  output logic        enable,
  output logic        precharging,
  output logic        restart_preab
);

  typedef enum logic [1:0] {
    PRECHARGE = 2'd0,
    QUIET     = 2'd1,
    RUN       = 2'd2
  } state_t;

  state_t      state;
  logic        all_pre_allowed;
  logic [10:0] quiet_count;
  logic [9:0]  longest;
  logic [10:0] quiet_load;

  // Quiet period max(tRFC, tRC, RDWIN) + 4, counted from the PREab grant
  assign longest    = (trfc > {2'b00, trc} && trfc > {2'b00, read_window}) ? trfc
                    : (trc > read_window) ? {2'b00, trc} : {2'b00, read_window};
  assign quiet_load = {1'b0, longest} + 11'd2;

  assign restart_preab = (state == PRECHARGE) & all_pre_allowed;
  assign enable        = (state == RUN);
  assign precharging   = (state == PRECHARGE);

  always_ff @(posedge clock) begin
    if (reset) begin
      state           <= PRECHARGE;
      all_pre_allowed <= 1'b0;
      quiet_count     <= 11'd0;
    end else begin
      all_pre_allowed <= &pre_allowed;
      case (state)
        PRECHARGE: begin
          if (all_pre_allowed) begin
            state       <= QUIET;
            quiet_count <= quiet_load;
          end
        end
        QUIET: begin
          if (quiet_count == 11'd0) begin
            state <= RUN;
          end else begin
            quiet_count <= quiet_count - 11'd1;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

endmodule

// =============================================================================
// mrs_rank_timers.sv : bank, bank-group and rank timing counters
// =============================================================================

module mrs_rank_timers (
  input  logic        clock,
  input  logic        reset,

  // Parameters
  input  logic [7:0]  trcd,
  input  logic [7:0]  trp,
  input  logic [7:0]  tras,
  input  logic [7:0]  trc,
  input  logic [7:0]  trtp,
  input  logic [7:0]  twr,
  input  logic [7:0]  tccd_s,
  input  logic [7:0]  tccd_l,
  input  logic [7:0]  tccd_l_wr,
  input  logic [7:0]  twtr_s,
  input  logic [7:0]  twtr_l,
  input  logic [7:0]  trrd_s,
  input  logic [7:0]  trrd_l,
  input  logic [7:0]  tfaw,
  input  logic [7:0]  trtw,
  input  logic [9:0]  trfc,
  input  logic [9:0]  trfcsb,

  // Head entry kind, registered
  input  logic        head_is_rd,
  input  logic        head_is_wr,
  input  logic        head_is_refab,

  // Grant strobes
  input  logic [31:0] act_bank,
  input  logic [31:0] pre_bank,
  input  logic [31:0] head_bank,
  input  logic [31:0] refresh_bank,
  input  logic [7:0]  act_group,
  input  logic [7:0]  column_group,
  input  logic        grant_act,
  input  logic        grant_column,
  input  logic        grant_refresh,

  // Allowed next cycle, and the same flags a cycle ahead
  output logic [31:0] pre_allowed,
  output logic [31:0] act_allowed_next,
  output logic [31:0] pre_allowed_next,
  output logic        rank_rd_allowed,
  output logic        rank_wr_allowed,
  output logic        rank_act_allowed,
  output logic        rank_refsb_allowed,

  // At most one cycle left, for the flags kept by the queue entries
  output logic [31:0] act_low,
  output logic [31:0] column_low,
  output logic [31:0] pre_low,
  output logic [7:0]  group_rd_low,
  output logic [7:0]  group_wr_low,
  output logic [7:0]  group_act_low,

  // Times of more than one cycle, which a load turns into a wait
  output logic        trc_long,
  output logic        trp_long,
  output logic        refresh_long,
  output logic        trcd_long,
  output logic        tras_long,
  output logic        head_pre_long,
  output logic        trrd_l_long,
  output logic        group_rd_long,
  output logic        group_wr_long
);

  // Values selected by the head kind
  logic [9:0] refresh_time;
  logic [9:0] head_pre_time;
  logic [7:0] group_rd_time;
  logic [7:0] group_wr_time;
  logic [7:0] rank_rd_time;
  logic [7:0] rank_wr_time;

  assign refresh_time  = head_is_refab ? trfc : trfcsb;
  assign head_pre_time = head_is_rd ? {2'b00, trtp} : head_is_wr ? {2'b00, twr} : refresh_time;
  assign group_rd_time = head_is_rd ? tccd_l : twtr_l;
  assign group_wr_time = head_is_rd ? trtw : tccd_l_wr;
  assign rank_rd_time  = head_is_rd ? tccd_s : twtr_s;
  assign rank_wr_time  = head_is_rd ? trtw : tccd_s;

  assign trc_long      = (trc > 8'd1);
  assign trp_long      = (trp > 8'd1);
  assign refresh_long  = (refresh_time > 10'd1);
  assign trcd_long     = (trcd > 8'd1);
  assign tras_long     = (tras > 8'd1);
  assign head_pre_long = (head_pre_time > 10'd1);
  assign trrd_l_long   = (trrd_l > 8'd1);
  assign group_rd_long = (group_rd_time > 8'd1);
  assign group_wr_long = (group_wr_time > 8'd1);

  // Programmed maxima, held while in reset
  // The DRAM keeps running through a core reset, so every counter restarts
  // from the longest time that any command could have left in it.
  logic [9:0] refresh_maximum;
  logic [9:0] bank_act_maximum;
  logic [9:0] bank_pre_maximum;
  logic [7:0] group_rd_maximum;
  logic [7:0] group_wr_maximum;
  logic [7:0] rank_rd_maximum;
  logic [7:0] rank_wr_maximum;
  logic [7:0] act_pair_maximum;
  logic [7:0] column_pair_maximum;

  assign refresh_maximum     = (trfc > trfcsb) ? trfc : trfcsb;
  assign act_pair_maximum    = (trc > trp) ? trc : trp;
  assign column_pair_maximum = (twr > trtp) ? twr : trtp;
  assign bank_act_maximum    = (refresh_maximum > {2'b00, act_pair_maximum}) ? refresh_maximum : {2'b00, act_pair_maximum};
  assign bank_pre_maximum    = (refresh_maximum > {2'b00, column_pair_maximum} && refresh_maximum > {2'b00, tras}) ? refresh_maximum
                             : (column_pair_maximum > tras) ? {2'b00, column_pair_maximum} : {2'b00, tras};
  assign group_rd_maximum    = (tccd_l > twtr_l) ? tccd_l : twtr_l;
  assign group_wr_maximum    = (trtw > tccd_l_wr) ? trtw : tccd_l_wr;
  assign rank_rd_maximum     = (tccd_s > twtr_s) ? tccd_s : twtr_s;
  assign rank_wr_maximum     = (trtw > tccd_s) ? trtw : tccd_s;

  // Outputs that some counters leave unused
  // The queue entries keep the column and group flags themselves, the
  // picker takes the bank flags a cycle ahead, and the rank counters need
  // no early flag.
  logic [31:0] act_allowed_unused;
  logic [31:0] column_allowed_unused;
  logic [31:0] column_next_unused;
  logic [7:0]  group_rd_allowed_unused;
  logic [7:0]  group_rd_next_unused;
  logic [7:0]  group_wr_allowed_unused;
  logic [7:0]  group_wr_next_unused;
  logic [7:0]  group_act_allowed_unused;
  logic [7:0]  group_act_next_unused;
  logic [3:0]  rank_next_unused;
  logic [3:0]  rank_low_unused;

  // Bank counters
  for (genvar bank = 0; bank < 32; bank++) begin : g_bank
    mrs_rank_timer #(
      .WIDTH   (10),
      .SOURCES (3)
    ) u_act (
      .clock       (clock),
      .reset       (reset),
      .reset_value (bank_act_maximum),
      .load        ({refresh_bank[bank], pre_bank[bank], act_bank[bank]}),
      .value       ({refresh_time, {2'b00, trp}, {2'b00, trc}}),
      .allowed     (act_allowed_unused[bank]),
      .allowed_next (act_allowed_next[bank]),
      .low         (act_low[bank])
    );

    mrs_rank_timer #(
      .WIDTH   (8),
      .SOURCES (1)
    ) u_column (
      .clock       (clock),
      .reset       (reset),
      .reset_value (trcd),
      .load        (act_bank[bank]),
      .value       (trcd),
      .allowed     (column_allowed_unused[bank]),
      .allowed_next (column_next_unused[bank]),
      .low         (column_low[bank])
    );

    mrs_rank_timer #(
      .WIDTH   (10),
      .SOURCES (2)
    ) u_pre (
      .clock       (clock),
      .reset       (reset),
      .reset_value (bank_pre_maximum),
      .load        ({head_bank[bank], act_bank[bank]}),
      .value       ({head_pre_time, {2'b00, tras}}),
      .allowed     (pre_allowed[bank]),
      .allowed_next (pre_allowed_next[bank]),
      .low         (pre_low[bank])
    );
  end

  // Bank-group counters
  for (genvar group = 0; group < 8; group++) begin : g_group
    mrs_rank_timer #(
      .WIDTH   (8),
      .SOURCES (1)
    ) u_rd (
      .clock       (clock),
      .reset       (reset),
      .reset_value (group_rd_maximum),
      .load        (column_group[group]),
      .value       (group_rd_time),
      .allowed     (group_rd_allowed_unused[group]),
      .allowed_next (group_rd_next_unused[group]),
      .low         (group_rd_low[group])
    );

    mrs_rank_timer #(
      .WIDTH   (8),
      .SOURCES (1)
    ) u_wr (
      .clock       (clock),
      .reset       (reset),
      .reset_value (group_wr_maximum),
      .load        (column_group[group]),
      .value       (group_wr_time),
      .allowed     (group_wr_allowed_unused[group]),
      .allowed_next (group_wr_next_unused[group]),
      .low         (group_wr_low[group])
    );

    mrs_rank_timer #(
      .WIDTH   (8),
      .SOURCES (1)
    ) u_act (
      .clock       (clock),
      .reset       (reset),
      .reset_value (trrd_l),
      .load        (act_group[group]),
      .value       (trrd_l),
      .allowed     (group_act_allowed_unused[group]),
      .allowed_next (group_act_next_unused[group]),
      .low         (group_act_low[group])
    );
  end

  // Rank counters
  logic rank_rd_flag;
  logic rank_wr_flag;
  logic rank_act_flag;

  mrs_rank_timer #(
    .WIDTH   (8),
    .SOURCES (1)
  ) u_rank_rd (
    .clock       (clock),
    .reset       (reset),
    .reset_value (rank_rd_maximum),
    .load        (grant_column),
    .value       (rank_rd_time),
    .allowed     (rank_rd_flag),
    .allowed_next (rank_next_unused[0]),
    .low         (rank_low_unused[0])
  );

  mrs_rank_timer #(
    .WIDTH   (8),
    .SOURCES (1)
  ) u_rank_wr (
    .clock       (clock),
    .reset       (reset),
    .reset_value (rank_wr_maximum),
    .load        (grant_column),
    .value       (rank_wr_time),
    .allowed     (rank_wr_flag),
    .allowed_next (rank_next_unused[1]),
    .low         (rank_low_unused[1])
  );

  mrs_rank_timer #(
    .WIDTH   (8),
    .SOURCES (1)
  ) u_rank_act (
    .clock       (clock),
    .reset       (reset),
    .reset_value (trrd_s),
    .load        (grant_act),
    .value       (trrd_s),
    .allowed     (rank_act_flag),
    .allowed_next (rank_next_unused[2]),
    .low         (rank_low_unused[2])
  );

  // Same-bank refresh spacing
  logic grant_refsb;
  logic rank_refsb_flag;

  assign grant_refsb = grant_refresh & ~head_is_refab;

  mrs_rank_timer #(
    .WIDTH   (8),
    .SOURCES (1)
  ) u_rank_refsb (
    .clock       (clock),
    .reset       (reset),
    .reset_value (8'(mrs_pkg::TRREFD)),
    .load        (grant_refsb),
    .value       (8'(mrs_pkg::TRREFD)),
    .allowed     (rank_refsb_flag),
    .allowed_next (rank_next_unused[3]),
    .low         (rank_low_unused[3])
  );

  // Four-activate window
  // Four counters hold the last four ACTs, the pointer marks the oldest, and
  // an ACT needs the oldest one expired. The flag for the next cycle picks
  // between two finished compares, so the grant only steers a mux.
  logic [7:0] window_count [4];
  logic [1:0] window_pointer;
  logic [1:0] window_next_pointer;
  logic       window_allowed;
  logic [3:0] window_low;

  assign window_next_pointer = window_pointer + 2'd1;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      window_low[slot] = (window_count[slot] <= 8'd1);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      window_pointer <= 2'd0;
      window_allowed <= 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        window_count[slot] <= tfaw;
      end
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (grant_act && window_pointer == 2'(slot)) begin
          window_count[slot] <= tfaw - 8'd1;
        end else if (window_count[slot] != 8'd0) begin
          window_count[slot] <= window_count[slot] - 8'd1;
        end
      end
      if (grant_act) begin
        window_pointer <= window_next_pointer;
        window_allowed <= window_low[window_next_pointer];
      end else begin
        window_allowed <= window_low[window_pointer];
      end
    end
  end

  // Rank flags
  assign rank_rd_allowed    = rank_rd_flag;
  assign rank_wr_allowed    = rank_wr_flag;
  assign rank_act_allowed   = rank_act_flag & window_allowed & rank_refsb_flag;
  assign rank_refsb_allowed = rank_refsb_flag;

endmodule

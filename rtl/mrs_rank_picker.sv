// =============================================================================
// mrs_rank_picker.sv : oldest-ready command picker
// =============================================================================

module mrs_rank_picker #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          enable,
  input  logic                          restart_preab,
  input  logic                          read_blocked,
  input  logic [1:0]                    buffer_full,

  // Entry state
  input  logic [QUEUE_DEPTH-1:0]        entry_valid,
  input  logic [QUEUE_DEPTH-1:0]        entry_rd,
  input  logic [QUEUE_DEPTH-1:0]        entry_wr,
  input  logic [QUEUE_DEPTH-1:0]        entry_refab,
  input  logic [QUEUE_DEPTH-1:0]        entry_refsb,
  input  logic [QUEUE_DEPTH-1:0][31:0]  entry_banks,
  input  logic [QUEUE_DEPTH-1:0][7:0]   entry_groups,
  input  logic [QUEUE_DEPTH-1:0][3:0]   entry_subbank,
  input  logic [QUEUE_DEPTH-1:0]        entry_open,
  input  logic [QUEUE_DEPTH-1:0]        entry_hit,
  input  logic                          head_buffer,
  input  logic [QUEUE_DEPTH-1:0]        entry_block_act,
  input  logic [QUEUE_DEPTH-1:0]        entry_block_pre,
  input  logic [QUEUE_DEPTH-1:0]        entry_act_ready,
  input  logic [QUEUE_DEPTH-1:0]        entry_pre_ready,
  input  logic                          head_rd_ready,
  input  logic                          head_wr_ready,

  // Timer flags, bank flags a cycle ahead
  input  logic [31:0]                   act_allowed_next,
  input  logic [31:0]                   pre_allowed_next,
  input  logic                          rank_rd_allowed,
  input  logic                          rank_wr_allowed,
  input  logic                          rank_act_allowed,
  input  logic                          rank_refsb_allowed,

  // Grants
  output logic [QUEUE_DEPTH-1:0]        grant_act,
  output logic [QUEUE_DEPTH-1:0]        grant_pre,
  output logic                          dequeue,

  // Timer strobes
  output logic [31:0]                   act_bank,
  output logic [31:0]                   pre_bank,
  output logic [31:0]                   head_bank,
  output logic [31:0]                   refresh_bank,
  output logic [7:0]                    act_group,
  output logic [7:0]                    column_group,
  output logic                          grant_act_any,
  output logic                          grant_column,
  output logic                          refresh_issue,

  // Bank state
  output logic [31:0]                   bank_open,

  // Command for the command stage
  output logic [QUEUE_DEPTH-1:0]        issue_entry,
  output logic                          issue_act,
  output logic                          issue_pre,
  output logic                          issue_presb,
  output logic                          issue_preab,
  output logic                          issue_rd,
  output logic                          issue_wr,
  output logic                          issue_refab,
  output logic                          issue_refsb
);

  localparam int DEPTH = QUEUE_DEPTH;

  // Refresh precharge and refresh readiness, a cycle ahead
  // PREab and PREsb address closed banks too, so every bank that they cover
  // needs its PRE counter expired. A closed bank's counter still runs after
  // a same-bank refresh (tRFCsb). The flags are registered from next
  // cycle's bank state and counter flags, so the picker reads flops only.
  logic [31:0] bank_open_next;
  logic [3:0]  subbank_open;
  logic [3:0]  subbank_pre_ok;
  logic [3:0]  subbank_ref_ok;
  logic        preab_ok;
  logic [3:0]  presb_ok;
  logic        refab_ok;
  logic [3:0]  refsb_ok;

  assign bank_open_next = (bank_open | act_bank) & ~pre_bank;

  always_comb begin
    for (int subbank = 0; subbank < 4; subbank++) begin
      subbank_open[subbank]   = 1'b0;
      subbank_pre_ok[subbank] = 1'b1;
      subbank_ref_ok[subbank] = 1'b1;
      for (int group = 0; group < 8; group++) begin
        subbank_open[subbank]   = subbank_open[subbank] | bank_open_next[4*group + subbank];
        subbank_pre_ok[subbank] = subbank_pre_ok[subbank] & pre_allowed_next[4*group + subbank];
        subbank_ref_ok[subbank] = subbank_ref_ok[subbank] & act_allowed_next[4*group + subbank];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      preab_ok <= 1'b0;
      presb_ok <= 4'b0000;
      refab_ok <= 1'b0;
      refsb_ok <= 4'b0000;
    end else begin
      preab_ok <= (|bank_open_next) & (&pre_allowed_next);
      presb_ok <= subbank_open & subbank_pre_ok;
      refab_ok <= ~(|bank_open_next) & (&act_allowed_next);
      refsb_ok <= ~subbank_open & subbank_ref_ok;
    end
  end

  // Per-entry readiness
  logic [DEPTH-1:0] access;
  logic [DEPTH-1:0] ready_act;
  logic [DEPTH-1:0] ready_pre;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] older_ready;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      access[entry]    = entry_rd[entry] | entry_wr[entry];
      ready_act[entry] = enable
                       & entry_valid[entry]
                       & access[entry]
                       & ~entry_open[entry]
                       & ~entry_block_act[entry]
                       & entry_act_ready[entry]
                       & rank_act_allowed;
      ready_pre[entry] = enable
                       & entry_valid[entry]
                       & ~entry_block_pre[entry]
                       & ((access[entry] & entry_open[entry] & ~entry_hit[entry] & entry_pre_ready[entry])
                         | (entry_refab[entry] & preab_ok)
                         | (entry_refsb[entry] & (|(entry_subbank[entry] & presb_ok))));
    end
  end

  // Head column command or refresh
  logic ready_rd;
  logic ready_wr;
  logic ready_refresh;
  logic [2:0] rd_history;
  logic rd_spaced;

  // RD commands stay four cycles apart whatever tCCD_S and tCCD_L hold. A
  // burst fills the DFI for four cycles, and the read path relies on it to
  // close one read window before the next burst can arrive.
  assign rd_spaced = ~(|rd_history);

  assign ready_rd = enable
                  & entry_valid[0]
                  & entry_hit[0]
                  & entry_rd[0]
                  & head_rd_ready
                  & rank_rd_allowed
                  & ~read_blocked
                  & rd_spaced;

  assign ready_wr = enable
                  & entry_valid[0]
                  & entry_hit[0]
                  & entry_wr[0]
                  & head_wr_ready
                  & rank_wr_allowed
                  & buffer_full[head_buffer];

  assign ready_refresh = enable
                       & entry_valid[0]
                       & ((entry_refab[0] & refab_ok) | (entry_refsb[0] & rank_refsb_allowed & (|(entry_subbank[0] & refsb_ok))));

  // Oldest first
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      ready[entry] = ready_act[entry] | ready_pre[entry];
    end
    ready[0] = ready_act[0] | ready_pre[0] | ready_rd | ready_wr | ready_refresh;
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      older_ready[entry] = seen;
      seen               = seen | ready[entry];
    end
  end

  assign grant_act = ready_act & ~older_ready;
  assign grant_pre = ready_pre & ~older_ready;
  assign dequeue   = ready_rd | ready_wr | ready_refresh;

  // Timer strobes
  always_comb begin
    act_bank  = '0;
    pre_bank  = {32{restart_preab}};
    act_group = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      act_bank  = act_bank | ({32{grant_act[entry]}} & entry_banks[entry]);
      pre_bank  = pre_bank | ({32{grant_pre[entry]}} & entry_banks[entry]);
      act_group = act_group | ({8{grant_act[entry]}} & entry_groups[entry]);
    end
  end

  assign grant_column  = ready_rd | ready_wr;
  assign grant_act_any = |grant_act;
  assign head_bank     = {32{dequeue}} & entry_banks[0];
  assign refresh_bank  = {32{ready_refresh}} & entry_banks[0];
  assign refresh_issue = ready_refresh;
  assign column_group  = {8{grant_column}} & entry_groups[0];

  // Bank state
  always_ff @(posedge clock) begin
    if (reset) begin
      bank_open  <= '1;
      rd_history <= 3'b000;
    end else begin
      bank_open  <= bank_open_next;
      rd_history <= {rd_history[1:0], ready_rd};
    end
  end

  // Command record
  assign issue_entry = grant_act | grant_pre | {{(DEPTH-1){1'b0}}, dequeue};
  assign issue_act   = grant_act_any;
  assign issue_pre   = |(grant_pre & access);
  assign issue_presb = |(grant_pre & entry_refsb);
  assign issue_preab = |(grant_pre & entry_refab) | restart_preab;
  assign issue_rd    = ready_rd;
  assign issue_wr    = ready_wr;
  assign issue_refab = ready_refresh & entry_refab[0];
  assign issue_refsb = ready_refresh & entry_refsb[0];

endmodule

// =============================================================================
// mrs_rank.sv : pseudo-rank partition
// =============================================================================

module mrs_rank #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         cmd_valid,
  input  logic [39:0]  cmd_frame,
  output logic         cmd_credit,
  output logic         wbuf_credit,
  input  logic         wdata_valid,
  input  logic [319:0] wdata,
  output logic         rdata_valid,
  output logic         rdata_error,
  output logic [159:0] rdata,
  output logic         dfi_cs_n_p0,
  output logic         dfi_cs_n_p1,
  output logic [13:0]  dfi_ca_p0,
  output logic [13:0]  dfi_ca_p1,
  output logic         dfi_rddata_en,
  output logic         dfi_wrdata_en,
  output logic [159:0] dfi_wrdata,
  input  logic         dfi_rddata_valid,
  input  logic [159:0] dfi_rddata,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  import mrs_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic core_clock;
  logic rd_clock;
  logic ring_clock;

  mrs_clock_mux u_core_clock_mux (
    .func_clock  (core_clk),
    .scan_clock  (scan_clk),
    .scan_mode   (scan_mode),
    .clock_out   (core_clock)
  );

  mrs_clock_mux u_rd_clock_mux (
    .func_clock  (rd_clk),
    .scan_clock  (scan_clk),
    .scan_mode   (scan_mode),
    .clock_out   (rd_clock)
  );

  mrs_clock_mux u_ring_clock_mux (
    .func_clock  (ring_clk),
    .scan_clock  (scan_clk),
    .scan_mode   (scan_mode),
    .clock_out   (ring_clock)
  );

  logic core_reset_n;
  logic ring_reset_n;
  logic rd_reset_n;
  logic core_reset;
  logic ring_reset;
  logic rd_reset;

  always_ff @(posedge core_clock) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge ring_clock) begin
    ring_reset_n <= ring_rst_n;
  end

  mrs_reset_sync u_rd_reset_sync (
    .clock       (rd_clock),
    .reset_n_in  (rd_rst_n),
    .reset_n_out (rd_reset_n)
  );

  assign core_reset = ~core_reset_n;
  assign ring_reset = ~ring_reset_n;
  assign rd_reset   = ~rd_reset_n;

  // Chains are stitched after synthesis
  assign scan_out = 8'h00;

  // ===========================================================================
  // Ring node and parameter copies
  // ===========================================================================

  logic [8*PARAM_COUNT-1:0] ring_registers;
  logic [8*PARAM_COUNT-1:0] parameters;
  logic                     commit_request;
  logic                     commit_acknowledge;

  mrs_ring_node #(
    .REGISTER_COUNT (PARAM_COUNT),
    .DEFAULTS       (PARAM_DEFAULTS)
  ) u_ring_node (
    .ring_clk           (ring_clock),
    .ring_reset         (ring_reset),
    .in_valid           (ring_in_valid),
    .in_data            (ring_in_data),
    .out_valid          (ring_out_valid),
    .out_data           (ring_out_data),
    .registers          (ring_registers),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge)
  );

  mrs_param_commit #(
    .REGISTER_COUNT (PARAM_COUNT),
    .DEFAULTS       (PARAM_DEFAULTS)
  ) u_param_commit (
    .core_clk           (core_clock),
    .core_reset         (core_reset),
    .ring_reset         (ring_reset),
    .commit_request     (commit_request),
    .ring_registers     (ring_registers),
    .parameters         (parameters),
    .commit_acknowledge (commit_acknowledge)
  );

  logic [7:0] trcd;
  logic [7:0] trp;
  logic [7:0] tras;
  logic [7:0] trc;
  logic [7:0] trtp;
  logic [7:0] twr;
  logic [7:0] tccd_s;
  logic [7:0] tccd_l;
  logic [7:0] tccd_l_wr;
  logic [7:0] twtr_s;
  logic [7:0] twtr_l;
  logic [7:0] trrd_s;
  logic [7:0] trrd_l;
  logic [7:0] tfaw;
  logic [7:0] trtw;
  logic [9:0] trfc;
  logic [9:0] trfcsb;
  logic [7:0] write_latency;
  logic [7:0] read_enable_delay;
  logic [7:0] read_window;

  mrs_rank_params u_params (
    .parameters        (parameters),
    .trcd              (trcd),
    .trp               (trp),
    .tras              (tras),
    .trc               (trc),
    .trtp              (trtp),
    .twr               (twr),
    .tccd_s            (tccd_s),
    .tccd_l            (tccd_l),
    .tccd_l_wr         (tccd_l_wr),
    .twtr_s            (twtr_s),
    .twtr_l            (twtr_l),
    .trrd_s            (trrd_s),
    .trrd_l            (trrd_l),
    .tfaw              (tfaw),
    .trtw              (trtw),
    .trfc              (trfc),
    .trfcsb            (trfcsb),
    .write_latency     (write_latency),
    .read_enable_delay (read_enable_delay),
    .read_window       (read_window)
  );

  // ===========================================================================
  // Command input
  // ===========================================================================

  logic        frame_valid;
  logic [39:0] frame;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= cmd_valid;
    end
  end

  always_ff @(posedge core_clock) begin
    frame <= cmd_frame;
  end

  // ===========================================================================
  // Scheduler
  // ===========================================================================

  localparam int DEPTH = QUEUE_DEPTH;

  // Queue state
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_rd;
  logic [DEPTH-1:0]        entry_wr;
  logic [DEPTH-1:0]        entry_refab;
  logic [DEPTH-1:0]        entry_refsb;
  logic [DEPTH-1:0][31:0]  entry_banks;
  logic [DEPTH-1:0][7:0]   entry_groups;
  logic [DEPTH-1:0][3:0]   entry_subbank;
  logic [DEPTH-1:0]        entry_open;
  logic [DEPTH-1:0]        entry_hit;
  logic                    head_buffer;
  logic [DEPTH-1:0]        entry_block_act;
  logic [DEPTH-1:0]        entry_block_pre;
  logic [DEPTH-1:0][1:0]   entry_bank;
  logic [DEPTH-1:0][2:0]   entry_group;
  logic [DEPTH-1:0][17:0]  entry_row;
  logic [DEPTH-1:0][7:0]   entry_column;

  // Timer flags
  logic [31:0] pre_allowed;
  logic [31:0] act_allowed_next;
  logic [31:0] pre_allowed_next;
  logic        rank_rd_allowed;
  logic        rank_wr_allowed;
  logic        rank_act_allowed;
  logic        rank_refsb_allowed;
  logic [31:0] act_low;
  logic [31:0] column_low;
  logic [31:0] pre_low;
  logic [7:0]  group_rd_low;
  logic [7:0]  group_wr_low;
  logic [7:0]  group_act_low;
  logic        trc_long;
  logic        trp_long;
  logic        refresh_long;
  logic        trcd_long;
  logic        tras_long;
  logic        head_pre_long;
  logic        trrd_l_long;
  logic        group_rd_long;
  logic        group_wr_long;
  logic [DEPTH-1:0] entry_act_ready;
  logic [DEPTH-1:0] entry_pre_ready;
  logic             head_rd_ready;
  logic             head_wr_ready;

  // Grants and strobes
  logic [DEPTH-1:0] grant_act;
  logic [DEPTH-1:0] grant_pre;
  logic             dequeue;
  logic [31:0]      act_bank;
  logic [31:0]      pre_bank;
  logic [31:0]      head_bank;
  logic [31:0]      refresh_bank;
  logic [7:0]       act_group;
  logic [7:0]       column_group;
  logic             grant_act_any;
  logic             grant_column;
  logic             refresh_issue;
  logic [31:0]      bank_open;

  // Command stage
  logic [DEPTH-1:0] issue_entry;
  logic             issue_act;
  logic             issue_pre;
  logic             issue_presb;
  logic             issue_preab;
  logic             issue_rd;
  logic             issue_wr;
  logic             issue_refab;
  logic             issue_refsb;
  logic             read_grant;
  logic             read_blocked;
  logic             write_issue;
  logic             issued_act;
  logic [4:0]       issued_bank;
  logic [17:0]      issued_row;
  logic [1:0]       buffer_full;

  // Restart
  logic picker_enable;
  logic restart_precharging;
  logic restart_preab;

  mrs_rank_restart u_restart (
    .clock         (core_clock),
    .reset         (core_reset),
    .pre_allowed   (pre_allowed),
    .trfc          (trfc),
    .trc           (trc),
    .read_window   (read_window),
    .enable        (picker_enable),
    .precharging   (restart_precharging),
    .restart_preab (restart_preab)
  );

  mrs_rank_queue #(
    .QUEUE_DEPTH (DEPTH)
  ) u_queue (
    .clock               (core_clock),
    .reset               (core_reset),
    .enqueue             (frame_valid),
    .frame               (frame),
    .dequeue             (dequeue),
    .grant_act           (grant_act),
    .grant_pre           (grant_pre),
    .restart_preab       (restart_preab),
    .restart_precharging (restart_precharging),
    .bank_open           (bank_open),
    .refresh_issue       (refresh_issue),
    .act_group           (act_group),
    .column_group        (column_group),
    .act_low             (act_low),
    .column_low          (column_low),
    .pre_low             (pre_low),
    .group_rd_low        (group_rd_low),
    .group_wr_low        (group_wr_low),
    .group_act_low       (group_act_low),
    .trc_long            (trc_long),
    .trp_long            (trp_long),
    .refresh_long        (refresh_long),
    .trcd_long           (trcd_long),
    .tras_long           (tras_long),
    .head_pre_long       (head_pre_long),
    .trrd_l_long         (trrd_l_long),
    .group_rd_long       (group_rd_long),
    .group_wr_long       (group_wr_long),
    .issued_act          (issued_act),
    .issued_bank         (issued_bank),
    .issued_row          (issued_row),
    .entry_valid         (entry_valid),
    .entry_rd            (entry_rd),
    .entry_wr            (entry_wr),
    .entry_refab         (entry_refab),
    .entry_refsb         (entry_refsb),
    .entry_banks         (entry_banks),
    .entry_groups        (entry_groups),
    .entry_subbank       (entry_subbank),
    .entry_open          (entry_open),
    .entry_hit           (entry_hit),
    .head_buffer         (head_buffer),
    .entry_block_act     (entry_block_act),
    .entry_block_pre     (entry_block_pre),
    .entry_act_ready     (entry_act_ready),
    .entry_pre_ready     (entry_pre_ready),
    .head_rd_ready       (head_rd_ready),
    .head_wr_ready       (head_wr_ready),
    .entry_bank          (entry_bank),
    .entry_group         (entry_group),
    .entry_row           (entry_row),
    .entry_column        (entry_column)
  );

  mrs_rank_timers u_timers (
    .clock             (core_clock),
    .reset             (core_reset),
    .trcd              (trcd),
    .trp               (trp),
    .tras              (tras),
    .trc               (trc),
    .trtp              (trtp),
    .twr               (twr),
    .tccd_s            (tccd_s),
    .tccd_l            (tccd_l),
    .tccd_l_wr         (tccd_l_wr),
    .twtr_s            (twtr_s),
    .twtr_l            (twtr_l),
    .trrd_s            (trrd_s),
    .trrd_l            (trrd_l),
    .tfaw              (tfaw),
    .trtw              (trtw),
    .trfc              (trfc),
    .trfcsb            (trfcsb),
    .head_is_rd        (entry_rd[0]),
    .head_is_wr        (entry_wr[0]),
    .head_is_refab     (entry_refab[0]),
    .act_bank          (act_bank),
    .pre_bank          (pre_bank),
    .head_bank         (head_bank),
    .refresh_bank      (refresh_bank),
    .act_group         (act_group),
    .column_group      (column_group),
    .grant_act         (grant_act_any),
    .grant_column      (grant_column),
    .grant_refresh     (refresh_issue),
    .pre_allowed       (pre_allowed),
    .act_allowed_next  (act_allowed_next),
    .pre_allowed_next  (pre_allowed_next),
    .rank_rd_allowed   (rank_rd_allowed),
    .rank_wr_allowed   (rank_wr_allowed),
    .rank_act_allowed  (rank_act_allowed),
    .rank_refsb_allowed (rank_refsb_allowed),
    .act_low           (act_low),
    .column_low        (column_low),
    .pre_low           (pre_low),
    .group_rd_low      (group_rd_low),
    .group_wr_low      (group_wr_low),
    .group_act_low     (group_act_low),
    .trc_long          (trc_long),
    .trp_long          (trp_long),
    .refresh_long      (refresh_long),
    .trcd_long         (trcd_long),
    .tras_long         (tras_long),
    .head_pre_long     (head_pre_long),
    .trrd_l_long       (trrd_l_long),
    .group_rd_long     (group_rd_long),
    .group_wr_long     (group_wr_long)
  );

  mrs_rank_picker #(
    .QUEUE_DEPTH (DEPTH)
  ) u_picker (
    .clock             (core_clock),
    .reset             (core_reset),
    .enable            (picker_enable),
    .restart_preab     (restart_preab),
    .read_blocked      (read_blocked),
    .buffer_full       (buffer_full),
    .entry_valid       (entry_valid),
    .entry_rd          (entry_rd),
    .entry_wr          (entry_wr),
    .entry_refab       (entry_refab),
    .entry_refsb       (entry_refsb),
    .entry_banks       (entry_banks),
    .entry_groups      (entry_groups),
    .entry_subbank     (entry_subbank),
    .entry_open        (entry_open),
    .entry_hit         (entry_hit),
    .head_buffer       (head_buffer),
    .entry_block_act   (entry_block_act),
    .entry_block_pre   (entry_block_pre),
    .entry_act_ready   (entry_act_ready),
    .entry_pre_ready   (entry_pre_ready),
    .head_rd_ready     (head_rd_ready),
    .head_wr_ready     (head_wr_ready),
    .act_allowed_next  (act_allowed_next),
    .pre_allowed_next  (pre_allowed_next),
    .rank_rd_allowed   (rank_rd_allowed),
    .rank_wr_allowed   (rank_wr_allowed),
    .rank_act_allowed  (rank_act_allowed),
    .rank_refsb_allowed (rank_refsb_allowed),
    .grant_act         (grant_act),
    .grant_pre         (grant_pre),
    .dequeue           (dequeue),
    .act_bank          (act_bank),
    .pre_bank          (pre_bank),
    .head_bank         (head_bank),
    .refresh_bank      (refresh_bank),
    .act_group         (act_group),
    .column_group      (column_group),
    .grant_act_any     (grant_act_any),
    .grant_column      (grant_column),
    .refresh_issue     (refresh_issue),
    .bank_open         (bank_open),
    .issue_entry       (issue_entry),
    .issue_act         (issue_act),
    .issue_pre         (issue_pre),
    .issue_presb       (issue_presb),
    .issue_preab       (issue_preab),
    .issue_rd          (issue_rd),
    .issue_wr          (issue_wr),
    .issue_refab       (issue_refab),
    .issue_refsb       (issue_refsb)
  );

  mrs_rank_dfi #(
    .QUEUE_DEPTH (DEPTH)
  ) u_dfi (
    .clock             (core_clock),
    .reset             (core_reset),
    .issue_entry       (issue_entry),
    .issue_act         (issue_act),
    .issue_pre         (issue_pre),
    .issue_presb       (issue_presb),
    .issue_preab       (issue_preab),
    .issue_rd          (issue_rd),
    .issue_wr          (issue_wr),
    .issue_refab       (issue_refab),
    .issue_refsb       (issue_refsb),
    .entry_bank        (entry_bank),
    .entry_group       (entry_group),
    .entry_row         (entry_row),
    .entry_column      (entry_column),
    .read_enable_delay (read_enable_delay),
    .dfi_cs_n_p0       (dfi_cs_n_p0),
    .dfi_ca_p0         (dfi_ca_p0),
    .dfi_ca_p1         (dfi_ca_p1),
    .dfi_rddata_en     (dfi_rddata_en),
    .read_grant        (read_grant),
    .write_issue       (write_issue),
    .issued_act        (issued_act),
    .issued_bank       (issued_bank),
    .issued_row        (issued_row)
  );

  // Every command starts in phase 0
  assign dfi_cs_n_p1 = 1'b1;

  // Queue credit
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      cmd_credit <= 1'b0;
    end else begin
      cmd_credit <= dequeue;
    end
  end

  // ===========================================================================
  // Write data
  // ===========================================================================

  mrs_rank_write_buffer u_write_buffer (
    .clock         (core_clock),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .wdata_valid   (wdata_valid),
    .wdata         (wdata),
    .write_issue   (write_issue),
    .write_latency (write_latency),
    .buffer_full   (buffer_full),
    .wbuf_credit   (wbuf_credit),
    .dfi_wrdata_en (dfi_wrdata_en),
    .dfi_wrdata    (dfi_wrdata)
  );

  // ===========================================================================
  // Read path
  // ===========================================================================

  mrs_rank_read u_read (
    .core_clk         (core_clock),
    .core_reset       (core_reset),
    .rd_clk           (rd_clock),
    .rd_reset         (rd_reset),
    .read_grant       (read_grant),
    .rdwin            (read_window),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_rddata       (dfi_rddata),
    .read_blocked     (read_blocked),
    .rdata_valid      (rdata_valid),
    .rdata_error      (rdata_error),
    .rdata            (rdata)
  );

endmodule

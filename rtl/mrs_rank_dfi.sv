// =============================================================================
// mrs_rank_dfi.sv : command stage and DFI command encoding
// =============================================================================

module mrs_rank_dfi #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                          clock,
  input  logic                          reset,

  // Grant of the previous stage
  input  logic [QUEUE_DEPTH-1:0]        issue_entry,
  input  logic                          issue_act,
  input  logic                          issue_pre,
  input  logic                          issue_presb,
  input  logic                          issue_preab,
  input  logic                          issue_rd,
  input  logic                          issue_wr,
  input  logic                          issue_refab,
  input  logic                          issue_refsb,

  // Entry fields
  input  logic [QUEUE_DEPTH-1:0][1:0]   entry_bank,
  input  logic [QUEUE_DEPTH-1:0][2:0]   entry_group,
  input  logic [QUEUE_DEPTH-1:0][17:0]  entry_row,
  input  logic [QUEUE_DEPTH-1:0][7:0]   entry_column,

  input  logic [7:0]                    read_enable_delay,

  // DFI command
  output logic                          dfi_cs_n_p0,
  output logic [13:0]                   dfi_ca_p0,
  output logic [13:0]                   dfi_ca_p1,
  output logic                          dfi_rddata_en,

  // Command on the port next cycle
  output logic                          read_grant,
  output logic                          write_issue,
  output logic                          issued_act,
  output logic [4:0]                    issued_bank,
  output logic [17:0]                   issued_row
);

  import mrs_pkg::*;

  localparam int DEPTH = QUEUE_DEPTH;

  // Command stage registers
  // The grant leaves the picker late in its cycle, so the field select and
  // the encoding run here, one cycle later, off the picker loop. Entry 0 is
  // taken from a copy because a column command leaves the queue as it is
  // granted.
  logic [DEPTH-1:0] stage_entry;
  logic             stage_act;
  logic             stage_pre;
  logic             stage_presb;
  logic             stage_preab;
  logic             stage_rd;
  logic             stage_wr;
  logic             stage_refab;
  logic             stage_refsb;
  logic [1:0]       head_bank;
  logic [2:0]       head_group;
  logic [17:0]      head_row;
  logic [7:0]       head_column;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_entry <= '0;
      stage_act   <= 1'b0;
      stage_pre   <= 1'b0;
      stage_presb <= 1'b0;
      stage_preab <= 1'b0;
      stage_rd    <= 1'b0;
      stage_wr    <= 1'b0;
      stage_refab <= 1'b0;
      stage_refsb <= 1'b0;
    end else begin
      stage_entry <= issue_entry;
      stage_act   <= issue_act;
      stage_pre   <= issue_pre;
      stage_presb <= issue_presb;
      stage_preab <= issue_preab;
      stage_rd    <= issue_rd;
      stage_wr    <= issue_wr;
      stage_refab <= issue_refab;
      stage_refsb <= issue_refsb;
    end
  end

  always_ff @(posedge clock) begin
    head_bank   <= entry_bank[0];
    head_group  <= entry_group[0];
    head_row    <= entry_row[0];
    head_column <= entry_column[0];
  end

  // Field select
  logic [1:0]  bank;
  logic [2:0]  group;
  logic [17:0] row;
  logic [7:0]  column;

  always_comb begin
    bank   = {2{stage_entry[0]}} & head_bank;
    group  = {3{stage_entry[0]}} & head_group;
    row    = {18{stage_entry[0]}} & head_row;
    column = {8{stage_entry[0]}} & head_column;
    for (int entry = 1; entry < DEPTH; entry++) begin
      bank   = bank | ({2{stage_entry[entry]}} & entry_bank[entry]);
      group  = group | ({3{stage_entry[entry]}} & entry_group[entry]);
      row    = row | ({18{stage_entry[entry]}} & entry_row[entry]);
      column = column | ({8{stage_entry[entry]}} & entry_column[entry]);
    end
  end

  // CA encoding
  logic [13:0] ca_p0;
  logic [13:0] ca_p1;
  logic        command;

  assign command = stage_act | stage_pre | stage_presb | stage_preab | stage_rd | stage_wr | stage_refab | stage_refsb;

  always_comb begin
    ca_p0 = 14'd0;
    ca_p1 = 14'd0;
    if (stage_act) begin
      ca_p0 = {3'b000, group, bank, row[3:0], 2'b00};
      ca_p1 = {row[17], row[16:4]};
    end
    if (stage_wr) begin
      ca_p0 = {3'b000, group, bank, 1'b1, CA_WR};
      ca_p1 = {2'b00, 1'b1, 1'b1, 1'b1, column, 1'b0};
    end
    if (stage_rd) begin
      ca_p0 = {3'b000, group, bank, 1'b1, CA_RD};
      ca_p1 = {2'b00, 1'b0, 1'b1, 1'b1, column, 1'b0};
    end
    if (stage_pre) begin
      ca_p0 = {3'b000, group, bank, 1'b0, CA_PRE};
    end
    if (stage_presb) begin
      ca_p0 = {3'b000, 1'b1, 2'b00, bank, 1'b0, CA_PRS};
    end
    if (stage_preab) begin
      ca_p0 = {3'b000, 1'b0, 2'b00, 2'b00, 1'b0, CA_PRS};
    end
    if (stage_refab) begin
      ca_p0 = {3'b000, 1'b0, 2'b00, 2'b00, 1'b0, CA_REF};
    end
    if (stage_refsb) begin
      ca_p0 = {3'b000, 1'b1, 2'b00, bank, 1'b0, CA_REF};
    end
  end

  // DFI command registers
  always_ff @(posedge clock) begin
    if (reset) begin
      dfi_cs_n_p0 <= 1'b1;
      dfi_ca_p0   <= 14'd0;
      dfi_ca_p1   <= 14'd0;
    end else begin
      dfi_cs_n_p0 <= ~command;
      dfi_ca_p0   <= ca_p0;
      dfi_ca_p1   <= ca_p1;
    end
  end

  // Read data enable
  logic read_beat_valid;

  mrs_rank_launch #(
    .SLOTS (8)
  ) u_read_launch (
    .clock      (clock),
    .reset      (reset),
    .push       (stage_rd),
    .delay      (read_enable_delay),
    .beat_valid (read_beat_valid)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      dfi_rddata_en <= 1'b0;
    end else begin
      dfi_rddata_en <= read_beat_valid;
    end
  end

  // Stage outputs
  assign read_grant  = stage_rd;
  assign write_issue = stage_wr;
  assign issued_act  = stage_act;
  assign issued_bank = {group, bank};
  assign issued_row  = row;

endmodule

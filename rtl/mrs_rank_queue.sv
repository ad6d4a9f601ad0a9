// =============================================================================
// mrs_rank_queue.sv : collapsing command queue with bank state
// =============================================================================

module mrs_rank_queue #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                          clock,
  input  logic                          reset,

  // Partition frames
  input  logic                          enqueue,
  input  logic [39:0]                   frame,

  // Grants of this cycle
  input  logic                          dequeue,
  input  logic [QUEUE_DEPTH-1:0]        grant_act,
  input  logic [QUEUE_DEPTH-1:0]        grant_pre,
  input  logic                          restart_preab,
  input  logic                          restart_precharging,
  input  logic [31:0]                   bank_open,

  // Activate on the command stage, one cycle after its grant
  input  logic                          issued_act,
  input  logic [4:0]                    issued_bank,
  input  logic [17:0]                   issued_row,

  // Entry state
  output logic [QUEUE_DEPTH-1:0]        entry_valid,
  output logic [QUEUE_DEPTH-1:0]        entry_rd,
  output logic [QUEUE_DEPTH-1:0]        entry_wr,
  output logic [QUEUE_DEPTH-1:0]        entry_refab,
  output logic [QUEUE_DEPTH-1:0]        entry_refsb,
  output logic [QUEUE_DEPTH-1:0][31:0]  entry_banks,
  output logic [QUEUE_DEPTH-1:0][7:0]   entry_groups,
  output logic [QUEUE_DEPTH-1:0][3:0]   entry_subbank,
  output logic [QUEUE_DEPTH-1:0]        entry_open,
  output logic [QUEUE_DEPTH-1:0]        entry_hit,
  output logic                          head_buffer,
  output logic [QUEUE_DEPTH-1:0]        entry_block_act,
  output logic [QUEUE_DEPTH-1:0]        entry_block_pre,

  // Entry fields for the command stage
  output logic [QUEUE_DEPTH-1:0][1:0]   entry_bank,
  output logic [QUEUE_DEPTH-1:0][2:0]   entry_group,
  output logic [QUEUE_DEPTH-1:0][17:0]  entry_row,
  output logic [QUEUE_DEPTH-1:0][7:0]   entry_column
);

  import mrs_pkg::*;

  localparam int DEPTH = QUEUE_DEPTH;

  // Frame decode
  logic [2:0]  new_opcode;
  logic [1:0]  new_bank;
  logic [2:0]  new_group;
  logic [4:0]  new_index;
  logic [17:0] new_row;
  logic [7:0]  new_column;
  logic        new_rd;
  logic        new_wr;
  logic        new_refab;
  logic        new_refsb;
  logic        new_access;
  logic [31:0] new_banks;
  logic [7:0]  new_groups;
  logic [3:0]  new_subbank;

  assign new_opcode = frame[2:0];
  assign new_bank   = frame[4:3];
  assign new_group  = frame[7:5];
  assign new_row    = frame[25:8];
  assign new_column = frame[36:29];
  assign new_index  = {new_group, new_bank};
  assign new_rd     = (new_opcode == OP_RD);
  assign new_wr     = (new_opcode == OP_WR);
  assign new_refab  = (new_opcode == OP_REFAB);
  assign new_refsb  = (new_opcode == OP_REFSB);
  assign new_access = new_rd | new_wr;

  assign new_subbank = 4'b0001 << new_bank;
  assign new_groups  = new_access ? (8'b0000_0001 << new_group) : 8'b0000_0000;

  always_comb begin
    if (new_refab) begin
      new_banks = '1;
    end else if (new_refsb) begin
      new_banks = {8{new_subbank}};
    end else begin
      new_banks = 32'd1 << new_index;
    end
  end

  // Entry registers
  logic              valid     [DEPTH];
  logic              is_rd     [DEPTH];
  logic              is_wr     [DEPTH];
  logic              is_refab  [DEPTH];
  logic              is_refsb  [DEPTH];
  logic [31:0]       banks     [DEPTH];
  logic [7:0]        groups    [DEPTH];
  logic [3:0]        subbank   [DEPTH];
  logic [1:0]        bank      [DEPTH];
  logic [2:0]        group     [DEPTH];
  logic [17:0]       row       [DEPTH];
  logic [7:0]        column    [DEPTH];
  logic              buffer    [DEPTH];
  logic              open      [DEPTH];
  logic              hit       [DEPTH];

  // Pair matrices, upper triangle only (older index first)
  // overlap: the two entries share a bank, counting refresh coverage
  // same_row: both are column commands to one bank and row
  logic              overlap   [DEPTH][DEPTH];
  logic              same_row  [DEPTH][DEPTH];

  // Positions after this cycle's dequeue
  logic [DEPTH-1:0]  valid_shifted;
  logic [DEPTH-1:0]  write_slot;
  logic              accept;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (dequeue) begin
        valid_shifted[slot] = (slot + 1 < DEPTH) ? valid[(slot + 1) % DEPTH] : 1'b0;
      end else begin
        valid_shifted[slot] = valid[slot];
      end
    end
  end

  assign accept = enqueue & (new_access | new_refab | new_refsb) & ~valid_shifted[DEPTH-1];

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (slot == 0) begin
        write_slot[slot] = accept & ~valid_shifted[slot];
      end else begin
        write_slot[slot] = accept & ~valid_shifted[slot] & valid_shifted[(slot + DEPTH - 1) % DEPTH];
      end
    end
  end

  // New entry against every entry
  logic [DEPTH-1:0]  new_overlap;
  logic [DEPTH-1:0]  new_same_row;
  logic [DEPTH-1:0]  new_overlap_shifted;
  logic [DEPTH-1:0]  new_same_row_shifted;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      new_overlap[slot]  = new_refab
                         | is_refab[slot]
                         | ((bank[slot] == new_bank) & (new_refsb | is_refsb[slot] | (group[slot] == new_group)));
      new_same_row[slot] = new_access
                         & (is_rd[slot] | is_wr[slot])
                         & (bank[slot] == new_bank)
                         & (group[slot] == new_group)
                         & (row[slot] == new_row);
    end
  end

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (dequeue) begin
        new_overlap_shifted[slot]  = (slot + 1 < DEPTH) ? new_overlap[(slot + 1) % DEPTH] : 1'b0;
        new_same_row_shifted[slot] = (slot + 1 < DEPTH) ? new_same_row[(slot + 1) % DEPTH] : 1'b0;
      end else begin
        new_overlap_shifted[slot]  = new_overlap[slot];
        new_same_row_shifted[slot] = new_same_row[slot];
      end
    end
  end

  // Open rows by bank
  // The table is written on the command stage, a cycle after the grant, so
  // a lookup in that cycle takes the row from the command stage instead.
  logic [17:0] open_row [32];
  logic        table_open;
  logic        table_row_match;
  logic        table_hit;

  always_ff @(posedge clock) begin
    if (issued_act) begin
      open_row[issued_bank] <= issued_row;
    end
  end

  assign table_open      = bank_open[new_index];
  assign table_row_match = (issued_act && issued_bank == new_index) ? (issued_row == new_row) : (open_row[new_index] == new_row);
  assign table_hit       = table_open & table_row_match & ~restart_precharging;

  // New entry bank state, with this cycle's grant applied
  logic new_act_hit;
  logic new_act_row;
  logic new_pre_hit;
  logic new_open;
  logic new_hit;

  assign new_act_hit = |(grant_act & new_overlap);
  assign new_act_row = |(grant_act & new_same_row);
  assign new_pre_hit = |(grant_pre & new_overlap) | restart_preab;
  assign new_open    = new_act_hit | (~new_pre_hit & table_open);
  assign new_hit     = new_act_hit ? new_act_row : (~new_pre_hit & table_hit);

  // Write buffer of each WR, in arrival order
  logic allocate_buffer;

  always_ff @(posedge clock) begin
    if (reset) begin
      allocate_buffer <= 1'b0;
    end else if (accept && new_wr) begin
      allocate_buffer <= ~allocate_buffer;
    end
  end

  // Pair lookup, symmetric, diagonal is the entry itself
  logic pair_overlap  [DEPTH][DEPTH];
  logic pair_same_row [DEPTH][DEPTH];

  always_comb begin
    for (int older = 0; older < DEPTH; older++) begin
      for (int younger = 0; younger < DEPTH; younger++) begin
        if (older == younger) begin
          pair_overlap[older][younger]  = is_rd[older] | is_wr[older];
          pair_same_row[older][younger] = is_rd[older] | is_wr[older];
        end else if (older < younger) begin
          pair_overlap[older][younger]  = overlap[older][younger];
          pair_same_row[older][younger] = same_row[older][younger];
        end else begin
          pair_overlap[older][younger]  = overlap[younger][older];
          pair_same_row[older][younger] = same_row[younger][older];
        end
      end
    end
  end

  // Bank state update by grant
  logic [DEPTH-1:0] act_hit;
  logic [DEPTH-1:0] act_row;
  logic [DEPTH-1:0] pre_hit;

  always_comb begin
    for (int target = 0; target < DEPTH; target++) begin
      act_hit[target] = 1'b0;
      act_row[target] = 1'b0;
      pre_hit[target] = restart_preab;
      for (int source = 0; source < DEPTH; source++) begin
        act_hit[target] = act_hit[target] | (grant_act[source] & pair_overlap[source][target]);
        act_row[target] = act_row[target] | (grant_act[source] & pair_same_row[source][target]);
        pre_hit[target] = pre_hit[target] | (grant_pre[source] & pair_overlap[source][target]);
      end
    end
  end

  // Hazard blocks from older entries
  // Rule 1: a precharge waits while an older entry hits the bank.
  // Rules 2 and 3: an activate waits while an older entry needs the bank
  // on another row or an older refresh covers it.
  always_comb begin
    for (int target = 0; target < DEPTH; target++) begin
      entry_block_pre[target] = 1'b0;
      entry_block_act[target] = 1'b0;
      for (int source = 0; source < target; source++) begin
        entry_block_pre[target] = entry_block_pre[target] | (overlap[source][target] & hit[source]);
        entry_block_act[target] = entry_block_act[target] | (overlap[source][target] & ~same_row[source][target]);
      end
    end
  end

  // Queue control
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        valid[slot] <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        valid[slot] <= valid_shifted[slot] | write_slot[slot];
      end
    end
  end

  // Entry contents
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (write_slot[slot]) begin
        is_rd[slot]    <= new_rd;
        is_wr[slot]    <= new_wr;
        is_refab[slot] <= new_refab;
        is_refsb[slot] <= new_refsb;
        banks[slot]    <= new_banks;
        groups[slot]   <= new_groups;
        subbank[slot]  <= new_subbank;
        bank[slot]     <= new_bank;
        group[slot]    <= new_group;
        row[slot]      <= new_row;
        column[slot]   <= new_column;
        buffer[slot]   <= allocate_buffer;
        open[slot]     <= new_open;
        hit[slot]      <= new_hit;
      end else if (dequeue) begin
        if (slot + 1 < DEPTH) begin
          is_rd[slot]    <= is_rd[(slot + 1) % DEPTH];
          is_wr[slot]    <= is_wr[(slot + 1) % DEPTH];
          is_refab[slot] <= is_refab[(slot + 1) % DEPTH];
          is_refsb[slot] <= is_refsb[(slot + 1) % DEPTH];
          banks[slot]    <= banks[(slot + 1) % DEPTH];
          groups[slot]   <= groups[(slot + 1) % DEPTH];
          subbank[slot]  <= subbank[(slot + 1) % DEPTH];
          bank[slot]     <= bank[(slot + 1) % DEPTH];
          group[slot]    <= group[(slot + 1) % DEPTH];
          row[slot]      <= row[(slot + 1) % DEPTH];
          column[slot]   <= column[(slot + 1) % DEPTH];
          buffer[slot]   <= buffer[(slot + 1) % DEPTH];
          open[slot]     <= open[(slot + 1) % DEPTH];
          hit[slot]      <= hit[(slot + 1) % DEPTH];
        end
      end else begin
        open[slot] <= act_hit[slot] | (~pre_hit[slot] & open[slot]);
        hit[slot]  <= act_hit[slot] ? act_row[slot] : (~pre_hit[slot] & hit[slot]);
      end
    end
  end

  // Pair matrices follow the shift, a new entry fills its column
  always_ff @(posedge clock) begin
    for (int younger = 1; younger < DEPTH; younger++) begin
      for (int older = 0; older < younger; older++) begin
        if (write_slot[younger]) begin
          overlap[older][younger]  <= new_overlap_shifted[older];
          same_row[older][younger] <= new_same_row_shifted[older];
        end else if (dequeue && younger + 1 < DEPTH) begin
          overlap[older][younger]  <= overlap[(older + 1) % DEPTH][(younger + 1) % DEPTH];
          same_row[older][younger] <= same_row[(older + 1) % DEPTH][(younger + 1) % DEPTH];
        end
      end
    end
  end

  // Outputs
  assign head_buffer = buffer[0];

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      entry_valid[slot]   = valid[slot];
      entry_rd[slot]      = is_rd[slot];
      entry_wr[slot]      = is_wr[slot];
      entry_refab[slot]   = is_refab[slot];
      entry_refsb[slot]   = is_refsb[slot];
      entry_banks[slot]   = banks[slot];
      entry_groups[slot]  = groups[slot];
      entry_subbank[slot] = subbank[slot];
      entry_open[slot]    = open[slot];
      entry_hit[slot]     = hit[slot];
      entry_bank[slot]    = bank[slot];
      entry_group[slot]   = group[slot];
      entry_row[slot]     = row[slot];
      entry_column[slot]  = column[slot];
    end
  end

endmodule

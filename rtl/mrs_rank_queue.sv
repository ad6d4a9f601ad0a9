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
  input  logic                          refresh_issue,
  input  logic [7:0]                    act_group,
  input  logic [7:0]                    column_group,

  // Counters with at most one cycle left, and times longer than one cycle
  input  logic [31:0]                   act_low,
  input  logic [31:0]                   column_low,
  input  logic [31:0]                   pre_low,
  input  logic [7:0]                    group_rd_low,
  input  logic [7:0]                    group_wr_low,
  input  logic [7:0]                    group_act_low,
  input  logic                          trc_long,
  input  logic                          trp_long,
  input  logic                          refresh_long,
  input  logic                          trcd_long,
  input  logic                          tras_long,
  input  logic                          head_pre_long,
  input  logic                          trrd_l_long,
  input  logic                          group_rd_long,
  input  logic                          group_wr_long,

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
  output logic [QUEUE_DEPTH-1:0]        entry_act_ready,
  output logic [QUEUE_DEPTH-1:0]        entry_pre_ready,
  output logic                          head_rd_ready,
  output logic                          head_wr_ready,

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
  logic              act_ready [DEPTH];
  logic              pre_ready [DEPTH];
  logic              rd_ready  [DEPTH];
  logic              wr_ready  [DEPTH];

  // Pair matrices, upper triangle only (older index first)
  // overlap: the two entries share a bank, counting refresh coverage
  // same_row: both are column commands to one bank and row
  logic              overlap   [DEPTH][DEPTH];
  logic              same_row  [DEPTH][DEPTH];

  // Slot of the new frame, for either outcome of this cycle's dequeue
  // The frame and the valid bits are registers, so both choices are ready
  // early. The dequeue comes late from the picker and only selects between
  // them at each register, instead of running through the slot search.
  logic              enter;
  logic [DEPTH-1:0]  valid_above;
  logic [DEPTH-1:0]  write_stay;
  logic [DEPTH-1:0]  write_shift;

  assign enter = enqueue & (new_access | new_refab | new_refsb);

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      valid_above[slot] = (slot + 1 < DEPTH) ? valid[(slot + 1) % DEPTH] : 1'b0;
      if (slot == 0) begin
        write_stay[slot]  = enter & ~valid[DEPTH-1] & ~valid[slot];
        write_shift[slot] = enter & ~valid_above[slot];
      end else begin
        write_stay[slot]  = enter & ~valid[DEPTH-1] & ~valid[slot] & valid[(slot + DEPTH - 1) % DEPTH];
        write_shift[slot] = enter & ~valid_above[slot] & valid[slot];
      end
    end
  end

  // New entry against every entry
  logic [DEPTH-1:0]  new_overlap;
  logic [DEPTH-1:0]  new_same_row;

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
  // A refresh needs no open row, and its row field is not used, so it never
  // counts as a hit that would hold back younger precharges.
  logic new_act_hit;
  logic new_act_row;
  logic new_pre_hit;
  logic new_open;
  logic new_hit;

  assign new_act_hit = |(grant_act & new_overlap);
  assign new_act_row = |(grant_act & new_same_row);
  assign new_pre_hit = |(grant_pre & new_overlap) | restart_preab;
  assign new_open    = new_act_hit | (~new_pre_hit & table_open);
  assign new_hit     = new_access & (new_act_hit ? new_act_row : (~new_pre_hit & table_hit));

  // Write buffer of each WR, in arrival order
  logic allocate_buffer;

  always_ff @(posedge clock) begin
    if (reset) begin
      allocate_buffer <= 1'b0;
    end else if (enter && new_wr && (dequeue || !valid[DEPTH-1])) begin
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

  // Timer flags of each entry, one cycle ahead
  // Each entry keeps the allowed flags of its own bank and bank group, so
  // the picker reads one registered bit instead of selecting among the
  // counters. The next value is the counter's "at most one cycle left",
  // cleared when this cycle's command loads the counter with a longer time,
  // which is exactly the counter's own flag a cycle later.
  logic [DEPTH-1:0] head_hit;
  logic [DEPTH-1:0] refresh_hit;
  logic [DEPTH-1:0] group_act_hit;
  logic [DEPTH-1:0] group_column_hit;
  logic [DEPTH-1:0] act_ready_next;
  logic [DEPTH-1:0] pre_ready_next;
  logic [DEPTH-1:0] rd_ready_next;
  logic [DEPTH-1:0] wr_ready_next;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_hit[slot]         = dequeue & pair_overlap[0][slot];
      refresh_hit[slot]      = refresh_issue & pair_overlap[0][slot];
      group_act_hit[slot]    = |(act_group & groups[slot]);
      group_column_hit[slot] = |(column_group & groups[slot]);
      act_ready_next[slot]   = (|(banks[slot] & act_low))
                             & ~(act_hit[slot] & trc_long)
                             & ~(pre_hit[slot] & trp_long)
                             & ~(refresh_hit[slot] & refresh_long)
                             & (|(groups[slot] & group_act_low))
                             & ~(group_act_hit[slot] & trrd_l_long);
      pre_ready_next[slot]   = (|(banks[slot] & pre_low))
                             & ~(act_hit[slot] & tras_long)
                             & ~(head_hit[slot] & head_pre_long);
      rd_ready_next[slot]    = (|(banks[slot] & column_low))
                             & ~(act_hit[slot] & trcd_long)
                             & (|(groups[slot] & group_rd_low))
                             & ~(group_column_hit[slot] & group_rd_long);
      wr_ready_next[slot]    = (|(banks[slot] & column_low))
                             & ~(act_hit[slot] & trcd_long)
                             & (|(groups[slot] & group_wr_low))
                             & ~(group_column_hit[slot] & group_wr_long);
    end
  end

  // The same flags for the frame that enters this cycle
  logic new_head_hit;
  logic new_refresh_hit;
  logic new_group_act_hit;
  logic new_group_column_hit;
  logic new_act_ready;
  logic new_pre_ready;
  logic new_rd_ready;
  logic new_wr_ready;

  assign new_head_hit         = dequeue & new_overlap[0];
  assign new_refresh_hit      = refresh_issue & new_overlap[0];
  assign new_group_act_hit    = act_group[new_group];
  assign new_group_column_hit = column_group[new_group];
  assign new_act_ready        = act_low[new_index]
                              & ~(new_act_hit & trc_long)
                              & ~(new_pre_hit & trp_long)
                              & ~(new_refresh_hit & refresh_long)
                              & group_act_low[new_group]
                              & ~(new_group_act_hit & trrd_l_long);
  assign new_pre_ready        = pre_low[new_index]
                              & ~(new_act_hit & tras_long)
                              & ~(new_head_hit & head_pre_long);
  assign new_rd_ready         = column_low[new_index]
                              & ~(new_act_hit & trcd_long)
                              & group_rd_low[new_group]
                              & ~(new_group_column_hit & group_rd_long);
  assign new_wr_ready         = column_low[new_index]
                              & ~(new_act_hit & trcd_long)
                              & group_wr_low[new_group]
                              & ~(new_group_column_hit & group_wr_long);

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
        if (dequeue) begin
          valid[slot] <= valid_above[slot] | write_shift[slot];
        end else begin
          valid[slot] <= valid[slot] | write_stay[slot];
        end
      end
    end
  end

  // Entry contents
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (dequeue ? write_shift[slot] : write_stay[slot]) begin
        is_rd[slot]     <= new_rd;
        is_wr[slot]     <= new_wr;
        is_refab[slot]  <= new_refab;
        is_refsb[slot]  <= new_refsb;
        banks[slot]     <= new_banks;
        groups[slot]    <= new_groups;
        subbank[slot]   <= new_subbank;
        bank[slot]      <= new_bank;
        group[slot]     <= new_group;
        row[slot]       <= new_row;
        column[slot]    <= new_column;
        buffer[slot]    <= allocate_buffer;
      end else if (dequeue && slot + 1 < DEPTH) begin
        is_rd[slot]     <= is_rd[(slot + 1) % DEPTH];
        is_wr[slot]     <= is_wr[(slot + 1) % DEPTH];
        is_refab[slot]  <= is_refab[(slot + 1) % DEPTH];
        is_refsb[slot]  <= is_refsb[(slot + 1) % DEPTH];
        banks[slot]     <= banks[(slot + 1) % DEPTH];
        groups[slot]    <= groups[(slot + 1) % DEPTH];
        subbank[slot]   <= subbank[(slot + 1) % DEPTH];
        bank[slot]      <= bank[(slot + 1) % DEPTH];
        group[slot]     <= group[(slot + 1) % DEPTH];
        row[slot]       <= row[(slot + 1) % DEPTH];
        column[slot]    <= column[(slot + 1) % DEPTH];
        buffer[slot]    <= buffer[(slot + 1) % DEPTH];
      end
    end
  end

  // Bank state and timer flags of each entry
  // These take this cycle's grant as well, so the dequeue is the last select.
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (dequeue) begin
        if (write_shift[slot]) begin
          open[slot]      <= new_open;
          hit[slot]       <= new_hit;
          act_ready[slot] <= new_act_ready;
          pre_ready[slot] <= new_pre_ready;
          rd_ready[slot]  <= new_rd_ready;
          wr_ready[slot]  <= new_wr_ready;
        end else if (slot + 1 < DEPTH) begin
          open[slot]      <= open[(slot + 1) % DEPTH];
          hit[slot]       <= hit[(slot + 1) % DEPTH];
          act_ready[slot] <= act_ready_next[(slot + 1) % DEPTH];
          pre_ready[slot] <= pre_ready_next[(slot + 1) % DEPTH];
          rd_ready[slot]  <= rd_ready_next[(slot + 1) % DEPTH];
          wr_ready[slot]  <= wr_ready_next[(slot + 1) % DEPTH];
        end
      end else if (write_stay[slot]) begin
        open[slot]      <= new_open;
        hit[slot]       <= new_hit;
        act_ready[slot] <= new_act_ready;
        pre_ready[slot] <= new_pre_ready;
        rd_ready[slot]  <= new_rd_ready;
        wr_ready[slot]  <= new_wr_ready;
      end else begin
        open[slot]      <= act_hit[slot] | (~pre_hit[slot] & open[slot]);
        hit[slot]       <= act_hit[slot] ? act_row[slot] : (~pre_hit[slot] & hit[slot]);
        act_ready[slot] <= act_ready_next[slot];
        pre_ready[slot] <= pre_ready_next[slot];
        rd_ready[slot]  <= rd_ready_next[slot];
        wr_ready[slot]  <= wr_ready_next[slot];
      end
    end
  end

  // Pair matrices follow the shift, a new entry fills its column
  always_ff @(posedge clock) begin
    for (int younger = 1; younger < DEPTH; younger++) begin
      for (int older = 0; older < younger; older++) begin
        if (dequeue) begin
          if (write_shift[younger]) begin
            overlap[older][younger]  <= new_overlap[(older + 1) % DEPTH];
            same_row[older][younger] <= new_same_row[(older + 1) % DEPTH];
          end else if (younger + 1 < DEPTH) begin
            overlap[older][younger]  <= overlap[(older + 1) % DEPTH][(younger + 1) % DEPTH];
            same_row[older][younger] <= same_row[(older + 1) % DEPTH][(younger + 1) % DEPTH];
          end
        end else if (write_stay[younger]) begin
          overlap[older][younger]  <= new_overlap[older];
          same_row[older][younger] <= new_same_row[older];
        end
      end
    end
  end

  // Outputs
  assign head_buffer   = buffer[0];
  assign head_rd_ready = rd_ready[0];
  assign head_wr_ready = wr_ready[0];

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
      entry_act_ready[slot] = act_ready[slot];
      entry_pre_ready[slot] = pre_ready[slot];
      entry_bank[slot]    = bank[slot];
      entry_group[slot]   = group[slot];
      entry_row[slot]     = row[slot];
      entry_column[slot]  = column[slot];
    end
  end

endmodule

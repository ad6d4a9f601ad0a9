// =============================================================================
// mrs_rank_read_check.sv : read window, beat order and error bursts
// =============================================================================

module mrs_rank_read_check (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         read_grant,
  input  logic [7:0]   rdwin,
  input  logic         beat_valid,
  input  logic [165:0] beat_word,
  input  logic         recovering,
  input  logic         recovering_next,
  output logic         read_issued,
  output logic         reads_outstanding,
  output logic         fault,
  output logic         read_blocked,
  output logic         rdata_valid,
  output logic         rdata_error,
  output logic [159:0] rdata
);

  localparam int SLOTS = 8;

  logic [8:0]   now;
  logic [8:0]   issue_time [SLOTS];
  logic [2:0]   head;
  logic [2:0]   head_plus;
  logic [2:0]   tail;
  logic [3:0]   count;
  logic [3:0]   count_next;
  logic [1:0]   beats_done;
  logic [7:0]   rdwin_value;
  logic [8:0]   window_low;
  logic [8:0]   window_high;
  logic [8:0]   deadline_age;
  logic         head_open;
  logic         head_last;
  logic         head_deadline;
  logic         retired;
  logic         first_open;
  logic         first_last;
  logic         first_deadline;
  logic         second_open;
  logic         second_last;
  logic         second_deadline;
  logic [8:0]   head_issue;
  logic [8:0]   second_issue;
  logic [8:0]   head_age_next;
  logic [8:0]   second_age_next;
  logic         beat_error;
  logic [1:0]   beat_position;
  logic [2:0]   beat_gap;
  logic [3:0]   read_spacing;
  logic [2:0]   gap_expected [SLOTS];
  logic         gap_checked  [SLOTS];
  logic         gap_ok;
  logic [159:0] beat_data;
  logic         expect_first;
  logic         beat_ok;
  logic         forward;
  logic         fill;
  logic         advance;
  logic         retire;
  logic         first_missed;
  logic         burst_late;
  logic         lead_read;

  // Window limits are counted from the RD on the DFI port to the FIFO read,
  // one cycle before the beat is on rdata. The deadline for the whole burst
  // leaves one cycle of synchronizer slip after the last beat is due.
  assign rdwin_value = (rdwin == 8'd0) ? 8'd1 : rdwin;

  always_ff @(posedge core_clk) begin
    window_low   <= (rdwin_value > 8'd3) ? {1'b0, rdwin_value} - 9'd3 : 9'd0;
    window_high  <= {1'b0, rdwin_value} - 9'd1;
    deadline_age <= {1'b0, rdwin_value} + 9'd3;
  end

  // Cycle count for issue times
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      now <= 9'd0;
    end else begin
      now <= now + 9'd1;
    end
  end

  // Beat fields
  assign beat_error    = beat_word[165];
  assign beat_gap      = beat_word[164:162];
  assign beat_position = beat_word[161:160];
  assign beat_data     = beat_word[159:0];

  // Beat checks
  assign reads_outstanding = count != 4'd0;
  assign expect_first      = beats_done == 2'd0;
  assign gap_ok            = !gap_checked[head] || (beat_gap == gap_expected[head]);
  assign beat_ok           = reads_outstanding && !beat_error && (beat_position == beats_done) && (!expect_first || (head_open && gap_ok));
  assign forward           = beat_valid && beat_ok && !recovering;
  assign first_missed      = reads_outstanding && expect_first && head_last && !beat_valid;
  assign burst_late        = reads_outstanding && !expect_first && head_deadline && !(forward && beats_done == 2'd3);
  assign fault             = !recovering && ((beat_valid && !beat_ok) || first_missed || burst_late);

  // Error beats for every outstanding read during recovery
  assign fill    = recovering && reads_outstanding;
  assign advance = forward || fill;
  assign retire  = advance && (beats_done == 2'd3);

  // Outstanding reads
  assign head_plus  = head + 3'd1;
  assign count_next = count + {3'd0, read_issued} - {3'd0, retire};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_issued <= 1'b0;
      head        <= 3'd0;
      tail        <= 3'd0;
      count       <= 4'd0;
      beats_done  <= 2'd0;
    end else begin
      read_issued <= read_grant;
      count       <= count_next;
      if (read_issued) begin
        tail <= tail + 3'd1;
      end
      if (retire) begin
        head       <= head_plus;
        beats_done <= 2'd0;
      end else if (advance) begin
        beats_done <= beats_done + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issued) begin
      issue_time[tail] <= now;
    end
  end

  // Idle gap expected before each first beat
  // A RD issued 4 to 10 cycles after the previous one must find exactly
  // spacing - 4 idle DFI cycles in front of its first beat. A lost first
  // beat lengthens that gap, and would otherwise shift every later burst
  // of the stream by one beat.
  always_ff @(posedge core_clk) begin
    if (core_reset || recovering) begin
      read_spacing <= 4'd15;
    end else if (read_issued) begin
      read_spacing <= 4'd1;
    end else if (read_spacing != 4'd15) begin
      read_spacing <= read_spacing + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issued) begin
      gap_checked[tail]  <= (read_spacing >= 4'd4) && (read_spacing <= 4'd10);
      gap_expected[tail] <= 3'(read_spacing - 4'd4);
    end
  end

  // Read that opens a stream
  // Its first beat has no idle count to check, so the next RD waits one
  // cycle more. A burst that lost a beat is then followed by an idle cycle,
  // which resets the writer's position and exposes the short burst.
  always_ff @(posedge core_clk) begin
    if (core_reset || recovering) begin
      lead_read <= 1'b0;
    end else if (read_issued) begin
      lead_read <= (read_spacing < 4'd4) || (read_spacing > 4'd10);
    end
  end

  // Window flags one cycle ahead, for the head and for the read behind it.
  // A slot written in this cycle is read through, so a read that becomes
  // the head at once gets the right age.
  assign head_issue      = (read_issued && head == tail) ? now : issue_time[head];
  assign second_issue    = (read_issued && head_plus == tail) ? now : issue_time[head_plus];
  assign head_age_next   = now + 9'd1 - head_issue;
  assign second_age_next = now + 9'd1 - second_issue;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      retired         <= 1'b0;
      first_open      <= 1'b0;
      first_last      <= 1'b0;
      first_deadline  <= 1'b0;
      second_open     <= 1'b0;
      second_last     <= 1'b0;
      second_deadline <= 1'b0;
    end else begin
      retired         <= retire;
      first_open      <= (head_age_next >= window_low) && (head_age_next <= window_high);
      first_last      <= head_age_next >= window_high;
      first_deadline  <= head_age_next >= deadline_age;
      second_open     <= (second_age_next >= window_low) && (second_age_next <= window_high);
      second_last     <= second_age_next >= window_high;
      second_deadline <= second_age_next >= deadline_age;
    end
  end

  // The registered retire picks the set, which keeps the pop off the age arithmetic
  assign head_open     = retired ? second_open : first_open;
  assign head_last     = retired ? second_last : first_last;
  assign head_deadline = retired ? second_deadline : first_deadline;

  // Grant limit, counting the grant of this cycle
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_blocked <= 1'b1;
    end else begin
      read_blocked <= recovering_next || ((count_next + {3'd0, read_grant}) >= 4'd8) || (lead_read && read_spacing == 4'd1);
    end
  end

  // Read data registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rdata_valid <= 1'b0;
      rdata_error <= 1'b0;
    end else begin
      rdata_valid <= advance;
      rdata_error <= fill;
    end
  end

  // Data is gated by the pop alone, to keep the checks off the wide path.
  // A beat that fails them leaves rdata_valid low.
  always_ff @(posedge core_clk) begin
    rdata <= (beat_valid && !recovering) ? beat_data : 160'd0;
  end

endmodule

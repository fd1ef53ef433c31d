// ============================================================================
// cc_recovery.sv
// Loss recovery state, retransmission and send limit
// ============================================================================

module cc_recovery (
  input  logic [13:6]     stage_clk,

  input  logic [31:0]     snd_una,
  input  logic [31:0]     ack_num,
  input  logic [31:0]     rwnd,
  input  logic [23:0]     high_off,
  input  logic [23:0]     recover_off,
  input  logic [1:0]      dup_count,
  input  logic            recovering,
  input  logic            rto_hold,
  input  logic [7:0]      rwnd_high,

  input  logic            do_open,
  input  logic            do_ack,
  input  logic            do_sent,
  input  logic            do_timeout,
  input  logic            delta_positive,
  input  logic [31:0]     delta,
  input  logic [23:0]     dbytes,

  input  logic [13:0]     cfg_mss,

  input  logic            loss_start,
  input  logic [7:0]      rxt_advanced,
  input  logic            head_not_lost,
  input  logic            hole_found,
  input  logic [6:0]      hole,
  input  logic [7:0]      sacked_count,
  input  logic [7:0][4:0] pending_blocks,
  input  logic [23:0]     recovery_cwnd,
  input  logic [23:0]     cwnd_early,

  output logic            in_recovery,
  output logic            recovery_exit,
  output logic [22:0]     high_off_half,
  output logic            recovery_entry_now,
  output logic            recovery_entry,

  output logic [31:0]     snd_una_next,
  output logic [23:0]     high_off_next,
  output logic [23:0]     recover_off_next,
  output logic [7:0]      rxt_next_next,
  output logic [1:0]      dup_count_next,
  output logic            recovering_next,
  output logic            rto_hold_next,
  output logic [7:0]      rwnd_high_next,
  output logic            rxt_valid,
  output logic [7:0]      rxt_offset,
  output logic            recovery,
  output logic [31:0]     send_limit
);

  // --------------------------------------------------------------------------
  // Cycle 5: state capture
  // --------------------------------------------------------------------------

  logic [31:0] snd_una_s6;
  logic [31:0] ack_num_s6;
  logic [31:0] rwnd_s6;
  logic [23:0] high_off_s6;
  logic [23:0] recover_off_s6;
  logic [1:0]  dup_count_s6;
  logic        in_recovery_s6;
  logic        hold_s6;
  logic [7:0]  rwnd_high_s6;
  logic        window_same_s6;

  // Outside recovery and the hold, recover_off and rwnd_high carry the last
  // ACK's window.
  always_ff @(posedge stage_clk[6]) begin
    snd_una_s6     <= snd_una;
    ack_num_s6     <= ack_num;
    rwnd_s6        <= rwnd;
    high_off_s6    <= high_off;
    recover_off_s6 <= recover_off;
    dup_count_s6   <= dup_count;
    in_recovery_s6 <= recovering;
    hold_s6        <= rto_hold;
    rwnd_high_s6   <= rwnd_high;
    window_same_s6 <= {rwnd_high, recover_off} == rwnd;
  end

  assign in_recovery = in_recovery_s6;

  // --------------------------------------------------------------------------
  // Cycle 6: advance, duplicate count, recovery exit, end of hold
  // --------------------------------------------------------------------------

  logic [24:0] high_less;
  logic [23:0] high_sel;
  logic [31:0] snd_una_sel;
  logic        reaches_recovery_point;
  logic [23:0] recover_left;
  logic [1:0]  dup_sel;

  assign high_less = {1'b0, high_off_s6} - {1'b0, dbytes};

  always_comb begin
    if (do_open) begin
      high_sel = '0;
    end else if (do_ack) begin
      high_sel = high_less[24] ? '0 : high_less[23:0];
    end else if (do_sent) begin
      high_sel = high_less[24] ? dbytes : high_off_s6;
    end else begin
      high_sel = high_off_s6;
    end
  end

  assign snd_una_sel = (do_open | do_ack) ? ack_num_s6 : snd_una_s6;

  assign reaches_recovery_point = delta[31:24] != '0 || delta[23:0] >= recover_off_s6;
  assign recover_left           = recover_off_s6 - delta[23:0];

  always_comb begin
    if (do_open || do_timeout) begin
      dup_sel = '0;
    end else if (do_ack && delta_positive) begin
      dup_sel = '0;
    end else if (do_ack && high_off_s6 != '0 && !in_recovery_s6 && !hold_s6 && window_same_s6) begin
      dup_sel = dup_count_s6 == 2'd3 ? 2'd3 : dup_count_s6 + 2'd1;
    end else begin
      dup_sel = dup_count_s6;
    end
  end

  logic [31:0] snd_una_s7;
  logic [31:0] rwnd_s7;
  logic [23:0] high_s7;
  logic [23:0] recover_off_s7;
  logic [23:0] recover_left_s7;
  logic        exit_s7;
  logic        hold_end_s7;
  logic        in_recovery_s7;
  logic        hold_s7;
  logic [7:0]  rwnd_high_s7;
  logic [1:0]  dup_s7;
  logic        do_open_s7;
  logic        do_ack_s7;
  logic        do_timeout_s7;

  always_ff @(posedge stage_clk[7]) begin
    snd_una_s7      <= snd_una_sel;
    rwnd_s7         <= rwnd_s6;
    high_s7         <= high_sel;
    recover_off_s7  <= recover_off_s6;
    recover_left_s7 <= recover_left;
    exit_s7         <= do_ack & in_recovery_s6 & reaches_recovery_point;
    hold_end_s7     <= do_ack & hold_s6 & reaches_recovery_point;
    in_recovery_s7  <= in_recovery_s6;
    hold_s7         <= hold_s6;
    rwnd_high_s7    <= (do_open | do_ack) ? rwnd_s6[31:24] : rwnd_high_s6;
    dup_s7          <= dup_sel;
    do_open_s7      <= do_open;
    do_ack_s7       <= do_ack;
    do_timeout_s7   <= do_timeout;
  end

  assign recovery_exit  = exit_s7;
  assign high_off_half  = high_s7[23:1];

  // --------------------------------------------------------------------------
  // Cycle 7: entry conditions, recovery point and hold without entry
  // --------------------------------------------------------------------------

  // A TIMEOUT in recovery keeps HighData as the recovery point and holds off
  // a new recovery until an ACK reaches it (RFC 6675 section 5.1).
  logic        point_kept;
  logic [23:0] recover_fixed;
  logic        recovering_fixed;
  logic        hold_fixed;

  assign point_kept = (in_recovery_s7 & ~exit_s7) | (hold_s7 & ~hold_end_s7);

  always_comb begin
    if (do_open_s7) begin
      recover_fixed    = rwnd_s7[23:0];
      recovering_fixed = 1'b0;
      hold_fixed       = 1'b0;
    end else if (do_timeout_s7) begin
      recover_fixed    = in_recovery_s7 ? high_s7 : recover_off_s7;
      recovering_fixed = 1'b0;
      hold_fixed       = in_recovery_s7 | hold_s7;
    end else if (do_ack_s7) begin
      recover_fixed    = point_kept ? recover_left_s7 : rwnd_s7[23:0];
      recovering_fixed = in_recovery_s7 & ~exit_s7;
      hold_fixed       = hold_s7 & ~hold_end_s7;
    end else begin
      recover_fixed    = recover_off_s7;
      recovering_fixed = in_recovery_s7;
      hold_fixed       = hold_s7;
    end
  end

  typedef struct packed {
    logic [31:0] snd_una;
    logic [31:0] rwnd;
    logic [23:0] high;
    logic [23:0] recover_fixed;
    logic        recovering_fixed;
    logic        hold_fixed;
    logic [7:0]  rwnd_high;
    logic [1:0]  dup;
    logic        in_recovery;
    logic        exit;
    logic        do_open;
    logic        do_ack;
    logic        do_timeout;
  } carry_t;

  carry_t     carry_s8;
  carry_t     carry_s9;
  carry_t     carry_s10;
  logic [1:0] entry_terms_s8;
  logic [1:0] entry_terms_s9;
  logic [1:0] entry_terms_s10;

  always_ff @(posedge stage_clk[8]) begin
    carry_s8.snd_una          <= snd_una_s7;
    carry_s8.rwnd             <= rwnd_s7;
    carry_s8.high             <= high_s7;
    carry_s8.recover_fixed    <= recover_fixed;
    carry_s8.recovering_fixed <= recovering_fixed;
    carry_s8.hold_fixed       <= hold_fixed;
    carry_s8.rwnd_high        <= rwnd_high_s7;
    carry_s8.dup              <= dup_s7;
    carry_s8.in_recovery      <= in_recovery_s7;
    carry_s8.exit             <= exit_s7;
    carry_s8.do_open          <= do_open_s7;
    carry_s8.do_ack           <= do_ack_s7;
    carry_s8.do_timeout       <= do_timeout_s7;
    entry_terms_s8            <= {do_ack_s7 & ~in_recovery_s7 & ~hold_s7 & (high_s7 != '0),
                                  dup_s7 == 2'd3};
  end

  // --------------------------------------------------------------------------
  // Cycles 8 and 9: wait for the scoreboard
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clk[9]) begin
    carry_s9       <= carry_s8;
    entry_terms_s9 <= entry_terms_s8;
  end

  always_ff @(posedge stage_clk[10]) begin
    carry_s10       <= carry_s9;
    entry_terms_s10 <= entry_terms_s9;
  end

  // --------------------------------------------------------------------------
  // Cycle 10: recovery entry
  // --------------------------------------------------------------------------

  assign recovery_entry_now = entry_terms_s10[1] & (entry_terms_s10[0] | loss_start);

  carry_t carry_s11;
  logic   entry_s11;

  always_ff @(posedge stage_clk[11]) begin
    carry_s11 <= carry_s10;
    entry_s11 <= recovery_entry_now;
  end

  assign recovery_entry = entry_s11;

  // --------------------------------------------------------------------------
  // Cycle 11: retransmission, recovery point, segments in the pipe
  // --------------------------------------------------------------------------

  logic        search;
  logic        fire;
  logic [23:0] recover_sel;
  logic        recovering_sel;
  logic [7:0]  rxt_next_sel;
  logic        resent_not_lost;
  logic [24:0] holding_limit;

  assign search = carry_s11.do_ack & (entry_s11 | (carry_s11.in_recovery & ~carry_s11.exit));
  assign fire   = search & hole_found;

  assign recover_sel    = entry_s11 ? carry_s11.high : carry_s11.recover_fixed;
  assign recovering_sel = entry_s11 | carry_s11.recovering_fixed;

  always_comb begin
    if (carry_s11.do_open) begin
      rxt_next_sel = 8'd0;
    end else if (carry_s11.do_timeout) begin
      rxt_next_sel = 8'd1;
    end else if (fire) begin
      rxt_next_sel = {1'b0, hole} + 8'd1;
    end else if (carry_s11.do_ack && (carry_s11.exit || entry_s11)) begin
      rxt_next_sel = 8'd0;
    end else begin
      rxt_next_sel = rxt_advanced;
    end
  end

  // Segments left out of the pipe: SACKed ones plus lost ones not yet resent.
  // The hole resent by this ACK leaves the lost count.
  logic [9:0][7:0] count_rows;
  logic [7:0]      count_sum;
  logic [7:0]      count_carry;

  for (genvar j = 0; j < 8; j++) begin : g_count_row
    assign count_rows[j] = {3'b000, pending_blocks[j]};
  end
  assign count_rows[8] = sacked_count;
  assign count_rows[9] = fire ? 8'hff : 8'h00;

  cc_csa_tree #(
    .ROWS  (10),
    .WIDTH (8)
  ) u_count_tree (
    .rows  (count_rows),
    .sum   (count_sum),
    .carry (count_carry)
  );

  // Segment 0, resent on entry below the lost bound, counts twice in the pipe
  // until it is lost or SACKed (RFC 6675 SetPipe rule (b)). No other segment
  // below rxt_next can lie at or above the lost bound.
  assign resent_not_lost = recovering_sel & head_not_lost & (rxt_next_sel != '0);

  assign holding_limit = {1'b0, carry_s11.high} + {1'b0, recovery_cwnd};

  logic [31:0] snd_una_s12;
  logic [31:0] rwnd_s12;
  logic [23:0] high_s12;
  logic [23:0] recover_s12;
  logic [7:0]  rxt_next_s12;
  logic [1:0]  dup_s12;
  logic        hold_s12;
  logic [7:0]  rwnd_high_s12;
  logic        rxt_valid_s12;
  logic [7:0]  rxt_offset_s12;
  logic        recovery_s12;
  logic [7:0]  segments_s12;
  logic        resent_s12;
  logic [24:0] holding_limit_s12;
  logic [23:0] recovery_cwnd_s12;

  always_ff @(posedge stage_clk[12]) begin
    snd_una_s12       <= carry_s11.snd_una;
    rwnd_s12          <= carry_s11.rwnd;
    high_s12          <= carry_s11.high;
    recover_s12       <= recover_sel;
    rxt_next_s12      <= rxt_next_sel;
    dup_s12           <= carry_s11.dup;
    hold_s12          <= carry_s11.hold_fixed;
    rwnd_high_s12     <= carry_s11.rwnd_high;
    rxt_valid_s12     <= carry_s11.do_timeout | fire;
    rxt_offset_s12    <= fire ? {1'b0, hole} : 8'd0;
    recovery_s12      <= recovering_sel;
    segments_s12      <= count_sum + count_carry;
    resent_s12        <= resent_not_lost;
    holding_limit_s12 <= holding_limit;
    recovery_cwnd_s12 <= recovery_cwnd;
  end

  // --------------------------------------------------------------------------
  // Cycle 12: pipe in bytes and window candidates
  // --------------------------------------------------------------------------

  // In recovery the sendable offset is min(high + cwnd, max(cwnd + M, high))
  // with M = MSS * (segments - resent), which equals high_off +
  // max(cwnd - pipe, 0). cwnd + M is signed, since it drops below zero when
  // MSS is raised above cwnd during recovery.
  logic [8:0][25:0] pipe_rows;
  logic [25:0]      pipe_sum;
  logic [25:0]      pipe_carry;
  logic [25:0]      grown_limit;
  logic [24:0]      window_pick;
  logic [31:0]      window_room;

  for (genvar i = 0; i < 8; i++) begin : g_pipe_row
    assign pipe_rows[i] = segments_s12[i] ? 26'({12'd0, cfg_mss} << i) : '0;
  end
  assign pipe_rows[8] = resent_s12 ? -26'(cfg_mss) : '0;

  cc_csa_tree #(
    .ROWS  (9),
    .WIDTH (26)
  ) u_pipe_tree (
    .rows  (pipe_rows),
    .sum   (pipe_sum),
    .carry (pipe_carry)
  );

  logic [25:0] grown_sum;
  logic [25:0] grown_carry;

  cc_csa_tree #(
    .ROWS  (3),
    .WIDTH (26)
  ) u_grown_tree (
    .rows  ({pipe_sum, pipe_carry, {2'b00, recovery_cwnd_s12}}),
    .sum   (grown_sum),
    .carry (grown_carry)
  );

  assign grown_limit = grown_sum + grown_carry;
  assign window_pick = recovery_s12 ? holding_limit_s12 : {1'b0, cwnd_early};
  assign window_room = rwnd_s12 < {7'd0, window_pick} ? rwnd_s12 : {7'd0, window_pick};

  logic [31:0] snd_una_s13;
  logic [23:0] high_s13;
  logic [23:0] recover_s13;
  logic [7:0]  rxt_next_s13;
  logic [1:0]  dup_s13;
  logic        hold_s13;
  logic [7:0]  rwnd_high_s13;
  logic        rxt_valid_s13;
  logic [7:0]  rxt_offset_s13;
  logic        recovery_s13;
  logic [25:0] grown_limit_s13;
  logic [31:0] window_room_s13;

  always_ff @(posedge stage_clk[13]) begin
    snd_una_s13     <= snd_una_s12;
    high_s13        <= high_s12;
    recover_s13     <= recover_s12;
    rxt_next_s13    <= rxt_next_s12;
    dup_s13         <= dup_s12;
    hold_s13        <= hold_s12;
    rwnd_high_s13   <= rwnd_high_s12;
    rxt_valid_s13   <= rxt_valid_s12;
    rxt_offset_s13  <= rxt_offset_s12;
    recovery_s13    <= recovery_s12;
    grown_limit_s13 <= grown_limit;
    window_room_s13 <= window_room;
  end

  // --------------------------------------------------------------------------
  // Cycle 13: send limit
  // --------------------------------------------------------------------------

  logic        grown_negative;
  logic        room_below_grown;
  logic        room_below_high;
  logic        grown_above_high;
  logic [31:0] offset;

  assign grown_negative   = grown_limit_s13[25];
  assign room_below_grown = !grown_negative && window_room_s13 <= {7'd0, grown_limit_s13[24:0]};
  assign room_below_high  = window_room_s13 <= {8'd0, high_s13};
  assign grown_above_high = !grown_negative && grown_limit_s13[24:0] >= {1'b0, high_s13};

  always_comb begin
    if (!recovery_s13 || room_below_grown || room_below_high) begin
      offset = window_room_s13;
    end else if (grown_above_high) begin
      offset = {7'd0, grown_limit_s13[24:0]};
    end else begin
      offset = {8'd0, high_s13};
    end
  end

  assign send_limit = snd_una_s13 + offset;

  assign snd_una_next     = snd_una_s13;
  assign high_off_next    = high_s13;
  assign recover_off_next = recover_s13;
  assign rxt_next_next    = rxt_next_s13;
  assign dup_count_next   = dup_s13;
  assign recovering_next  = recovery_s13;
  assign rto_hold_next    = hold_s13;
  assign rwnd_high_next   = rwnd_high_s13;
  assign rxt_valid        = rxt_valid_s13;
  assign rxt_offset       = rxt_offset_s13;
  assign recovery         = recovery_s13;

endmodule

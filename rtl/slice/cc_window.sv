// ============================================================================
// cc_window.sv
// Congestion window and slow-start threshold update
// ============================================================================

module cc_window (
  input  logic [13:6] stage_clk,

  input  logic [23:0] cwnd,
  input  logic [23:0] ssthresh,

  input  logic        do_open,
  input  logic        do_ack,
  input  logic        do_timeout,
  input  logic        delta_positive,
  input  logic [23:0] dbytes,

  input  logic        in_recovery,
  input  logic        recovery_exit,
  input  logic [22:0] high_off_half,

  input  logic        recovery_entry,
  input  logic [23:0] quotient,

  input  logic [13:0] cfg_mss,
  input  logic [15:0] cfg_init_cwnd,
  input  logic [23:0] cfg_init_ssthresh,

  output logic [23:0] recovery_cwnd,
  output logic [23:0] cwnd_early,
  output logic [23:0] cwnd_next,
  output logic [23:0] ssthresh_next
);

  localparam logic [23:0] WINDOW_MAX = 24'hff_ffff;

  // --------------------------------------------------------------------------
  // Cycle 5: slow start or congestion avoidance
  // --------------------------------------------------------------------------

  logic        slow_start_s6;
  logic [23:0] cwnd_s6;
  logic [23:0] ssthresh_s6;

  always_ff @(posedge stage_clk[6]) begin
    slow_start_s6 <= cwnd < ssthresh;
    cwnd_s6       <= cwnd;
    ssthresh_s6   <= ssthresh;
  end

  // --------------------------------------------------------------------------
  // Cycle 6: slow-start increment and window cases
  // --------------------------------------------------------------------------

  logic        grow;
  logic [23:0] increment;

  assign grow      = do_ack & delta_positive & ~in_recovery;
  assign increment = dbytes < {10'd0, cfg_mss} ? dbytes : {10'd0, cfg_mss};

  logic [23:0] increment_s7;
  logic [23:0] cwnd_s7;
  logic [23:0] ssthresh_s7;
  logic        slow_start_s7;
  logic        grow_s7;
  logic        do_open_s7;
  logic        do_ack_s7;
  logic        do_timeout_s7;

  always_ff @(posedge stage_clk[7]) begin
    increment_s7  <= increment;
    cwnd_s7       <= cwnd_s6;
    ssthresh_s7   <= ssthresh_s6;
    slow_start_s7 <= slow_start_s6;
    grow_s7       <= grow;
    do_open_s7    <= do_open;
    do_ack_s7     <= do_ack;
    do_timeout_s7 <= do_timeout;
  end

  // --------------------------------------------------------------------------
  // Cycle 7: slow-start window, loss threshold, fixed cases
  // --------------------------------------------------------------------------

  logic [24:0] slow_sum;
  logic [23:0] slow_cwnd;
  logic [23:0] loss_threshold;
  logic [23:0] two_mss;
  logic [23:0] cwnd_fixed;
  logic [23:0] ssthresh_fixed;

  assign slow_sum  = {1'b0, cwnd_s7} + {1'b0, increment_s7};
  assign slow_cwnd = slow_sum[24] ? WINDOW_MAX : slow_sum[23:0];

  assign two_mss        = {9'd0, cfg_mss, 1'b0};
  assign loss_threshold = {1'b0, high_off_half} > two_mss ? {1'b0, high_off_half} : two_mss;

  always_comb begin
    if (do_open_s7) begin
      cwnd_fixed = {8'd0, cfg_init_cwnd};
    end else if (do_timeout_s7) begin
      cwnd_fixed = {10'd0, cfg_mss};
    end else if (do_ack_s7 && recovery_exit) begin
      cwnd_fixed = ssthresh_s7;
    end else if (grow_s7 && slow_start_s7) begin
      cwnd_fixed = slow_cwnd;
    end else begin
      cwnd_fixed = cwnd_s7;
    end
  end

  always_comb begin
    if (do_open_s7) begin
      ssthresh_fixed = cfg_init_ssthresh;
    end else if (do_timeout_s7) begin
      ssthresh_fixed = loss_threshold;
    end else begin
      ssthresh_fixed = ssthresh_s7;
    end
  end

  typedef struct packed {
    logic [23:0] cwnd_fixed;
    logic [23:0] ssthresh_fixed;
    logic [23:0] loss_threshold;
    logic [23:0] cwnd;
    logic        avoidance;
  } held_t;

  held_t held_s8;
  held_t held_s9;
  held_t held_s10;
  held_t held_s11;

  always_ff @(posedge stage_clk[8]) begin
    held_s8.cwnd_fixed     <= cwnd_fixed;
    held_s8.ssthresh_fixed <= ssthresh_fixed;
    held_s8.loss_threshold <= loss_threshold;
    held_s8.cwnd           <= cwnd_s7;
    held_s8.avoidance      <= grow_s7 & ~slow_start_s7;
  end

  // --------------------------------------------------------------------------
  // Cycles 8 to 10: wait for the quotient
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clk[9]) begin
    held_s9 <= held_s8;
  end

  always_ff @(posedge stage_clk[10]) begin
    held_s10 <= held_s9;
  end

  always_ff @(posedge stage_clk[11]) begin
    held_s11 <= held_s10;
  end

  // --------------------------------------------------------------------------
  // Cycle 11: congestion avoidance and recovery entry
  // --------------------------------------------------------------------------

  logic [24:0] avoid_sum;
  logic [23:0] avoid_cwnd;
  logic [23:0] cwnd_sel;
  logic [23:0] ssthresh_sel;

  assign avoid_sum  = {1'b0, held_s11.cwnd} + {1'b0, quotient == '0 ? 24'd1 : quotient};
  assign avoid_cwnd = avoid_sum[24] ? WINDOW_MAX : avoid_sum[23:0];

  always_comb begin
    if (recovery_entry) begin
      cwnd_sel = held_s11.loss_threshold;
    end else if (held_s11.avoidance) begin
      cwnd_sel = avoid_cwnd;
    end else begin
      cwnd_sel = held_s11.cwnd_fixed;
    end
  end

  assign ssthresh_sel  = recovery_entry ? held_s11.loss_threshold : held_s11.ssthresh_fixed;
  assign recovery_cwnd = recovery_entry ? held_s11.loss_threshold : held_s11.cwnd;

  logic [23:0] cwnd_s12;
  logic [23:0] ssthresh_s12;
  logic [23:0] cwnd_s13;
  logic [23:0] ssthresh_s13;

  always_ff @(posedge stage_clk[12]) begin
    cwnd_s12     <= cwnd_sel;
    ssthresh_s12 <= ssthresh_sel;
  end

  always_ff @(posedge stage_clk[13]) begin
    cwnd_s13     <= cwnd_s12;
    ssthresh_s13 <= ssthresh_s12;
  end

  assign cwnd_early    = cwnd_s12;
  assign cwnd_next     = cwnd_s13;
  assign ssthresh_next = ssthresh_s13;

endmodule

// ============================================================================
// cc_divider.sv
// Pipelined radix-4 divider for congestion avoidance
// ============================================================================

module cc_divider (
  input  logic [5:0]  stage_clk,
  input  logic [26:0] dividend,
  input  logic [23:0] divisor,
  output logic [23:0] quotient
);

  localparam int STAGES = 6;

  // One radix-4 restoring step on remainder bits [26:2j]. The remainder is
  // below 4*d*4^j on entry, so the digit is the largest k in 0..3 with
  // k*d*4^j <= remainder.
  function automatic logic [28:0] digit_step(
    input logic [26:0] remainder,
    input logic [23:0] d1,
    input logic [25:0] d3,
    input int          j
  );
    logic [27:0] part;
    logic [27:0] diff1;
    logic [27:0] diff2;
    logic [27:0] diff3;
    logic [26:0] chosen;
    logic [1:0]  digit;
    logic [26:0] low_mask;
    logic [26:0] next;

    part  = 28'(remainder >> (2 * j));
    diff1 = part - 28'(d1);
    diff2 = part - 28'({d1, 1'b0});
    diff3 = part - 28'(d3);

    if (!diff3[27]) begin
      digit  = 2'd3;
      chosen = diff3[26:0];
    end else if (!diff2[27]) begin
      digit  = 2'd2;
      chosen = diff2[26:0];
    end else if (!diff1[27]) begin
      digit  = 2'd1;
      chosen = diff1[26:0];
    end else begin
      digit  = 2'd0;
      chosen = part[26:0];
    end

    low_mask = (27'd1 << (2 * j)) - 27'd1;
    next     = (remainder & low_mask) | (chosen << (2 * j));
    return {digit, next};
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: saturation, 3*d and digits 11 and 10
  // --------------------------------------------------------------------------

  // The two top digits only see remainder bits [26:20], so a divisor of
  // 128 or more gives zeros there. A local 3*d on eight bits keeps the full
  // 3*d adder off this path.
  logic        small_divisor;
  logic [23:0] narrow_d1;
  logic [25:0] narrow_d3;
  logic [9:0]  small_d3;
  logic [28:0] step11;
  logic [28:0] step10;
  logic        saturate;

  assign small_divisor = divisor[23:8] == '0;
  assign small_d3      = {2'b00, divisor[7:0]} + {1'b0, divisor[7:0], 1'b0};
  assign narrow_d1     = small_divisor ? {16'd0, divisor[7:0]} : '1;
  assign narrow_d3     = small_divisor ? {16'd0, small_d3} : '1;

  assign step11 = digit_step(dividend, narrow_d1, narrow_d3, 11);
  assign step10 = digit_step(step11[26:0], narrow_d1, narrow_d3, 10);

  // Quotients of 2^24 and above are clamped. They only occur for divisors
  // below 8.
  assign saturate = divisor[23:3] == '0 && divisor[2:0] <= dividend[26:24];

  logic [26:0] remainder_s1;
  logic [3:0]  digits_s1;
  logic [23:0] d1_s1;
  logic [25:0] d3_s1;
  logic        saturate_s1;

  always_ff @(posedge stage_clk[0]) begin
    remainder_s1 <= step10[26:0];
    digits_s1    <= {step11[28:27], step10[28:27]};
    d1_s1        <= divisor;
    d3_s1        <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    saturate_s1  <= saturate;
  end

  // --------------------------------------------------------------------------
  // Stages 2 to 6: two digits each
  // --------------------------------------------------------------------------

  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    localparam int HIGH   = 11 - 2 * s;
    localparam int LOW    = 10 - 2 * s;
    localparam int DIGITS = 4 * s;

    logic [26:0]       remainder_in;
    logic [DIGITS-1:0] digits_in;
    logic [23:0]       d1_in;
    logic [25:0]       d3_in;
    logic              saturate_in;
    logic [28:0]       step_high;
    logic [28:0]       step_low;

    if (s == 1) begin : g_from_first
      assign remainder_in = remainder_s1;
      assign digits_in    = digits_s1;
      assign d1_in        = d1_s1;
      assign d3_in        = d3_s1;
      assign saturate_in  = saturate_s1;
    end else begin : g_from_previous
      assign remainder_in = g_stage[s-1].g_middle.remainder_q;
      assign digits_in    = g_stage[s-1].digits_q;
      assign d1_in        = g_stage[s-1].g_middle.d1_q;
      assign d3_in        = g_stage[s-1].g_middle.d3_q;
      assign saturate_in  = g_stage[s-1].g_middle.saturate_q;
    end

    assign step_high = digit_step(remainder_in, d1_in, d3_in, HIGH);
    assign step_low  = digit_step(step_high[26:0], d1_in, d3_in, LOW);

    logic [DIGITS+3:0] digits_q;

    if (s < STAGES - 1) begin : g_middle
      logic [26:0] remainder_q;
      logic [23:0] d1_q;
      logic [25:0] d3_q;
      logic        saturate_q;

      always_ff @(posedge stage_clk[s]) begin
        remainder_q <= step_low[26:0];
        digits_q    <= {digits_in, step_high[28:27], step_low[28:27]};
        d1_q        <= d1_in;
        d3_q        <= d3_in;
        saturate_q  <= saturate_in;
      end
    end else begin : g_last
      logic unused_remainder;

      assign unused_remainder = ^step_low[26:0];

      always_ff @(posedge stage_clk[s]) begin
        digits_q <= saturate_in ? '1 : {digits_in, step_high[28:27], step_low[28:27]};
      end
    end
  end

  assign quotient = g_stage[STAGES-1].digits_q;

endmodule

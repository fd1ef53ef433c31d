// ============================================================================
// cc_divider.sv
// Pipelined radix-16 divider for congestion avoidance
// ============================================================================

module cc_divider (
  input  logic [5:0]  stage_clk,
  input  logic [26:0] dividend,
  input  logic [23:0] divisor,
  output logic [23:0] quotient
);

  localparam int STAGES = 6;

  // --------------------------------------------------------------------------
  // One radix-16 digit per stage
  // --------------------------------------------------------------------------

  // Stage s finds quotient digit j = 5 - s from remainder bits [26:4j]. The
  // window is below 16*d and below 2^WIDTH, so every subtraction is trimmed to
  // WIDTH + 1 bits and the fifteen candidates k*d are tried side by side.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int SHIFT = 4 * (STAGES - 1 - s);
    localparam int WIDTH = 27 - SHIFT;
    localparam int BITS  = WIDTH + 1;

    logic [26:0]    remainder_in;
    logic [23:0]    d1_in;
    logic [25:0]    d3_in;
    logic           saturate_in;
    logic [3:0]     digit;
    logic [4*s+3:0] digits;

    // Stage inputs
    if (s == 0) begin : g_first
      assign remainder_in = dividend;
      assign d1_in        = divisor;
      assign d3_in        = {2'b00, divisor} + {1'b0, divisor, 1'b0};
      assign digits       = digit;

      // Quotients of 2^24 and above are clamped. They only occur for
      // divisors below 8, and a zero divisor clamps as well.
      assign saturate_in = divisor[23:3] == '0 && divisor[2:0] <= dividend[26:24];
    end else begin : g_next
      assign remainder_in = g_stage[s-1].g_middle.remainder_q;
      assign d1_in        = g_stage[s-1].g_middle.d1_q;
      assign d3_in        = g_stage[s-1].g_middle.d3_q;
      assign saturate_in  = g_stage[s-1].g_middle.saturate_q;
      assign digits       = {g_stage[s-1].digits_q, digit};
    end

    // Window and base multiples
    logic [WIDTH-1:0] window;
    logic [BITS-1:0]  extended;
    logic [BITS-1:0]  multiple [4];

    assign window      = remainder_in[26:SHIFT];
    assign extended    = {1'b0, window};
    assign multiple[0] = '0;
    assign multiple[1] = BITS'(d1_in);
    assign multiple[2] = BITS'({d1_in, 1'b0});
    assign multiple[3] = BITS'(d3_in);

    // Candidate differences
    logic [BITS-1:0] difference [16];
    logic [16:0]     fits;

    assign difference[0] = extended;
    assign fits[0]       = 1'b1;
    assign fits[16]      = 1'b0;

    for (genvar k = 1; k < 16; k++) begin : g_candidate
      localparam int     UPPER = k / 4;
      localparam int     LOWER = k % 4;
      localparam longint LIMIT = ((64'd1 << WIDTH) + k - 1) / k;

      logic in_range;

      // k*d is taken modulo 2^BITS, so the sign is only valid when k*d is
      // below 2^WIDTH. That test depends on d alone and runs beside the
      // subtraction as a compare against a constant.
      assign in_range = 64'(d1_in) < LIMIT;

      if (LOWER == 0) begin : g_upper
        assign difference[k] = extended - (multiple[UPPER] << 2);
      end else if (UPPER == 0) begin : g_lower
        assign difference[k] = extended - multiple[LOWER];
      end else begin : g_sum
        logic [BITS-1:0] upper_term;
        logic [BITS-1:0] lower_term;
        logic [BITS-1:0] partial_sum;
        logic [BITS-2:0] carry_window;
        logic [BITS-2:0] carry_upper;
        logic [BITS-2:0] carry_lower;
        logic [BITS-2:0] partial_carry;

        // Window minus two multiples as one carry-save row ahead of a single
        // subtraction. The two's complement +2 is folded into the shifted
        // carry, so no second carry input is needed.
        assign upper_term    = ~(multiple[UPPER] << 2);
        assign lower_term    = ~multiple[LOWER];
        assign partial_sum   = extended ^ upper_term ^ lower_term;
        assign carry_window  = extended[BITS-2:0];
        assign carry_upper   = upper_term[BITS-2:0];
        assign carry_lower   = lower_term[BITS-2:0];
        assign partial_carry = (carry_window & carry_upper) | (carry_window & carry_lower) | (carry_upper & carry_lower);
        assign difference[k] = partial_sum - {~partial_carry, 1'b0};
      end

      assign fits[k] = in_range && !difference[k][WIDTH];
    end

    // Digit and remainder select
    logic [15:0]      chosen;
    logic [WIDTH-1:0] selected;

    // The fits vector is a thermometer code, so the top set bit marks the
    // digit and a one-hot AND-OR replaces the priority chain.
    assign chosen = fits[15:0] & ~fits[16:1];

    always_comb begin
      digit    = '0;
      selected = '0;
      for (int k = 0; k < 16; k++) begin
        digit    = digit | ({4{chosen[k]}} & 4'(k));
        selected = selected | ({WIDTH{chosen[k]}} & difference[k][WIDTH-1:0]);
      end
    end

    // Stage registers
    logic [4*s+3:0] digits_q;

    if (s < STAGES - 1) begin : g_middle
      logic [26:0] remainder_next;
      logic [26:0] remainder_q;
      logic [23:0] d1_q;
      logic [25:0] d3_q;
      logic        saturate_q;

      assign remainder_next = {selected, remainder_in[SHIFT-1:0]};

      always_ff @(posedge stage_clk[s]) begin
        remainder_q <= remainder_next;
        digits_q    <= digits;
        d1_q        <= d1_in;
        d3_q        <= d3_in;
        saturate_q  <= saturate_in;
      end
    end else begin : g_last
      logic unused_remainder;

      assign unused_remainder = ^selected;

      always_ff @(posedge stage_clk[s]) begin
        digits_q <= saturate_in ? '1 : digits;
      end
    end
  end

  assign quotient = g_stage[STAGES-1].digits_q;

endmodule

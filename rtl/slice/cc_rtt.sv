// ============================================================================
// cc_rtt.sv
// RTT estimator and retransmission timeout
// ============================================================================

module cc_rtt (
  input  logic [13:6] stage_clk,

  input  logic [31:0] sample,
  input  logic        sample_valid,
  input  logic [17:0] srtt_x8,
  input  logic [16:0] rttvar_x4,
  input  logic [2:0]  backoff,
  input  logic        rtt_valid,

  input  logic        do_open,
  input  logic        do_timeout,
  input  logic        ack_advance,

  input  logic [15:0] cfg_rto_init,
  input  logic [15:0] cfg_rto_min,
  input  logic [15:0] cfg_rto_max,

  output logic [17:0] srtt_x8_next,
  output logic [16:0] rttvar_x4_next,
  output logic [2:0]  backoff_next,
  output logic        rtt_valid_next,
  output logic [15:0] rto
);

  // --------------------------------------------------------------------------
  // Cycle 5: sample and SRTT update
  // --------------------------------------------------------------------------

  logic [14:0] rtt;
  logic [14:0] smoothed;
  logic [15:0] rise;
  logic [14:0] fall;
  logic [14:0] error;
  logic [17:0] srtt_blend;

  assign rtt      = sample[30:15] != '0 ? 15'h7fff : sample[14:0];
  assign smoothed = srtt_x8[17:3];
  assign rise     = {1'b0, rtt} - {1'b0, smoothed};
  assign fall     = smoothed - rtt;
  assign error    = rise[15] ? fall : rise[14:0];

  assign srtt_blend = srtt_x8 - {3'b000, srtt_x8[17:3]} + {3'b000, rtt};

  logic        sample_ok_s6;
  logic [14:0] rtt_s6;
  logic [14:0] error_s6;
  logic [17:0] srtt_blend_s6;
  logic [17:0] srtt_x8_s6;
  logic [16:0] rttvar_x4_s6;
  logic [2:0]  backoff_s6;
  logic        rtt_valid_s6;

  always_ff @(posedge stage_clk[6]) begin
    sample_ok_s6  <= sample_valid & ~sample[31];
    rtt_s6        <= rtt;
    error_s6      <= error;
    srtt_blend_s6 <= srtt_blend;
    srtt_x8_s6    <= srtt_x8;
    rttvar_x4_s6  <= rttvar_x4;
    backoff_s6    <= backoff;
    rtt_valid_s6  <= rtt_valid;
  end

  // --------------------------------------------------------------------------
  // Cycle 6: RTTVAR update and state selection
  // --------------------------------------------------------------------------

  logic        take;
  logic [16:0] rttvar_blend;
  logic [17:0] srtt_sel;
  logic [16:0] rttvar_sel;
  logic [2:0]  backoff_sel;
  logic        valid_sel;

  assign take         = ack_advance & sample_ok_s6;
  assign rttvar_blend = rttvar_x4_s6 - {2'b00, rttvar_x4_s6[16:2]} + {2'b00, error_s6};

  always_comb begin
    srtt_sel    = srtt_x8_s6;
    rttvar_sel  = rttvar_x4_s6;
    backoff_sel = backoff_s6;
    valid_sel   = rtt_valid_s6;
    if (do_open) begin
      srtt_sel    = '0;
      rttvar_sel  = '0;
      backoff_sel = '0;
      valid_sel   = 1'b0;
    end else if (take) begin
      srtt_sel    = rtt_valid_s6 ? srtt_blend_s6 : {rtt_s6, 3'b000};
      rttvar_sel  = rtt_valid_s6 ? rttvar_blend : {1'b0, rtt_s6, 1'b0};
      backoff_sel = '0;
      valid_sel   = 1'b1;
    end else if (do_timeout) begin
      backoff_sel = backoff_s6 == 3'd7 ? 3'd7 : backoff_s6 + 3'd1;
    end
  end

  logic [17:0] srtt_s7;
  logic [16:0] rttvar_s7;
  logic [2:0]  backoff_s7;
  logic        valid_s7;

  always_ff @(posedge stage_clk[7]) begin
    srtt_s7    <= srtt_sel;
    rttvar_s7  <= rttvar_sel;
    backoff_s7 <= backoff_sel;
    valid_s7   <= valid_sel;
  end

  // --------------------------------------------------------------------------
  // Cycle 7: RTO base
  // --------------------------------------------------------------------------

  logic [17:0] base;

  assign base = {3'b000, srtt_s7[17:3]} + {1'b0, rttvar_s7 == '0 ? 17'd1 : rttvar_s7};

  logic [17:0] base_s8;
  logic [17:0] srtt_s8;
  logic [16:0] rttvar_s8;
  logic [2:0]  backoff_s8;
  logic        valid_s8;

  always_ff @(posedge stage_clk[8]) begin
    base_s8    <= valid_s7 ? base : {2'b00, cfg_rto_init};
    srtt_s8    <= srtt_s7;
    rttvar_s8  <= rttvar_s7;
    backoff_s8 <= backoff_s7;
    valid_s8   <= valid_s7;
  end

  // --------------------------------------------------------------------------
  // Cycle 8: clamp to the RTO bounds
  // --------------------------------------------------------------------------

  // The compares run in parallel, and a minimum above the maximum yields the
  // maximum as min(max(base, lo), hi) does.
  logic        below_min;
  logic        above_max;
  logic        min_above_max;
  logic [15:0] clamped;

  assign below_min     = base_s8 < {2'b00, cfg_rto_min};
  assign above_max     = base_s8 > {2'b00, cfg_rto_max};
  assign min_above_max = cfg_rto_min > cfg_rto_max;

  always_comb begin
    if (below_min) begin
      clamped = min_above_max ? cfg_rto_max : cfg_rto_min;
    end else if (above_max) begin
      clamped = cfg_rto_max;
    end else begin
      clamped = base_s8[15:0];
    end
  end

  logic [15:0] clamped_s9;
  logic [17:0] srtt_s9;
  logic [16:0] rttvar_s9;
  logic [2:0]  backoff_s9;
  logic        valid_s9;

  always_ff @(posedge stage_clk[9]) begin
    clamped_s9 <= clamped;
    srtt_s9    <= srtt_s8;
    rttvar_s9  <= rttvar_s8;
    backoff_s9 <= backoff_s8;
    valid_s9   <= valid_s8;
  end

  // --------------------------------------------------------------------------
  // Cycle 9: back-off
  // --------------------------------------------------------------------------

  logic [22:0] scaled;

  assign scaled = {7'd0, clamped_s9} << backoff_s9;

  logic [15:0] rto_s10;
  logic [17:0] srtt_s10;
  logic [16:0] rttvar_s10;
  logic [2:0]  backoff_s10;
  logic        valid_s10;

  always_ff @(posedge stage_clk[10]) begin
    rto_s10     <= scaled > {7'd0, cfg_rto_max} ? cfg_rto_max : scaled[15:0];
    srtt_s10    <= srtt_s9;
    rttvar_s10  <= rttvar_s9;
    backoff_s10 <= backoff_s9;
    valid_s10   <= valid_s9;
  end

  // --------------------------------------------------------------------------
  // Cycles 10 to 12: alignment with write-back
  // --------------------------------------------------------------------------

  logic [15:0] rto_s11;
  logic [17:0] srtt_s11;
  logic [16:0] rttvar_s11;
  logic [2:0]  backoff_s11;
  logic        valid_s11;
  logic [15:0] rto_s12;
  logic [17:0] srtt_s12;
  logic [16:0] rttvar_s12;
  logic [2:0]  backoff_s12;
  logic        valid_s12;
  logic [15:0] rto_s13;
  logic [17:0] srtt_s13;
  logic [16:0] rttvar_s13;
  logic [2:0]  backoff_s13;
  logic        valid_s13;

  always_ff @(posedge stage_clk[11]) begin
    rto_s11     <= rto_s10;
    srtt_s11    <= srtt_s10;
    rttvar_s11  <= rttvar_s10;
    backoff_s11 <= backoff_s10;
    valid_s11   <= valid_s10;
  end

  always_ff @(posedge stage_clk[12]) begin
    rto_s12     <= rto_s11;
    srtt_s12    <= srtt_s11;
    rttvar_s12  <= rttvar_s11;
    backoff_s12 <= backoff_s11;
    valid_s12   <= valid_s11;
  end

  always_ff @(posedge stage_clk[13]) begin
    rto_s13     <= rto_s12;
    srtt_s13    <= srtt_s12;
    rttvar_s13  <= rttvar_s12;
    backoff_s13 <= backoff_s12;
    valid_s13   <= valid_s12;
  end

  assign rto            = rto_s13;
  assign srtt_x8_next   = srtt_s13;
  assign rttvar_x4_next = rttvar_s13;
  assign backoff_next   = backoff_s13;
  assign rtt_valid_next = valid_s13;

endmodule

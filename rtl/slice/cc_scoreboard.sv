// ============================================================================
// cc_scoreboard.sv
// SACK scoreboard advance, merge and loss search
// ============================================================================

module cc_scoreboard #(
  parameter int SCOREBOARD_SEGMENTS = 64
) (
  input  logic [13:6]                    stage_clk,

  input  logic [SCOREBOARD_SEGMENTS-1:0] bitmap,
  input  logic [47:0]                    sack,
  input  logic [7:0]                     rxt_next,

  input  logic                           do_ack,
  input  logic                           clear,
  input  logic [23:0]                    dbytes,
  input  logic [22:0]                    cfg_mss_recip,

  input  logic                           recovery_entry,
  output logic                           loss_start,
  output logic                           head_not_lost,

  output logic [7:0]                     rxt_advanced,
  output logic                           hole_found,
  output logic [6:0]                     hole,
  output logic [7:0]                     sacked_count,
  output logic [7:0][4:0]                pending_blocks,

  output logic [SCOREBOARD_SEGMENTS-1:0] bitmap_next
);

  localparam int S        = SCOREBOARD_SEGMENTS;
  localparam int PADDED   = 128;
  localparam int BLOCKS   = 8;
  localparam int PRODUCT  = 47;
  localparam int PP_ROWS  = 23;

  // --------------------------------------------------------------------------
  // Cycle 5: capture
  // --------------------------------------------------------------------------

  logic [S-1:0] bitmap_s6;
  logic [47:0]  sack_s6;
  logic [7:0]   rxt_next_s6;

  always_ff @(posedge stage_clk[6]) begin
    bitmap_s6   <= bitmap;
    sack_s6     <= sack;
    rxt_next_s6 <= rxt_next;
  end

  // --------------------------------------------------------------------------
  // Cycle 6: reciprocal multiply, partial products to carry-save
  // --------------------------------------------------------------------------

  logic [PP_ROWS-1:0][PRODUCT-1:0] partial;
  logic [PRODUCT-1:0]              product_sum;
  logic [PRODUCT-1:0]              product_carry;

  for (genvar i = 0; i < PP_ROWS; i++) begin : g_partial
    assign partial[i] = cfg_mss_recip[i] ? PRODUCT'({23'd0, dbytes} << i) : '0;
  end

  cc_csa_tree #(
    .ROWS  (PP_ROWS),
    .WIDTH (PRODUCT)
  ) u_product_tree (
    .rows  (partial),
    .sum   (product_sum),
    .carry (product_carry)
  );

  logic [PRODUCT-1:0] product_sum_s7;
  logic [PRODUCT-1:0] product_carry_s7;
  logic [S-1:0]       bitmap_s7;
  logic [47:0]        sack_s7;
  logic [7:0]         rxt_next_s7;
  logic               do_ack_s7;
  logic               clear_s7;

  always_ff @(posedge stage_clk[7]) begin
    product_sum_s7   <= product_sum;
    product_carry_s7 <= product_carry;
    bitmap_s7        <= bitmap_s6;
    sack_s7          <= sack_s6;
    rxt_next_s7      <= rxt_next_s6;
    do_ack_s7        <= do_ack;
    clear_s7         <= clear;
  end

  // --------------------------------------------------------------------------
  // Cycle 7: segment advance and shift amount
  // --------------------------------------------------------------------------

  logic [14:0]        product_high;
  logic [7:0]         advance;
  logic [7:0]         shift;

  assign product_high = 15'((product_sum_s7 + product_carry_s7) >> 32);
  assign advance      = !do_ack_s7 ? 8'd0 : (product_high[14:8] != '0 ? 8'd255 : product_high[7:0]);
  assign shift   = advance > 8'(S) ? 8'(S) : advance;

  logic [7:0]   advance_s8;
  logic [7:0]   shift_s8;
  logic [S-1:0] bitmap_s8;
  logic [47:0]  sack_s8;
  logic [7:0]   rxt_next_s8;
  logic         do_ack_s8;
  logic         clear_s8;

  always_ff @(posedge stage_clk[8]) begin
    advance_s8   <= advance;
    shift_s8     <= shift;
    bitmap_s8    <= bitmap_s7;
    sack_s8      <= sack_s7;
    rxt_next_s8  <= rxt_next_s7;
    do_ack_s8    <= do_ack_s7;
    clear_s8     <= clear_s7;
  end

  // --------------------------------------------------------------------------
  // Cycle 8: realign and merge
  // --------------------------------------------------------------------------

  logic [S-1:0] sack_mask;

  always_comb begin
    for (int k = 0; k < S; k++) begin
      sack_mask[k] = 1'b0;
      for (int r = 0; r < 3; r++) begin
        if (8'(k) >= sack_s8[16*r +: 8] && 8'(k) < sack_s8[16*r+8 +: 8]) begin
          sack_mask[k] = 1'b1;
        end
      end
    end
  end

  logic [S-1:0] shifted;
  logic [S-1:0] merged;
  logic [7:0]   rxt_low;

  assign shifted = bitmap_s8 >> shift_s8;
  assign merged  = clear_s8 ? '0 : shifted | (do_ack_s8 ? sack_mask : '0);
  assign rxt_low = rxt_next_s8 > advance_s8 ? rxt_next_s8 - advance_s8 : 8'd0;

  logic [S-1:0] merged_s9;
  logic [7:0]   rxt_low_s9;

  always_ff @(posedge stage_clk[9]) begin
    merged_s9  <= merged;
    rxt_low_s9 <= rxt_low;
  end

  // --------------------------------------------------------------------------
  // Cycle 9: lost bound and SACKed count
  // --------------------------------------------------------------------------

  // A level-l count at k covers the set bits k to k+2^l-1, saturating at 3.
  // Bit k lies below lost_bound exactly when three or more set bits are
  // above it.
  localparam int SCAN_LEVELS = $clog2(S);

  function automatic logic [1:0] add_saturate(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total > 3'd3 ? 2'd3 : total[1:0];
  endfunction

  for (genvar l = 0; l <= SCAN_LEVELS; l++) begin : g_scan
    localparam int STEP = l == 0 ? 0 : 1 << (l - 1);

    logic [1:0] count [S];

    for (genvar k = 0; k < S; k++) begin : g_bit
      if (l == 0) begin : g_leaf
        assign count[k] = {1'b0, merged_s9[k]};
      end else if (k + STEP < S) begin : g_combine
        assign count[k] = add_saturate(g_scan[l-1].count[k], g_scan[l-1].count[k + STEP]);
      end else begin : g_pass
        assign count[k] = g_scan[l-1].count[k];
      end
    end
  end

  logic [S-1:0] lost;
  logic [S-1:0] from_low;

  for (genvar k = 0; k < S; k++) begin : g_lost
    if (k + 1 < S) begin : g_inner
      assign lost[k] = g_scan[SCAN_LEVELS].count[k+1] == 2'd3;
    end else begin : g_top
      assign lost[k] = 1'b0;
    end
    assign from_low[k] = 8'(k) >= rxt_low_s9;
  end

  // Block counts of the merged bitmap
  logic [PADDED-1:0]     merged_padded;
  logic [BLOCKS-1:0][4:0] sacked_blocks;

  assign merged_padded = PADDED'(merged_s9);

  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [1:0] pair  [8];
    logic [2:0] quad  [4];
    logic [3:0] octet [2];
    for (int i = 0; i < 8; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
    return {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  for (genvar j = 0; j < BLOCKS; j++) begin : g_sacked_block
    assign sacked_blocks[j] = count16(merged_padded[16*j +: 16]);
  end

  logic [S-1:0]           merged_s10;
  logic [S-1:0]           lost_s10;
  logic [S-1:0]           from_low_s10;
  logic [BLOCKS-1:0][4:0] sacked_blocks_s10;
  logic [7:0]             rxt_low_s10;

  always_ff @(posedge stage_clk[10]) begin
    merged_s10        <= merged_s9;
    lost_s10          <= lost;
    from_low_s10      <= from_low;
    sacked_blocks_s10 <= sacked_blocks;
    rxt_low_s10       <= rxt_low_s9;
  end

  assign loss_start = lost_s10[0] & ~merged_s10[0];

  // --------------------------------------------------------------------------
  // Cycle 10: first hole and pending count
  // --------------------------------------------------------------------------

  logic [S-1:0]      candidate;
  logic [PADDED-1:0] candidate_padded;

  // The ACK that enters recovery also resends segment 0 when it is not SACKed,
  // even below the lost bound (RFC 6675 section 5, step 4.3).
  assign candidate        = (lost_s10 | S'(recovery_entry)) & ~merged_s10 & (recovery_entry ? '1 : from_low_s10);
  assign candidate_padded = PADDED'(candidate);

  // Lowest set bit, as a tree of (found, index) pairs
  for (genvar l = 0; l <= 7; l++) begin : g_search
    localparam int NODES = PADDED >> l;

    logic       found [NODES];
    logic [6:0] index [NODES];

    for (genvar k = 0; k < NODES; k++) begin : g_node
      if (l == 0) begin : g_leaf
        assign found[k] = candidate_padded[k];
        assign index[k] = '0;
      end else begin : g_pair
        assign found[k] = g_search[l-1].found[2*k] | g_search[l-1].found[2*k+1];
        assign index[k] = g_search[l-1].found[2*k]
                        ? g_search[l-1].index[2*k]
                        : (g_search[l-1].index[2*k+1] | 7'(1 << (l - 1)));
      end
    end
  end

  logic [BLOCKS-1:0][4:0] pending_counts;

  for (genvar j = 0; j < BLOCKS; j++) begin : g_pending_block
    assign pending_counts[j] = count16(candidate_padded[16*j +: 16]);
  end

  // Sum of the SACKed block counts
  logic [BLOCKS-1:0][7:0] sacked_rows;
  logic [7:0]             sacked_sum;
  logic [7:0]             sacked_carry;

  for (genvar j = 0; j < BLOCKS; j++) begin : g_sacked_row
    assign sacked_rows[j] = {3'b000, sacked_blocks_s10[j]};
  end

  cc_csa_tree #(
    .ROWS  (BLOCKS),
    .WIDTH (8)
  ) u_sacked_tree (
    .rows  (sacked_rows),
    .sum   (sacked_sum),
    .carry (sacked_carry)
  );

  logic [S-1:0]           merged_s11;
  logic                   head_not_lost_s11;
  logic [7:0]             rxt_low_s11;
  logic                   found_s11;
  logic [6:0]             hole_s11;
  logic [7:0]             sacked_s11;
  logic [BLOCKS-1:0][4:0] pending_s11;

  always_ff @(posedge stage_clk[11]) begin
    merged_s11        <= merged_s10;
    head_not_lost_s11 <= ~lost_s10[0] & ~merged_s10[0];
    rxt_low_s11       <= rxt_low_s10;
    found_s11   <= g_search[7].found[0];
    hole_s11    <= g_search[7].index[0];
    sacked_s11  <= sacked_sum + sacked_carry;
    pending_s11 <= pending_counts;
  end

  assign rxt_advanced   = rxt_low_s11;
  assign head_not_lost  = head_not_lost_s11;
  assign hole_found     = found_s11;
  assign hole           = hole_s11;
  assign sacked_count   = sacked_s11;
  assign pending_blocks = pending_s11;

  // --------------------------------------------------------------------------
  // Cycles 11 and 12: alignment with write-back
  // --------------------------------------------------------------------------

  logic [S-1:0] merged_s12;
  logic [S-1:0] merged_s13;

  always_ff @(posedge stage_clk[12]) begin
    merged_s12 <= merged_s11;
  end

  always_ff @(posedge stage_clk[13]) begin
    merged_s13 <= merged_s12;
  end

  assign bitmap_next = merged_s13;

endmodule

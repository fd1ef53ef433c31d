// ============================================================================
// cc_prefix_subtract.sv
// Kogge-Stone subtractor, modulo 2^WIDTH
// ============================================================================

module cc_prefix_subtract #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] minuend,
  input  logic [WIDTH-1:0] subtrahend,
  output logic [WIDTH-1:0] difference
);

  localparam int LEVELS = $clog2(WIDTH);

  // --------------------------------------------------------------------------
  // Bit generate and propagate
  // --------------------------------------------------------------------------

  // The difference is minuend + ~subtrahend + 1. The carry-in of 1 is folded
  // into the generate of bit 0, so no prefix node needs a carry input.
  // The level outputs are kept, because ABC otherwise folds the tree back into
  // a ripple chain to save area. Its delay target does not see the spine wires
  // that follow the subtraction.
  logic [WIDTH-1:0]                        propagate;
  (* keep *) logic [LEVELS:0][WIDTH-1:0]   group_generate;
  (* keep *) logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

  assign propagate = ~(minuend ^ subtrahend);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (i == 0) begin : g_carry_in
      assign group_generate[0][i] = minuend[i] | ~subtrahend[i];
    end else begin : g_plain
      assign group_generate[0][i] = minuend[i] & ~subtrahend[i];
    end
  end

  assign group_propagate[0] = propagate;

  // --------------------------------------------------------------------------
  // Prefix tree
  // --------------------------------------------------------------------------

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_node
      if (i >= SPAN) begin : g_merge
        assign group_generate[level + 1][i] = group_generate[level][i]
                                           | (group_propagate[level][i] & group_generate[level][i - SPAN]);
      end else begin : g_pass
        assign group_generate[level + 1][i] = group_generate[level][i];
      end
    end

    // The last level needs no propagate
    if (level + 1 < LEVELS) begin : g_propagate
      for (genvar i = 0; i < WIDTH; i++) begin : g_node
        if (i >= SPAN) begin : g_merge
          assign group_propagate[level + 1][i] = group_propagate[level][i] & group_propagate[level][i - SPAN];
        end else begin : g_pass
          assign group_propagate[level + 1][i] = group_propagate[level][i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum
  // --------------------------------------------------------------------------

  assign difference = propagate ^ {group_generate[LEVELS][WIDTH-2:0], 1'b1};

endmodule

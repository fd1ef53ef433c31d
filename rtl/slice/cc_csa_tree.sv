// ============================================================================
// cc_csa_tree.sv
// Carry-save reduction of rows to two
// ============================================================================

module cc_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = (count / 3) * 2 + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][WIDTH-1:0] tree [LEVELS+1];

  assign tree[0] = rows;

  // 3:2 compressor levels
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_after(l);
    localparam int GROUPS = COUNT / 3;
    localparam int LEFT   = COUNT % 3;
    localparam int NEXT   = 2 * GROUPS + LEFT;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a        = tree[l][3*g];
      assign b        = tree[l][3*g+1];
      assign c        = tree[l][3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                      | (a[WIDTH-2:0] & c[WIDTH-2:0])
                      | (b[WIDTH-2:0] & c[WIDTH-2:0]);

      assign tree[l+1][2*g]   = a ^ b ^ c;
      assign tree[l+1][2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < LEFT; r++) begin : g_pass
      assign tree[l+1][2*GROUPS+r] = tree[l][3*GROUPS+r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_zero
      assign tree[l+1][r] = '0;
    end
  end

  // Final pair
  assign sum = tree[LEVELS][0];

  if (ROWS > 1) begin : g_carry
    assign carry = tree[LEVELS][1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule

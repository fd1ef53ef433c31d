// ============================================================================
// cc_spine_stage.sv
// Spine pipeline register between foot and upper rows
// ============================================================================

module cc_spine_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule

// ============================================================================
// cc_timestamp.sv
// Timestamp pin register
// ============================================================================

module cc_timestamp (
  input  logic        clk,
  input  logic [31:0] ts_now,
  output logic [31:0] ts_reg
);

  always_ff @(posedge clk) begin
    ts_reg <= ts_now;
  end

endmodule

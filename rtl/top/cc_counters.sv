// ============================================================================
// cc_counters.sv
// Per-slice event counters and core side of counter reads
// ============================================================================

module cc_counters (
  input  logic            clk,
  input  logic            rst_n,

  // Events, {timeout, rxt, ack} per slice
  input  logic [7:0][2:0] evt,

  // Counter read handshake
  input  logic            fabric_ready_sync,
  input  logic            read_request,
  input  logic [4:0]      read_select,
  output logic            read_ack,
  output logic [31:0]     read_data,
  output logic            read_valid
);

  // --------------------------------------------------------------------------
  // Saturating counters
  // --------------------------------------------------------------------------

  logic [7:0][2:0][31:0] count;

  // The carry out of the increment doubles as the saturation test
  for (genvar s = 0; s < 8; s++) begin : g_slice
    for (genvar k = 0; k < 3; k++) begin : g_kind
      logic [32:0] incremented;

      assign incremented = {1'b0, count[s][k]} + 33'd1;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[s][k] <= '0;
        end else if (evt[s][k] && !incremented[32]) begin
          count[s][k] <= incremented[31:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read handshake
  // --------------------------------------------------------------------------

  logic        request_sync;
  logic [31:0] selected;
  logic        take;

  cc_sync #(.STAGES(2)) u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (read_request),
    .q   (request_sync)
  );

  // read_select is held by the fabric side from the request toggle until the
  // acknowledge returns. It is registered in the core domain one cycle before
  // the counter is captured, so the crossing ends at a flop and the counter
  // multiplexer is a core-domain path.
  logic [4:0] select_core;
  logic       capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= fabric_ready_sync && request_sync != read_ack && !capture;
    end
  end

  always_ff @(posedge clk) begin
    if (fabric_ready_sync && request_sync != read_ack && !capture) begin
      select_core <= read_select;
    end
  end

  logic [7:0][31:0] slice_selected;

  for (genvar s = 0; s < 8; s++) begin : g_select
    assign slice_selected[s] = select_core[1] ? count[s][2]
                             : (select_core[0] ? count[s][1] : count[s][0]);
  end

  assign selected = slice_selected[select_core[4:2]];
  assign take     = capture;

  // A core reset clears the valid flag only in a cycle that also changes the
  // acknowledge. The fabric side loads the flag into a single flop on the
  // synchronised acknowledge and uses it without another stage, so the flag
  // must stay put under a settled acknowledge. A request arriving in reset is
  // acknowledged with the flag clear and ends with ERROR.
  logic reset_ack;

  assign reset_ack = fabric_ready_sync && request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ack <= reset_ack;
      if (reset_ack != read_ack) begin
        read_valid <= 1'b0;
      end
    end else if (take) begin
      read_ack   <= request_sync;
      read_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      read_data <= selected;
    end
  end

endmodule

// ============================================================================
// cc_row_station.sv
// Row station for one west and one east slice
// ============================================================================

module cc_row_station #(
  parameter int ROW       = 0,
  parameter int CFG_WIDTH = 152
) (
  input  logic                 clk,

  // Reset pipeline
  input  logic                 rst_n_in,
  output logic                 rst_n_out,

  // Broadcast streams from the ingress
  input  logic                 stream0_valid,
  input  logic [2:0]           stream0_slice,
  input  logic [159:0]         stream0_desc,
  input  logic                 stream1_valid,
  input  logic [2:0]           stream1_slice,
  input  logic [159:0]         stream1_desc,

  // Configuration
  input  logic [CFG_WIDTH-1:0] cfg_in,
  output logic [CFG_WIDTH-1:0] cfg_out,

  // Slice side, index 0 west and 1 east
  output logic [1:0]           slice_ack_valid,
  output logic [1:0][159:0]    slice_ack_desc,
  input  logic [1:0]           slice_ack_credit,
  input  logic [1:0]           slice_upd_valid,
  input  logic [1:0][95:0]     slice_upd_data,
  input  logic [1:0][2:0]      slice_evt,

  // Southbound registers
  output logic [1:0]           south_ack_credit,
  output logic [1:0]           south_upd_valid,
  output logic [1:0][95:0]     south_upd_data,
  output logic [1:0][2:0]      south_evt
);

  localparam logic [1:0] ROW_ID = 2'(ROW);

  // --------------------------------------------------------------------------
  // Reset and configuration stages
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
    cfg_out   <= cfg_in;
  end

  // --------------------------------------------------------------------------
  // Stream selection into each slice
  // --------------------------------------------------------------------------

  // The ingress never steers both streams to one slice in a cycle, so a
  // stream 0 hit simply takes precedence.
  logic [1:0] hit0;
  logic [1:0] hit1;

  for (genvar side = 0; side < 2; side++) begin : g_side
    assign hit0[side] = stream0_valid && (stream0_slice == {ROW_ID, 1'(side)});
    assign hit1[side] = stream1_valid && (stream1_slice == {ROW_ID, 1'(side)});

    always_ff @(posedge clk) begin
      if (!rst_n_out) begin
        slice_ack_valid[side] <= 1'b0;
      end else begin
        slice_ack_valid[side] <= hit0[side] || hit1[side];
      end
    end

    always_ff @(posedge clk) begin
      slice_ack_desc[side] <= hit0[side] ? stream0_desc : stream1_desc;
    end
  end

  // --------------------------------------------------------------------------
  // Southbound registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n_out) begin
      south_ack_credit <= '0;
      south_upd_valid  <= '0;
      south_evt        <= '0;
    end else begin
      south_ack_credit <= slice_ack_credit;
      south_upd_valid  <= slice_upd_valid;
      south_evt        <= slice_evt;
    end
  end

  always_ff @(posedge clk) begin
    south_upd_data <= slice_upd_data;
  end

endmodule

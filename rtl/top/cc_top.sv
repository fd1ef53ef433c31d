// ============================================================================
// cc_top.sv
// Congestion-control subsystem top level
// ============================================================================

module cc_top (
  input  logic          core_clk,
  input  logic          fabric_clk,
  input  logic          core_rst_n,
  input  logic          fabric_rst_n,

  // Ingress
  input  logic          ack0_valid,
  output logic          ack0_ready,
  input  logic [159:0]  ack0_desc,
  input  logic          ack1_valid,
  output logic          ack1_ready,
  input  logic [159:0]  ack1_desc,

  // Egress
  output logic          upd0_valid,
  input  logic          upd0_ready,
  output logic [95:0]   upd0_data,
  output logic          upd1_valid,
  input  logic          upd1_ready,
  output logic [95:0]   upd1_data,

  input  logic [31:0]   ts_now,

  // AHB-Lite slave
  input  logic          ahb_hsel,
  input  logic [31:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic          ahb_hmastlock,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int CFG_WIDTH = 152;

  // --------------------------------------------------------------------------
  // Core reset at the foot
  // --------------------------------------------------------------------------

  logic foot_rst_n;

  cc_sync #(.STAGES(2)) u_core_reset_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (core_rst_n),
    .q   (foot_rst_n)
  );

  // --------------------------------------------------------------------------
  // Foot units
  // --------------------------------------------------------------------------

  logic [31:0]           ts_reg;
  logic [CFG_WIDTH-1:0]  cfg;
  logic                  cfg_valid;
  logic                  fabric_ready_core;
  logic                  read_request;
  logic [4:0]            read_select;
  logic                  read_ack;
  logic [31:0]           read_data;
  logic                  read_valid;

  logic [1:0]            stream_valid;
  logic [1:0][2:0]       stream_slice;
  logic [1:0][159:0]     stream_desc;

  logic [7:0]            foot_ack_credit;
  logic [7:0]            foot_upd_valid;
  logic [7:0][95:0]      foot_upd_data;
  logic [7:0][2:0]       foot_evt;
  logic [7:0]            upd_credit;

  cc_timestamp u_timestamp (
    .clk    (core_clk),
    .ts_now (ts_now),
    .ts_reg (ts_reg)
  );

  cc_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (foot_rst_n),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .ack0_valid   (ack0_valid),
    .ack0_ready   (ack0_ready),
    .ack0_desc    (ack0_desc),
    .ack1_valid   (ack1_valid),
    .ack1_ready   (ack1_ready),
    .ack1_desc    (ack1_desc),
    .ts_reg       (ts_reg),
    .cfg_valid    (cfg_valid),
    .ack_credit   (foot_ack_credit),
    .stream_valid (stream_valid),
    .stream_slice (stream_slice),
    .stream_desc  (stream_desc)
  );

  cc_egress u_egress (
    .clk             (core_clk),
    .rst_n           (foot_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .slice_upd_valid (foot_upd_valid),
    .slice_upd_data  (foot_upd_data),
    .upd_credit      (upd_credit),
    .upd0_valid      (upd0_valid),
    .upd0_ready      (upd0_ready),
    .upd0_data       (upd0_data),
    .upd1_valid      (upd1_valid),
    .upd1_ready      (upd1_ready),
    .upd1_data       (upd1_data)
  );

  cc_counters u_counters (
    .clk               (core_clk),
    .rst_n             (foot_rst_n),
    .evt               (foot_evt),
    .fabric_ready_sync (fabric_ready_core),
    .read_request      (read_request),
    .read_select       (read_select),
    .read_ack          (read_ack),
    .read_data         (read_data),
    .read_valid        (read_valid)
  );

  cc_ahb_regs u_ahb_regs (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[11:0]),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .core_clk          (core_clk),
    .core_rst_n        (foot_rst_n),
    .core_rst_n_raw    (core_rst_n),
    .scan_en           (scan_en),
    .cfg               (cfg),
    .cfg_valid         (cfg_valid),
    .fabric_ready_core (fabric_ready_core),
    .read_request      (read_request),
    .read_select       (read_select),
    .read_ack          (read_ack),
    .read_data         (read_data),
    .read_valid        (read_valid)
  );

  // --------------------------------------------------------------------------
  // Spine stages for rows 2 and 3
  // --------------------------------------------------------------------------

  localparam int NORTH_WIDTH = 2 + 6 + 320 + 1 + CFG_WIDTH + 4;
  localparam int SOUTH_WIDTH = 4 * (1 + 1 + 96 + 3);

  logic [1:0]            north_stream_valid;
  logic [1:0][2:0]       north_stream_slice;
  logic [1:0][159:0]     north_stream_desc;
  logic                  north_rst_n;
  logic [CFG_WIDTH-1:0]  north_cfg;
  logic [3:0]            north_upd_credit;

  cc_spine_stage #(.WIDTH(NORTH_WIDTH)) u_spine_north (
    .clk (core_clk),
    .d   ({stream_valid, stream_slice, stream_desc, foot_rst_n, cfg, upd_credit[7:4]}),
    .q   ({north_stream_valid, north_stream_slice, north_stream_desc, north_rst_n, north_cfg,
           north_upd_credit})
  );

  // Station outputs per row
  logic [3:0][1:0]       south_ack_credit;
  logic [3:0][1:0]       south_upd_valid;
  logic [3:0][1:0][95:0] south_upd_data;
  logic [3:0][1:0][2:0]  south_evt;

  logic [3:2][1:0]       spine_ack_credit;
  logic [3:2][1:0]       spine_upd_valid;
  logic [3:2][1:0][95:0] spine_upd_data;
  logic [3:2][1:0][2:0]  spine_evt;

  cc_spine_stage #(.WIDTH(SOUTH_WIDTH)) u_spine_south (
    .clk (core_clk),
    .d   ({south_ack_credit[3:2], south_upd_valid[3:2], south_upd_data[3:2], south_evt[3:2]}),
    .q   ({spine_ack_credit, spine_upd_valid, spine_upd_data, spine_evt})
  );

  assign foot_ack_credit = {spine_ack_credit, south_ack_credit[1:0]};
  assign foot_upd_valid  = {spine_upd_valid, south_upd_valid[1:0]};
  assign foot_upd_data   = {spine_upd_data, south_upd_data[1:0]};
  assign foot_evt        = {spine_evt, south_evt[1:0]};

  // --------------------------------------------------------------------------
  // Row stations
  // --------------------------------------------------------------------------

  logic [7:0]                 slice_rst_n;
  logic [7:0]                 slice_ack_valid;
  logic [7:0][159:0]          slice_ack_desc;
  logic [7:0]                 slice_ack_credit;
  logic [7:0]                 slice_upd_valid;
  logic [7:0][95:0]           slice_upd_data;
  logic [7:0][2:0]            slice_evt;
  logic [7:0]                 slice_upd_credit;
  logic [3:0][CFG_WIDTH-1:0]  row_cfg;

  assign slice_upd_credit = {north_upd_credit, upd_credit[3:0]};

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic                  station_rst_n;
    logic                  rst_n_out;
    logic [1:0]            station_valid;
    logic [1:0][2:0]       station_slice;
    logic [1:0][159:0]     station_desc;
    logic [CFG_WIDTH-1:0]  station_cfg;

    if (row < 2) begin : g_near
      assign station_rst_n = foot_rst_n;
      assign station_valid = stream_valid;
      assign station_slice = stream_slice;
      assign station_desc  = stream_desc;
      assign station_cfg   = cfg;
    end else begin : g_far
      assign station_rst_n = north_rst_n;
      assign station_valid = north_stream_valid;
      assign station_slice = north_stream_slice;
      assign station_desc  = north_stream_desc;
      assign station_cfg   = north_cfg;
    end

    cc_row_station #(.ROW(row), .CFG_WIDTH(CFG_WIDTH)) u_station (
      .clk              (core_clk),
      .rst_n_in         (station_rst_n),
      .rst_n_out        (rst_n_out),
      .stream0_valid    (station_valid[0]),
      .stream0_slice    (station_slice[0]),
      .stream0_desc     (station_desc[0]),
      .stream1_valid    (station_valid[1]),
      .stream1_slice    (station_slice[1]),
      .stream1_desc     (station_desc[1]),
      .cfg_in           (station_cfg),
      .cfg_out          (row_cfg[row]),
      .slice_ack_valid  (slice_ack_valid[2*row +: 2]),
      .slice_ack_desc   (slice_ack_desc[2*row +: 2]),
      .slice_ack_credit (slice_ack_credit[2*row +: 2]),
      .slice_upd_valid  (slice_upd_valid[2*row +: 2]),
      .slice_upd_data   (slice_upd_data[2*row +: 2]),
      .slice_evt        (slice_evt[2*row +: 2]),
      .south_ack_credit (south_ack_credit[row]),
      .south_upd_valid  (south_upd_valid[row]),
      .south_upd_data   (south_upd_data[row]),
      .south_evt        (south_evt[row])
    );

    assign slice_rst_n[2*row]     = rst_n_out;
    assign slice_rst_n[2*row + 1] = rst_n_out;
  end

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  // Slice s sits in row s / 2, with even slices on the west side
  logic [63:0] slice_scan_in;
  logic [63:0] slice_scan_out;

  cc_slice u_slice0 (
    .core_clk          (core_clk),
    .rst_n             (slice_rst_n[0]),
    .ack_valid         (slice_ack_valid[0]),
    .ack_desc          (slice_ack_desc[0]),
    .ack_credit        (slice_ack_credit[0]),
    .upd_valid         (slice_upd_valid[0]),
    .upd_data          (slice_upd_data[0]),
    .upd_credit        (slice_upd_credit[0]),
    .cfg_mss           (row_cfg[0][13:0]),
    .cfg_mss_recip     (row_cfg[0][36:14]),
    .cfg_mss_sq        (row_cfg[0][63:37]),
    .cfg_init_cwnd     (row_cfg[0][79:64]),
    .cfg_init_ssthresh (row_cfg[0][103:80]),
    .cfg_rto_init      (row_cfg[0][119:104]),
    .cfg_rto_min       (row_cfg[0][135:120]),
    .cfg_rto_max       (row_cfg[0][151:136]),
    .evt_ack           (slice_evt[0][0]),
    .evt_rxt           (slice_evt[0][1]),
    .evt_timeout       (slice_evt[0][2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[7:0]),
    .scan_out          (slice_scan_out[7:0])
  );

  cc_slice u_slice1 (
    .core_clk          (core_clk),
    .rst_n             (slice_rst_n[1]),
    .ack_valid         (slice_ack_valid[1]),
    .ack_desc          (slice_ack_desc[1]),
    .ack_credit        (slice_ack_credit[1]),
    .upd_valid         (slice_upd_valid[1]),
    .upd_data          (slice_upd_data[1]),
    .upd_credit        (slice_upd_credit[1]),
    .cfg_mss           (row_cfg[0][13:0]),
    .cfg_mss_recip     (row_cfg[0][36:14]),
    .cfg_mss_sq        (row_cfg[0][63:37]),
    .cfg_init_cwnd     (row_cfg[0][79:64]),
    .cfg_init_ssthresh (row_cfg[0][103:80]),
    .cfg_rto_init      (row_cfg[0][119:104]),
    .cfg_rto_min       (row_cfg[0][135:120]),
    .cfg_rto_max       (row_cfg[0][151:136]),
    .evt_ack           (slice_evt[1][0]),
    .evt_rxt           (slice_evt[1][1]),
    .evt_timeout       (slice_evt[1][2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[15:8]),
    .scan_out          (slice_scan_out[15:8])
  );

  cc_slice u_slice2 (
    .core_clk          (core_clk),
    .rst_n             (slice_rst_n[2]),
    .ack_valid         (slice_ack_valid[2]),
    .ack_desc          (slice_ack_desc[2]),
    .ack_credit        (slice_ack_credit[2]),
    .upd_valid         (slice_upd_valid[2]),
    .upd_data          (slice_upd_data[2]),
    .upd_credit        (slice_upd_credit[2]),
    .cfg_mss           (row_cfg[1][13:0]),
    .cfg_mss_recip     (row_cfg[1][36:14]),
    .cfg_mss_sq        (row_cfg[1][63:37]),
    .cfg_init_cwnd     (row_cfg[1][79:64]),
    .cfg_init_ssthresh (row_cfg[1][103:80]),
    .cfg_rto_init      (row_cfg[1][119:104]),
    .cfg_rto_min       (row_cfg[1][135:120]),
    .cfg_rto_max       (row_cfg[1][151:136]),
    .evt_ack           (slice_evt[2][0]),
    .evt_rxt           (slice_evt[2][1]),
    .evt_timeout       (slice_evt[2][2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[23:16]),
    .scan_out          (slice_scan_out[23:16])
  );

  cc_slice u_slice3 (
    .core_clk          (core_clk),
    .rst_n             (slice_rst_n[3]),
    .ack_valid         (slice_ack_valid[3]),
    .ack_desc          (slice_ack_desc[3]),
    .ack_credit        (slice_ack_credit[3]),
    .upd_valid         (slice_upd_valid[3]),
    .upd_data          (slice_upd_data[3]),
    .upd_credit        (slice_upd_credit[3]),
    .cfg_mss           (row_cfg[1][13:0]),
    .cfg_mss_recip     (row_cfg[1][36:14]),
    .cfg_mss_sq        (row_cfg[1][63:37]),
    .cfg_init_cwnd     (row_cfg[1][79:64]),
    .cfg_init_ssthresh (row_cfg[1][103:80]),
    .cfg_rto_init      (row_cfg[1][119:104]),
    .cfg_rto_min       (row_cfg[1][135:120]),
    .cfg_rto_max       (row_cfg[1][151:136]),
    .evt_ack           (slice_evt[3][0]),
    .evt_rxt           (slice_evt[3][1]),
    .evt_timeout       (slice_evt[3][2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[31:24]),
    .scan_out          (slice_scan_out[31:24])
  );

  cc_slice u_slice4 (
    .core_clk          (core_clk),
    .rst_n             (slice_rst_n[4]),
    .ack_valid         (slice_ack_valid[4]),
    .ack_desc          (slice_ack_desc[4]),
    .ack_credit        (slice_ack_credit[4]),
    .upd_valid         (slice_upd_valid[4]),
    .upd_data          (slice_upd_data[4]),
    .upd_credit        (slice_upd_credit[4]),
    .cfg_mss           (row_cfg[2][13:0]),
    .cfg_mss_recip     (row_cfg[2][36:14]),
    .cfg_mss_sq        (row_cfg[2][63:37]),
    .cfg_init_cwnd     (row_cfg[2][79:64]),
    .cfg_init_ssthresh (row_cfg[2][103:80]),
    .cfg_rto_init      (row_cfg[2][119:104]),
    .cfg_rto_min       (row_cfg[2][135:120]),
    .cfg_rto_max       (row_cfg[2][151:136]),
    .evt_ack           (slice_evt[4][0]),
    .evt_rxt           (slice_evt[4][1]),
    .evt_timeout       (slice_evt[4][2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[39:32]),
    .scan_out          (slice_scan_out[39:32])
  );

  cc_slice u_slice5 (
    .core_clk          (core_clk),
    .rst_n             (slice_rst_n[5]),
    .ack_valid         (slice_ack_valid[5]),
    .ack_desc          (slice_ack_desc[5]),
    .ack_credit        (slice_ack_credit[5]),
    .upd_valid         (slice_upd_valid[5]),
    .upd_data          (slice_upd_data[5]),
    .upd_credit        (slice_upd_credit[5]),
    .cfg_mss           (row_cfg[2][13:0]),
    .cfg_mss_recip     (row_cfg[2][36:14]),
    .cfg_mss_sq        (row_cfg[2][63:37]),
    .cfg_init_cwnd     (row_cfg[2][79:64]),
    .cfg_init_ssthresh (row_cfg[2][103:80]),
    .cfg_rto_init      (row_cfg[2][119:104]),
    .cfg_rto_min       (row_cfg[2][135:120]),
    .cfg_rto_max       (row_cfg[2][151:136]),
    .evt_ack           (slice_evt[5][0]),
    .evt_rxt           (slice_evt[5][1]),
    .evt_timeout       (slice_evt[5][2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[47:40]),
    .scan_out          (slice_scan_out[47:40])
  );

  cc_slice u_slice6 (
    .core_clk          (core_clk),
    .rst_n             (slice_rst_n[6]),
    .ack_valid         (slice_ack_valid[6]),
    .ack_desc          (slice_ack_desc[6]),
    .ack_credit        (slice_ack_credit[6]),
    .upd_valid         (slice_upd_valid[6]),
    .upd_data          (slice_upd_data[6]),
    .upd_credit        (slice_upd_credit[6]),
    .cfg_mss           (row_cfg[3][13:0]),
    .cfg_mss_recip     (row_cfg[3][36:14]),
    .cfg_mss_sq        (row_cfg[3][63:37]),
    .cfg_init_cwnd     (row_cfg[3][79:64]),
    .cfg_init_ssthresh (row_cfg[3][103:80]),
    .cfg_rto_init      (row_cfg[3][119:104]),
    .cfg_rto_min       (row_cfg[3][135:120]),
    .cfg_rto_max       (row_cfg[3][151:136]),
    .evt_ack           (slice_evt[6][0]),
    .evt_rxt           (slice_evt[6][1]),
    .evt_timeout       (slice_evt[6][2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[55:48]),
    .scan_out          (slice_scan_out[55:48])
  );

  cc_slice u_slice7 (
    .core_clk          (core_clk),
    .rst_n             (slice_rst_n[7]),
    .ack_valid         (slice_ack_valid[7]),
    .ack_desc          (slice_ack_desc[7]),
    .ack_credit        (slice_ack_credit[7]),
    .upd_valid         (slice_upd_valid[7]),
    .upd_data          (slice_upd_data[7]),
    .upd_credit        (slice_upd_credit[7]),
    .cfg_mss           (row_cfg[3][13:0]),
    .cfg_mss_recip     (row_cfg[3][36:14]),
    .cfg_mss_sq        (row_cfg[3][63:37]),
    .cfg_init_cwnd     (row_cfg[3][79:64]),
    .cfg_init_ssthresh (row_cfg[3][103:80]),
    .cfg_rto_init      (row_cfg[3][119:104]),
    .cfg_rto_min       (row_cfg[3][135:120]),
    .cfg_rto_max       (row_cfg[3][151:136]),
    .evt_ack           (slice_evt[7][0]),
    .evt_rxt           (slice_evt[7][1]),
    .evt_timeout       (slice_evt[7][2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[63:56]),
    .scan_out          (slice_scan_out[63:56])
  );

  // --------------------------------------------------------------------------
  // Scan chains
  // --------------------------------------------------------------------------

  // Top chains 0 to 10 carry four slice chains and 11 to 14 carry five, in
  // the order slice 0 chain 0 upwards. Chain 15 has no slice chain.
  for (genvar c = 0; c < 15; c++) begin : g_chain
    localparam int FIRST  = (c < 11) ? 4 * c : 44 + 5 * (c - 11);
    localparam int LENGTH = (c < 11) ? 4 : 5;

    assign slice_scan_in[FIRST] = scan_in[c];

    for (genvar i = 1; i < LENGTH; i++) begin : g_link
      assign slice_scan_in[FIRST + i] = slice_scan_out[FIRST + i - 1];
    end

    // The chain's output is gated by scan_en, so outside shift mode the pin
    // reads 0 and, with scan_en held low by case analysis, carries no path
    // to time: the functional-mode constraints need no exception on it.
    assign scan_out[c] = scan_en & slice_scan_out[FIRST + LENGTH - 1];
  end

  assign scan_out[15] = 1'b0;

  // --------------------------------------------------------------------------
  // Unused inputs
  // --------------------------------------------------------------------------

  logic unused;

  assign unused = ^{ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_haddr[31:12], scan_in[15]};

endmodule

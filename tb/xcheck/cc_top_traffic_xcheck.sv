// ============================================================================
// cc_top_traffic_xcheck.sv
// Four-state check of the top outputs under traffic
// ============================================================================

`timescale 1ns/1ps

module cc_top_traffic_xcheck;

  localparam string CASE_PREFIX  = "tests/cases/top/sack_recovery";
  localparam int    STIM_LINES   = 8192;
  localparam int    PHASES       = 32;
  localparam int    READY_LIMIT  = 5000;
  localparam int    POLL_LIMIT   = 500;
  localparam int    DRAIN_LIMIT  = 5000;
  localparam int    TAIL_CYCLES  = 200;
  localparam int    REPORT_LIMIT = 10;
  localparam real   WATCHDOG_NS  = 20000.0;

  localparam logic [31:0] ADDR_STATUS        = 32'h004;
  localparam logic [31:0] ADDR_MSS           = 32'h010;
  localparam logic [31:0] ADDR_INIT_SSTHRESH = 32'h014;
  localparam logic [31:0] ADDR_RTO_INIT      = 32'h018;
  localparam logic [31:0] ADDR_RTO_MIN       = 32'h01C;
  localparam logic [31:0] ADDR_RTO_MAX       = 32'h020;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                core_clk     = 1'b0;
  logic                fabric_clk   = 1'b0;
  logic                core_rst_n   = 1'b0;
  logic                fabric_rst_n = 1'b0;
  logic [1:0]          ack_valid    = '0;
  logic [1:0][159:0]   ack_desc     = '0;
  logic [1:0]          upd_ready    = 2'b11;
  logic [31:0]         ts_now       = '0;
  logic                ahb_hsel     = 1'b0;
  logic [31:0]         ahb_haddr    = '0;
  logic [1:0]          ahb_htrans   = 2'b00;
  logic                ahb_hwrite   = 1'b0;
  logic [2:0]          ahb_hsize    = 3'd2;
  logic [31:0]         ahb_hwdata   = '0;
  wire  [1:0]          ack_ready;
  wire  [1:0]          upd_valid;
  wire  [1:0][95:0]    upd_data;
  wire                 ahb_hreadyout;
  wire                 ahb_hresp;
  wire  [31:0]         ahb_hrdata;
  wire  [15:0]         scan_out;

  cc_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .ack0_valid    (ack_valid[0]),
    .ack0_ready    (ack_ready[0]),
    .ack0_desc     (ack_desc[0]),
    .ack1_valid    (ack_valid[1]),
    .ack1_ready    (ack_ready[1]),
    .ack1_desc     (ack_desc[1]),
    .upd0_valid    (upd_valid[0]),
    .upd0_ready    (upd_ready[0]),
    .upd0_data     (upd_data[0]),
    .upd1_valid    (upd_valid[1]),
    .upd1_ready    (upd_ready[1]),
    .upd1_data     (upd_data[1]),
    .ts_now        (ts_now),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #0.53335 core_clk = ~core_clk;
  always #2.0 fabric_clk = ~fabric_clk;

  // ==========================================================================
  // Stimulus files
  // ==========================================================================

  logic [287:0] stim       [STIM_LINES];
  logic [255:0] phase_info [PHASES];

  function automatic logic [31:0] phase_field(input int number, input int position);
    return phase_info[number][32*position +: 32];
  endfunction

  function automatic logic [31:0] phase_rto_max(input int n);       return phase_field(n, 0); endfunction
  function automatic logic [31:0] phase_rto_min(input int n);       return phase_field(n, 1); endfunction
  function automatic logic [31:0] phase_rto_init(input int n);      return phase_field(n, 2); endfunction
  function automatic logic [31:0] phase_init_ssthresh(input int n); return phase_field(n, 3); endfunction
  function automatic logic [31:0] phase_mss(input int n);           return phase_field(n, 4); endfunction
  function automatic logic [31:0] phase_ts_now(input int n);        return phase_field(n, 5); endfunction
  function automatic int          phase_first(input int n);         return int'(phase_field(n, 6)); endfunction
  function automatic int          phase_count(input int n);         return int'(phase_field(n, 7)); endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int failures = 0;
  int unknown  = 0;

  task automatic fail(input string message);
    failures++;
    $display("XCHECK FAIL %s", message);
  endtask

  task automatic report_unknown(input string name, input string value);
    unknown++;
    if (unknown <= REPORT_LIMIT)
      fail($sformatf("%s unknown at %0.3f ns: %s", name, $realtime, value));
  endtask

  // Icarus gives $isunknown true for some concatenations of known nets, so a
  // reduction XOR is used instead.
  function automatic bit unknown_value(input logic [95:0] value);
    return (^value) === 1'bx;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog, no result after %0.1f ns", WATCHDOG_NS));
    $finish(0);
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  bit control_checking = 1'b0;

  always @(negedge core_clk) begin
    if (control_checking && unknown_value({ack_ready, upd_valid}))
      report_unknown("core control", $sformatf("ack_ready %b %b upd_valid %b %b",
                     ack_ready[0], ack_ready[1], upd_valid[0], upd_valid[1]));
    if (core_rst_n) begin
      for (int s = 0; s < 2; s++)
        if (unknown_value(upd_data[s]))
          report_unknown($sformatf("upd%0d_data", s), $sformatf("%h", upd_data[s]));
      if (unknown_value(scan_out))
        report_unknown("scan_out", $sformatf("%h", scan_out));
    end
  end

  always @(negedge fabric_clk) begin
    if (control_checking && unknown_value({ahb_hreadyout, ahb_hresp}))
      report_unknown("AHB control", $sformatf("hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    if (fabric_rst_n && unknown_value(ahb_hrdata))
      report_unknown("ahb_hrdata", $sformatf("%h", ahb_hrdata));
  end

  // ==========================================================================
  // Ingress and egress
  // ==========================================================================

  int port_line  [2][STIM_LINES];
  int port_size  [2];
  int port_next  [2];
  int accepted   [2];
  int updates    [2];
  bit presenting [2];
  bit phase_active   = 1'b0;
  int accepted_total = 0;
  int updates_total  = 0;

  initial begin
    for (int p = 0; p < 2; p++) begin
      port_size[p]  = 0;
      port_next[p]  = 0;
      accepted[p]   = 0;
      updates[p]    = 0;
      presenting[p] = 1'b0;
    end
  end

  function automatic bit dependency_met(input int port, input int line);
    return !stim[line][277] || accepted[1 - port] >= int'(stim[line][275:256]);
  endfunction

  always @(posedge core_clk) begin : ingress_driver
    for (int p = 0; p < 2; p++) begin
      if (presenting[p] && ack_ready[p] === 1'b1) begin
        presenting[p] = 1'b0;
        port_next[p]++;
        accepted[p]++;
        accepted_total++;
      end
    end

    for (int p = 0; p < 2; p++) begin
      if (phase_active && !presenting[p] && port_next[p] < port_size[p]
          && dependency_met(p, port_line[p][port_next[p]])) begin
        presenting[p] = 1'b1;
        ack_desc[p] <= stim[port_line[p][port_next[p]]][255:96];
      end
      ack_valid[p] <= presenting[p];
    end
  end

  always @(posedge core_clk) begin : egress_count
    for (int s = 0; s < 2; s++) begin
      if (upd_valid[s] === 1'b1 && upd_ready[s]) begin
        updates[s]++;
        updates_total++;
      end
    end
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================

  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(posedge fabric_clk);
    #0.5;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    do @(posedge fabric_clk); while (!ahb_hreadyout);
    #0.5;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do @(posedge fabric_clk); while (!ahb_hreadyout);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("AHB write of %03h ended with hresp %b", address, error));
  endtask

  task automatic program_config(input int number);
    logic [31:0] status;
    logic        error;
    int          polls;

    ahb_write(ADDR_MSS, phase_mss(number));
    ahb_write(ADDR_INIT_SSTHRESH, phase_init_ssthresh(number));
    ahb_write(ADDR_RTO_INIT, phase_rto_init(number));
    ahb_write(ADDR_RTO_MIN, phase_rto_min(number));
    ahb_write(ADDR_RTO_MAX, phase_rto_max(number));

    // Transfer to the core
    polls = 0;
    do begin
      ahb_transfer(1'b0, ADDR_STATUS, '0, status, error);
      polls++;
    end while (status[2:0] !== 3'b001 && polls < POLL_LIMIT);
    if (status[2:0] !== 3'b001)
      fail($sformatf("configuration transfer does not finish, STATUS %08h", status));
    repeat (16) @(posedge fabric_clk);
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  function automatic bit phase_done();
    return port_next[0] == port_size[0] && port_next[1] == port_size[1]
           && updates_total == accepted_total;
  endfunction

  task automatic run_phase(input int number, output bit stalled);
    int first;
    int count;
    int cycles;
    int port;

    first   = phase_first(number);
    count   = phase_count(number);
    stalled = 1'b0;
    if (first < 0 || first + count > STIM_LINES) begin
      fail($sformatf("phase %0d lines %0d to %0d lie outside the stimulus", number, first,
                     first + count - 1));
      stalled = 1'b1;
      return;
    end

    @(posedge core_clk);
    #0.2;
    ts_now = phase_ts_now(number);
    repeat (4) @(posedge core_clk);

    for (int p = 0; p < 2; p++) begin
      port_size[p] = 0;
      port_next[p] = 0;
      accepted[p]  = 0;
    end
    for (int line = first; line < first + count; line++) begin
      if (stim[line][287:280] !== 8'(number))
        fail($sformatf("stimulus line %0d does not belong to phase %0d", line, number));
      port = int'(stim[line][276]);
      port_line[port][port_size[port]] = line;
      port_size[port]++;
    end
    phase_active = 1'b1;

    cycles = 0;
    while (!phase_done()) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > DRAIN_LIMIT) begin
        fail($sformatf("phase %0d stalls: port 0 %0d/%0d, port 1 %0d/%0d accepted, %0d updates missing",
                       number, port_next[0], port_size[0], port_next[1], port_size[1],
                       accepted_total - updates_total));
        stalled = 1'b1;
        break;
      end
    end
    phase_active = 1'b0;
    if (!stalled)
      $display("XCHECK phase %0d: %0d descriptors in %0d cycles", number, count, cycles);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int  phases;
    int  lines;
    int  cycles;
    bit  stalled;

    // Case files
    foreach (stim[line])
      stim[line] = '0;
    foreach (phase_info[n])
      phase_info[n] = '0;
    // Icarus warns that the files are shorter than the arrays.
    $readmemh({CASE_PREFIX, ".stim.hex"}, stim);
    $readmemh({CASE_PREFIX, ".phase.hex"}, phase_info);
    phases = 0;
    lines  = 0;
    while (phases < PHASES && phase_count(phases) > 0) begin
      lines += phase_count(phases);
      phases++;
    end

    // Both resets from power-up
    #1.0;
    control_checking = 1'b1;
    #100.0;
    @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1'b1;
    #3.1;
    core_rst_n = 1'b1;

    // Context clear
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (ack_ready !== 2'b11 && cycles < READY_LIMIT);

    if (ack_ready !== 2'b11) begin
      fail($sformatf("ingress not ready %0d cycles after reset", cycles));
    end else if (phases == 0) begin
      fail({"no stimulus read from ", CASE_PREFIX});
    end else begin
      program_config(0);
      for (int n = 0; n < phases; n++) begin
        run_phase(n, stalled);
        if (stalled)
          break;
      end
    end
    repeat (TAIL_CYCLES) @(posedge core_clk);

    // Result
    $display("XCHECK %0d of %0d descriptors accepted, %0d updates (upd0 %0d, upd1 %0d)",
             accepted_total, lines, updates_total, updates[0], updates[1]);
    if (accepted_total != lines)
      fail($sformatf("%0d descriptors accepted, %0d in the stimulus", accepted_total, lines));
    if (updates_total != accepted_total)
      fail($sformatf("%0d updates for %0d accepted descriptors", updates_total, accepted_total));
    if (unknown != 0)
      fail($sformatf("%0d unknown output samples", unknown));
    if (failures == 0)
      $display("XCHECK PASS");
    $finish(0);
  end

endmodule

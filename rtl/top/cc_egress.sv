// ============================================================================
// cc_egress.sv
// Egress update queues, two-grant merge and output buffers
// ============================================================================

module cc_egress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_rst_n,
  input  logic              scan_en,

  // Updates from the slices, after the southbound registers
  input  logic [7:0]        slice_upd_valid,
  input  logic [7:0][95:0]  slice_upd_data,
  output logic [7:0]        upd_credit,

  // Egress pins
  output logic              upd0_valid,
  input  logic              upd0_ready,
  output logic [95:0]       upd0_data,
  output logic              upd1_valid,
  input  logic              upd1_ready,
  output logic [95:0]       upd1_data
);

  localparam int CREDIT_DELAY = 15;

  // --------------------------------------------------------------------------
  // Assertion window
  // --------------------------------------------------------------------------

  // Shift mode opens every clock gate and leaves the state meaningless until
  // the next reset, so every check is off from the first shift cycle until
  // that reset.
  logic after_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_shift <= 1'b0;
    end else if (scan_en) begin
      after_shift <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Update queues
  // --------------------------------------------------------------------------

  logic [7:0]        head_valid;
  logic [7:0][95:0]  head_data;
  logic [7:0]        pop;

  for (genvar s = 0; s < 8; s++) begin : g_queue
    localparam int DEPTH = (s < 4) ? 4 : 6;

    logic [DEPTH-1:0][95:0] entry;
    logic [2:0]             rd;
    logic [2:0]             wr;
    logic [2:0]             count;

    logic [95:0] entry_head;

    // Read pointer mux written as a tree of 2:1 selects
    if (DEPTH == 4) begin : g_read4
      assign entry_head = rd[1] ? (rd[0] ? entry[3] : entry[2])
                                : (rd[0] ? entry[1] : entry[0]);
    end else begin : g_read6
      logic [95:0] lower;

      assign lower      = rd[1] ? (rd[0] ? entry[3] : entry[2])
                                : (rd[0] ? entry[1] : entry[0]);
      assign entry_head = rd[2] ? (rd[0] ? entry[5] : entry[4]) : lower;
    end

    assign head_valid[s] = count != 3'd0 || slice_upd_valid[s];
    assign head_data[s]  = (count != 3'd0) ? entry_head : slice_upd_data[s];

    // Every arrival is written, and a bypassed one is popped in the same
    // cycle. This keeps the late ready and grant out of the write enables.
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        write;
      logic        gated_clk;
      logic [95:0] data;

      assign write = slice_upd_valid[s] && wr == 3'(e);

      cc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= slice_upd_data[s];
      end

      assign entry[e] = data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd    <= 3'd0;
        wr    <= 3'd0;
        count <= 3'd0;
      end else begin
        if (pop[s]) begin
          rd <= (rd == 3'(DEPTH - 1)) ? 3'd0 : rd + 3'd1;
        end
        if (slice_upd_valid[s]) begin
          wr <= (wr == 3'(DEPTH - 1)) ? 3'd0 : wr + 3'd1;
        end
        count <= count + 3'(slice_upd_valid[s]) - 3'(pop[s]);
      end
    end

    a_queue_room : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
      slice_upd_valid[s] |-> count < 3'(DEPTH));

    a_pop_valid : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
      pop[s] |-> head_valid[s]);
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  // Initial credits start once the slices of every row are out of reset.
  // A pop in the same cycle takes precedence and the initial pulse waits.
  logic [3:0]      credit_timer;
  logic [7:0][2:0] initial_left;
  logic [7:0]      initial_pulse;

  for (genvar s = 0; s < 8; s++) begin : g_initial
    assign initial_pulse[s] = credit_timer == 4'(CREDIT_DELAY)
                           && initial_left[s] != 3'd0
                           && !pop[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_timer <= 4'd0;
      for (int s = 0; s < 8; s++) begin
        initial_left[s] <= (s < 4) ? 3'd4 : 3'd6;
      end
      upd_credit <= '0;
    end else begin
      if (credit_timer != 4'(CREDIT_DELAY)) begin
        credit_timer <= credit_timer + 4'd1;
      end
      for (int s = 0; s < 8; s++) begin
        initial_left[s] <= initial_left[s] - 3'(initial_pulse[s]);
      end
      upd_credit <= pop | initial_pulse;
    end
  end

  // --------------------------------------------------------------------------
  // Two-grant merge
  // --------------------------------------------------------------------------

  logic [1:0]            out_valid;
  logic [1:0][1:0]       out_count;
  logic [1:0]            out_read;
  logic [1:0]            out_write;
  logic [1:0][1:0][95:0] out_entry;
  logic [1:0][1:0][7:0]  out_source;
  logic [1:0][95:0]      out_data;
  logic [1:0]            out_ready;
  logic [1:0]            out_take;
  logic [1:0]            accept;
  logic [2:0]            pointer;

  // upd*_ready arrives 480 ps into the cycle and is kept out of the merge. A
  // stream accepts while its buffer held fewer than two updates at the edge,
  // and the ready inputs load only the read side of the buffers.
  assign out_ready = {upd1_ready, upd0_ready};
  assign accept    = {out_count[1] != 2'd2, out_count[0] != 2'd2};

  // Round-robin order from the pointer. ahead[s][j] is set when slice j comes
  // before slice s, so it depends on the pointer register only.
  logic [7:0][7:0] ahead;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 8; j++) begin
        ahead[s][j] = 3'(j - 32'(pointer)) < 3'(s - 32'(pointer));
      end
    end
  end

  // First requesting slice in round-robin order, one-hot
  function automatic logic [7:0] first_from(input logic [7:0] request, input logic [7:0][7:0] order);
    logic [7:0] pick;
    for (int s = 0; s < 8; s++) begin
      pick[s] = request[s] && (request & order[s]) == 8'd0;
    end
    return pick;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // A slice with an update in either entry of one stream's buffer may only
  // be granted on that stream, so its updates cannot overtake each other.
  logic [1:0][7:0] locked;
  logic [7:0]      eligible0;
  logic [7:0]      eligible1;
  logic [7:0]      pick0;
  logic [7:0]      pick1_alone;
  logic [7:0]      pick1_after;
  logic [7:0]      pick1;
  logic [1:0][7:0] grant;

  for (genvar k = 0; k < 2; k++) begin : g_lock
    logic [1:0] held;

    assign held[0]   = out_count[k] == 2'd2 || (out_count[k] == 2'd1 && !out_read[k]);
    assign held[1]   = out_count[k] == 2'd2 || (out_count[k] == 2'd1 && out_read[k]);
    assign locked[k] = (held[0] ? out_source[k][0] : 8'd0)
                     | (held[1] ? out_source[k][1] : 8'd0);
  end

  assign eligible0   = head_valid & ~locked[1];
  assign eligible1   = head_valid & ~locked[0];
  assign pick0       = first_from(eligible0, ahead);
  assign pick1_alone = first_from(eligible1, ahead);
  assign pick1_after = first_from(eligible1 & ~pick0, ahead);
  assign pick1       = accept[0] ? pick1_after : pick1_alone;

  logic [1:0]      grant_any;
  logic [1:0][2:0] grant_index;

  assign grant[0] = accept[0] ? pick0 : 8'd0;
  assign grant[1] = accept[1] ? pick1 : 8'd0;
  assign pop      = grant[0] | grant[1];

  assign grant_any[0]   = accept[0] && eligible0 != 8'd0;
  assign grant_any[1]   = accept[1] && (accept[0] ? (eligible1 & ~pick0) != 8'd0 : eligible1 != 8'd0);
  assign grant_index[0] = encode(pick0);
  assign grant_index[1] = encode(pick1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
    end else if (grant_any[0]) begin
      pointer <= grant_index[0] + 3'd1;
    end else if (grant_any[1]) begin
      pointer <= grant_index[1] + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Output buffers
  // --------------------------------------------------------------------------

  // Head data is selected by AND-OR with the one-hot picks, so each pick bit
  // drives only its own slice's 96 gates and no encoded index is needed.
  function automatic logic [95:0] select_head(input logic [7:0] onehot, input logic [7:0][95:0] data);
    logic [7:0][95:0] masked;
    for (int s = 0; s < 8; s++) begin
      masked[s] = data[s] & {96{onehot[s]}};
    end
    return ((masked[0] | masked[1]) | (masked[2] | masked[3]))
         | ((masked[4] | masked[5]) | (masked[6] | masked[7]));
  endfunction

  logic [1:0][95:0] selected;

  assign selected[0] = select_head(pick0, head_data);
  assign selected[1] = select_head(pick1, head_data);

  for (genvar k = 0; k < 2; k++) begin : g_out
    logic [1:0] occupancy;

    assign out_take[k] = out_valid[k] && out_ready[k];
    assign occupancy   = out_count[k] + 2'(grant_any[k]) - 2'(out_take[k]);

    // Pointers, occupancy and valid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_read[k]  <= 1'b0;
        out_write[k] <= 1'b0;
        out_count[k] <= 2'd0;
        out_valid[k] <= 1'b0;
      end else begin
        if (out_take[k]) begin
          out_read[k] <= !out_read[k];
        end
        if (grant_any[k]) begin
          out_write[k] <= !out_write[k];
        end
        out_count[k] <= occupancy;
        out_valid[k] <= occupancy != 2'd0;
      end
    end

    // The free entry is loaded in every cycle with room, with all zeros when
    // there is no grant. Its enable then comes from flip-flops only.
    for (genvar e = 0; e < 2; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (accept[k] && out_write[k] == 1'(e)) begin
          out_entry[k][e]  <= selected[k];
          out_source[k][e] <= grant[k];
        end
      end
    end

    assign out_data[k] = out_read[k] ? out_entry[k][1] : out_entry[k][0];

    // Merge checks
    a_lock : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
      (grant[k] & locked[1 - k]) == 8'd0);

    a_grant_match : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
      grant_any[k] == (grant[k] != 8'd0));

    // Buffer checks
    a_write_room : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
      grant_any[k] |-> out_count[k] < 2'd2);

    a_take_held : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
      out_take[k] |-> out_count[k] != 2'd0);

    a_count_range : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
      out_count[k] <= 2'd2);

    a_count_valid : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
      out_valid[k] == (out_count[k] != 2'd0));

    a_count_pointers : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
      (out_count[k] == 2'd1) == (out_read[k] != out_write[k]));

    a_hold : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
      out_valid[k] && !out_ready[k] |=> out_valid[k] && out_data[k] == $past(out_data[k]));
  end

  a_one_grant : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
    (grant[0] & grant[1]) == 8'd0);

  a_lock_apart : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
    (locked[0] & locked[1]) == 8'd0);

  assign upd0_valid = out_valid[0] && core_rst_n;
  assign upd1_valid = out_valid[1] && core_rst_n;
  assign upd0_data  = out_data[0];
  assign upd1_data  = out_data[1];

endmodule

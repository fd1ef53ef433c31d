// ============================================================================
// cc_egress.sv
// Egress update queues, two-grant merge and output registers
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

    a_queue_room : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
      slice_upd_valid[s] |-> count < 3'(DEPTH));

    a_pop_valid : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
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

  logic [1:0]       out_valid;
  logic [1:0][95:0] out_data;
  logic [1:0][2:0]  out_source;
  logic [1:0]       out_ready;
  logic [1:0]       accept;
  logic [2:0]       pointer;

  assign out_ready = {upd1_ready, upd0_ready};
  assign accept    = ~out_valid | out_ready;

  // Lowest set bit at or above start, wrapping around
  function automatic logic [7:0] first_from(input logic [7:0] request, input logic [2:0] start);
    logic [7:0] upper;
    logic [7:0] pick;
    upper = request & ~((8'd1 << start) - 8'd1);
    pick  = (upper != 8'd0) ? upper : request;
    return pick & (~pick + 8'd1);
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

  // A slice whose last update still sits in one output register may only be
  // granted on that stream, so its updates cannot overtake each other.
  logic [1:0][7:0] locked;
  logic [7:0]      eligible0;
  logic [7:0]      eligible1;
  logic [7:0]      pick0;
  logic [7:0]      pick1_alone;
  logic [7:0]      pick1_after;
  logic [1:0][7:0] grant;

  for (genvar k = 0; k < 2; k++) begin : g_lock
    for (genvar s = 0; s < 8; s++) begin : g_slice
      assign locked[k][s] = out_valid[k] && out_source[k] == 3'(s);
    end
  end

  assign eligible0   = head_valid & ~locked[1];
  assign eligible1   = head_valid & ~locked[0];
  assign pick0       = first_from(eligible0, pointer);
  assign pick1_alone = first_from(eligible1, pointer);
  assign pick1_after = first_from(eligible1 & ~pick0, pointer);

  // The picks are made without the ready inputs, which only select among
  // them at the end, for the grants and for the data mux indices.
  logic [1:0]      grant_any;
  logic [1:0][2:0] grant_index;

  assign grant[0] = accept[0] ? pick0 : 8'd0;
  assign grant[1] = !accept[1] ? 8'd0 : (accept[0] ? pick1_after : pick1_alone);
  assign pop      = grant[0] | grant[1];

  assign grant_any[0]   = accept[0] && eligible0 != 8'd0;
  assign grant_any[1]   = accept[1] && (accept[0] ? (eligible1 & ~pick0) != 8'd0 : eligible1 != 8'd0);
  assign grant_index[0] = encode(pick0);
  assign grant_index[1] = accept[0] ? encode(pick1_after) : encode(pick1_alone);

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
  // Output registers
  // --------------------------------------------------------------------------

  // Stream 1's pick depends on upd0_ready through accept[0]. Both candidates
  // are selected in full and accept[0] only chooses between them ahead of the
  // register, so the ready input does not drive the 96-bit multiplexer.
  logic [1:0][1:0][2:0] candidate_index;

  assign candidate_index[0][0] = encode(pick0);
  assign candidate_index[0][1] = encode(pick0);
  assign candidate_index[1][0] = encode(pick1_after);
  assign candidate_index[1][1] = encode(pick1_alone);

  for (genvar k = 0; k < 2; k++) begin : g_out
    logic [1:0][95:0] candidate;
    logic [95:0]      selected;

    for (genvar c = 0; c < 2; c++) begin : g_candidate
      logic [3:0][95:0] level1;
      logic [1:0][95:0] level2;

      for (genvar i = 0; i < 4; i++) begin : g_level1
        assign level1[i] = candidate_index[k][c][0] ? head_data[2*i + 1] : head_data[2*i];
      end

      assign level2[0]    = candidate_index[k][c][1] ? level1[1] : level1[0];
      assign level2[1]    = candidate_index[k][c][1] ? level1[3] : level1[2];
      assign candidate[c] = candidate_index[k][c][2] ? level2[1] : level2[0];
    end

    assign selected = accept[0] ? candidate[0] : candidate[1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[k] <= 1'b0;
      end else if (accept[k]) begin
        out_valid[k] <= grant_any[k];
      end
    end

    always_ff @(posedge clk) begin
      if (accept[k]) begin
        out_data[k]   <= selected;
        out_source[k] <= grant_index[k];
      end
    end

    a_lock : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
      (grant[k] & locked[1 - k]) == 8'd0);

    a_grant_match : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
      grant_any[k] == (grant[k] != 8'd0));
  end

  a_one_grant : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    (grant[0] & grant[1]) == 8'd0);

  assign upd0_valid = out_valid[0] && core_rst_n;
  assign upd1_valid = out_valid[1] && core_rst_n;
  assign upd0_data  = out_data[0];
  assign upd1_data  = out_data[1];

endmodule

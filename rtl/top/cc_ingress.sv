// ============================================================================
// cc_ingress.sv
// Ingress pin registers, skid buffers and slice steering
// ============================================================================

module cc_ingress (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               core_rst_n,
  input  logic               scan_en,

  // Ingress pins
  input  logic               ack0_valid,
  output logic               ack0_ready,
  input  logic [159:0]       ack0_desc,
  input  logic               ack1_valid,
  output logic               ack1_ready,
  input  logic [159:0]       ack1_desc,

  input  logic [31:0]        ts_reg,
  input  logic               cfg_valid,
  input  logic [7:0]         ack_credit,

  // Broadcast streams, one per port
  output logic [1:0]         stream_valid,
  output logic [1:0][2:0]    stream_slice,
  output logic [1:0][159:0]  stream_desc
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  // The descriptor and valid pin registers load every cycle, with no logic
  // and no reset ahead of them, since the input budget leaves room for the
  // pin's wire and hold delay only (specification section 11.2). An unsent
  // descriptor is moved into the skid at the next edge, so no enable is
  // needed at the pins. pin_valid is the registered valid qualified by the
  // ready that was shown in the same cycle, which ready_shown keeps.
  logic [1:0]         ready;
  logic [1:0]         ready_shown;
  logic [1:0]         valid_seen;
  logic [1:0]         pin_valid;
  logic [1:0][159:0]  pin_desc;
  logic [1:0][1:0]    pin_older;
  logic [1:0]         port_valid;
  logic [1:0][159:0]  port_desc;

  assign port_valid = {ack1_valid, ack0_valid};
  assign port_desc  = {ack1_desc, ack0_desc};

  always_ff @(posedge clk) begin
    pin_desc   <= port_desc;
    valid_seen <= port_valid;
  end

  assign pin_valid = valid_seen & ready_shown;

  assign ack0_ready = ready[0] && core_rst_n;
  assign ack1_ready = ready[1] && core_rst_n;

  // --------------------------------------------------------------------------
  // RTT sample
  // --------------------------------------------------------------------------

  logic [1:0][159:0] pin_sampled;

  for (genvar p = 0; p < 2; p++) begin : g_sample
    logic [31:0] tsecr;
    logic [31:0] rtt_sample;

    assign tsecr = pin_desc[p][111:80];

    // The sample reaches the spine and the row stations in this cycle, so a
    // ripple carry leaves too little time for the wires.
    cc_prefix_subtract #(
      .WIDTH (32)
    ) u_rtt_subtract (
      .minuend    (ts_reg),
      .subtrahend (tsecr),
      .difference (rtt_sample)
    );

    assign pin_sampled[p] = {pin_desc[p][159:112],
                             rtt_sample,
                             pin_desc[p][79:15],
                             tsecr != 32'd0,
                             pin_desc[p][13:0]};
  end

  // --------------------------------------------------------------------------
  // Skid buffers
  // --------------------------------------------------------------------------

  logic [1:0][1:0][159:0] skid_desc;
  logic [1:0][1:0][1:0]   skid_older;
  logic [1:0]             skid_rd;
  logic [1:0][1:0]        skid_count;

  // Port heads and second entries
  logic [1:0]         head_valid;
  logic [1:0]         head_from_skid;
  logic [1:0][159:0]  head_desc;
  logic [1:0][11:0]   head_conn;
  logic [1:0][2:0]    head_slice;
  logic [1:0][1:0]    head_older;
  logic [1:0]         second_valid;
  logic [1:0][11:0]   second_conn;

  for (genvar p = 0; p < 2; p++) begin : g_head
    logic [159:0] skid_head;
    logic [11:0]  skid_next_conn;

    assign skid_head      = skid_desc[p][skid_rd[p]];
    assign skid_next_conn = skid_desc[p][~skid_rd[p]][11:0];

    assign head_from_skid[p] = skid_count[p] != 2'd0;
    assign head_valid[p]     = head_from_skid[p] || pin_valid[p];
    assign head_desc[p]      = head_from_skid[p] ? skid_head : pin_sampled[p];
    assign head_older[p]     = head_from_skid[p] ? skid_older[p][skid_rd[p]] : pin_older[p];
    assign head_conn[p]      = head_desc[p][11:0];
    assign head_slice[p]     = head_conn[p][2:0];

    assign second_valid[p] = (skid_count[p] == 2'd2) || (skid_count[p] == 2'd1 && pin_valid[p]);
    assign second_conn[p]  = (skid_count[p] == 2'd2) ? skid_next_conn : pin_desc[p][11:0];
  end

  // --------------------------------------------------------------------------
  // Credits per slice
  // --------------------------------------------------------------------------

  logic [7:0][3:0] credit_count;
  logic [7:0]      credit_seen;
  logic [7:0]      credit_used;
  logic            enable;

  always_comb begin
    credit_used = '0;
    for (int p = 0; p < 2; p++) begin
      if (stream_valid[p]) begin
        credit_used[head_slice[p]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
      credit_seen  <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        credit_count[s] <= credit_count[s] + 4'(ack_credit[s]) - 4'(credit_used[s]);
      end
      credit_seen <= credit_seen | ack_credit;
    end
  end

  assign enable = cfg_valid && (&credit_seen);

  // --------------------------------------------------------------------------
  // Ordering and steering
  // --------------------------------------------------------------------------

  // A head is held while an older descriptor of the same connection waits on
  // the other port. head_older counts the other port's entries that are older,
  // and those are always its first entries in queue order.
  logic [1:0] hold;
  logic [1:0] credit_ok;
  logic       same_slice;
  logic       port1_younger;
  logic [1:0] lose_conflict;

  for (genvar p = 0; p < 2; p++) begin : g_hold
    localparam int Q = 1 - p;

    assign hold[p] = (head_older[p] != 2'd0 && head_valid[Q] && head_conn[Q] == head_conn[p])
                  || (head_older[p] == 2'd2 && second_valid[Q] && second_conn[Q] == head_conn[p]);

    assign credit_ok[p] = credit_count[head_slice[p]] != 4'd0;
  end

  assign same_slice    = head_valid[0] && head_valid[1] && head_slice[0] == head_slice[1];
  assign port1_younger = head_older[1] != 2'd0;

  assign lose_conflict[0] = same_slice && !port1_younger;
  assign lose_conflict[1] = same_slice && port1_younger;

  for (genvar p = 0; p < 2; p++) begin : g_stream
    assign stream_valid[p] = head_valid[p] && credit_ok[p] && !hold[p] && !lose_conflict[p];
    assign stream_slice[p] = head_slice[p];
    assign stream_desc[p]  = head_desc[p];
  end

  // --------------------------------------------------------------------------
  // Skid and ready update
  // --------------------------------------------------------------------------

  logic [1:0]      pin_move;
  logic [1:0]      skid_pop;
  logic [1:0]      skid_wr;
  logic [1:0][1:0] count_next;
  logic [1:0]      accept;
  logic [1:0][1:0] pin_older_skid;

  for (genvar p = 0; p < 2; p++) begin : g_move
    assign pin_move[p]   = pin_valid[p] && !(stream_valid[p] && !head_from_skid[p]);
    assign skid_pop[p]   = stream_valid[p] && head_from_skid[p];
    assign skid_wr[p]    = skid_rd[p] ^ skid_count[p][0];
    assign count_next[p] = skid_count[p] + 2'(pin_move[p]) - 2'(skid_pop[p]);
    // Used by the ordering assertions only: the logic sees an acceptance a
    // cycle later, as pin_valid.
    assign accept[p]     = port_valid[p] && ready[p];
  end

  // Port 0 wins ties, so a same-cycle arrival on port 0 is older than one on
  // port 1. A port's pin entry is younger than every entry of the other
  // port's skid, and port 1's pin entry is also younger than port 0's pin
  // entry of the same cycle. That last term is added after the edge from
  // pin_valid, so that no logic stands between a valid pin and its register.
  assign pin_older[0] = pin_older_skid[0];
  assign pin_older[1] = pin_older_skid[1] + 2'(pin_valid[0]);

  for (genvar p = 0; p < 2; p++) begin : g_skid
    localparam int Q = 1 - p;

    logic [1:0] pin_older_aged;

    assign pin_older_aged = pin_older[p] - 2'(pin_older[p] != 2'd0 && stream_valid[Q]);

    // ready counts the cycle's pin entry as taken whenever ready is high,
    // since whether the source sends is known only after the edge. It
    // differs from an exact count only in a cycle in which the source sends
    // nothing while one entry waits, and then drops ready for one cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_shown[p] <= 1'b0;
        skid_rd[p]     <= 1'b0;
        skid_count[p]  <= 2'd0;
        ready[p]       <= 1'b0;
      end else begin
        ready_shown[p] <= ready[p];
        skid_rd[p]     <= skid_rd[p] ^ skid_pop[p];
        skid_count[p]  <= count_next[p];
        ready[p]       <= enable && (count_next[p] + 2'(ready[p]) <= 2'd1);
      end
    end

    always_ff @(posedge clk) begin
      pin_older_skid[p] <= count_next[Q];
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic         write;
      logic         gated_clk;
      logic [159:0] data;

      assign write = pin_move[p] && skid_wr[p] == 1'(e);

      cc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= pin_sampled[p];
      end

      assign skid_desc[p][e] = data;

      always_ff @(posedge clk) begin
        if (write) begin
          skid_older[p][e] <= pin_older_aged;
        end else if (skid_older[p][e] != 2'd0 && stream_valid[Q]) begin
          skid_older[p][e] <= skid_older[p][e] - 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ordering assertions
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

  // Every accepted descriptor carries an arrival number that follows it
  // through the pin register and the skid. It exists for the assertions only
  // and is removed by synthesis.
  logic [31:0]          arrival_count;
  logic [1:0][31:0]     pin_arrival;
  logic [1:0][1:0][31:0] skid_arrival;
  logic [1:0][31:0]     head_arrival;
  logic [1:0][31:0]     second_arrival;
  logic [1:0]           older_waits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_count <= '0;
    end else begin
      arrival_count <= arrival_count + 32'(accept[0]) + 32'(accept[1]);
    end
  end

  always_ff @(posedge clk) begin
    pin_arrival[0] <= arrival_count;
    pin_arrival[1] <= arrival_count + 32'(accept[0]);
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < 2; e++) begin
        if (pin_move[p] && skid_wr[p] == 1'(e)) begin
          skid_arrival[p][e] <= pin_arrival[p];
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_check
    localparam int Q = 1 - p;

    assign head_arrival[p]   = head_from_skid[p] ? skid_arrival[p][skid_rd[p]] : pin_arrival[p];
    assign second_arrival[p] = (skid_count[p] == 2'd2) ? skid_arrival[p][~skid_rd[p]] : pin_arrival[p];

    assign older_waits[p] = (head_valid[Q] && head_conn[Q] == head_conn[p]
                             && head_arrival[Q] < head_arrival[p])
                         || (second_valid[Q] && second_conn[Q] == head_conn[p]
                             && second_arrival[Q] < head_arrival[p]);

    // No descriptor passes an older one of its connection
    a_order : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
      stream_valid[p] |-> !older_waits[p]);

    // Sent only against a credit
    a_credit : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
      stream_valid[p] |-> credit_count[head_slice[p]] != 4'd0);

    // The skid never overflows
    a_skid : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
      skid_count[p] + 2'(pin_valid[p]) <= 2'd2);
  end

  // One descriptor a slice a cycle
  a_one_per_slice : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
    !(stream_valid[0] && stream_valid[1] && stream_slice[0] == stream_slice[1]));

  // The older head wins a slice conflict
  a_older_wins : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
    (same_slice && stream_valid[0]) |-> head_arrival[0] < head_arrival[1]);

  a_older_wins_1 : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
    (same_slice && stream_valid[1]) |-> head_arrival[1] < head_arrival[0]);

  // The credit counters stay within the queue depth
  for (genvar s = 0; s < 8; s++) begin : g_credit_check
    a_credit_range : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n || scan_en || after_shift)
      credit_count[s] <= 4'd8);
  end

endmodule

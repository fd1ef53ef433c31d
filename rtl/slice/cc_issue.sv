// ============================================================================
// cc_issue.sv
// Ingress queue, hazard parking and SRAM read issue
// ============================================================================

module cc_issue #(
  parameter int QUEUE_DEPTH    = 8,
  parameter int COMPUTE_STAGES = 9
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ack_valid,
  input  logic [159:0] ack_desc,
  output logic         ack_credit,
  input  logic         out_room,
  output logic         rd_valid,
  output logic         rd_bank,
  output logic [7:0]   rd_addr,
  output logic [159:0] rd_desc,
  output logic         clr_valid,
  output logic [7:0]   clr_addr
);

  // A read at cycle R blocks the read slots R+2 to R+REREAD_CYCLES-2.
  // COMPUTE_STAGES must be odd so that write-back lands in a write cycle.
  localparam int REREAD_CYCLES = COMPUTE_STAGES + 3;
  localparam int HOLD_SLOTS    = REREAD_CYCLES / 2 - 1;
  localparam int HOLD_WIDTH    = $clog2(HOLD_SLOTS + 1);
  localparam int CREDIT_WIDTH  = $clog2(QUEUE_DEPTH + 1);
  localparam int INDEX_BITS    = 9;
  localparam int DESC_BITS     = 160;

  // --------------------------------------------------------------------------
  // Input port register
  // --------------------------------------------------------------------------

  logic                  port_valid;
  logic [DESC_BITS-1:0]  port_desc;
  logic [INDEX_BITS-1:0] port_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_desc <= ack_desc;
  end

  assign port_index = port_desc[11:3];

  // --------------------------------------------------------------------------
  // Slot phase and context clear
  // --------------------------------------------------------------------------

  // read_slot is forced high in reset so that the first cycle after reset is
  // a write cycle and carries the first clear write.
  logic read_slot;
  logic clearing;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 1'b1;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing  <= 1'b1;
      clr_valid <= 1'b0;
      clr_addr  <= '0;
    end else begin
      clr_valid <= clearing & read_slot;
      if (clr_valid) begin
        clr_addr <= clr_addr + 8'd1;
      end
      if (clr_valid && clr_addr == 8'hff) begin
        clearing <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue state
  // --------------------------------------------------------------------------

  // entry_hold counts the selections that an in-flight read of the entry's
  // index still blocks. recent_index holds the indices of the last reads.
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [DESC_BITS-1:0]   entry_desc    [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_older   [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_depends [QUEUE_DEPTH];
  logic [HOLD_WIDTH-1:0]  entry_hold    [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_write;
  logic [QUEUE_DEPTH-1:0] entry_clk;
  logic [QUEUE_DEPTH-1:0] issued_slot;

  logic [HOLD_SLOTS-1:0]  recent_valid;
  logic [INDEX_BITS-1:0]  recent_index  [HOLD_SLOTS];

  // --------------------------------------------------------------------------
  // Allocation and arrival checks
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0] entry_free;
  logic [QUEUE_DEPTH-1:0] alloc_slot;
  logic [QUEUE_DEPTH-1:0] port_match;
  logic [HOLD_SLOTS-1:0]  recent_hit;
  logic [HOLD_WIDTH-1:0]  hold_init;

  assign entry_free  = ~entry_valid;
  assign alloc_slot  = entry_free & (~entry_free + 1'b1);
  assign entry_write = port_valid ? alloc_slot : '0;

  always_comb begin
    for (int f = 0; f < QUEUE_DEPTH; f++) begin
      port_match[f] = entry_valid[f] && entry_desc[f][11:3] == port_index;
    end
  end

  // The history is shifted at read edges, so an entry written at a read edge
  // starts one slot further down than one written at a write edge.
  always_comb begin
    hold_init = '0;
    for (int k = 0; k < HOLD_SLOTS; k++) begin
      recent_hit[k] = recent_valid[k] && recent_index[k] == port_index;
      if (recent_hit[k]) begin
        if (read_slot) begin
          hold_init = HOLD_WIDTH'(HOLD_SLOTS - k);
        end else begin
          hold_init = HOLD_WIDTH'(HOLD_SLOTS - 1 - k);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  // Selection runs in write cycles from the queue registers alone, so an
  // entry loaded at the edge into a write cycle can issue at the next edge.
  logic [QUEUE_DEPTH-1:0] candidate;
  logic [QUEUE_DEPTH-1:0] pick;
  logic                   issue;
  logic [DESC_BITS-1:0]   pick_desc;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      candidate[e] = entry_valid[e]
                   && (entry_depends[e] & entry_valid) == '0
                   && entry_hold[e] == '0;
    end
  end

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      pick[e] = candidate[e] && (entry_older[e] & candidate) == '0;
    end
  end

  assign issue = ~read_slot & ~clearing & out_room & (|candidate);

  always_comb begin
    pick_desc = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      pick_desc = pick_desc | (pick[e] ? entry_desc[e] : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Queue entries
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry

    cc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [DESC_BITS-1:0] desc_q;

    always_ff @(posedge entry_clk[e]) begin
      desc_q <= port_desc;
    end

    assign entry_desc[e] = desc_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
      end else if (entry_write[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (issue && pick[e]) begin
        entry_valid[e] <= 1'b0;
      end
    end

    // Age and same-index rows are loaded on arrival, and the column of a
    // slot is cleared when that slot is reused.
    always_ff @(posedge clk) begin
      if (entry_write[e]) begin
        entry_older[e]   <= entry_valid;
        entry_depends[e] <= port_match;
      end else begin
        entry_older[e]   <= entry_older[e] & ~entry_write;
        entry_depends[e] <= entry_depends[e] & ~entry_write;
      end
    end

    // Dependents of the entry issued at the last read edge are held for the
    // full re-read distance, counted from the following write edge.
    always_ff @(posedge clk) begin
      if (entry_write[e]) begin
        entry_hold[e] <= hold_init;
      end else if (read_slot && (entry_depends[e] & issued_slot) != '0) begin
        entry_hold[e] <= HOLD_WIDTH'(HOLD_SLOTS);
      end else if (!read_slot && entry_hold[e] != '0) begin
        entry_hold[e] <= entry_hold[e] - 1'b1;
      end
    end

  end

  // --------------------------------------------------------------------------
  // Read history
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_slot  <= '0;
      recent_valid <= '0;
    end else begin
      issued_slot <= issue ? pick : '0;
      if (!read_slot) begin
        recent_valid <= {recent_valid[HOLD_SLOTS-2:0], issue};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!read_slot) begin
      recent_index[0] <= pick_desc[11:3];
      for (int k = 1; k < HOLD_SLOTS; k++) begin
        recent_index[k] <= recent_index[k-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read address registers
  // --------------------------------------------------------------------------

  logic read_load;
  logic read_clk;

  assign read_load = ~read_slot;

  cc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_desc <= pick_desc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
    end
  end

  assign rd_bank = rd_desc[3];
  assign rd_addr = rd_desc[11:4];

  // --------------------------------------------------------------------------
  // Ingress credits
  // --------------------------------------------------------------------------

  logic [CREDIT_WIDTH-1:0] credit_backlog;
  logic                    backlog_pulse;

  assign backlog_pulse = ~clearing & (credit_backlog != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_backlog <= CREDIT_WIDTH'(QUEUE_DEPTH);
      ack_credit     <= 1'b0;
    end else begin
      ack_credit <= issue | backlog_pulse;
      if (backlog_pulse && !issue) begin
        credit_backlog <= credit_backlog - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Shift mode opens every clock gate and leaves the state meaningless until
  // the next reset, so every check is off from the first shift cycle until
  // that reset.
  logic after_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_shift <= 1'b0;
    end else if (scan_en) begin
      after_shift <= 1'b1;
    end
  end

  logic [INDEX_BITS-1:0] read_index;

  assign read_index = {rd_addr, rd_bank};

  // Reads only fall in read cycles, so only even distances need a check.
  for (genvar k = 2; k < REREAD_CYCLES; k += 2) begin : g_reread_check
    assert property (@(posedge clk) disable iff (rst || scan_en || after_shift)
      !(rd_valid && $past(rd_valid, k) && read_index == $past(read_index, k)))
      else $error("index %0d read again %0d cycles after its last read", read_index, k);
  end

  assert property (@(posedge clk) disable iff (rst || scan_en || after_shift)
    !(port_valid && entry_free == '0))
    else $error("descriptor arrived with the ingress queue full");

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_order_check
    for (genvar f = 0; f < QUEUE_DEPTH; f++) begin : g_pair
      if (e != f) begin : g_other
        assert property (@(posedge clk) disable iff (rst || scan_en || after_shift)
          !(issue && pick[e] && entry_valid[f] && entry_older[e][f]
            && entry_desc[f][11:3] == entry_desc[e][11:3]))
          else $error("entry %0d issued ahead of older entry %0d of the same index", e, f);

        if (e < f) begin : g_age
          assert property (@(posedge clk) disable iff (rst || scan_en || after_shift)
            !(entry_valid[e] && entry_valid[f] && entry_older[e][f] == entry_older[f][e]))
            else $error("entries %0d and %0d have no consistent age order", e, f);
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst || scan_en || after_shift)
    !(rd_valid && (!read_slot || clearing)))
    else $error("read outside a read cycle or during the context clear");

  assert property (@(posedge clk) disable iff (rst || scan_en || after_shift)
    !(clr_valid && read_slot))
    else $error("clear write outside a write cycle");

endmodule

// ============================================================================
// cc_output.sv
// Output queue, egress credits and update port
// ============================================================================

module cc_output #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        issue,
  output logic        out_room,
  input  logic        upd_in_valid,
  input  logic [95:0] upd_in_data,
  input  logic [2:0]  evt_in,
  output logic        upd_valid,
  output logic [95:0] upd_data,
  input  logic        upd_credit,
  output logic        evt_ack,
  output logic        evt_rxt,
  output logic        evt_timeout
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_WIDTH  = 3;
  localparam int UPDATE_BITS   = 96;

  // --------------------------------------------------------------------------
  // Credit port register
  // --------------------------------------------------------------------------

  logic credit_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= upd_credit;
    end
  end

  // --------------------------------------------------------------------------
  // Queue control
  // --------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   queue_count;
  logic [CREDIT_WIDTH-1:0]  credit_count;
  logic                     send;

  assign send = (queue_count != '0) & (credit_count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      credit_count  <= '0;
    end else begin
      if (upd_in_valid) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      queue_count  <= queue_count + COUNT_WIDTH'(upd_in_valid) - COUNT_WIDTH'(send);
      credit_count <= credit_count + CREDIT_WIDTH'(credit_in) - CREDIT_WIDTH'(send);
    end
  end

  // --------------------------------------------------------------------------
  // Queue entries
  // --------------------------------------------------------------------------

  logic [UPDATE_BITS-1:0] entry_data [QUEUE_DEPTH];

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry

    logic entry_clk;
    logic [UPDATE_BITS-1:0] data_q;

    cc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (upd_in_valid && write_pointer == POINTER_WIDTH'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= upd_in_data;
    end

    assign entry_data[e] = data_q;

  end

  // --------------------------------------------------------------------------
  // Output port register
  // --------------------------------------------------------------------------

  logic output_clk;

  cc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    upd_data <= entry_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= send;
    end
  end

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------

  // Every issued descriptor holds one place from its read until its update
  // leaves for the output register, which covers the compute pipeline and
  // the queue together.
  logic [COUNT_WIDTH-1:0] reserved;
  logic [COUNT_WIDTH-1:0] reserved_next;

  assign reserved_next = reserved + COUNT_WIDTH'(issue) - COUNT_WIDTH'(send);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      out_room <= 1'b1;
    end else begin
      reserved <= reserved_next;
      out_room <= reserved_next < COUNT_WIDTH'(QUEUE_DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Event pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_ack     <= 1'b0;
      evt_rxt     <= 1'b0;
      evt_timeout <= 1'b0;
    end else begin
      evt_ack     <= upd_in_valid & evt_in[0];
      evt_rxt     <= upd_in_valid & evt_in[1];
      evt_timeout <= upd_in_valid & evt_in[2];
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

  assert property (@(posedge clk) disable iff (rst || scan_en || after_shift)
    !(issue && !out_room))
    else $error("issue without room in the output queue");

  assert property (@(posedge clk) disable iff (rst || scan_en || after_shift)
    !(upd_in_valid && reserved == queue_count))
    else $error("update arrived without a reservation");

  assert property (@(posedge clk) disable iff (rst || scan_en || after_shift)
    !(upd_in_valid && queue_count == COUNT_WIDTH'(QUEUE_DEPTH)))
    else $error("output queue overflow");

  assert property (@(posedge clk) disable iff (rst || scan_en || after_shift)
    !(credit_in && !send && credit_count == '1))
    else $error("egress credit count overflow");

endmodule

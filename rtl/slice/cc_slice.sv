// ============================================================================
// cc_slice.sv
// Congestion-control slice for 512 connections
// ============================================================================

module cc_slice #(
  parameter int SCOREBOARD_SEGMENTS = 64
) (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         ack_valid,
  input  logic [159:0] ack_desc,
  output logic         ack_credit,

  output logic         upd_valid,
  output logic [95:0]  upd_data,
  input  logic         upd_credit,

  input  logic [13:0]  cfg_mss,
  input  logic [22:0]  cfg_mss_recip,
  input  logic [26:0]  cfg_mss_sq,
  input  logic [15:0]  cfg_init_cwnd,
  input  logic [23:0]  cfg_init_ssthresh,
  input  logic [15:0]  cfg_rto_init,
  input  logic [15:0]  cfg_rto_min,
  input  logic [15:0]  cfg_rto_max,

  output logic         evt_ack,
  output logic         evt_rxt,
  output logic         evt_timeout,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int S              = SCOREBOARD_SEGMENTS;
  localparam int QUEUE_DEPTH    = 8;
  localparam int COMPUTE_STAGES = 9;

  localparam logic [1:0] TYPE_ACK     = 2'd0;
  localparam logic [1:0] TYPE_OPEN    = 2'd1;
  localparam logic [1:0] TYPE_TIMEOUT = 2'd2;
  localparam logic [1:0] TYPE_SENT    = 2'd3;

  logic clk;

  assign clk = core_clk;

  // Scan flops are stitched in after synthesis
  assign scan_out = '0;

  logic unused_inputs;

  assign unused_inputs = test_mode ^ (^scan_in);

  // --------------------------------------------------------------------------
  // Reset and configuration registers
  // --------------------------------------------------------------------------

  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  logic [13:0] mss;
  logic [22:0] mss_recip;
  logic [26:0] mss_sq;
  logic [15:0] init_cwnd;
  logic [23:0] init_ssthresh;
  logic [15:0] rto_init;
  logic [15:0] rto_min;
  logic [15:0] rto_max;

  always_ff @(posedge clk) begin
    mss           <= cfg_mss;
    mss_recip     <= cfg_mss_recip;
    mss_sq        <= cfg_mss_sq;
    init_cwnd     <= cfg_init_cwnd;
    init_ssthresh <= cfg_init_ssthresh;
    rto_init      <= cfg_rto_init;
    rto_min       <= cfg_rto_min;
    rto_max       <= cfg_rto_max;
  end

  // --------------------------------------------------------------------------
  // Ingress queue and output queue
  // --------------------------------------------------------------------------

  logic         out_room;
  logic         rd_valid;
  logic         rd_bank;
  logic [7:0]   rd_addr;
  logic [159:0] rd_desc;
  logic         clr_valid;
  logic [7:0]   clr_addr;

  cc_issue #(
    .QUEUE_DEPTH    (QUEUE_DEPTH),
    .COMPUTE_STAGES (COMPUTE_STAGES)
  ) u_issue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ack_valid  (ack_valid),
    .ack_desc   (ack_desc),
    .ack_credit (ack_credit),
    .out_room   (out_room),
    .rd_valid   (rd_valid),
    .rd_bank    (rd_bank),
    .rd_addr    (rd_addr),
    .rd_desc    (rd_desc),
    .clr_valid  (clr_valid),
    .clr_addr   (clr_addr)
  );

  logic        upd_in_valid;
  logic [95:0] upd_in_data;
  logic [2:0]  evt_in;

  cc_output #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_output (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .issue        (rd_valid),
    .out_room     (out_room),
    .upd_in_valid (upd_in_valid),
    .upd_in_data  (upd_in_data),
    .evt_in       (evt_in),
    .upd_valid    (upd_valid),
    .upd_data     (upd_data),
    .upd_credit   (upd_credit),
    .evt_ack      (evt_ack),
    .evt_rxt      (evt_rxt),
    .evt_timeout  (evt_timeout)
  );

  // --------------------------------------------------------------------------
  // Stage valids and stage clocks
  // --------------------------------------------------------------------------

  // stage_valid[n] and stage_clk[n] belong to the registers loaded at edge n
  logic [13:4] stage_valid;
  logic [14:4] stage_enable;
  logic [14:4] stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[12:4], rd_valid};
    end
  end

  assign stage_enable = {stage_valid[13:4], rd_valid};

  for (genvar n = 4; n <= 14; n++) begin : g_stage_gate
    cc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  // --------------------------------------------------------------------------
  // SRAM ports
  // --------------------------------------------------------------------------

  // Reads fall in read cycles, write-back and clear in write cycles, so at
  // most one address source is active.
  logic         wb_valid;
  logic         wb_bank;
  logic [7:0]   wb_addr;
  logic [127:0] wb_context;
  logic [63:0]  wb_rtt;
  logic [127:0] wb_scoreboard;

  logic [7:0]   sram_addr;
  logic [1:0]   sram_ce;
  logic [1:0]   sram_we;
  logic [127:0] sram_context_wdata;
  logic [63:0]  sram_rtt_wdata;
  logic [127:0] sram_scoreboard_wdata;

  assign sram_addr = ({8{rd_valid}} & rd_addr)
                   | ({8{wb_valid}} & wb_addr)
                   | ({8{clr_valid}} & clr_addr);

  for (genvar b = 0; b < 2; b++) begin : g_bank_enable
    assign sram_we[b] = (wb_valid & (wb_bank == 1'(b))) | clr_valid;
    assign sram_ce[b] = (rd_valid & (rd_bank == 1'(b))) | sram_we[b];
  end

  assign sram_context_wdata    = {128{wb_valid}} & wb_context;
  assign sram_rtt_wdata        = {64{wb_valid}} & wb_rtt;
  assign sram_scoreboard_wdata = {128{wb_valid}} & wb_scoreboard;

  logic [127:0] context_rdata    [2];
  logic [63:0]  rtt_rdata        [2];
  logic [127:0] scoreboard_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    cc_sram_256x128 u_context (
      .clk   (clk),
      .ce    (sram_ce[b]),
      .we    (sram_we[b]),
      .addr  (sram_addr),
      .wdata (sram_context_wdata),
      .rdata (context_rdata[b])
    );

    cc_sram_256x64 u_rtt (
      .clk   (clk),
      .ce    (sram_ce[b]),
      .we    (sram_we[b]),
      .addr  (sram_addr),
      .wdata (sram_rtt_wdata),
      .rdata (rtt_rdata[b])
    );

    cc_sram_256x128 u_scoreboard (
      .clk   (clk),
      .ce    (sram_ce[b]),
      .we    (sram_we[b]),
      .addr  (sram_addr),
      .wdata (sram_scoreboard_wdata),
      .rdata (scoreboard_rdata[b])
    );
  end

  // --------------------------------------------------------------------------
  // Cycle 4: descriptor beside the macro read
  // --------------------------------------------------------------------------

  logic [159:0] desc_s4;
  logic         bank_s4;

  always_ff @(posedge stage_clk[4]) begin
    desc_s4 <= rd_desc;
    bank_s4 <= rd_bank;
  end

  // --------------------------------------------------------------------------
  // Capture registers
  // --------------------------------------------------------------------------

  logic [159:0] desc_s5;
  logic [127:0] context_s5;
  logic [63:0]  rtt_s5;
  logic [S-1:0] bitmap_s5;

  always_ff @(posedge stage_clk[5]) begin
    desc_s5    <= desc_s4;
    context_s5 <= context_rdata[bank_s4];
    rtt_s5     <= rtt_rdata[bank_s4];
    bitmap_s5  <= scoreboard_rdata[bank_s4][S-1:0];
  end

  // Descriptor fields
  logic [11:0] conn_id;
  logic [1:0]  desc_type;
  logic        sample_valid;
  logic [31:0] ack_num;
  logic [31:0] rwnd;
  logic [31:0] sample;
  logic [47:0] sack;

  assign conn_id      = desc_s5[11:0];
  assign desc_type    = desc_s5[13:12];
  assign sample_valid = desc_s5[14];
  assign ack_num      = desc_s5[47:16];
  assign rwnd         = desc_s5[79:48];
  assign sample       = desc_s5[111:80];
  assign sack         = desc_s5[159:112];

  // Context word
  logic [31:0] snd_una;
  logic [23:0] cwnd;
  logic [23:0] ssthresh;
  logic [23:0] high_off;
  logic [23:0] recover_off;

  assign snd_una     = context_s5[31:0];
  assign cwnd        = context_s5[55:32];
  assign ssthresh    = context_s5[79:56];
  assign high_off    = context_s5[103:80];
  assign recover_off = context_s5[127:104];

  // RTT word
  logic [17:0] srtt_x8;
  logic [16:0] rttvar_x4;
  logic [2:0]  backoff;
  logic        rtt_valid;
  logic [7:0]  rxt_next;
  logic [1:0]  dup_count;
  logic        recovering;
  logic        rto_hold;
  logic [7:0]  rwnd_high;

  assign srtt_x8    = rtt_s5[17:0];
  assign rttvar_x4  = rtt_s5[34:18];
  assign backoff    = rtt_s5[37:35];
  assign rtt_valid  = rtt_s5[38];
  assign rxt_next   = rtt_s5[46:39];
  assign dup_count  = rtt_s5[48:47];
  assign recovering = rtt_s5[49];
  assign rto_hold   = rtt_s5[50];
  assign rwnd_high  = rtt_s5[58:51];

  logic unused_fields;

  assign unused_fields = desc_s5[15] ^ (^rtt_s5[63:59]);

  // --------------------------------------------------------------------------
  // Cycle 5: common terms and descriptor class
  // --------------------------------------------------------------------------

  logic [31:0] delta;
  logic        ack_old;
  logic        conn_open;

  assign delta     = ack_num - snd_una;
  assign ack_old   = delta[31];
  assign conn_open = cwnd != '0;

  logic [31:0] delta_s6;
  logic [23:0] dbytes_s6;
  logic        delta_positive_s6;
  logic        do_open_s6;
  logic        do_ack_s6;
  logic        do_sent_s6;
  logic        do_timeout_s6;

  typedef struct packed {
    logic [11:0] conn_id;
    logic        closed;
    logic        stale;
    logic        type_ack;
    logic        type_timeout;
  } tag_t;

  tag_t tag_s6;

  always_ff @(posedge stage_clk[6]) begin
    delta_s6          <= delta;
    dbytes_s6         <= delta[31:24] != '0 ? 24'hff_ffff : delta[23:0];
    delta_positive_s6 <= delta != '0;
    do_open_s6        <= desc_type == TYPE_OPEN;
    do_ack_s6         <= desc_type == TYPE_ACK && conn_open && !ack_old;
    do_sent_s6        <= desc_type == TYPE_SENT && conn_open && !ack_old;
    do_timeout_s6     <= desc_type == TYPE_TIMEOUT && conn_open;

    tag_s6.conn_id      <= conn_id;
    tag_s6.closed       <= desc_type != TYPE_OPEN && !conn_open;
    tag_s6.stale        <= desc_type == TYPE_ACK && conn_open && ack_old;
    tag_s6.type_ack     <= desc_type == TYPE_ACK;
    tag_s6.type_timeout <= desc_type == TYPE_TIMEOUT;
  end

  for (genvar n = 7; n <= 13; n++) begin : g_tag
    tag_t tag;

    if (n == 7) begin : g_first
      always_ff @(posedge stage_clk[n]) begin
        tag <= tag_s6;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[n]) begin
        tag <= g_tag[n-1].tag;
      end
    end
  end

  tag_t tag_s13;

  assign tag_s13 = g_tag[13].tag;

  // --------------------------------------------------------------------------
  // Compute units
  // --------------------------------------------------------------------------

  logic [23:0] quotient;

  cc_divider u_divider (
    .stage_clk (stage_clk[11:6]),
    .dividend  (mss_sq),
    .divisor   (cwnd),
    .quotient  (quotient)
  );

  logic [17:0] srtt_x8_next;
  logic [16:0] rttvar_x4_next;
  logic [2:0]  backoff_next;
  logic        rtt_valid_next;
  logic [15:0] rto;

  cc_rtt u_rtt (
    .stage_clk      (stage_clk[13:6]),
    .sample         (sample),
    .sample_valid   (sample_valid),
    .srtt_x8        (srtt_x8),
    .rttvar_x4      (rttvar_x4),
    .backoff        (backoff),
    .rtt_valid      (rtt_valid),
    .do_open        (do_open_s6),
    .do_timeout     (do_timeout_s6),
    .ack_advance    (do_ack_s6 & delta_positive_s6),
    .cfg_rto_init   (rto_init),
    .cfg_rto_min    (rto_min),
    .cfg_rto_max    (rto_max),
    .srtt_x8_next   (srtt_x8_next),
    .rttvar_x4_next (rttvar_x4_next),
    .backoff_next   (backoff_next),
    .rtt_valid_next (rtt_valid_next),
    .rto            (rto)
  );

  logic                   in_recovery;
  logic                   recovery_exit;
  logic [22:0]            high_off_half;
  logic                   recovery_entry_now;
  logic                   recovery_entry;
  logic                   loss_start;
  logic                   head_not_lost;
  logic [7:0]             rxt_advanced;
  logic                   hole_found;
  logic [6:0]             hole;
  logic [7:0]             sacked_count;
  logic [7:0][4:0]        pending_blocks;
  logic [S-1:0]           bitmap_next;
  logic [23:0]            recovery_cwnd;
  logic [23:0]            cwnd_early;
  logic [23:0]            cwnd_next;
  logic [23:0]            ssthresh_next;

  cc_scoreboard #(
    .SCOREBOARD_SEGMENTS (S)
  ) u_scoreboard (
    .stage_clk      (stage_clk[13:6]),
    .bitmap         (bitmap_s5),
    .sack           (sack),
    .rxt_next       (rxt_next),
    .do_ack         (do_ack_s6),
    .clear          (do_open_s6 | do_timeout_s6),
    .dbytes         (dbytes_s6),
    .cfg_mss_recip  (mss_recip),
    .recovery_entry (recovery_entry_now),
    .loss_start     (loss_start),
    .head_not_lost  (head_not_lost),
    .rxt_advanced   (rxt_advanced),
    .hole_found     (hole_found),
    .hole           (hole),
    .sacked_count   (sacked_count),
    .pending_blocks (pending_blocks),
    .bitmap_next    (bitmap_next)
  );

  cc_window u_window (
    .stage_clk         (stage_clk[13:6]),
    .cwnd              (cwnd),
    .ssthresh          (ssthresh),
    .do_open           (do_open_s6),
    .do_ack            (do_ack_s6),
    .do_timeout        (do_timeout_s6),
    .delta_positive    (delta_positive_s6),
    .dbytes            (dbytes_s6),
    .in_recovery       (in_recovery),
    .recovery_exit     (recovery_exit),
    .high_off_half     (high_off_half),
    .recovery_entry    (recovery_entry),
    .quotient          (quotient),
    .cfg_mss           (mss),
    .cfg_init_cwnd     (init_cwnd),
    .cfg_init_ssthresh (init_ssthresh),
    .recovery_cwnd     (recovery_cwnd),
    .cwnd_early        (cwnd_early),
    .cwnd_next         (cwnd_next),
    .ssthresh_next     (ssthresh_next)
  );

  logic [31:0] snd_una_next;
  logic [23:0] high_off_next;
  logic [23:0] recover_off_next;
  logic [7:0]  rxt_next_next;
  logic [1:0]  dup_count_next;
  logic        recovering_next;
  logic        rto_hold_next;
  logic [7:0]  rwnd_high_next;
  logic        rxt_valid;
  logic [7:0]  rxt_offset;
  logic        recovery;
  logic [31:0] send_limit;

  cc_recovery u_recovery (
    .stage_clk          (stage_clk[13:6]),
    .snd_una            (snd_una),
    .ack_num            (ack_num),
    .rwnd               (rwnd),
    .high_off           (high_off),
    .recover_off        (recover_off),
    .dup_count          (dup_count),
    .recovering         (recovering),
    .rto_hold           (rto_hold),
    .rwnd_high          (rwnd_high),
    .do_open            (do_open_s6),
    .do_ack             (do_ack_s6),
    .do_sent            (do_sent_s6),
    .do_timeout         (do_timeout_s6),
    .delta_positive     (delta_positive_s6),
    .delta              (delta_s6),
    .dbytes             (dbytes_s6),
    .cfg_mss            (mss),
    .loss_start         (loss_start),
    .head_not_lost      (head_not_lost),
    .rxt_advanced       (rxt_advanced),
    .hole_found         (hole_found),
    .hole               (hole),
    .sacked_count       (sacked_count),
    .pending_blocks     (pending_blocks),
    .recovery_cwnd      (recovery_cwnd),
    .cwnd_early         (cwnd_early),
    .in_recovery        (in_recovery),
    .recovery_exit      (recovery_exit),
    .high_off_half      (high_off_half),
    .recovery_entry_now (recovery_entry_now),
    .recovery_entry     (recovery_entry),
    .snd_una_next       (snd_una_next),
    .high_off_next      (high_off_next),
    .recover_off_next   (recover_off_next),
    .rxt_next_next      (rxt_next_next),
    .dup_count_next     (dup_count_next),
    .recovering_next    (recovering_next),
    .rto_hold_next      (rto_hold_next),
    .rwnd_high_next     (rwnd_high_next),
    .rxt_valid          (rxt_valid),
    .rxt_offset         (rxt_offset),
    .recovery           (recovery),
    .send_limit         (send_limit)
  );

  // --------------------------------------------------------------------------
  // Write-back and update registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= stage_valid[13];
    end
  end

  always_ff @(posedge stage_clk[14]) begin
    wb_bank       <= tag_s13.conn_id[3];
    wb_addr       <= tag_s13.conn_id[11:4];
    wb_context    <= {recover_off_next, high_off_next, ssthresh_next, cwnd_next, snd_una_next};
    wb_rtt        <= {5'd0, rwnd_high_next, rto_hold_next, recovering_next, dup_count_next,
                      rxt_next_next, rtt_valid_next, backoff_next, rttvar_x4_next, srtt_x8_next};
    wb_scoreboard <= 128'(bitmap_next);
    upd_in_data   <= {tag_s13.stale, tag_s13.closed, recovery, rto, rxt_valid, rxt_offset,
                      cwnd_next, send_limit, tag_s13.conn_id};
    evt_in        <= {tag_s13.type_timeout, rxt_valid, tag_s13.type_ack};
  end

  assign upd_in_valid = wb_valid;

endmodule

// ============================================================================
// cc_ahb_regs.sv
// AHB-Lite register slave and configuration transfer
// ============================================================================

module cc_ahb_regs (
  // Fabric domain
  input  logic          fabric_clk,
  input  logic          fabric_rst_n,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // Core domain
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          core_rst_n_raw,
  input  logic          scan_en,
  output logic [151:0]  cfg,
  output logic          cfg_valid,
  output logic          fabric_ready_core,

  // Counter read handshake, toggles and held data
  output logic          read_request,
  output logic [4:0]    read_select,
  input  logic          read_ack,
  input  logic [31:0]   read_data,
  input  logic          read_valid
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h4343_0001;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_MSS           = 12'h010;
  localparam logic [11:0] ADDR_INIT_SSTHRESH = 12'h014;
  localparam logic [11:0] ADDR_RTO_INIT      = 12'h018;
  localparam logic [11:0] ADDR_RTO_MIN       = 12'h01C;
  localparam logic [11:0] ADDR_RTO_MAX       = 12'h020;
  localparam logic [11:0] ADDR_MSS_RECIP     = 12'h024;
  localparam logic [11:0] ADDR_INIT_CWND     = 12'h028;

  localparam logic [13:0] MSS_RESET           = 14'd1460;
  localparam logic [22:0] MSS_RECIP_RESET     = 23'd2941759;
  localparam logic [26:0] MSS_SQ_RESET        = 27'd2131600;
  localparam logic [15:0] INIT_CWND_RESET     = 16'd4380;
  localparam logic [23:0] INIT_SSTHRESH_RESET = 24'd16777215;
  localparam logic [15:0] RTO_INIT_RESET      = 16'd1000;
  localparam logic [15:0] RTO_MIN_RESET       = 16'd1000;
  localparam logic [15:0] RTO_MAX_RESET       = 16'd60000;

  localparam logic [31:0] MSS_LOW  = 32'd536;
  localparam logic [31:0] MSS_HIGH = 32'd9216;

  // --------------------------------------------------------------------------
  // Synchronisers into the fabric domain
  // --------------------------------------------------------------------------

  logic cfg_ack;
  logic core_ready;
  logic cfg_ack_sync;
  logic core_ready_sync;
  logic cfg_valid_sync;
  logic read_ack_sync;
  logic core_out_of_reset_sync;

  cc_sync #(.STAGES(2)) u_cfg_ack_sync (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  cc_sync #(.STAGES(2)) u_core_ready_sync (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  cc_sync #(.STAGES(2)) u_cfg_valid_sync (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   (cfg_valid),
    .q   (cfg_valid_sync)
  );

  cc_sync #(.STAGES(2)) u_read_ack_sync (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   (read_ack),
    .q   (read_ack_sync)
  );

  cc_sync #(.STAGES(2)) u_core_reset_sync (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   (core_rst_n_raw),
    .q   (core_out_of_reset_sync)
  );

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [13:0] mss;
  logic [22:0] mss_recip;
  logic [26:0] mss_sq;
  logic [15:0] init_cwnd;
  logic [23:0] init_ssthresh;
  logic [15:0] rto_init;
  logic [15:0] rto_min;
  logic [15:0] rto_max;
  logic [151:0] cfg_fabric;

  assign cfg_fabric = {rto_max, rto_min, rto_init, init_ssthresh, init_cwnd, mss_sq, mss_recip, mss};

  // --------------------------------------------------------------------------
  // Address phase decode
  // --------------------------------------------------------------------------

  logic [11:0] offset;
  logic        sample;
  logic        is_word;
  logic        is_fabric_reg;
  logic        is_writable;
  logic        is_counter;
  logic        core_available;
  logic        access_error;

  assign offset = ahb_haddr;
  // NONSEQ and SEQ are treated alike, so only htrans[1] is looked at
  logic unused;

  assign unused = ahb_htrans[0];
  assign sample = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign is_word = ahb_hsize == 3'd2;

  always_comb begin
    case (offset)
      ADDR_ID,
      ADDR_STATUS,
      ADDR_MSS_RECIP,
      ADDR_INIT_CWND: begin
        is_fabric_reg = 1'b1;
        is_writable   = 1'b0;
      end
      ADDR_MSS,
      ADDR_INIT_SSTHRESH,
      ADDR_RTO_INIT,
      ADDR_RTO_MIN,
      ADDR_RTO_MAX: begin
        is_fabric_reg = 1'b1;
        is_writable   = 1'b1;
      end
      default: begin
        is_fabric_reg = 1'b0;
        is_writable   = 1'b0;
      end
    endcase
  end

  // Counters at 0x100 + 16 * slice + 4 * kind, kind 0 to 2
  assign is_counter = offset[11:7] == 5'b00010 && offset[3:2] != 2'd3 && offset[1:0] == 2'd0;

  assign core_available = core_ready_sync && cfg_valid_sync && core_out_of_reset_sync;

  assign access_error = !is_word
                     || !(is_fabric_reg || is_counter)
                     || (ahb_hwrite && !is_writable)
                     || (is_counter && !core_available);

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    S_IDLE,
    S_ACCESS,
    S_COUNTER,
    S_COUNTER_DONE,
    S_ERROR1,
    S_ERROR2
  } state_t;

  state_t      state;
  logic [11:0] data_offset;
  logic        data_write;
  logic        phase_done;
  logic        derive_busy;
  logic        ack_arrived;
  logic [31:0] counter_value;
  logic        counter_valid;
  logic        counter_error;
  logic        reg_write;

  // A counter read decides between OKAY and the first ERROR cycle in its
  // last cycle, so a core reset seen by the synchronisers until then still
  // turns it into an ERROR.
  assign phase_done = (state == S_IDLE)
                   || (state == S_ACCESS && !derive_busy)
                   || (state == S_COUNTER_DONE && !counter_error)
                   || (state == S_ERROR2);

  assign ack_arrived   = read_ack_sync == read_request;
  assign counter_error = !counter_valid || !core_ready_sync || !core_out_of_reset_sync;
  assign reg_write     = state == S_ACCESS && !derive_busy && data_write;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state        <= S_IDLE;
      read_request <= core_ready_sync ? read_ack_sync : 1'b0;
    end else begin
      case (state)
        S_ERROR1: begin
          state <= S_ERROR2;
        end
        S_COUNTER: begin
          if (ack_arrived) begin
            state <= S_COUNTER_DONE;
          end
        end
        default: begin
          if (state == S_COUNTER_DONE && counter_error) begin
            state <= S_ERROR2;
          end else if (phase_done) begin
            if (!sample) begin
              state <= S_IDLE;
            end else if (access_error) begin
              state <= S_ERROR1;
            end else if (is_counter) begin
              state        <= S_COUNTER;
              read_request <= ~read_request;
            end else begin
              state <= S_ACCESS;
            end
          end
        end
      endcase
    end
  end

  // The selection is held from the request toggle to the acknowledge and is
  // read in the core domain without a synchroniser.
  always_ff @(posedge fabric_clk) begin
    if (phase_done && sample) begin
      data_offset <= offset;
      data_write  <= ahb_hwrite;
    end
    if (phase_done && sample && is_counter && !access_error) begin
      read_select <= {offset[6:4], offset[3:2]};
    end
    if (state == S_COUNTER && ack_arrived) begin
      counter_value <= read_data;
      counter_valid <= read_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic        need_transfer;
  logic        transfer_busy;
  logic [31:0] status;
  logic [31:0] reg_value;

  assign status = {29'd0, need_transfer || transfer_busy, !core_out_of_reset_sync, core_ready_sync};

  always_comb begin
    case (data_offset)
      ADDR_ID:            reg_value = ID_VALUE;
      ADDR_STATUS:        reg_value = status;
      ADDR_MSS:           reg_value = 32'(mss);
      ADDR_INIT_SSTHRESH: reg_value = 32'(init_ssthresh);
      ADDR_RTO_INIT:      reg_value = 32'(rto_init);
      ADDR_RTO_MIN:       reg_value = 32'(rto_min);
      ADDR_RTO_MAX:       reg_value = 32'(rto_max);
      ADDR_MSS_RECIP:     reg_value = 32'(mss_recip);
      ADDR_INIT_CWND:     reg_value = 32'(init_cwnd);
      default:            reg_value = 32'd0;
    endcase
  end

  assign ahb_hrdata    = (state == S_COUNTER_DONE) ? counter_value : reg_value;
  assign ahb_hreadyout = !fabric_rst_n || phase_done;
  assign ahb_hresp     = fabric_rst_n && (state == S_ERROR1
                                        || state == S_ERROR2
                                        || (state == S_COUNTER_DONE && counter_error));

  // --------------------------------------------------------------------------
  // Register writes and derived values
  // --------------------------------------------------------------------------

  logic [5:0]  derive_step;
  logic [13:0] remainder;
  logic [14:0] remainder_shifted;
  logic        quotient_bit;
  logic [21:0] quotient;
  logic [22:0] quotient_next;
  logic [15:0] cwnd_base;
  logic [15:0] cwnd_extra;
  logic [15:0] cwnd_derived;
  logic [13:0] mss_written;

  // ceil(2^32 / MSS) is formed as floor((2^32 - 1) / MSS) + 1 by a restoring
  // divider that shifts in one numerator bit of all ones a cycle.
  assign remainder_shifted = {remainder, 1'b1};
  assign quotient_bit      = remainder_shifted >= {1'b0, mss};
  assign quotient_next     = {quotient[21:0], quotient_bit};

  // Initial window of RFC 5681 section 3.1, 4, 3 or 2 segments by MSS
  assign cwnd_base    = {1'b0, mss, 1'b0};
  assign cwnd_extra   = (mss <= 14'd1095) ? {1'b0, mss, 1'b0}
                      : (mss <= 14'd2190) ? {2'b00, mss}
                      : 16'd0;
  assign cwnd_derived = cwnd_base + cwnd_extra;

  always_comb begin
    if (ahb_hwdata < MSS_LOW) begin
      mss_written = 14'(MSS_LOW);
    end else if (ahb_hwdata > MSS_HIGH) begin
      mss_written = 14'(MSS_HIGH);
    end else begin
      mss_written = ahb_hwdata[13:0];
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      mss           <= MSS_RESET;
      mss_recip     <= MSS_RECIP_RESET;
      mss_sq        <= MSS_SQ_RESET;
      init_cwnd     <= INIT_CWND_RESET;
      init_ssthresh <= INIT_SSTHRESH_RESET;
      rto_init      <= RTO_INIT_RESET;
      rto_min       <= RTO_MIN_RESET;
      rto_max       <= RTO_MAX_RESET;
      derive_busy   <= 1'b0;
      derive_step   <= 6'd0;
      remainder     <= '0;
      quotient      <= '0;
    end else if (reg_write) begin
      case (data_offset)
        ADDR_MSS: begin
          mss         <= mss_written;
          mss_sq      <= '0;
          derive_busy <= 1'b1;
          derive_step <= 6'd0;
          remainder   <= '0;
          quotient    <= '0;
        end
        ADDR_INIT_SSTHRESH: init_ssthresh <= ahb_hwdata[23:0];
        ADDR_RTO_INIT:      rto_init      <= ahb_hwdata[15:0];
        ADDR_RTO_MIN:       rto_min       <= ahb_hwdata[15:0];
        ADDR_RTO_MAX:       rto_max       <= ahb_hwdata[15:0];
        default: ;
      endcase
    end else if (derive_busy) begin
      remainder   <= quotient_bit ? 14'(remainder_shifted - {1'b0, mss}) : remainder_shifted[13:0];
      quotient    <= quotient_next[21:0];
      derive_step <= derive_step + 6'd1;

      // MSS squared, one multiplier bit a cycle from the top
      if (derive_step < 6'd14) begin
        mss_sq <= {mss_sq[25:0], 1'b0} + (mss[4'(13 - derive_step)] ? 27'(mss) : 27'd0);
      end

      if (derive_step == 6'd31) begin
        mss_recip   <= quotient_next + 23'd1;
        init_cwnd   <= cwnd_derived;
        derive_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration transfer, fabric side
  // --------------------------------------------------------------------------

  logic         fabric_ready;
  logic         cfg_request;
  logic         cfg_pending;
  logic         cfg_sent;
  logic         cfg_launch;
  logic [151:0] cfg_transfer;

  assign transfer_busy = cfg_request != cfg_ack_sync;

  // The core asks for the whole configuration with a cfg_valid of 0 after its
  // own reset. cfg_sent stops a second send before that cfg_valid returns.
  assign need_transfer = cfg_pending || (core_ready_sync && !cfg_valid_sync && !cfg_sent);
  assign cfg_launch    = fabric_ready && need_transfer && !transfer_busy && core_ready_sync && !derive_busy;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_ready <= 1'b0;
      // Copy the core's level while it is up. With both sides in reset the
      // toggles settle at 0, so a power-up with both resets leaves no X here.
      cfg_request  <= core_ready_sync ? cfg_ack_sync : 1'b0;
      cfg_pending  <= 1'b0;
      cfg_sent     <= 1'b0;
    end else begin
      fabric_ready <= 1'b1;
      if (cfg_launch) begin
        cfg_request <= ~cfg_request;
      end
      cfg_pending <= reg_write || (cfg_pending && !cfg_launch);
      cfg_sent    <= core_ready_sync && (cfg_sent || cfg_launch);
    end
  end

  // Not reset, so a fabric reset cannot disturb a transfer in flight
  always_ff @(posedge fabric_clk) begin
    if (cfg_launch) begin
      cfg_transfer <= cfg_fabric;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration transfer, core side
  // --------------------------------------------------------------------------

  logic cfg_request_sync;
  logic cfg_take;
  logic cfg_gated_clk;

  cc_sync #(.STAGES(2)) u_cfg_request_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (cfg_request),
    .q   (cfg_request_sync)
  );

  cc_sync #(.STAGES(2)) u_fabric_ready_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (fabric_ready),
    .q   (fabric_ready_core)
  );

  assign cfg_take = core_ready && fabric_ready_core && cfg_request_sync != cfg_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      cfg_ack    <= fabric_ready_core ? cfg_request_sync : 1'b0;
      cfg_valid  <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (cfg_take) begin
        cfg_ack   <= cfg_request_sync;
        cfg_valid <= 1'b1;
      end
    end
  end

  cc_clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (cfg_take),
    .test_enable (scan_en),
    .gated_clk   (cfg_gated_clk)
  );

  always_ff @(posedge cfg_gated_clk) begin
    cfg <= cfg_transfer;
  end

endmodule

// AXI4-Lite slave with the common, estimator and chain registers.
module iqc_regs #(
  parameter int POLY_ORDER = 3
) (
  input  logic              axi_clk,
  input  logic              axi_rst,
  input  logic              axi_core_rst,
  input  logic              axi_core_pend,
  input  logic              core_fb_rst,              // core_clk level

  // AXI4-LITE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       s_axi_awaddr,            // bits [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       s_axi_araddr,            // bits [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic              irq,

  // ESTIMATOR
  output logic              est_chain,
  output logic              est_auto,
  output logic [2:0]        est_mu_shift,
  output logic [5:0]        est_min_pairs,
  output logic [15:0]       est_min_weight,
  output logic [15:0]       est_cond_frac,
  output logic              est_start,
  output logic              est_stop,
  input  logic              est_busy,
  input  logic [3:0]        est_code,
  input  logic [7:0]        est_measured_bins,
  input  logic [15:0]       est_updates,
  input  logic              est_done_pulse,
  input  logic              est_error_pulse,

  // CHAIN CONFIGURATION, AXI_CLK FLOPS
  output logic [1:0]        cfg_src,
  output logic [1:0]        cfg_freeze,
  output logic [1:0][8:0]   cfg_loop_delay,
  output logic [1:0][12:0]  cfg_capture_len,
  output logic [1:0][7:0]   cfg_pair_spacing,
  output logic [1:0][31:0]  cfg_lag_min_energy,
  output logic [1:0][3:0]   cfg_max_captures,
  output logic [1:0][8:0]   cfg_snap_index,

  // CHAIN REQUESTS
  output logic [1:0]        sw_wr_toggle,
  output logic [1:0][3:0]   sw_wr_addr,
  output logic [1:0][17:0]  sw_wr_data,
  output logic [1:0]        sw_swap_toggle,
  output logic [1:0]        fifo_clear_toggle,
  output logic [1:0]        snap_rd_toggle,
  output logic [1:0]        sw_rd_active,
  output logic [1:0][3:0]   sw_rd_addr,

  // CHAIN STATUS, CORE_CLK
  input  logic [1:0]        shadow_complete,
  input  logic [1:0]        src_effective,
  input  logic [1:0]        capture_busy,
  input  logic [1:0]        collect_busy,
  input  logic [1:0]        ring_ready,
  input  logic [1:0][3:0]   capture_code,
  input  logic [1:0]        lag_none,
  input  logic [1:0][3:0]   lag,
  input  logic [1:0][17:0]  sw_rd_data,
  input  logic [1:0][31:0]  swap_index,
  input  logic [1:0][63:0]  bin_count,
  input  logic [1:0][8:0]   snap_head,
  input  logic [1:0][31:0]  snap_data,
  input  logic [1:0]        snap_ack_toggle,
  input  logic [1:0][5:0]   event_toggle
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Core registers wait this long for the coefficient select to reach the chain and for the
  // chain's answer to settle, and a core write holds its response until the chain has acted.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;
  localparam logic [1:0] EFFECT_CYCLES = 2'd2;

  // WORD OFFSETS, COMMON BLOCK
  localparam logic [5:0] ID           = 6'h00;
  localparam logic [5:0] IRQ_STATUS   = 6'h01;
  localparam logic [5:0] IRQ_ENABLE   = 6'h02;
  localparam logic [5:0] RESET_STATUS = 6'h03;
  localparam logic [5:0] EST_CTRL     = 6'h08;
  localparam logic [5:0] EST_CMD      = 6'h09;
  localparam logic [5:0] EST_CFG      = 6'h0A;
  localparam logic [5:0] EST_COND     = 6'h0B;
  localparam logic [5:0] EST_STATUS   = 6'h0C;

  localparam logic [17:0] IRQ_BITS = 18'h33F3F;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    EFFECT,
    SNAP_WAIT,
    RESPOND
  } state_t;

  // Channel holding registers
  logic        aw_full;
  logic [11:2] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [11:2] ar_addr;

  // Access sequencer
  state_t      state;
  logic        op_write;
  logic [11:2] op_addr;
  logic [1:0]  wait_count;
  logic        op_refused;
  logic        start_write;
  logic        start_read;
  logic [11:2] access_addr;
  logic [5:0]  word;
  logic        common_block;
  logic [1:0]  chain_block;
  logic        access_mapped;
  logic        access_core;
  logic        access_snap;
  logic        common_mapped;
  logic [31:0] common_rd_data;
  logic [31:0] access_rd_data;
  logic        write_common;
  logic [1:0]  write_axi;
  logic [1:0]  write_core;
  logic [1:0]  select_load;
  logic [1:0]  snap_request;

  // Chain register views
  logic [1:0]        chain_mapped;
  logic [1:0]        chain_core;
  logic [1:0]        chain_snap;
  logic [1:0][31:0]  chain_rd_data;
  logic [1:0]        chain_snap_done;
  logic [1:0][5:0]   chain_event;

  // Common registers
  logic [17:0] irq_status;
  logic [17:0] irq_enable;
  logic [17:0] irq_set;
  logic [17:0] irq_clear;
  logic        fb_reset_seen;
  logic        ctrl_chain;
  logic        ctrl_auto;
  logic [2:0]  ctrl_mu_shift;
  logic [5:0]  min_pairs;
  logic [3:0]  max_captures;
  logic [15:0] min_weight;
  logic [15:0] cond_frac;
  logic [31:0] byte_mask;

  // AXI CHANNELS
  assign s_axi_awready = !axi_rst && !aw_full;
  assign s_axi_wready = !axi_rst && !w_full;
  assign s_axi_arready = !axi_rst && !ar_full;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end
    else begin
      if (s_axi_bvalid && s_axi_bready) begin
        aw_full <= 1'b0;
        w_full <= 1'b0;
      end
      else begin
        if (s_axi_awvalid && s_axi_awready) begin
          aw_full <= 1'b1;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_full <= 1'b1;
        end
      end
      if (s_axi_rvalid && s_axi_rready) begin
        ar_full <= 1'b0;
      end
      else if (s_axi_arvalid && s_axi_arready) begin
        ar_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_addr <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_addr <= s_axi_araddr[11:2];
    end
  end

  // ACCESS SELECTION
  // A write goes first when both are waiting, so a read of the same register sees it.
  assign start_write = (state == IDLE) && aw_full && w_full && !s_axi_bvalid;
  assign start_read = (state == IDLE) && ar_full && !s_axi_rvalid && !start_write;
  assign access_addr = (state == IDLE) ? (start_write ? aw_addr : ar_addr) : op_addr;

  // DECODE
  assign word = access_addr[7:2];
  assign common_block = (access_addr[11:8] == 4'h0);
  assign chain_block[0] = (access_addr[11:8] == 4'h1);
  assign chain_block[1] = (access_addr[11:8] == 4'h2);

  always_comb begin
    case (word)
      ID, IRQ_STATUS, IRQ_ENABLE, RESET_STATUS, EST_CTRL, EST_CMD, EST_CFG, EST_COND, EST_STATUS: begin
        common_mapped = 1'b1;
      end
      default: begin
        common_mapped = 1'b0;
      end
    endcase
  end

  always_comb begin
    access_mapped = common_block && common_mapped;
    access_core = 1'b0;
    access_snap = 1'b0;
    access_rd_data = common_rd_data;
    for (int c = 0; c < 2; c++) begin
      if (chain_block[c]) begin
        access_mapped = chain_mapped[c];
        access_core = chain_core[c];
        access_snap = chain_snap[c];
        access_rd_data = chain_rd_data[c];
      end
    end
  end

  // SEQUENCER
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      state <= IDLE;
      op_write <= 1'b0;
      op_addr <= '0;
      wait_count <= '0;
      op_refused <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end
    else begin
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start_write || start_read) begin
            op_write <= start_write;
            op_addr <= access_addr;
            op_refused <= !access_mapped || (access_core && axi_core_pend);
            wait_count <= SETTLE_CYCLES;
            if (!access_mapped || (access_core && axi_core_pend) || !access_core) begin
              state <= RESPOND;
            end
            else if (access_snap && !start_write) begin
              state <= SNAP_WAIT;
            end
            else begin
              state <= SETTLE;
            end
          end
        end

        // A core access is refused when the pending level is seen at its start or at any of the
        // three edges after it. The last of these sends a write to the chain, so a write that
        // goes out before the level is seen acts during the lead, before the core enters reset.
        SETTLE: begin
          if (axi_core_pend) begin
            op_refused <= 1'b1;
          end
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd1) begin
            if (op_write) begin
              wait_count <= EFFECT_CYCLES;
              if (axi_core_pend || op_refused) begin
                state <= RESPOND;
              end
              else begin
                state <= EFFECT;
              end
            end
            else begin
              state <= RESPOND;
            end
          end
        end

        EFFECT: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd1) begin
            state <= RESPOND;
          end
        end

        // The ack toggle is bounded by the free RAM cycles, or by the core reset that ends the wait.
        SNAP_WAIT: begin
          if (axi_core_pend) begin
            op_refused <= 1'b1;
            state <= RESPOND;
          end
          else if (|(chain_snap_done & chain_block)) begin
            state <= RESPOND;
          end
        end

        RESPOND: begin
          state <= IDLE;
          if (op_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= op_refused ? SLVERR : OKAY;
          end
          else begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= op_refused ? SLVERR : OKAY;
            s_axi_rdata <= op_refused ? 32'd0 : access_rd_data;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ACCESS STROBES
  always_comb begin
    write_common = 1'b0;
    write_axi = '0;
    write_core = '0;
    select_load = '0;
    snap_request = '0;
    if ((state == IDLE) && (start_write || start_read) && access_mapped) begin
      if (start_write && !access_core) begin
        write_common = common_block;
        write_axi = chain_block;
      end
      if (access_core && !axi_core_pend) begin
        select_load = chain_block;
        if (access_snap && start_read) begin
          snap_request = chain_block;
        end
      end
    end
    if ((state == SETTLE) && op_write && (wait_count == 2'd1) && !axi_core_pend && !op_refused) begin
      write_core = chain_block;
    end
  end

  // CHAIN REGISTERS
  for (genvar c = 0; c < 2; c++) begin : g_chain
    iqc_regs_chain #(
      .POLY_ORDER (POLY_ORDER)
    ) u_chain_regs (
      .axi_clk            (axi_clk),
      .axi_rst            (axi_rst),
      .axi_core_rst       (axi_core_rst),
      .word               (word),
      .wdata              (w_data),
      .wstrb              (w_strb),
      .write_axi          (write_axi[c]),
      .write_core         (write_core[c]),
      .select_load        (select_load[c]),
      .snap_request       (snap_request[c]),
      .mapped             (chain_mapped[c]),
      .core_reg           (chain_core[c]),
      .snap_reg           (chain_snap[c]),
      .rd_data            (chain_rd_data[c]),
      .snap_done          (chain_snap_done[c]),
      .event_pulse        (chain_event[c]),
      .max_captures       (max_captures),
      .cfg_src            (cfg_src[c]),
      .cfg_freeze         (cfg_freeze[c]),
      .cfg_loop_delay     (cfg_loop_delay[c]),
      .cfg_capture_len    (cfg_capture_len[c]),
      .cfg_pair_spacing   (cfg_pair_spacing[c]),
      .cfg_lag_min_energy (cfg_lag_min_energy[c]),
      .cfg_max_captures   (cfg_max_captures[c]),
      .cfg_snap_index     (cfg_snap_index[c]),
      .sw_wr_toggle       (sw_wr_toggle[c]),
      .sw_wr_addr         (sw_wr_addr[c]),
      .sw_wr_data         (sw_wr_data[c]),
      .sw_swap_toggle     (sw_swap_toggle[c]),
      .fifo_clear_toggle  (fifo_clear_toggle[c]),
      .snap_rd_toggle     (snap_rd_toggle[c]),
      .sw_rd_active       (sw_rd_active[c]),
      .sw_rd_addr         (sw_rd_addr[c]),
      .shadow_complete    (shadow_complete[c]),
      .src_effective      (src_effective[c]),
      .capture_busy       (capture_busy[c]),
      .collect_busy       (collect_busy[c]),
      .ring_ready         (ring_ready[c]),
      .capture_code       (capture_code[c]),
      .lag_none           (lag_none[c]),
      .lag                (lag[c]),
      .sw_rd_data         (sw_rd_data[c]),
      .swap_index         (swap_index[c]),
      .bin_count          (bin_count[c]),
      .snap_head          (snap_head[c]),
      .snap_data          (snap_data[c]),
      .snap_ack_toggle    (snap_ack_toggle[c]),
      .event_toggle       (event_toggle[c])
    );
  end

  // COMMON REGISTERS
  assign byte_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      irq_enable <= '0;
      ctrl_chain <= 1'b0;
      ctrl_auto <= 1'b0;
      ctrl_mu_shift <= '0;
      min_pairs <= 6'd8;
      max_captures <= 4'd4;
      min_weight <= 16'h0080;
      cond_frac <= 16'h0100;
    end
    else if (write_common) begin
      case (word)
        IRQ_ENABLE: begin
          irq_enable <= ((irq_enable & ~byte_mask[17:0]) | (w_data[17:0] & byte_mask[17:0])) & IRQ_BITS;
        end
        EST_CTRL: begin
          if (w_strb[0]) begin
            ctrl_chain <= w_data[0];
            ctrl_auto <= w_data[1];
            ctrl_mu_shift <= w_data[6:4];
          end
        end
        EST_CFG: begin
          if (w_strb[0]) begin
            min_pairs <= w_data[5:0];
          end
          if (w_strb[1]) begin
            max_captures <= w_data[11:8];
          end
          min_weight <= (min_weight & ~byte_mask[31:16]) | (w_data[31:16] & byte_mask[31:16]);
        end
        EST_COND: begin
          cond_frac <= (cond_frac & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
        end
        default: begin
        end
      endcase
    end
  end

  assign est_chain = ctrl_chain;
  assign est_auto = ctrl_auto;
  assign est_mu_shift = ctrl_mu_shift;
  assign est_min_pairs = min_pairs;
  assign est_min_weight = min_weight;
  assign est_cond_frac = cond_frac;


  // STOP wins over START in one write.
  assign est_start = write_common && (word == EST_CMD) && w_strb[0] && w_data[0] && !w_data[1];
  assign est_stop = write_common && (word == EST_CMD) && w_strb[0] && w_data[1];

  // INTERRUPTS
  // An event that meets a clear on the same bit keeps the bit set.
  assign irq_set = {est_error_pulse, est_done_pulse, 2'b00, chain_event[1], 2'b00, chain_event[0]};
  assign irq_clear = (write_common && (word == IRQ_STATUS)) ? (w_data[17:0] & byte_mask[17:0]) : '0;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      irq_status <= '0;
      irq <= 1'b0;
    end
    else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  always_ff @(posedge axi_clk) begin
    fb_reset_seen <= core_fb_rst;
  end

  // READ DATA, COMMON BLOCK
  always_comb begin
    case (word)
      ID:           common_rd_data = {24'h495143, 4'd1, 4'(POLY_ORDER)};
      IRQ_STATUS:   common_rd_data = {14'd0, irq_status};
      IRQ_ENABLE:   common_rd_data = {14'd0, irq_enable};
      RESET_STATUS: common_rd_data = {30'd0, fb_reset_seen, axi_core_pend};
      EST_CTRL:     common_rd_data = {25'd0, ctrl_mu_shift, 2'd0, ctrl_auto, ctrl_chain};
      EST_CFG:      common_rd_data = {min_weight, 4'd0, max_captures, 2'd0, min_pairs};
      EST_COND:     common_rd_data = {16'd0, cond_frac};
      EST_STATUS:   common_rd_data = {est_updates, est_measured_bins, est_code, 3'd0, est_busy};
      default:      common_rd_data = 32'd0;
    endcase
  end

endmodule

// Registers of one chain and the requests and events that cross to its core_clk logic.
module iqc_regs_chain #(
  parameter int POLY_ORDER = 3
) (
  input  logic               axi_clk,
  input  logic               axi_rst,
  input  logic               axi_core_rst,         // core_rst delayed by three axi_clk flops

  // ACCESS FROM THE SLAVE
  input  logic [5:0]         word,                 // word offset within the chain block
  input  logic [31:0]        wdata,
  input  logic [3:0]         wstrb,
  input  logic               write_axi,            // write of an axi_clk register
  input  logic               write_core,           // write of a core register, refusal already judged
  input  logic               select_load,
  input  logic               snap_request,
  output logic               mapped,
  output logic               core_reg,
  output logic               snap_reg,
  output logic [31:0]        rd_data,
  output logic               snap_done,
  output logic [5:0]         event_pulse,

  // CONFIGURATION LEVELS
  input  logic [3:0]         max_captures,         // from EST_CFG
  output logic               cfg_src,
  output logic               cfg_freeze,
  output logic [8:0]         cfg_loop_delay,
  output logic [12:0]        cfg_capture_len,
  output logic [7:0]         cfg_pair_spacing,
  output logic [31:0]        cfg_lag_min_energy,
  output logic [3:0]         cfg_max_captures,
  output logic [8:0]         cfg_snap_index,

  // REQUEST TOGGLES WITH HELD ADDRESS AND DATA
  output logic               sw_wr_toggle,
  output logic [3:0]         sw_wr_addr,
  output logic [17:0]        sw_wr_data,
  output logic               sw_swap_toggle,
  output logic               fifo_clear_toggle,
  output logic               snap_rd_toggle,
  output logic               sw_rd_active,
  output logic [3:0]         sw_rd_addr,

  // CORE_CLK LEVELS AND TOGGLES
  input  logic               shadow_complete,
  input  logic               src_effective,
  input  logic               capture_busy,
  input  logic               collect_busy,
  input  logic               ring_ready,
  input  logic [3:0]         capture_code,
  input  logic               lag_none,
  input  logic [3:0]         lag,
  input  logic [17:0]        sw_rd_data,
  input  logic [31:0]        swap_index,
  input  logic [63:0]        bin_count,
  input  logic [8:0]         snap_head,
  input  logic [31:0]        snap_data,
  input  logic               snap_ack_toggle,
  input  logic [5:0]         event_toggle
);

  localparam int COEF_WORDS = 2 * (POLY_ORDER + 1);

  // WORD OFFSETS
  localparam logic [5:0] CTRL           = 6'h00;
  localparam logic [5:0] CMD            = 6'h01;
  localparam logic [5:0] STATUS         = 6'h02;
  localparam logic [5:0] LOOP_DELAY     = 6'h04;
  localparam logic [5:0] CAPTURE_CFG    = 6'h05;
  localparam logic [5:0] LAG_MIN_ENERGY = 6'h06;
  localparam logic [5:0] SWAP_INDEX     = 6'h07;
  localparam logic [5:0] BIN_COUNT_LO   = 6'h08;
  localparam logic [5:0] BIN_COUNT_HI   = 6'h09;
  localparam logic [5:0] SNAP_INDEX     = 6'h0A;
  localparam logic [5:0] SNAP_HEAD      = 6'h0B;
  localparam logic [5:0] SNAP_DATA      = 6'h0C;

  logic        ctrl_src;
  logic        ctrl_freeze;
  logic [8:0]  loop_delay;
  logic [12:0] capture_len;
  logic [7:0]  pair_spacing;
  logic [31:0] lag_min_energy;
  logic [8:0]  snap_index;
  logic        coef_word;
  logic        coef_valid;
  logic [31:0] byte_mask;
  logic [17:0] shadow_merged;
  logic [31:0] status_word;
  logic [31:0] coef_word_data;
  logic        snap_ack_sample;
  logic        snap_ack_prev;
  logic [5:0]  event_delay [3];
  logic [5:0]  event_prev;

  // DECODE
  assign coef_word = (word[5:4] == 2'b01) || (word[5:4] == 2'b10);
  assign coef_valid = coef_word && (32'(word[3:0]) < COEF_WORDS);

  always_comb begin
    case (word)
      CTRL, LOOP_DELAY, CAPTURE_CFG, LAG_MIN_ENERGY, SNAP_INDEX: begin
        mapped = 1'b1;
        core_reg = 1'b0;
      end
      CMD, STATUS, SWAP_INDEX, BIN_COUNT_LO, BIN_COUNT_HI, SNAP_HEAD, SNAP_DATA: begin
        mapped = 1'b1;
        core_reg = 1'b1;
      end
      default: begin
        mapped = coef_valid;
        core_reg = coef_valid;
      end
    endcase
  end

  assign snap_reg = (word == SNAP_DATA);

  // AXI_CLK REGISTERS
  assign byte_mask = {{8{wstrb[3]}}, {8{wstrb[2]}}, {8{wstrb[1]}}, {8{wstrb[0]}}};

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ctrl_src <= 1'b0;
      ctrl_freeze <= 1'b0;
      loop_delay <= '0;
      capture_len <= 13'd4096;
      pair_spacing <= 8'd2;
      lag_min_energy <= '0;
      snap_index <= '0;
    end
    else if (write_axi) begin
      case (word)
        CTRL: begin
          if (wstrb[0]) begin
            ctrl_src <= wdata[0];
            ctrl_freeze <= wdata[1];
          end
        end
        LOOP_DELAY: begin
          loop_delay <= (loop_delay & ~byte_mask[8:0]) | (wdata[8:0] & byte_mask[8:0]);
        end
        CAPTURE_CFG: begin
          capture_len <= (capture_len & ~byte_mask[12:0]) | (wdata[12:0] & byte_mask[12:0]);
          if (wstrb[2]) begin
            pair_spacing <= wdata[23:16];
          end
        end
        LAG_MIN_ENERGY: begin
          lag_min_energy <= (lag_min_energy & ~byte_mask) | (wdata & byte_mask);
        end
        SNAP_INDEX: begin
          snap_index <= (snap_index & ~byte_mask[8:0]) | (wdata[8:0] & byte_mask[8:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // Fields go out as written, and the chain applies their bounds.
  assign cfg_src = ctrl_src;
  assign cfg_freeze = ctrl_freeze;
  assign cfg_loop_delay = loop_delay;
  assign cfg_capture_len = capture_len;
  assign cfg_pair_spacing = pair_spacing;
  assign cfg_lag_min_energy = lag_min_energy;
  assign cfg_max_captures = max_captures;
  assign cfg_snap_index = snap_index;

  // COEFFICIENT READ SELECT
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      sw_rd_active <= 1'b0;
      sw_rd_addr <= '0;
    end
    else if (select_load && coef_word) begin
      sw_rd_active <= word[5];
      sw_rd_addr <= word[3:0];
    end
  end

  // CORE REQUESTS
  // Bytes left out of a partial shadow write keep the value read back through the select.
  assign shadow_merged[7:0] = wstrb[0] ? wdata[7:0] : sw_rd_data[7:0];
  assign shadow_merged[15:8] = wstrb[1] ? wdata[15:8] : sw_rd_data[15:8];
  assign shadow_merged[17:16] = wstrb[2] ? wdata[17:16] : sw_rd_data[17:16];

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      sw_wr_toggle <= 1'b0;
      sw_wr_addr <= '0;
      sw_wr_data <= '0;
      sw_swap_toggle <= 1'b0;
      fifo_clear_toggle <= 1'b0;
    end
    else if (write_core) begin
      if ((word[5:4] == 2'b01) && (wstrb != 4'b0000)) begin
        sw_wr_toggle <= !sw_wr_toggle;
        sw_wr_addr <= word[3:0];
        sw_wr_data <= shadow_merged;
      end
      if ((word == CMD) && wstrb[0]) begin
        if (wdata[0]) begin
          sw_swap_toggle <= !sw_swap_toggle;
        end
        if (wdata[1]) begin
          fifo_clear_toggle <= !fifo_clear_toggle;
        end
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      snap_rd_toggle <= 1'b0;
    end
    else if (snap_request) begin
      snap_rd_toggle <= !snap_rd_toggle;
    end
  end

  // SNAPSHOT ACK
  // The ack is only waited for while the core is out of reset, so it needs no reset alignment.
  always_ff @(posedge axi_clk) begin
    snap_ack_sample <= snap_ack_toggle;
    snap_ack_prev <= snap_ack_sample;
  end

  assign snap_done = snap_ack_sample ^ snap_ack_prev;

  // EVENTS
  // The core reset returns each event toggle to zero. The toggles are delayed by as many
  // flops as axi_core_rst, so that exactly the change caused by the reset is ignored.
  // The AXI reset loads every copy with the toggles as they stand, because only the core reset
  // clears them, and a copy cleared to zero would raise a false event.
  always_ff @(posedge axi_clk) begin
    event_delay[0] <= event_toggle;
    if (axi_rst) begin
      event_delay[1] <= event_toggle;
      event_delay[2] <= event_toggle;
      event_prev <= event_toggle;
    end
    else begin
      event_delay[1] <= event_delay[0];
      event_delay[2] <= event_delay[1];
      event_prev <= event_delay[2];
    end
  end

  assign event_pulse = (event_delay[2] ^ event_prev) & {6{!axi_core_rst}};

  // READ DATA
  assign status_word = {15'd0, src_effective, lag, 3'd0, lag_none, capture_code, ring_ready, collect_busy,
                        capture_busy, shadow_complete};
  assign coef_word_data = {{14{sw_rd_data[17]}}, sw_rd_data};

  always_comb begin
    case (word)
      CTRL:           rd_data = {30'd0, ctrl_freeze, ctrl_src};
      STATUS:         rd_data = status_word;
      LOOP_DELAY:     rd_data = {23'd0, loop_delay};
      CAPTURE_CFG:    rd_data = {8'd0, pair_spacing, 3'd0, capture_len};
      LAG_MIN_ENERGY: rd_data = lag_min_energy;
      SWAP_INDEX:     rd_data = swap_index;
      BIN_COUNT_LO:   rd_data = bin_count[31:0];
      BIN_COUNT_HI:   rd_data = bin_count[63:32];
      SNAP_INDEX:     rd_data = {23'd0, snap_index};
      SNAP_HEAD:      rd_data = {23'd0, snap_head};
      SNAP_DATA:      rd_data = snap_data;
      default:        rd_data = coef_valid ? coef_word_data : 32'd0;
    endcase
  end

endmodule

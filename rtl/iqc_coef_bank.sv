// Active and shadow coefficient banks of one chain, with source select and swap.
module iqc_coef_bank #(
  parameter int POLY_ORDER = 3
) (
  input  logic                                core_clk,
  input  logic                                core_rst,

  // SOURCE SELECT
  input  logic                                src,              // CTRL.SRC: 0 software, 1 estimator
  input  logic                                est_load_busy,    // src is taken only while this is low
  output logic                                src_effective,

  // SOFTWARE, SINGLE-CYCLE PULSES
  input  logic                                sw_wr,
  input  logic [3:0]                          sw_addr,          // 2k + part, part 0 real, 1 imaginary
  input  logic [17:0]                         sw_data,
  input  logic                                sw_swap,

  // ESTIMATOR, SINGLE-CYCLE PULSES
  input  logic                                est_wr,
  input  logic [3:0]                          est_addr,
  input  logic [17:0]                         est_data,
  input  logic                                est_swap,
  input  logic                                est_collect_start,
  input  logic                                collect_restart,  // a swap has cleared the running collection

  // REFERENCE INDEX
  input  logic [31:0]                         ref_index,        // of the sample on the edge 0 registers

  // ACTIVE BANK TO THE TERM STAGE
  output logic [(POLY_ORDER + 1) * 36 - 1:0]  coef_active,      // part p of c_k at [(2k + p) * 18 +: 18]

  // STATUS
  output logic                                shadow_complete,
  output logic [31:0]                         swap_index,
  output logic                                swap_done,        // pulses, one core cycle
  output logic                                swap_refused,     // incomplete bank or cancelled estimator request
  output logic                                dropped_sw,
  output logic                                dropped_est,

  // OUTCOME OF AN ESTIMATOR SWAP REQUEST
  output logic                                est_swap_ack,     // pulse with est_swap_code
  output logic [1:0]                          est_swap_code,    // held: 0 done, 1 incomplete, 2 cancelled, 3 dropped

  // SOFTWARE READ
  input  logic                                sw_rd_active,     // 0 shadow, 1 active
  input  logic [3:0]                          sw_rd_addr,
  output logic [17:0]                         sw_rd_data,

  // ESTIMATOR READ OF THE ACTIVE BANK
  input  logic [3:0]                          est_rd_addr,
  output logic [17:0]                         est_rd_data
);

  localparam int WORDS = 2 * (POLY_ORDER + 1);

  // The first sample to meet a new bank at the term stage is ten places behind the one on the
  // edge 0 registers at the swap edge.
  localparam logic [31:0] TERM_LAG = 32'd10;

  logic [WORDS-1:0][17:0] shadow;
  logic [WORDS-1:0][17:0] active;
  logic [WORDS-1:0]       written;
  logic [WORDS-1:0]       written_next;
  logic [WORDS-1:0]       write_select;
  logic                   stale;            // a swap or reset since the collection began or restarted
  logic                   complete;
  logic                   source_change;
  logic                   write_enable;
  logic [3:0]             write_addr;
  logic [17:0]            write_data;
  logic                   swap_request;
  logic                   cancel;
  logic                   accept;
  logic [17:0]            sw_read;
  logic [17:0]            est_read;
  logic [31:0]            ref_copy;         // ref_index one cycle ago

  // REQUEST DECODE
  assign source_change = !est_load_busy && (src != src_effective);
  assign write_enable = src_effective ? est_wr : sw_wr;
  assign write_addr = src_effective ? est_addr : sw_addr;
  assign write_data = src_effective ? est_data : sw_data;
  assign swap_request = src_effective ? est_swap : sw_swap;
  assign complete = &written;
  assign cancel = src_effective && stale;
  assign accept = swap_request && complete && !cancel;

  for (genvar w = 0; w < WORDS; w++) begin : g_select
    assign write_select[w] = write_enable && (write_addr == 4'(w));
  end

  // A swap takes the shadow as it stood before a write of the same cycle, and that write
  // counts toward the next load.
  always_comb begin
    if (source_change) begin
      written_next = '0;
    end else if (accept) begin
      written_next = write_select;
    end else begin
      written_next = written | write_select;
    end
  end

  // REFERENCE INDEX COPY
  // The index arrives over a long wire, so it is registered here before the subtraction. It
  // counts up every cycle out of reset, and a swap needs a bank written since the reset, so at
  // any accepted swap the copy is exactly one below the current index.
  always_ff @(posedge core_clk) begin
    ref_copy <= ref_index;
  end

  // BANKS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      shadow <= '0;
      active <= '0;
      written <= '0;
      src_effective <= 1'b0;
      stale <= 1'b1;
      shadow_complete <= 1'b0;
      swap_index <= '0;
    end else begin
      for (int w = 0; w < WORDS; w++) begin
        if (write_select[w]) begin
          shadow[w] <= write_data;
        end
      end
      if (accept) begin
        active <= shadow;
        swap_index <= ref_copy - (TERM_LAG - 32'd1);
      end
      written <= written_next;
      shadow_complete <= &written_next;
      if (!est_load_busy) begin
        src_effective <= src;
      end
      if (accept) begin
        stale <= 1'b1;
      end else if (est_collect_start || collect_restart) begin
        stale <= 1'b0;
      end
    end
  end

  assign coef_active = active;

  // EVENTS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      swap_done <= 1'b0;
      swap_refused <= 1'b0;
      dropped_sw <= 1'b0;
      dropped_est <= 1'b0;
      est_swap_ack <= 1'b0;
      est_swap_code <= '0;
    end else begin
      swap_done <= accept;
      swap_refused <= swap_request && !accept;
      dropped_sw <= src_effective && (sw_wr || sw_swap);
      dropped_est <= !src_effective && (est_wr || est_swap);
      est_swap_ack <= est_swap;
      if (est_swap) begin
        if (!src_effective) begin
          est_swap_code <= 2'd3;
        end else if (stale) begin
          est_swap_code <= 2'd2;
        end else if (!complete) begin
          est_swap_code <= 2'd1;
        end else begin
          est_swap_code <= 2'd0;
        end
      end
    end
  end

  // READ PORTS
  always_comb begin
    sw_read = '0;
    est_read = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (sw_rd_addr == 4'(w)) begin
        sw_read = sw_rd_active ? active[w] : shadow[w];
      end
      if (est_rd_addr == 4'(w)) begin
        est_read = active[w];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sw_rd_data <= '0;
      est_rd_data <= '0;
    end else begin
      sw_rd_data <= sw_read;
      est_rd_data <= est_read;
    end
  end

endmodule

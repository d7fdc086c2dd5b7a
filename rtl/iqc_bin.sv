// Binning of pairs by reference level into eight bins of 32, with the estimator's read port.
module iqc_bin (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        clear,                     // counts to zero, pairs in flight dropped

  // PAIRS
  input  logic        pair_valid,
  input  logic [31:0] pair_x,                    // {q, i}
  input  logic [31:0] pair_z,
  output logic        busy,

  // COUNTS
  output logic [63:0] bin_count,                 // bin b at [8b +: 8]
  output logic        all_full,

  // ESTIMATOR READ
  input  logic        rd,                        // one-cycle request
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,
  output logic        rd_ack_toggle
);

  logic        valid1;
  logic [31:0] x1;
  logic [31:0] z1;
  logic        valid2;
  logic [31:0] x2;
  logic [31:0] z2;
  logic [23:0] low_i;                            // I times its low byte
  logic [23:0] high_i;                           // I times its signed high byte
  logic [23:0] low_q;
  logic [23:0] high_q;
  logic        valid3;
  logic [31:0] x3;
  logic [31:0] z3;
  logic [12:0] middle_i;                         // bits 19:8 of the square, with their carry
  logic [12:0] middle_q;
  logic [15:0] top_i;                            // high_i[23:12] and the sign of low_i
  logic [15:0] top_q;
  logic [7:0]  bottom_i;
  logic [7:0]  bottom_q;
  logic        valid4;
  logic [31:0] x4;
  logic [31:0] z4;
  logic [31:0] square_i;
  logic [31:0] square_q;
  logic        valid5;
  logic [31:0] x5;
  logic [31:0] z5;
  logic [2:0]  bin5;
  logic [31:0] power;
  logic [7:0]  power_top;
  logic [2:0]  bin_level;

  logic [5:0]  count [8];
  logic        accept;
  logic        rd_pending;
  logic [7:0]  rd_held_addr;
  logic        rd_issue;
  logic        rd_issued;
  logic        rd_reading;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  // ZERO REFERENCES DROPPED
  always_ff @(posedge core_clk) begin
    if (core_rst || clear) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= pair_valid && (pair_x != 32'd0);
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
    x1 <= pair_x;
    z1 <= pair_z;
    x2 <= x1;
    z2 <= z1;
    x3 <= x2;
    z3 <= z2;
    x4 <= x3;
    z4 <= z3;
    x5 <= x4;
    z5 <= z4;
    bin5 <= bin_level;
  end

  // SQUARES OVER THREE CYCLES
  // Each square is x times its low byte plus x times its high byte shifted by 8. The sum
  // is split at bit 20 and its carry registered, to keep every carry chain short.
  always_ff @(posedge core_clk) begin
    low_i <= 24'($signed(x1[15:0]) * $signed({1'b0, x1[7:0]}));
    high_i <= 24'($signed(x1[15:0]) * $signed(x1[15:8]));
    low_q <= 24'($signed(x1[31:16]) * $signed({1'b0, x1[23:16]}));
    high_q <= 24'($signed(x1[31:16]) * $signed(x1[31:24]));

    middle_i <= {1'b0, high_i[11:0]} + {1'b0, low_i[19:8]};
    middle_q <= {1'b0, high_q[11:0]} + {1'b0, low_q[19:8]};
    top_i <= {high_i[23:12], low_i[23:20]};
    top_q <= {high_q[23:12], low_q[23:20]};
    bottom_i <= low_i[7:0];
    bottom_q <= low_q[7:0];

    square_i <= {top_i[15:4] + {{8{top_i[3]}}, top_i[3:0]} + {11'd0, middle_i[12]}, middle_i[11:0], bottom_i};
    square_q <= {top_q[15:4] + {{8{top_q[3]}}, top_q[3:0]} + {11'd0, middle_q[12]}, middle_q[11:0], bottom_q};
  end

  // LEVEL
  // level[11:9] >= k exactly when I^2 + Q^2 >= (4096 k)^2 = k^2 2^24.
  assign power = square_i + square_q;
  assign power_top = power[31:24];

  always_comb begin
    bin_level = 3'd0;
    for (int k = 1; k < 8; k++) begin
      if (power_top >= 8'(k * k)) begin
        bin_level = 3'(k);
      end
    end
  end

  assign busy = valid1 || valid2 || valid3 || valid4 || valid5;

  // COUNTS AND WRITE
  assign accept = valid5 && !count[bin5][5];

  always_ff @(posedge core_clk) begin
    if (core_rst || clear) begin
      for (int b = 0; b < 8; b++) begin
        count[b] <= '0;
      end
    end else if (accept) begin
      count[bin5] <= count[bin5] + 6'd1;
    end
  end

  always_comb begin
    all_full = 1'b1;
    for (int b = 0; b < 8; b++) begin
      bin_count[8 * b +: 8] = {2'b00, count[b]};
      all_full = all_full && count[b][5];
    end
  end

  // ESTIMATOR READ
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rd_pending <= 1'b0;
    end else if (rd) begin
      rd_pending <= 1'b1;
      rd_held_addr <= rd_addr;
    end else if (rd_issue) begin
      rd_pending <= 1'b0;
    end
  end

  assign rd_issue = rd_pending && !accept;

  // RAM
  always_ff @(posedge core_clk) begin
    ram_enable <= accept || rd_issue;
    ram_write <= accept;
    if (accept) begin
      ram_addr <= {bin5, count[bin5][4:0]};
      ram_wdata <= {z5, x5};
    end else begin
      ram_addr <= rd_held_addr;
    end
  end

  iqc_sram_256x64 u_bin_ram (
    .clk    (core_clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rd_issued <= 1'b0;
      rd_reading <= 1'b0;
      rd_ack_toggle <= 1'b0;
    end else begin
      rd_issued <= rd_issue;
      rd_reading <= rd_issued;
      if (rd_reading) begin
        rd_ack_toggle <= !rd_ack_toggle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rd_reading) begin
      rd_data <= ram_rdata;
    end
  end

endmodule

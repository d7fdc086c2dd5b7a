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
  logic [31:0] square_i;
  logic [31:0] square_q;
  logic        valid3;
  logic [31:0] x3;
  logic [31:0] z3;
  logic [2:0]  bin3;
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
    end else begin
      valid1 <= pair_valid && (pair_x != 32'd0);
      valid2 <= valid1;
      valid3 <= valid2;
    end
    x1 <= pair_x;
    z1 <= pair_z;
    x2 <= x1;
    z2 <= z1;
    square_i <= 32'($signed(x1[15:0]) * $signed(x1[15:0]));
    square_q <= 32'($signed(x1[31:16]) * $signed(x1[31:16]));
    x3 <= x2;
    z3 <= z2;
    bin3 <= bin_level;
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

  assign busy = valid1 || valid2 || valid3;

  // COUNTS AND WRITE
  assign accept = valid3 && !count[bin3][5];

  always_ff @(posedge core_clk) begin
    if (core_rst || clear) begin
      for (int b = 0; b < 8; b++) begin
        count[b] <= '0;
      end
    end else if (accept) begin
      count[bin3] <= count[bin3] + 6'd1;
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
      ram_addr <= {bin3, count[bin3][4:0]};
      ram_wdata <= {z3, x3};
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

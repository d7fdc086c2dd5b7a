// Pipelined signed multiply-accumulate of the estimator, 40 x 32 bits into 76.
module iqc_est_mac (
  input  logic               clk,
  input  logic               rst,
  input  logic               issue,
  input  logic signed [39:0] a,
  input  logic signed [31:0] b,
  input  logic               negate,
  input  logic               clear,                // start a new sum with this product
  input  logic               raw,                  // product to the raw port, accumulator untouched
  input  logic [2:0]         raw_index,
  output logic signed [75:0] acc,
  output logic               raw_valid,
  output logic [2:0]         raw_dest,
  output logic signed [31:0] raw_product
);

  // OPERAND STAGE
  logic signed [39:0] a_q;
  logic signed [31:0] b_q;
  logic               valid_q;
  logic               negate_q;
  logic               clear_q;
  logic               raw_q;
  logic [2:0]         index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_q <= a;
      b_q <= b;
      negate_q <= negate;
      clear_q <= clear;
      raw_q <= raw;
      index_q <= raw_index;
    end
  end

  // PRODUCT STAGE
  // The product is cut into four slices of b, summed in the next stage, so that each stage fits the clock.
  logic signed [48:0] slice_product [4];
  logic signed [48:0] slice_q [4];
  logic               valid_p;
  logic               negate_p;
  logic               clear_p;
  logic               raw_p;
  logic [2:0]         index_p;

  assign slice_product[0] = a_q * $signed({1'b0, b_q[7:0]});
  assign slice_product[1] = a_q * $signed({1'b0, b_q[15:8]});
  assign slice_product[2] = a_q * $signed({1'b0, b_q[23:16]});
  assign slice_product[3] = a_q * $signed(b_q[31:24]);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p <= 1'b0;
    end else begin
      valid_p <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      slice_q <= slice_product;
      negate_p <= negate_q;
      clear_p <= clear_q;
      raw_p <= raw_q;
      index_p <= index_q;
    end
  end

  // ACCUMULATE STAGE
  logic signed [75:0] product;
  logic signed [75:0] base;
  logic signed [75:0] sum;

  assign product = (76'(slice_q[3]) <<< 24) + (76'(slice_q[2]) <<< 16) + (76'(slice_q[1]) <<< 8) + 76'(slice_q[0]);
  assign base = clear_p ? 76'sd0 : acc;
  assign sum = negate_p ? base - product : base + product;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc <= '0;
    end else if (valid_p && !raw_p) begin
      acc <= sum;
    end
  end

  assign raw_valid = valid_p && raw_p;
  assign raw_dest = index_p;
  assign raw_product = product[31:0];

endmodule

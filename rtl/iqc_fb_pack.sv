// Feedback input registers and packing of valid samples two to a FIFO word.
module iqc_fb_pack (
  input  logic        fb_clk,
  input  logic        reset,                     // feedback or core reset, feedback domain

  input  logic [63:0] fb_data,                   // {q1, i1, q0, i0}
  input  logic [1:0]  fb_valid,

  output logic        word_valid,
  output logic [63:0] word                       // {q_b, i_b, q_a, i_a}, a older
);

  logic [63:0] beat_data;
  logic [1:0]  beat_valid;
  logic [31:0] held;
  logic        held_valid;
  logic [31:0] sample0;
  logic [31:0] sample1;

  // INPUT REGISTERS
  always_ff @(posedge fb_clk) begin
    beat_data <= fb_data;
    if (reset) begin
      beat_valid <= 2'b00;
    end else begin
      beat_valid <= fb_valid;
    end
  end

  assign sample0 = beat_data[31:0];
  assign sample1 = beat_data[63:32];

  // PACKING
  always_ff @(posedge fb_clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      case ({held_valid, beat_valid})
        3'b001: begin
          held <= sample0;
          held_valid <= 1'b1;
        end
        3'b010: begin
          held <= sample1;
          held_valid <= 1'b1;
        end
        3'b011: begin
          word <= {sample1, sample0};
          word_valid <= 1'b1;
        end
        3'b101: begin
          word <= {sample0, held};
          word_valid <= 1'b1;
          held_valid <= 1'b0;
        end
        3'b110: begin
          word <= {sample1, held};
          word_valid <= 1'b1;
          held_valid <= 1'b0;
        end
        3'b111: begin
          word <= {sample0, held};
          word_valid <= 1'b1;
          held <= sample1;
        end
        default: begin
        end
      endcase
    end
  end

endmodule

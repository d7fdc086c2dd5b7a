// Scan shift test of the netlist against the stitching record.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 128;           // cycles shifted beyond the longest chain
  localparam realtime HALF_PERIOD = 5ns; // scan_clk, 100 MHz

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int invert [CHAINS];

  // DESIGN
  // In shift the tester drives one clock into all three clock pins. Functional inputs are
  // held at 0, and the resets are released.
  iqc dut (
    .core_clk     (scan_clk),
    .axi_clk      (scan_clk),
    .fb_clk       (scan_clk),
    .core_rst_n   (1'b1),
    .axi_rst_n    (1'b1),
    .fb_rst_n     (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dfe0_i       ('0),
    .dfe0_q       ('0),
    .dfe0_valid   (1'b0),
    .dfe1_i       ('0),
    .dfe1_q       ('0),
    .dfe1_valid   (1'b0),
    .dac0_i       (),
    .dac0_q       (),
    .dac0_valid   (),
    .dac1_i       (),
    .dac1_q       (),
    .dac1_valid   (),
    .env0_level   (),
    .env0_valid   (),
    .env1_level   (),
    .env1_valid   (),
    .fb0_data     ('0),
    .fb0_valid    ('0),
    .fb1_data     ('0),
    .fb1_valid    ('0),
    .s_axi_awaddr ('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata  ('0),
    .s_axi_wstrb  ('0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (),
    .s_axi_bresp  (),
    .s_axi_bvalid (),
    .s_axi_bready (1'b0),
    .s_axi_araddr ('0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata  (),
    .s_axi_rresp  (),
    .s_axi_rvalid (),
    .s_axi_rready (1'b0),
    .irq          ()
  );

  always #(HALF_PERIOD) scan_clk = ~scan_clk;

  // Output bit of cycle m against input bit of cycle m - delay, over the whole window.
  function automatic int mismatches(int chain, int delay, int inverted, int cycles,
                                    ref logic [CHAINS-1:0] sent[], ref logic [CHAINS-1:0] seen[]);
    int count = 0;
    for (int m = delay; m < cycles; m++) begin
      if (seen[m][chain] !== (sent[m - delay][chain] ^ inverted[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    automatic int longest = 0;
    automatic int shortest = 0;
    automatic int failed = 0;
    int cycles;
    logic [CHAINS-1:0] sent[];
    logic [CHAINS-1:0] seen[];

    // EXPECTED CHAINS
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", c), invert[c])) begin
        $fatal(1, "no length or inversion given for chain %0d", c);
      end
      longest = (length[c] > longest) ? length[c] : longest;
      shortest = (c == 0 || length[c] < shortest) ? length[c] : shortest;
    end
    cycles = longest + MARGIN;
    sent = new[cycles];
    seen = new[cycles];

    // SHIFT
    // Inputs change and outputs are sampled on the falling edge, away from the capturing edge.
    for (int t = 0; t < cycles; t++) begin
      @(negedge scan_clk);
      seen[t] = scan_out;
      scan_in = CHAINS'($urandom);
      sent[t] = scan_in;
    end

    // COMPARE
    for (int c = 0; c < CHAINS; c++) begin
      automatic int errors = mismatches(c, length[c], invert[c], cycles, sent, seen);
      if (errors == 0) begin
        $display("chain %2d  length %4d  inverting %0d  as recorded", c, length[c], invert[c]);
      end else begin
        automatic string found = "no length or inversion fits";
        automatic bit matched = 1'b0;
        failed++;
        for (int delay = 1; delay <= cycles - MARGIN / 2 && !matched; delay++) begin
          for (int inverted = 0; inverted < 2 && !matched; inverted++) begin
            if (mismatches(c, delay, inverted, cycles, sent, seen) == 0) begin
              found = $sformatf("shifts as length %0d, inverting %0d", delay, inverted);
              matched = 1'b1;
            end
          end
        end
        $error("chain %2d  length %4d  inverting %0d  recorded, %0d of %0d bits differ, %s",
               c, length[c], invert[c], errors, cycles - length[c], found);
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flops shift as recorded", CHAINS,
               shortest, longest);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains differ from the record", failed, CHAINS);
    end
    $finish;
  end

endmodule

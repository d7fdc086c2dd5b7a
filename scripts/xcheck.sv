// Four-state run of the RTL in which no control output may be unknown once reset has acted.
`timescale 1ns / 1fs

module xcheck_tb #(
  parameter int POLY_ORDER = 2
);

  localparam realtime CORE_PERIOD = 0.888889ns;
  localparam realtime FB_PERIOD = 1.666667ns;
  localparam int CORE_RESET_CYCLES = 16;  // minimum pulses, in cycles of each pin's own clock
  localparam int AXI_RESET_CYCLES = 4;
  localparam int FB_RESET_CYCLES = 4;
  localparam int AXI_TIMEOUT = 64;        // axi_clk cycles for a whole access

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic fb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic fb_rst_n = 1'b0;

  logic [15:0] dfe_i [2];
  logic [15:0] dfe_q [2];
  logic        dfe_valid [2];
  logic [63:0] fb_data [2];
  logic [1:0]  fb_valid [2];

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire         irq;
  wire         dac0_valid;
  wire         dac1_valid;
  wire         env0_valid;
  wire         env1_valid;

  // DESIGN
  iqc #(
    .POLY_ORDER (POLY_ORDER)
  ) dut (
    .core_clk     (core_clk),
    .axi_clk      (axi_clk),
    .fb_clk       (fb_clk),
    .core_rst_n   (core_rst_n),
    .axi_rst_n    (axi_rst_n),
    .fb_rst_n     (fb_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (),
    .dfe0_i       (dfe_i[0]),
    .dfe0_q       (dfe_q[0]),
    .dfe0_valid   (dfe_valid[0]),
    .dfe1_i       (dfe_i[1]),
    .dfe1_q       (dfe_q[1]),
    .dfe1_valid   (dfe_valid[1]),
    .dac0_i       (),
    .dac0_q       (),
    .dac0_valid   (dac0_valid),
    .dac1_i       (),
    .dac1_q       (),
    .dac1_valid   (dac1_valid),
    .env0_level   (),
    .env0_valid   (env0_valid),
    .env1_level   (),
    .env1_valid   (env1_valid),
    .fb0_data     (fb_data[0]),
    .fb0_valid    (fb_valid[0]),
    .fb1_data     (fb_data[1]),
    .fb1_valid    (fb_valid[1]),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .irq          (irq)
  );

  // CLOCKS
  // axi_clk toggles in the same step as every core_clk rising edge, so that the two stay
  // aligned. fb_clk starts at an unrelated phase.
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  initial begin
    #0.31ns;
    forever begin
      #(FB_PERIOD / 2);
      fb_clk = !fb_clk;
    end
  end

  // SAMPLES AND FEEDBACK
  always @(negedge core_clk) begin
    for (int c = 0; c < 2; c++) begin
      dfe_i[c] <= 16'($urandom);
      dfe_q[c] <= 16'($urandom);
      dfe_valid[c] <= ($urandom_range(7) != 0);
    end
  end

  always @(negedge fb_clk) begin
    for (int c = 0; c < 2; c++) begin
      fb_data[c] <= {$urandom, $urandom};
      fb_valid[c] <= 2'($urandom);
    end
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 14;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "dac0_valid", "dac1_valid", "env0_valid", "env1_valid", "irq",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp[0]", "s_axi_bresp[1]",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp[0]", "s_axi_rresp[1]"
  };
  wire [CONTROLS-1:0] controls = {
    s_axi_rresp[1], s_axi_rresp[0], s_axi_rvalid, s_axi_arready,
    s_axi_bresp[1], s_axi_bresp[0], s_axi_bvalid, s_axi_wready, s_axi_awready,
    irq, env1_valid, env0_valid, dac1_valid, dac0_valid
  };

  bit      armed = 1'b0;
  realtime armed_at;
  int      samples = 0;
  int      unknown [CONTROLS];
  realtime first_unknown [CONTROLS];

  // Every core_clk falling edge lies in the middle of a core phase and of an axi phase.
  always @(negedge core_clk) begin
    if (armed) begin
      samples++;
      for (int k = 0; k < CONTROLS; k++) begin
        if ($isunknown(controls[k])) begin
          if (unknown[k] == 0) begin
            first_unknown[k] = $realtime;
          end
          unknown[k]++;
        end
      end
    end
  end

  // AXI MASTER
  // Inputs change at a core_clk falling edge in the high phase of axi_clk, half an axi cycle
  // away from the edges that sample them.
  task automatic axi_step();
    do @(negedge core_clk); while (axi_clk !== 1'b1);
  endtask

  int axi_accesses = 0;
  int axi_timeouts = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    automatic bit address_done = 1'b0;
    automatic bit data_done = 1'b0;
    automatic int cycles = 0;
    axi_step();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    forever begin
      @(posedge axi_clk);
      address_done |= s_axi_awready === 1'b1;
      data_done |= s_axi_wready === 1'b1;
      if (s_axi_bvalid === 1'b1 || ++cycles > AXI_TIMEOUT) begin
        break;
      end
      #1fs;
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
    end
    axi_timeouts += (cycles > AXI_TIMEOUT);
    axi_accesses++;
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    automatic bit address_done = 1'b0;
    automatic int cycles = 0;
    axi_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    forever begin
      @(posedge axi_clk);
      address_done |= s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1 || ++cycles > AXI_TIMEOUT) begin
        break;
      end
      #1fs;
      s_axi_arvalid = !address_done;
    end
    axi_timeouts += (cycles > AXI_TIMEOUT);
    axi_accesses++;
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_traffic();
    axi_read(12'h000);
    axi_write(12'h008, 32'h0003_3f3f);
    axi_read(12'h00c);
    for (int c = 1; c <= 2; c++) begin
      axi_write(12'(c * 'h100 + 'h040), 32'h0000_1000);
      axi_write(12'(c * 'h100 + 'h004), 32'h0000_0001);
      axi_write(12'(c * 'h100 + 'h028), 32'h0000_0010);
      for (int offset = 0; offset < 'h100; offset += 4) begin
        axi_read(12'(c * 'h100 + offset));
      end
    end
    axi_read(12'hffc);
    axi_write(12'h004, 32'hffff_ffff);
  endtask

  // RESETS
  // Each pin is held low for exactly its minimum pulse, whatever the phase of its clock.
  task automatic pulse(input int which);
    case (which)
      0: begin
        core_rst_n = 1'b0;
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
      1: begin
        axi_rst_n = 1'b0;
        #(AXI_RESET_CYCLES * 2 * CORE_PERIOD);
        axi_rst_n = 1'b1;
      end
      default: begin
        fb_rst_n = 1'b0;
        #(FB_RESET_CYCLES * FB_PERIOD);
        fb_rst_n = 1'b1;
      end
    endcase
  endtask

  // SEQUENCE
  initial begin
    automatic int failed = 0;

    // All three pins start asserted, each for its minimum pulse. The check starts once the
    // last of them is released, when every domain has been in reset.
    fork
      pulse(0);
      pulse(1);
      pulse(2);
    join
    armed = 1'b1;
    armed_at = $realtime;

    repeat (40) @(posedge core_clk);
    axi_traffic();

    // A reset of each domain alone, in mid-traffic, with an access under the core reset and
    // one right after each release.
    fork
      pulse(0);
      begin
        repeat (4) @(posedge axi_clk);
        axi_read(12'h104);
        axi_write(12'h140, 32'h0000_0100);
      end
    join
    axi_read(12'h108);
    pulse(1);
    axi_read(12'h00c);
    pulse(2);
    axi_read(12'h108);
    axi_traffic();
    repeat (200) @(posedge core_clk);

    // REPORT
    for (int k = 0; k < CONTROLS; k++) begin
      if (unknown[k] > 0) begin
        $error("%s unknown at %0d of %0d samples, first at %.3f ns", CONTROL_NAMES[k], unknown[k],
               samples, first_unknown[k] / 1ns);
        failed++;
      end
    end
    if (axi_timeouts > 0) begin
      $error("%0d of %0d AXI accesses had no response within %0d axi_clk cycles", axi_timeouts,
             axi_accesses, AXI_TIMEOUT);
      failed++;
    end
    if (samples == 0) begin
      $error("no sample was taken after reset");
      failed++;
    end
    if (failed == 0) begin
      $display("XCHECK PASS: %0d control outputs known at %0d core_clk falling edges from %.1f to %.1f ns, %0d AXI accesses",
               CONTROLS, samples, armed_at / 1ns, $realtime / 1ns, axi_accesses);
    end else begin
      $display("XCHECK FAIL: %0d findings", failed);
    end
    $finish;
  end

endmodule

// Reset synchronizers of the three clock domains and the core reset lead.
module iqc_clkrst (
  input  logic core_clk,
  input  logic axi_clk,
  input  logic fb_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic fb_rst_n,

  // CORE_CLK DOMAIN
  output logic core_rst,        // one cycle ahead of the core logic, which registers its own copy
  output logic core_hold,       // core reset from its first synchronized sample to its end
  output logic core_axi_rst,    // AXI reset seen by the core
  output logic core_fb_rst,     // feedback reset seen by the core

  // AXI_CLK DOMAIN
  output logic axi_rst,
  output logic axi_core_rst,    // core logic reset delayed by three axi_clk flops, set in axi_rst
  output logic axi_core_pend,   // core reset pending or active

  // FB_CLK DOMAIN
  output logic fb_rst,
  output logic fb_core_rst      // core reset seen by the feedback side
);

  localparam int LEAD_CYCLES = 10;
  localparam int TAKEN_CYCLES = 16;              // the minimum core_rst_n pulse
  localparam int AXI_TAKEN_CYCLES = 8;           // the minimum axi_rst_n pulse, in core_clk cycles
  localparam int FB_TAKEN_CYCLES = 4;            // the minimum fb_rst_n pulse

  // Each pin is sampled by one synchronizer, and every other domain follows that
  // synchronizer's decision, so that a pulse of any length is taken by every domain that it
  // concerns or by none. core_rst_n and axi_rst_n are sampled on core_clk, whose edges
  // include every axi_clk edge, and the axi side takes both from core_clk registers as
  // synchronous paths. fb_rst_n is sampled on fb_clk, and the core takes it from an fb_clk
  // register through a reset synchronizer.

  logic                    core_request;
  logic                    core_taken;
  logic [TAKEN_CYCLES-1:0] lead;
  logic                    core_logic_rst;
  logic                    core_busy;
  logic [2:0]              axi_core_busy_stage;
  logic [2:0]              axi_core_stage;
  logic                    core_axi_pin;
  logic                    core_axi_taken;
  logic                    core_axi_busy;
  logic [AXI_TAKEN_CYCLES-2:0] core_axi_age;
  logic                    fb_pin;
  logic                    fb_taken;
  logic                    fb_busy;
  logic [FB_TAKEN_CYCLES-2:0] fb_age;

  // CORE RESET WITH LEAD
  iqc_reset_sync u_core_sync (
    .clk       (core_clk),
    .reset_in  (core_rst_n),
    .reset_out (core_request)
  );

  // The core enters reset only once the pin has been seen low for the whole lead, so the
  // axi side has raised axi_core_pend before any core register is lost. A shift register
  // rather than a counter, so that a four-state start resolves while the pin is held low.
  // A pulse that the synchronizer samples at all is held for the minimum pulse, so that a
  // short one still clears the core logic and both sides of each feedback FIFO together.
  assign core_taken = core_request || (lead[0] && !lead[TAKEN_CYCLES-1]);

  always_ff @(posedge core_clk) begin
    lead <= {lead[TAKEN_CYCLES-2:0], 1'b1} & {TAKEN_CYCLES{core_taken}};
  end

  // Each chain takes core_rst through a register of its own, placed near its loads, which
  // makes the last cycle of the lead. lead[LEAD_CYCLES-1] mirrors those local copies, so the
  // axi side and core_busy follow the reset that the core logic actually sees.
  assign core_rst = lead[LEAD_CYCLES-2];
  assign core_logic_rst = lead[LEAD_CYCLES-1];

  // Reset in progress, from the first synchronized sample to the end of the local resets
  always_ff @(posedge core_clk) begin
    core_busy <= core_taken | core_logic_rst;
  end

  assign core_hold = core_busy;

  // CORE RESET IN THE AXI DOMAIN
  // core_busy rises one core_clk edge after the synchronizer's third flop, so its first axi_clk
  // register rises at the third axi_clk edge after the pin falls, as a synchronizer of the pin
  // in the axi domain would. The third register holds the level until three axi_clk edges
  // after the core has left reset.
  always_ff @(posedge axi_clk) begin
    axi_core_busy_stage <= {axi_core_busy_stage[1:0], core_busy};
  end

  assign axi_core_pend = |axi_core_busy_stage;

  // The axi side takes the core as in reset while its own reset is asserted, because these
  // flops start unknown and the core may still be in reset when the AXI reset ends.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      axi_core_stage <= '1;
    end
    else begin
      axi_core_stage <= {axi_core_stage[1:0], core_logic_rst};
    end
  end

  assign axi_core_rst = axi_core_stage[2];

  // AXI RESET
  iqc_reset_sync u_core_axi (
    .clk       (core_clk),
    .reset_in  (axi_rst_n),
    .reset_out (core_axi_pin)
  );

  // A pulse that the synchronizer samples at all is held for the minimum pulse.
  assign core_axi_taken = core_axi_pin || (core_axi_busy && !core_axi_age[AXI_TAKEN_CYCLES-2]);

  always_ff @(posedge core_clk) begin
    core_axi_busy <= core_axi_taken;
    core_axi_age <= {core_axi_age[AXI_TAKEN_CYCLES-3:0], core_axi_busy} & {(AXI_TAKEN_CYCLES-1){core_axi_taken}};
  end

  // core_axi_busy rises one core_clk edge after the synchronizer's third flop, so axi_rst
  // rises at the third axi_clk edge after the pin falls and falls at the third after it rises,
  // as a synchronizer of the pin in the axi domain would.
  always_ff @(posedge axi_clk) begin
    axi_rst <= core_axi_busy;
  end

  // Stretch the core's view over the whole axi_rst, so that every axi_clk request toggle has
  // returned to zero before the core stops ignoring it.
  always_ff @(posedge core_clk) begin
    core_axi_rst <= core_axi_taken | axi_rst;
  end

  // FEEDBACK RESET
  iqc_reset_sync u_fb_sync (
    .clk       (fb_clk),
    .reset_in  (fb_rst_n),
    .reset_out (fb_pin)
  );

  // A pulse that the synchronizer samples at all is held for the minimum pulse.
  assign fb_taken = fb_pin || (fb_busy && !fb_age[FB_TAKEN_CYCLES-2]);

  always_ff @(posedge fb_clk) begin
    fb_busy <= fb_taken;
    fb_age <= {fb_age[FB_TAKEN_CYCLES-3:0], fb_busy} & {(FB_TAKEN_CYCLES-1){fb_taken}};
  end

  assign fb_rst = fb_taken;

  // The core takes the feedback reset that the feedback side took, from a register.
  iqc_reset_sync #(
    .ACTIVE_LOW (1'b0)
  ) u_core_fb (
    .clk       (core_clk),
    .reset_in  (fb_busy),
    .reset_out (core_fb_rst)
  );

  // The feedback side follows the core's decision rather than the pin, so that it is
  // cleared exactly when the core is, and only after the FIFO readers have stopped.
  iqc_reset_sync #(
    .ACTIVE_LOW (1'b0)
  ) u_fb_core (
    .clk       (fb_clk),
    .reset_in  (core_busy),
    .reset_out (fb_core_rst)
  );

endmodule

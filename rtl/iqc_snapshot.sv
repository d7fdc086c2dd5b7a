// Snapshot ring of the last 512 reference samples, with the AXI and capture reads in free RAM cycles.
module iqc_snapshot (
  input  logic        core_clk,
  input  logic        core_rst,

  // REFERENCE SAMPLE AT EDGE 0
  input  logic [31:0] ref_sample,                // {q, i}, zero when invalid
  input  logic [31:0] ref_index,

  // FREEZE
  input  logic        freeze,
  output logic        ring_ready,
  output logic [31:0] head,                      // index after the newest written sample
  output logic [8:0]  snap_head,

  // AXI READ
  input  logic        snap_rd,                   // one-cycle request
  input  logic [8:0]  snap_index,
  output logic [31:0] snap_data,
  output logic        snap_ack_toggle,

  // CAPTURE READ
  input  logic        capture_rd_req,
  input  logic [7:0]  capture_rd_addr,
  output logic        capture_rd_grant,          // read issued this cycle, data three cycles later
  output logic        capture_rd_valid,
  output logic [63:0] capture_rd_data
);

  logic [31:0] stage_sample;
  logic [8:0]  stage_index;
  logic        reset_last;                       // first cycle after the reset
  logic [31:0] even_sample;
  logic        write_due;
  logic        snap_pending;
  logic [8:0]  snap_slot;
  logic        snap_issue;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  logic        snap_issued;
  logic        snap_reading;
  logic        snap_lane;
  logic        capture_issued;
  logic        capture_reading;
  logic [8:0]  words_written;

  // SAMPLE STAGE
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_sample <= '0;
      even_sample <= '0;
    end else begin
      stage_sample <= ref_sample;
      if (!stage_index[0]) begin
        even_sample <= stage_sample;
      end
    end
    stage_index <= ref_index[8:0];
    reset_last <= core_rst;
  end

  // A word is written when its odd sample is in the stage, so every other cycle.
  assign write_due = stage_index[0] && !freeze && !core_rst;

  // AXI REQUEST
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      snap_pending <= 1'b0;
    end else if (snap_rd) begin
      snap_pending <= 1'b1;
      snap_slot <= snap_index;
    end else if (snap_issue) begin
      snap_pending <= 1'b0;
    end
  end

  // ARBITER
  assign snap_issue = snap_pending && !write_due;
  assign capture_rd_grant = capture_rd_req && !write_due && !snap_pending && !core_rst;

  always_ff @(posedge core_clk) begin
    ram_enable <= write_due || snap_issue || capture_rd_grant;
    ram_write <= write_due;
    if (write_due) begin
      ram_addr <= stage_index[8:1];
      ram_wdata <= {stage_sample, even_sample};
    end else if (snap_issue) begin
      ram_addr <= snap_slot[8:1];
    end else begin
      ram_addr <= capture_rd_addr;
    end
  end

  iqc_sram_256x64 u_snap_ram (
    .clk    (core_clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  // HEAD AND REFILL
  // ref_index is stage_index + 1 in every cycle but the first after the reset, where both
  // still hold all ones, so the head needs no incrementer of its own.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head <= '0;
      words_written <= '0;
    end else begin
      if (write_due) begin
        head <= reset_last ? 32'd0 : ref_index;
      end
      if (freeze) begin
        words_written <= '0;
      end else if (write_due && !words_written[8]) begin
        words_written <= words_written + 9'd1;
      end
    end
  end

  assign ring_ready = words_written[8] && !freeze;
  assign snap_head = head[8:0];

  // READ DATA
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      snap_issued <= 1'b0;
      snap_reading <= 1'b0;
      capture_issued <= 1'b0;
      capture_reading <= 1'b0;
      capture_rd_valid <= 1'b0;
      snap_ack_toggle <= 1'b0;
    end else begin
      snap_issued <= snap_issue;
      snap_reading <= snap_issued;
      capture_issued <= capture_rd_grant;
      capture_reading <= capture_issued;
      capture_rd_valid <= capture_reading;
      if (snap_reading) begin
        snap_ack_toggle <= !snap_ack_toggle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (snap_issue) begin
      snap_lane <= snap_slot[0];
    end
    if (snap_reading) begin
      snap_data <= snap_lane ? ram_rdata[63:32] : ram_rdata[31:0];
    end
    if (capture_reading) begin
      capture_rd_data <= ram_rdata;
    end
  end

endmodule

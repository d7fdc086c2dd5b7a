// Bound into every chain: no request of the axi side reaches it once the core reset is pending.
module iqc_request_check (
  input logic       core_clk,
  input logic [8:0] request
);

  logic pending_before;

  // The axi side changes a toggle at an axi edge from the pending level it saw before that
  // edge, and the chain takes the request one core edge later. A request is therefore judged
  // against the level sampled one core edge before the edge that takes it.
  always @(posedge core_clk) begin
    if (pending_before === 1'b1 && request !== '0) begin
      iqc_tb.fail($sformatf("%m: request 0x%03h taken while the core reset was pending", request));
    end
    pending_before <= iqc.axi_core_pend;
  end

endmodule

bind iqc_chain iqc_request_check u_request_check (
  .core_clk (core_clk),
  .request  (request)
);

// ============================================================================
// sgx_rst_sync.sv : reset synchronizer, synchronous release and assertion
// ============================================================================

module sgx_rst_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic meta_n;

  // No ASAP7 scan flop has an asynchronous reset, so the reset is sampled
  // as data and acts synchronously two edges later.
  always_ff @(posedge clk) begin
    meta_n     <= rst_async_n;
    rst_sync_n <= meta_n;
  end

endmodule

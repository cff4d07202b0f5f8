// ============================================================================
// sgx_sync.sv : two-flop level synchronizer
// ============================================================================

module sgx_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // no reset: a level input settles two edges after it is driven
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule

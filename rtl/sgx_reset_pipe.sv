// ============================================================================
// sgx_reset_pipe.sv : core reset synchronizer and distribution registers
// ============================================================================

module sgx_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] tile_rst_n,
  output logic       port_rst_n,
  output logic       core_rst_n
);

  // Each tile registers its rst_n once more, so the top's own logic takes
  // its reset one register later than the tile pins. Every core register
  // then leaves reset on the same edge. The port handshakes take the stage
  // before, one edge ahead of the logic behind them.
  logic sync_rst_n;
  logic centre_rst_n;

  sgx_rst_sync u_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (sync_rst_n)
  );

  // spine centre
  always_ff @(posedge clk) begin
    centre_rst_n <= sync_rst_n;
  end

  // beside each tile, and the top's matching stage
  always_ff @(posedge clk) begin
    tile_rst_n <= {8{centre_rst_n}};
    port_rst_n <= centre_rst_n;
  end

  // top core logic
  always_ff @(posedge clk) begin
    core_rst_n <= port_rst_n;
  end

endmodule

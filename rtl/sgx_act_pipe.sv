// ============================================================================
// sgx_act_pipe.sv : two activation bus stages without reset
// ============================================================================

module sgx_act_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         act_in_valid,
  input  logic [255:0] act_in_data,
  output logic         act_out_valid,
  output logic [255:0] act_out_data
);

  // The stages carry no reset, so a core reset drops no beat of the bus.
  logic         west_valid;
  logic [255:0] west_data;
  logic         west_clk;
  logic         east_clk;

  // valid every cycle
  always_ff @(posedge clk) begin
    west_valid    <= act_in_valid;
    act_out_valid <= west_valid;
  end

  // west stage
  sgx_icg u_west_icg (
    .clk         (clk),
    .enable      (act_in_valid),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= act_in_data;
  end

  // east stage
  sgx_icg u_east_icg (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    act_out_data <= west_data;
  end

endmodule

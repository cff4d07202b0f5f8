// ============================================================================
// sgx_top_scan_tb.sv : scan shift bench of the top netlist
// ============================================================================

module sgx_top_scan_tb;

  logic        clk;
  logic [71:0] scan_in;
  wire  [71:0] scan_out;

  scan_shift u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: both clocks in phase, scan_en high, other inputs low
  sgx_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .stream_valid  (16'd0),
    .stream_value  (128'd0),
    .stream_coord  (256'd0),
    .stream_ready  (),
    .gather_valid  (),
    .gather_psum   (),
    .gather_coord  (),
    .gather_ready  (1'b0),
    .pe_dst_valid  (),
    .pe_dst_value  (),
    .pe_dst_coord  (),
    .pe_dst_ready  (128'd0),
    .pe_ret_valid  (128'd0),
    .pe_ret_psum   (2048'd0),
    .pe_ret_coord  (2048'd0),
    .pe_ret_ready  (),
    .act_in_valid  (1'b0),
    .act_in_data   (256'd0),
    .act_out_valid (),
    .act_out_data  (),
    .reg_clk       (clk),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (9'd0),
    .reg_wdata     (16'd0),
    .reg_ack       (),
    .reg_rdata     ()
  );

endmodule

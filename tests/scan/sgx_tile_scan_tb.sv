// ============================================================================
// sgx_tile_scan_tb.sv : scan shift bench of the tile netlist
// ============================================================================

module sgx_tile_scan_tb;

  logic       clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  scan_shift u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: scan_en high, every other input held low
  sgx_tile dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bcast_valid  (16'd0),
    .bcast_value  (128'd0),
    .bcast_coord  (256'd0),
    .bcast_retire (),
    .tbl_we       (1'b0),
    .tbl_addr     (5'd0),
    .tbl_wdata    (16'd0),
    .tbl_rdata    (),
    .res_valid    (),
    .res_psum     (),
    .res_coord    (),
    .res_ready    (1'b0),
    .pe_dst_valid (),
    .pe_dst_value (),
    .pe_dst_coord (),
    .pe_dst_ready (16'd0),
    .pe_ret_valid (16'd0),
    .pe_ret_psum  (256'd0),
    .pe_ret_coord (256'd0),
    .pe_ret_ready ()
  );

endmodule

// ============================================================================
// sgx_tile.sv : distribution and return tile of sixteen PEs
// ============================================================================

module sgx_tile #(
  parameter int MERGE_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic [15:0]  bcast_valid,
  input  logic [127:0] bcast_value,
  input  logic [255:0] bcast_coord,
  output logic         bcast_retire,
  input  logic         tbl_we,
  input  logic [4:0]   tbl_addr,
  input  logic [15:0]  tbl_wdata,
  output logic [15:0]  tbl_rdata,
  output logic         res_valid,
  output logic [15:0]  res_psum,
  output logic [15:0]  res_coord,
  input  logic         res_ready,
  output logic [15:0]  pe_dst_valid,
  output logic [127:0] pe_dst_value,
  output logic [255:0] pe_dst_coord,
  input  logic [15:0]  pe_dst_ready,
  input  logic [15:0]  pe_ret_valid,
  input  logic [255:0] pe_ret_psum,
  input  logic [255:0] pe_ret_coord,
  output logic [15:0]  pe_ret_ready
);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  logic tile_rst_n;

  // South edge stage for the core logic. The port handshakes take rst_n
  // straight from the pin, so they are reset one edge earlier.
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // Scan chains are stitched in layout, so scan_in has no reader here.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Beat buffer
  // ==========================================================================

  logic         compare_ready;
  logic         head_valid;
  logic [15:0]  head_lane_valid;
  logic [127:0] head_value;
  logic [255:0] head_coord;

  sgx_beat_fifo u_beat_fifo (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .port_rst_n      (rst_n),
    .scan_en         (scan_en),
    .bcast_valid     (bcast_valid),
    .bcast_value     (bcast_value),
    .bcast_coord     (bcast_coord),
    .bcast_retire    (bcast_retire),
    .compare_ready   (compare_ready),
    .head_valid      (head_valid),
    .head_lane_valid (head_lane_valid),
    .head_value      (head_value),
    .head_coord      (head_coord)
  );

  // ==========================================================================
  // Table and status registers
  // ==========================================================================

  logic [271:0] boundary;
  logic         serialized_beat;
  logic         pass_end_beat;

  sgx_tile_regs u_tile_regs (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .tbl_we          (tbl_we),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_rdata       (tbl_rdata),
    .serialized_beat (serialized_beat),
    .pass_end_beat   (pass_end_beat),
    .boundary        (boundary)
  );

  // ==========================================================================
  // Route setup
  // ==========================================================================

  logic         route_ready;
  logic [15:0]  load_hit;
  logic         route_valid;
  logic [63:0]  route_dest;
  logic [255:0] route_port;
  logic [127:0] route_value;
  logic [255:0] route_coord;
  logic [119:0] route_same;
  logic         route_order;
  logic         route_pass_end;

  sgx_route u_route (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_lane_valid (head_lane_valid),
    .head_value      (head_value),
    .head_coord      (head_coord),
    .boundary        (boundary),
    .compare_ready   (compare_ready),
    .route_ready     (route_ready),
    .load_hit        (load_hit),
    .route_valid     (route_valid),
    .route_dest      (route_dest),
    .route_port      (route_port),
    .route_value     (route_value),
    .route_coord     (route_coord),
    .route_same      (route_same),
    .route_order     (route_order),
    .route_pass_end  (route_pass_end)
  );

  // ==========================================================================
  // Grant
  // ==========================================================================

  logic [15:0]  credit_return;
  logic [15:0]  net_valid;
  logic [15:0]  net_port;
  logic [127:0] net_value;
  logic [255:0] net_coord;
  logic [63:0]  net_dest;
  logic [47:0]  net_rank;
  logic         net_token;

  sgx_grant u_grant (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .route_valid     (route_valid),
    .route_dest      (route_dest),
    .route_port      (route_port),
    .route_value     (route_value),
    .route_coord     (route_coord),
    .route_same      (route_same),
    .route_order     (route_order),
    .route_pass_end  (route_pass_end),
    .load_hit        (load_hit),
    .route_ready     (route_ready),
    .credit_return   (credit_return),
    .net_valid       (net_valid),
    .net_port        (net_port),
    .net_value       (net_value),
    .net_coord       (net_coord),
    .net_dest        (net_dest),
    .net_rank        (net_rank),
    .net_token       (net_token),
    .serialized_beat (serialized_beat),
    .pass_end_beat   (pass_end_beat)
  );

  // ==========================================================================
  // Network
  // ==========================================================================

  logic [15:0]  port_valid;
  logic [15:0]  port_grant;
  logic [127:0] port_value;
  logic [255:0] port_coord;
  logic         port_token;

  sgx_benes u_benes (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .in_valid  (net_valid),
    .in_port   (net_port),
    .in_value  (net_value),
    .in_coord  (net_coord),
    .in_dest   (net_dest),
    .in_rank   (net_rank),
    .in_token  (net_token),
    .out_valid (port_valid),
    .out_port  (port_grant),
    .out_value (port_value),
    .out_coord (port_coord),
    .out_token (port_token)
  );

  // ==========================================================================
  // Port FIFOs
  // ==========================================================================

  sgx_port_out u_port_out (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .in_valid      (port_valid),
    .in_port       (port_grant),
    .in_value      (port_value),
    .in_coord      (port_coord),
    .in_token      (port_token),
    .credit_return (credit_return),
    .pe_dst_valid  (pe_dst_valid),
    .pe_dst_value  (pe_dst_value),
    .pe_dst_coord  (pe_dst_coord),
    .pe_dst_ready  (pe_dst_ready)
  );

  // ==========================================================================
  // Result merge
  // ==========================================================================

  sgx_merge_tree #(
    .LEAVES      (16),
    .WIDTH       (1),
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_merge_tree (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .port_rst_n (rst_n),
    .scan_en    (scan_en),
    .in_valid   (pe_ret_valid),
    .in_psum    (pe_ret_psum),
    .in_coord   (pe_ret_coord),
    .in_ready   (pe_ret_ready),
    .out_valid  (res_valid),
    .out_psum   (res_psum),
    .out_coord  (res_coord),
    .out_ready  (res_ready)
  );

endmodule

// ============================================================================
// sgx_top.sv : row of eight tiles over the spine
// ============================================================================

module sgx_top #(
  parameter int MERGE_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]   scan_out,
  input  logic [15:0]   stream_valid,
  input  logic [127:0]  stream_value,
  input  logic [255:0]  stream_coord,
  output logic          stream_ready,
  output logic [1:0]    gather_valid,
  output logic [31:0]   gather_psum,
  output logic [31:0]   gather_coord,
  input  logic          gather_ready,
  output logic [127:0]  pe_dst_valid,
  output logic [1023:0] pe_dst_value,
  output logic [2047:0] pe_dst_coord,
  input  logic [127:0]  pe_dst_ready,
  input  logic [127:0]  pe_ret_valid,
  input  logic [2047:0] pe_ret_psum,
  input  logic [2047:0] pe_ret_coord,
  output logic [127:0]  pe_ret_ready,
  input  logic          act_in_valid,
  input  logic [255:0]  act_in_data,
  output logic          act_out_valid,
  output logic [255:0]  act_out_data,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [8:0]    reg_addr,
  input  logic [15:0]   reg_wdata,
  output logic          reg_ack,
  output logic [15:0]   reg_rdata
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic [7:0] tile_rst_n;
  logic       port_rst_n;
  logic       core_rst_n;

  sgx_reset_pipe u_reset_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_rst_n (tile_rst_n),
    .port_rst_n (port_rst_n),
    .core_rst_n (core_rst_n)
  );

  // ==========================================================================
  // Stream input and broadcast
  // ==========================================================================

  logic         beat_full;
  logic [15:0]  beat_valid;
  logic [127:0] beat_value;
  logic [255:0] beat_coord;
  logic         beat_take;
  logic         beat_pending;
  logic         stream_busy;
  logic [7:0]   bcast_retire;
  logic [15:0]  west_valid;
  logic [127:0] west_value;
  logic [255:0] west_coord;
  logic [15:0]  east_valid;
  logic [127:0] east_value;
  logic [255:0] east_coord;

  sgx_stream_in u_stream_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .stream_valid (stream_valid),
    .stream_value (stream_value),
    .stream_coord (stream_coord),
    .stream_ready (stream_ready),
    .beat_full    (beat_full),
    .beat_valid   (beat_valid),
    .beat_value   (beat_value),
    .beat_coord   (beat_coord),
    .beat_take    (beat_take),
    .beat_pending (beat_pending)
  );

  sgx_bcast u_bcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_full    (beat_full),
    .beat_valid   (beat_valid),
    .beat_value   (beat_value),
    .beat_coord   (beat_coord),
    .beat_take    (beat_take),
    .beat_pending (beat_pending),
    .bcast_retire (bcast_retire),
    .west_valid   (west_valid),
    .west_value   (west_value),
    .west_coord   (west_coord),
    .east_valid   (east_valid),
    .east_value   (east_value),
    .east_coord   (east_coord),
    .stream_busy  (stream_busy)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic [7:0]   tbl_we;
  logic [4:0]   tbl_addr;
  logic [15:0]  tbl_wdata;
  logic [127:0] tbl_rdata;

  sgx_regport u_regport (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rdata   (tbl_rdata),
    .stream_busy (stream_busy)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [7:0]   res_valid;
  logic [127:0] res_psum;
  logic [127:0] res_coord;
  logic [7:0]   res_ready;

  for (genvar k = 0; k < 8; k++) begin : g_tile
    logic [15:0]  tile_bcast_valid;
    logic [127:0] tile_bcast_value;
    logic [255:0] tile_bcast_coord;

    // tiles 0 to 3 west, 4 to 7 east
    if (k < 4) begin : g_west
      assign tile_bcast_valid = west_valid;
      assign tile_bcast_value = west_value;
      assign tile_bcast_coord = west_coord;
    end else begin : g_east
      assign tile_bcast_valid = east_valid;
      assign tile_bcast_value = east_value;
      assign tile_bcast_coord = east_coord;
    end

    sgx_tile u_tile (
      .clk          (clk),
      .rst_n        (tile_rst_n[k]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[8*k +: 8]),
      .scan_out     (scan_out[8*k +: 8]),
      .bcast_valid  (tile_bcast_valid),
      .bcast_value  (tile_bcast_value),
      .bcast_coord  (tile_bcast_coord),
      .bcast_retire (bcast_retire[k]),
      .tbl_we       (tbl_we[k]),
      .tbl_addr     (tbl_addr),
      .tbl_wdata    (tbl_wdata),
      .tbl_rdata    (tbl_rdata[16*k +: 16]),
      .res_valid    (res_valid[k]),
      .res_psum     (res_psum[16*k +: 16]),
      .res_coord    (res_coord[16*k +: 16]),
      .res_ready    (res_ready[k]),
      .pe_dst_valid (pe_dst_valid[16*k +: 16]),
      .pe_dst_value (pe_dst_value[128*k +: 128]),
      .pe_dst_coord (pe_dst_coord[256*k +: 256]),
      .pe_dst_ready (pe_dst_ready[16*k +: 16]),
      .pe_ret_valid (pe_ret_valid[16*k +: 16]),
      .pe_ret_psum  (pe_ret_psum[256*k +: 256]),
      .pe_ret_coord (pe_ret_coord[256*k +: 256]),
      .pe_ret_ready (pe_ret_ready[16*k +: 16])
    );
  end

  // The top's own chains are stitched in layout, so scan_in[71:64] has no
  // reader here.
  assign scan_out[71:64] = '0;

  // ==========================================================================
  // Gather merge
  // ==========================================================================

  // Tile k is leaf k. A tile gives one result per transfer, so the leaf
  // nodes store single results and the nodes above them pairs.
  sgx_merge_tree #(
    .LEAVES      (8),
    .WIDTH       (2),
    .MERGE_DEPTH (MERGE_DEPTH),
    .LEAF_WIDTH  (1)
  ) u_merge_tree (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .in_valid   (res_valid),
    .in_psum    (res_psum),
    .in_coord   (res_coord),
    .in_ready   (res_ready),
    .out_valid  (gather_valid),
    .out_psum   (gather_psum),
    .out_coord  (gather_coord),
    .out_ready  (gather_ready)
  );

  // ==========================================================================
  // Activation bus
  // ==========================================================================

  sgx_act_pipe u_act_pipe (
    .clk           (clk),
    .scan_en       (scan_en),
    .act_in_valid  (act_in_valid),
    .act_in_data   (act_in_data),
    .act_out_valid (act_out_valid),
    .act_out_data  (act_out_data)
  );

endmodule

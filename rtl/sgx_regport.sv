// ============================================================================
// sgx_regport.sv : register port across reg_clk and clk
// ============================================================================

module sgx_regport (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [8:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,
  output logic [7:0]   tbl_we,
  output logic [4:0]   tbl_addr,
  output logic [15:0]  tbl_wdata,
  input  logic [127:0] tbl_rdata,
  input  logic         stream_busy
);

  // crossing levels and held data
  logic        request;
  logic        done;
  logic        hold_write;
  logic [8:0]  hold_addr;
  logic [15:0] hold_wdata;
  logic [15:0] done_rdata;

  // reg_clk side
  sgx_regport_front u_front (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .request    (request),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .done       (done),
    .done_rdata (done_rdata)
  );

  // clk side
  sgx_regport_core u_core (
    .clk         (clk),
    .reg_rst_n   (reg_rst_n),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .request     (request),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .done        (done),
    .done_rdata  (done_rdata),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rdata   (tbl_rdata),
    .stream_busy (stream_busy)
  );

endmodule

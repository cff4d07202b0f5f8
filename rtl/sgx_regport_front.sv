// ============================================================================
// sgx_regport_front.sv : register port handshake on reg_clk
// ============================================================================

module sgx_regport_front (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [8:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        request,
  output logic        hold_write,
  output logic [8:0]  hold_addr,
  output logic [15:0] hold_wdata,
  input  logic        done,
  input  logic [15:0] done_rdata
);

  // ==========================================================================
  // Reset and crossing
  // ==========================================================================

  logic front_rst_n;
  logic done_sync;

  sgx_rst_sync u_rst_sync (
    .clk         (reg_clk),
    .rst_async_n (reg_rst_n),
    .rst_sync_n  (front_rst_n)
  );

  sgx_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk (reg_clk),
    .d   (done),
    .q   (done_sync)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // request and reg_ack step through idle (0,0), wait (1,0), acknowledged
  // (1,1) and release (0,1); reg_ack falls only once the core side's done
  // level has fallen, so the next request never meets a stale level.
  logic start;
  logic finish;

  assign start  = !request & !reg_ack & reg_req & !done_sync;
  assign finish = request & !reg_ack & done_sync;

  always_ff @(posedge reg_clk) begin
    if (!front_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (request & reg_ack & !reg_req) begin
        request <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!request & reg_ack & !done_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Held access and read data
  // ==========================================================================

  // The held access crosses to clk as data. It loads on the edge that
  // raises the request level and holds until the done level has fallen.
  logic hold_clk;
  logic rdata_clk;

  sgx_icg u_hold_icg (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr  <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  sgx_icg u_rdata_icg (
    .clk         (reg_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= done_rdata;
  end

endmodule

// ============================================================================
// sgx_regport_core.sv : register access on clk, table bus driver
// ============================================================================

module sgx_regport_core (
  input  logic         clk,
  input  logic         reg_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic         hold_write,
  input  logic [8:0]   hold_addr,
  input  logic [15:0]  hold_wdata,
  output logic         done,
  output logic [15:0]  done_rdata,
  output logic [7:0]   tbl_we,
  output logic [4:0]   tbl_addr,
  output logic [15:0]  tbl_wdata,
  input  logic [127:0] tbl_rdata,
  input  logic         stream_busy
);

  // ==========================================================================
  // Parameters
  // ==========================================================================

  // Read data is taken 3 edges after the launch: the tile registers the bus
  // on the first, its read register follows on the second, and the wire back
  // to the spine centre takes the third cycle.
  localparam int          READ_WAIT   = 3;
  localparam logic [15:0] IDENT       = 16'h5347;
  localparam logic [7:0]  ADDR_IDENT  = 8'h00;
  localparam logic [7:0]  ADDR_STATUS = 8'h01;

  // ==========================================================================
  // Reset and crossing
  // ==========================================================================

  logic port_rst_n;
  logic request_sync;

  sgx_rst_sync u_rst_sync (
    .clk         (clk),
    .rst_async_n (reg_rst_n),
    .rst_sync_n  (port_rst_n)
  );

  sgx_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // ==========================================================================
  // Access control
  // ==========================================================================

  // An access that meets the core reset before it completes is dropped and,
  // with the request still high, launched again once the reset has ended.
  //
  // This side leaves a register reset some nanoseconds before the front end
  // does, and can still see the request level of an access that the front
  // end abandoned. It launches only once it has seen the level low.
  logic       busy;
  logic [1:0] wait_count;
  logic       armed;
  logic       launch;
  logic       complete;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  assign launch   = request_sync & armed & !busy & !done & core_rst_n;
  assign complete = busy & core_rst_n & (wait_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      busy       <= 1'b0;
      wait_count <= 2'd0;
      done       <= 1'b0;
    end else begin
      if (launch) begin
        busy       <= 1'b1;
        wait_count <= 2'(READ_WAIT - 1);
      end else if (!core_rst_n | complete) begin
        busy <= 1'b0;
      end else if (busy) begin
        wait_count <= wait_count - 2'd1;
      end
      if (complete) begin
        done <= 1'b1;
      end else if (!request_sync) begin
        done <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Table bus
  // ==========================================================================

  logic       access_clk;
  logic [8:0] access_addr;

  // write strobe, one cycle to the addressed tile
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tbl_we <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        tbl_we[k] <= launch & hold_write & !hold_addr[8] & (hold_addr[7:5] == 3'(k));
      end
    end
  end

  sgx_icg u_access_icg (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // address and data, shared by all tiles
  always_ff @(posedge access_clk) begin
    access_addr <= hold_addr;
    tbl_wdata   <= hold_wdata;
  end

  assign tbl_addr = access_addr[4:0];

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [15:0] tile_rdata;
  logic [15:0] top_rdata;
  logic        rdata_clk;

  assign tile_rdata = tbl_rdata[access_addr[7:5]*16 +: 16];

  always_comb begin
    top_rdata = 16'd0;
    if (access_addr[7:0] == ADDR_IDENT) begin
      top_rdata = IDENT;
    end else if (access_addr[7:0] == ADDR_STATUS) begin
      top_rdata = {15'd0, stream_busy};
    end
  end

  sgx_icg u_rdata_icg (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    done_rdata <= access_addr[8] ? top_rdata : tile_rdata;
  end

endmodule

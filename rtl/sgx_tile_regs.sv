// ============================================================================
// sgx_tile_regs.sv : boundary table, status counters and table bus
// ============================================================================

module sgx_tile_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tbl_we,
  input  logic [4:0]   tbl_addr,
  input  logic [15:0]  tbl_wdata,
  output logic [15:0]  tbl_rdata,
  input  logic         serialized_beat,
  input  logic         pass_end_beat,
  output logic [271:0] boundary
);

  localparam logic [4:0] SERIALIZED_ADDRESS = 5'd17;
  localparam logic [4:0] PASS_END_ADDRESS   = 5'd18;

  // ==========================================================================
  // Table bus input registers
  // ==========================================================================

  logic        write_request;
  logic [4:0]  address;
  logic [15:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= tbl_we;
    end
  end

  always_ff @(posedge clk) begin
    address    <= tbl_addr;
    write_data <= tbl_wdata;
  end

  // ==========================================================================
  // Boundaries b0 to b16
  // ==========================================================================

  for (genvar k = 0; k < 17; k++) begin : g_boundary

    logic        boundary_clock;
    logic [15:0] entry;

    // reset opens the gate to clear the entry
    sgx_icg u_boundary_gate (
      .clk         (clk),
      .enable      (~rst_n | (write_request & (address == 5'(k)))),
      .test_enable (scan_en),
      .gated_clk   (boundary_clock)
    );

    always_ff @(posedge boundary_clock) begin
      entry <= write_data & {16{rst_n}};
    end

    assign boundary[16*k+:16] = entry;

  end

  // ==========================================================================
  // Status counters
  // ==========================================================================

  logic [15:0] serialized_count;
  logic [15:0] pass_end_count;
  logic        serialized_clear;
  logic        pass_end_clear;

  // A write clears its counter, and a beat at the same edge counts after it.
  assign serialized_clear = write_request && address == SERIALIZED_ADDRESS;
  assign pass_end_clear   = write_request && address == PASS_END_ADDRESS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serialized_count <= 16'd0;
      pass_end_count   <= 16'd0;
    end else begin
      if (serialized_clear) begin
        serialized_count <= {15'd0, serialized_beat};
      end else if (serialized_beat && serialized_count != 16'hFFFF) begin
        serialized_count <= serialized_count + 16'd1;
      end
      if (pass_end_clear) begin
        pass_end_count <= {15'd0, pass_end_beat};
      end else if (pass_end_beat && pass_end_count != 16'hFFFF) begin
        pass_end_count <= pass_end_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [15:0] read_value;

  // addresses 19 to 31 read 0
  always_comb begin
    read_value = 16'd0;
    for (int k = 0; k < 17; k++) begin
      if (address == 5'(k)) begin
        read_value = boundary[16*k+:16];
      end
    end
    if (address == SERIALIZED_ADDRESS) begin
      read_value = serialized_count;
    end
    if (address == PASS_END_ADDRESS) begin
      read_value = pass_end_count;
    end
  end

  // The read register takes the value ahead of a write on the same edge.
  always_ff @(posedge clk) begin
    tbl_rdata <= read_value;
  end

endmodule

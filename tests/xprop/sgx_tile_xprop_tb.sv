// ============================================================================
// sgx_tile_xprop_tb.sv : unknown control outputs of the tile after reset
// ============================================================================

module sgx_tile_xprop_tb;

  localparam real CLOCK_NS    = 0.937;
  localparam int  RESET_EDGES = 8;
  localparam int  RUN_EDGES   = 300;
  localparam int  BEATS       = 12;

  // Edge T is edge 1, since rst_n is low from time 0. The control outputs
  // are defined low after edge T.
  localparam int  GROUPS = 4;
  localparam string NAMES [GROUPS] = '{"res_valid", "bcast_retire", "pe_ret_ready",
                                       "pe_dst_valid"};
  localparam int  FROM_EDGE = 1;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic [15:0]  bcast_valid;
  logic [127:0] bcast_value;
  logic [255:0] bcast_coord;
  wire          bcast_retire;
  logic         tbl_we;
  logic [4:0]   tbl_addr;
  logic [15:0]  tbl_wdata;
  wire  [15:0]  tbl_rdata;
  wire          res_valid;
  wire  [15:0]  res_psum;
  wire  [15:0]  res_coord;
  logic         res_ready;
  wire  [15:0]  pe_dst_valid;
  wire  [127:0] pe_dst_value;
  wire  [255:0] pe_dst_coord;
  logic [15:0]  pe_dst_ready;
  logic [15:0]  pe_ret_valid;
  logic [255:0] pe_ret_psum;
  logic [255:0] pe_ret_coord;
  wire  [15:0]  pe_ret_ready;
  wire  [7:0]   scan_out;

  sgx_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .bcast_valid  (bcast_valid),
    .bcast_value  (bcast_value),
    .bcast_coord  (bcast_coord),
    .bcast_retire (bcast_retire),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata),
    .res_valid    (res_valid),
    .res_psum     (res_psum),
    .res_coord    (res_coord),
    .res_ready    (res_ready),
    .pe_dst_valid (pe_dst_valid),
    .pe_dst_value (pe_dst_value),
    .pe_dst_coord (pe_dst_coord),
    .pe_dst_ready (pe_dst_ready),
    .pe_ret_valid (pe_ret_valid),
    .pe_ret_psum  (pe_ret_psum),
    .pe_ret_coord (pe_ret_coord),
    .pe_ret_ready (pe_ret_ready)
  );

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  always #(CLOCK_NS / 2) clk = !clk;

  int edges = 0;

  always @(posedge clk) edges++;

  initial begin
    rst_n = 1'b0;
    wait (edges == RESET_EDGES);
    @(negedge clk) rst_n = 1'b1;
  end

  // inputs known from time 0
  initial begin
    bcast_valid  = '0;
    bcast_value  = '0;
    bcast_coord  = '0;
    tbl_we       = 1'b0;
    tbl_addr     = '0;
    tbl_wdata    = '0;
    res_ready    = 1'b1;
    pe_dst_ready = '1;
    pe_ret_valid = '0;
    pe_ret_psum  = '0;
    pe_ret_coord = '0;
  end

  // ==========================================================================
  // Table and broadcast
  // ==========================================================================

  // Boundary k is 64k, so lane i with a coordinate in [64i, 64i+64) goes to
  // PE i. Beats are sent while the tile holds a credit, and the last one
  // carries 16'hFFFF in lane 5, which sends a token to every PE.
  int credits    = 5;
  int beats_sent = 0;

  always @(posedge clk) begin
    credits = credits + (bcast_retire === 1'b1) - (|bcast_valid);
    beats_sent += |bcast_valid;
  end

  initial begin
    wait (rst_n);
    for (int k = 0; k <= 16; k++) begin
      @(negedge clk);
      tbl_we    = 1'b1;
      tbl_addr  = 5'(k);
      tbl_wdata = 16'(64 * k);
    end
    @(negedge clk);
    tbl_we = 1'b0;
    repeat (4) @(negedge clk);

    while (beats_sent < BEATS) begin
      if (credits > 0) begin
        bcast_valid = 16'($urandom) | 16'h0020;
        bcast_value = {4{$urandom}};
        for (int lane = 0; lane < 16; lane++) begin
          bcast_coord[16*lane +: 16] = (beats_sent == BEATS - 1 && lane == 5)
                                       ? 16'hFFFF : 16'(64 * lane + 4 * beats_sent);
        end
      end else begin
        bcast_valid = '0;
      end
      @(negedge clk);
    end
    bcast_valid = '0;
  end

  // ==========================================================================
  // PEs
  // ==========================================================================

  // After each token a PE returns one result and then one marker.
  int tokens [16];
  int returned [16];
  int results = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      if (pe_dst_valid[p] === 1'b1 && pe_dst_ready[p] && pe_dst_coord[16*p +: 16] === 16'hFFFF) begin
        tokens[p]++;
      end
      if (pe_ret_valid[p] && pe_ret_ready[p] === 1'b1) begin
        returned[p]++;
      end
    end
    results += res_valid === 1'b1 && res_ready;
  end

  always @(negedge clk) begin
    res_ready <= edges % 4 != 0;
    for (int p = 0; p < 16; p++) begin
      pe_dst_ready[p]          <= (edges + p) % 7 != 0;
      pe_ret_valid[p]          <= returned[p] < 2 * tokens[p];
      pe_ret_coord[16*p +: 16] <= returned[p] % 2 == 0 ? 16'(64 * p + 3) : 16'hFFFF;
      pe_ret_psum[16*p +: 16]  <= returned[p] % 2 == 0 ? 16'($urandom) : 16'h0000;
    end
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  int last_unknown [GROUPS];
  int late [GROUPS];

  function automatic void sample(int group, logic unknown, int edge_count);
    if (unknown) begin
      last_unknown[group] = edge_count;
      if (edge_count >= FROM_EDGE) begin
        if (late[group] == 0) begin
          $display("%0t: %s unknown after edge %0d", $time, NAMES[group], edge_count);
        end
        late[group]++;
      end
    end
  endfunction

  always @(negedge clk) begin
    sample(0, $isunknown(res_valid), edges);
    sample(1, $isunknown(bcast_retire), edges);
    sample(2, $isunknown(pe_ret_ready), edges);
    sample(3, $isunknown(pe_dst_valid), edges);
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  initial begin
    int failures;
    int delivered;
    wait (edges == RUN_EDGES);
    @(negedge clk);
    failures  = 0;
    delivered = 0;
    for (int p = 0; p < 16; p++) begin
      delivered += tokens[p];
    end
    for (int group = 0; group < GROUPS; group++) begin
      $display("%s last unknown after edge %0d, checked from edge %0d: %s", NAMES[group],
               last_unknown[group], FROM_EDGE, late[group] == 0 ? "PASS" : "FAIL");
      failures += late[group] != 0;
    end
    $display("traffic: %0d beats, %0d tokens, %0d results and markers", beats_sent,
             delivered, results);
    if (beats_sent != BEATS || delivered != 16 || results == 0) begin
      $display("traffic incomplete");
      failures++;
    end
    if (failures == 0) begin
      $display("XPROP PASS: %0d clk edges, rst_n released after edge %0d", edges, RESET_EDGES);
    end else begin
      $display("XPROP FAIL");
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule

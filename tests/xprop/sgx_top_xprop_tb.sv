// ============================================================================
// sgx_top_xprop_tb.sv : unknown control outputs of the top after reset
// ============================================================================

module sgx_top_xprop_tb;

  localparam real CLOCK_NS     = 0.937;
  localparam real REG_CLOCK_NS = 5.0;
  localparam real REG_PHASE_NS = 1.3;
  localparam int  RESET_EDGES  = 24;
  localparam int  REG_RESET    = 4;
  localparam int  RUN_EDGES    = 400;
  localparam int  BEATS        = 6;

  // Edge A is edge 1, since rst_n is low from time 0. The control outputs
  // are defined low after edge A+4, act_out_valid once act_in_valid has been
  // sampled at two edges, and reg_ack after reg_clk edge B+2.
  localparam int  GROUPS = 6;
  localparam int  REG_GROUP = 5;
  localparam string NAMES [GROUPS] = '{"stream_ready", "gather_valid", "pe_dst_valid",
                                       "pe_ret_ready", "act_out_valid", "reg_ack"};
  localparam int  FROM_EDGE [GROUPS] = '{5, 5, 5, 5, 2, 3};

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          rst_n;
  logic          reg_rst_n;
  logic [15:0]   stream_valid;
  logic [127:0]  stream_value;
  logic [255:0]  stream_coord;
  wire           stream_ready;
  wire  [1:0]    gather_valid;
  wire  [31:0]   gather_psum;
  wire  [31:0]   gather_coord;
  logic          gather_ready;
  wire  [127:0]  pe_dst_valid;
  wire  [1023:0] pe_dst_value;
  wire  [2047:0] pe_dst_coord;
  logic [127:0]  pe_dst_ready;
  logic [127:0]  pe_ret_valid;
  logic [2047:0] pe_ret_psum;
  logic [2047:0] pe_ret_coord;
  wire  [127:0]  pe_ret_ready;
  logic          act_in_valid;
  logic [255:0]  act_in_data;
  wire           act_out_valid;
  wire  [255:0]  act_out_data;
  logic          reg_req;
  logic          reg_write;
  logic [8:0]    reg_addr;
  logic [15:0]   reg_wdata;
  wire           reg_ack;
  wire  [15:0]   reg_rdata;
  wire  [71:0]   scan_out;

  sgx_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (72'd0),
    .scan_out      (scan_out),
    .stream_valid  (stream_valid),
    .stream_value  (stream_value),
    .stream_coord  (stream_coord),
    .stream_ready  (stream_ready),
    .gather_valid  (gather_valid),
    .gather_psum   (gather_psum),
    .gather_coord  (gather_coord),
    .gather_ready  (gather_ready),
    .pe_dst_valid  (pe_dst_valid),
    .pe_dst_value  (pe_dst_value),
    .pe_dst_coord  (pe_dst_coord),
    .pe_dst_ready  (pe_dst_ready),
    .pe_ret_valid  (pe_ret_valid),
    .pe_ret_psum   (pe_ret_psum),
    .pe_ret_coord  (pe_ret_coord),
    .pe_ret_ready  (pe_ret_ready),
    .act_in_valid  (act_in_valid),
    .act_in_data   (act_in_data),
    .act_out_valid (act_out_valid),
    .act_out_data  (act_out_data),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  always #(CLOCK_NS / 2) clk = !clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_CLOCK_NS / 2) reg_clk = !reg_clk;
  end

  int edges     = 0;
  int reg_edges = 0;

  always @(posedge clk) edges++;
  always @(posedge reg_clk) reg_edges++;

  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait (edges == RESET_EDGES);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    wait (reg_edges == REG_RESET);
    @(negedge reg_clk) reg_rst_n = 1'b1;
  end

  // inputs known from time 0
  initial begin
    stream_valid = '0;
    stream_value = '0;
    stream_coord = '0;
    gather_ready = 1'b1;
    pe_dst_ready = '1;
    pe_ret_valid = '0;
    pe_ret_psum  = '0;
    pe_ret_coord = '0;
    act_in_valid = 1'b0;
    act_in_data  = '0;
  end

  // ==========================================================================
  // Stream source
  // ==========================================================================

  // Tables are 0 after reset, so no nonzero hits. The last beat carries
  // 16'hFFFF in lane 3 and sends one token to every PE.
  int beats_sent = 0;

  always @(posedge clk) begin
    if (stream_ready === 1'b1 && |stream_valid) begin
      beats_sent++;
    end
  end

  always @(negedge clk) begin
    act_in_valid <= edges % 3 != 0;
    act_in_data  <= {8{$urandom}};
    stream_value <= {4{$urandom}};
    if (rst_n && edges > RESET_EDGES + 8 && beats_sent < BEATS) begin
      stream_valid <= 16'($urandom) | 16'h0008;
      for (int lane = 0; lane < 16; lane++) begin
        stream_coord[16*lane +: 16] <= (beats_sent == BEATS - 1 && lane == 3)
                                       ? 16'hFFFF : 16'(64 * lane + beats_sent);
      end
    end else begin
      stream_valid <= 16'd0;
      stream_coord <= '0;
    end
    gather_ready <= edges % 5 != 0;
  end

  // ==========================================================================
  // PEs
  // ==========================================================================

  // Each PE returns one marker for each token it has taken.
  int tokens [128];
  int markers [128];
  int gathered = 0;

  always @(posedge clk) begin
    for (int n = 0; n < 128; n++) begin
      if (pe_dst_valid[n] === 1'b1 && pe_dst_ready[n] && pe_dst_coord[16*n +: 16] === 16'hFFFF) begin
        tokens[n]++;
      end
      if (pe_ret_valid[n] && pe_ret_ready[n] === 1'b1) begin
        markers[n]++;
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (gather_valid[slot] === 1'b1 && gather_ready) begin
        gathered++;
      end
    end
  end

  always @(negedge clk) begin
    pe_dst_ready <= '1;
    for (int n = 0; n < 128; n++) begin
      pe_ret_valid[n]           <= markers[n] < tokens[n];
      pe_ret_coord[16*n +: 16]  <= 16'hFFFF;
      pe_ret_psum[16*n +: 16]   <= 16'h0000;
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic [15:0] read_data;
  int          accesses = 0;

  task automatic access(input logic write, input logic [8:0] address, input logic [15:0] data);
    int waited;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < 64) begin
      @(negedge reg_clk);
      waited++;
    end
    read_data = reg_rdata;
    reg_req   = 1'b0;
    while (reg_ack !== 1'b0 && waited < 64) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited < 64) begin
      accesses++;
    end
  endtask

  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 9'd0;
    reg_wdata = 16'd0;
    wait (reg_rst_n && rst_n);
    repeat (4) @(negedge reg_clk);
    access(1'b1, 9'h010, 16'h0100);
    access(1'b0, 9'h100, 16'h0000);
    $display("identification 16'h%h", read_data);
    access(1'b0, 9'h010, 16'h0000);
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  int last_unknown [GROUPS];
  int late [GROUPS];

  function automatic void sample(int group, logic unknown, int edge_count);
    if (unknown) begin
      last_unknown[group] = edge_count;
      if (edge_count >= FROM_EDGE[group]) begin
        if (late[group] == 0) begin
          $display("%0t: %s unknown after edge %0d", $time, NAMES[group], edge_count);
        end
        late[group]++;
      end
    end
  endfunction

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      last_unknown[group] = 0;
      late[group]         = 0;
    end
  end

  always @(negedge clk) begin
    sample(0, $isunknown(stream_ready), edges);
    sample(1, $isunknown(gather_valid), edges);
    sample(2, $isunknown(pe_dst_valid), edges);
    sample(3, $isunknown(pe_ret_ready), edges);
    sample(4, $isunknown(act_out_valid), edges);
  end

  always @(negedge reg_clk) begin
    sample(REG_GROUP, $isunknown(reg_ack), reg_edges);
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
    for (int n = 0; n < 128; n++) begin
      delivered += tokens[n];
    end
    for (int group = 0; group < GROUPS; group++) begin
      $display("%s last unknown after edge %0d, checked from edge %0d: %s", NAMES[group],
               last_unknown[group], FROM_EDGE[group], late[group] == 0 ? "PASS" : "FAIL");
      failures += late[group] != 0;
    end
    $display("traffic: %0d beats, %0d tokens, %0d gather slots, %0d register accesses",
             beats_sent, delivered, gathered, accesses);
    if (beats_sent != BEATS || accesses != 3) begin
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

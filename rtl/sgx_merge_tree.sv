// ============================================================================
// sgx_merge_tree.sv : binary tree of merge nodes
// ============================================================================

module sgx_merge_tree #(
  parameter int LEAVES      = 16,
  parameter int WIDTH       = 1,
  parameter int MERGE_DEPTH = 2,
  parameter int LEAF_WIDTH  = WIDTH
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,
  input  logic                            scan_en,
  input  logic [LEAVES*LEAF_WIDTH-1:0]    in_valid,
  input  logic [LEAVES*LEAF_WIDTH*16-1:0] in_psum,
  input  logic [LEAVES*LEAF_WIDTH*16-1:0] in_coord,
  output logic [LEAVES-1:0]               in_ready,
  output logic [WIDTH-1:0]                out_valid,
  output logic [WIDTH*16-1:0]             out_psum,
  output logic [WIDTH*16-1:0]             out_coord,
  input  logic                            out_ready
);

  localparam int SLOT_BITS = WIDTH * 16;
  localparam int LEAF_BITS = LEAF_WIDTH * 16;

  if (LEAVES < 2 || (LEAVES & (LEAVES - 1)) != 0) begin : g_leaves_check
    $fatal(1, "sgx_merge_tree: LEAVES must be a power of two");
  end

  // ==========================================================================
  // Links
  // ==========================================================================

  // Links are numbered as a heap: the root drives link 1 and node n merges
  // links 2n (lower) and 2n+1 (upper). Links LEAVES and up are the leaves,
  // taken straight from the inputs, as they may carry fewer slots.
  logic [LEAVES*WIDTH-1:WIDTH]         link_valid;
  logic [LEAVES*SLOT_BITS-1:SLOT_BITS] link_psum;
  logic [LEAVES*SLOT_BITS-1:SLOT_BITS] link_coord;
  logic [2*LEAVES-1:1]                 link_ready;

  // leaves
  assign in_ready = link_ready[LEAVES +: LEAVES];

  // root
  assign out_valid     = link_valid[WIDTH +: WIDTH];
  assign out_psum      = link_psum[SLOT_BITS +: SLOT_BITS];
  assign out_coord     = link_coord[SLOT_BITS +: SLOT_BITS];
  assign link_ready[1] = out_ready;

  // ==========================================================================
  // Port resets
  // ==========================================================================

  // The port reset runs one edge ahead of rst_n. The leaf readies take it
  // alone, so they rise on the last edge of the core reset and the first
  // transfer falls on the edge after it. The root valid is held low by
  // either reset. Every handshake inside the tree stays on rst_n.
  logic root_rst_n;

  assign root_rst_n = rst_n & port_rst_n;

  // ==========================================================================
  // Nodes
  // ==========================================================================

  // Nodes on the leaves store LEAF_WIDTH results per entry.
  for (genvar n = 1; n < LEAVES; n++) begin : g_node
    if (n < LEAVES / 2) begin : g_inner

      sgx_merge_node #(
        .WIDTH       (WIDTH),
        .MERGE_DEPTH (MERGE_DEPTH)
      ) u_node (
        .clk         (clk),
        .rst_n       (rst_n),
        .ready_rst_n (rst_n),
        .valid_rst_n ((n == 1) ? root_rst_n : rst_n),
        .scan_en     (scan_en),
        .in_valid    (link_valid[2*n*WIDTH +: 2*WIDTH]),
        .in_psum     (link_psum[2*n*SLOT_BITS +: 2*SLOT_BITS]),
        .in_coord    (link_coord[2*n*SLOT_BITS +: 2*SLOT_BITS]),
        .in_ready    (link_ready[2*n +: 2]),
        .out_valid   (link_valid[n*WIDTH +: WIDTH]),
        .out_psum    (link_psum[n*SLOT_BITS +: SLOT_BITS]),
        .out_coord   (link_coord[n*SLOT_BITS +: SLOT_BITS]),
        .out_ready   (link_ready[n])
      );

    end else begin : g_leaf

      // leaves 2n-LEAVES and 2n-LEAVES+1
      localparam int LEAF = 2 * n - LEAVES;

      sgx_merge_node #(
        .WIDTH       (WIDTH),
        .MERGE_DEPTH (MERGE_DEPTH),
        .IN_WIDTH    (LEAF_WIDTH)
      ) u_node (
        .clk         (clk),
        .rst_n       (rst_n),
        .ready_rst_n (port_rst_n),
        .valid_rst_n ((n == 1) ? root_rst_n : rst_n),
        .scan_en     (scan_en),
        .in_valid    (in_valid[LEAF*LEAF_WIDTH +: 2*LEAF_WIDTH]),
        .in_psum     (in_psum[LEAF*LEAF_BITS +: 2*LEAF_BITS]),
        .in_coord    (in_coord[LEAF*LEAF_BITS +: 2*LEAF_BITS]),
        .in_ready    (link_ready[2*n +: 2]),
        .out_valid   (link_valid[n*WIDTH +: WIDTH]),
        .out_psum    (link_psum[n*SLOT_BITS +: SLOT_BITS]),
        .out_coord   (link_coord[n*SLOT_BITS +: SLOT_BITS]),
        .out_ready   (link_ready[n])
      );

    end
  end

endmodule

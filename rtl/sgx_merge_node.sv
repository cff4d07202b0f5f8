// ============================================================================
// sgx_merge_node.sv : two-input sorted merge node
// ============================================================================

module sgx_merge_node #(
  parameter int WIDTH       = 1,
  parameter int MERGE_DEPTH = 2,
  parameter int IN_WIDTH    = WIDTH
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ready_rst_n,
  input  logic                     valid_rst_n,
  input  logic                     scan_en,
  input  logic [2*IN_WIDTH-1:0]    in_valid,
  input  logic [2*IN_WIDTH*16-1:0] in_psum,
  input  logic [2*IN_WIDTH*16-1:0] in_coord,
  output logic [1:0]               in_ready,
  output logic [WIDTH-1:0]         out_valid,
  output logic [WIDTH*16-1:0]      out_psum,
  output logic [WIDTH*16-1:0]      out_coord,
  input  logic                     out_ready
);

  // ==========================================================================
  // Parameters
  // ==========================================================================

  localparam int          SLOT_BITS  = WIDTH * 16;
  localparam int          ENTRY_BITS = IN_WIDTH * 16;
  localparam int          PTR_BITS   = (MERGE_DEPTH > 2) ? 2 : 1;
  localparam int          COUNT_BITS = (MERGE_DEPTH > 3) ? 3 : 2;
  localparam logic [15:0] MARKER     = 16'hFFFF;

  // A depth of one entry halves the rate behind a registered ready.
  if (MERGE_DEPTH < 2 || MERGE_DEPTH > 4) begin : g_depth_check
    $fatal(1, "sgx_merge_node: MERGE_DEPTH must be 2 to 4");
  end

  if (WIDTH < 1 || WIDTH > 2 || IN_WIDTH < 1 || IN_WIDTH > WIDTH) begin : g_width_check
    $fatal(1, "sgx_merge_node: WIDTH must be 1 or 2, IN_WIDTH 1 to WIDTH");
  end

  // pointer increment, wrapping at the depth
  function automatic logic [PTR_BITS-1:0] ptr_step(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(MERGE_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // ==========================================================================
  // Input buffers
  // ==========================================================================

  // window: the first one or two elements not yet taken from each input
  logic [WIDTH-1:0] window_valid [2];
  logic [15:0]      window_psum  [2][WIDTH];
  logic [15:0]      window_coord [2][WIDTH];
  logic [1:0]       take         [2];

  for (genvar i = 0; i < 2; i++) begin : g_input

    logic [COUNT_BITS-1:0]  count;
    logic [COUNT_BITS-1:0]  count_with_push;
    logic [PTR_BITS-1:0]    write_ptr;
    logic [PTR_BITS-1:0]    read_ptr;
    logic [PTR_BITS-1:0]    read_ptr_plus1;
    logic [PTR_BITS-1:0]    read_ptr_plus2;
    logic [1:0]             pops;
    logic                   push;
    logic                   full_next;
    logic [MERGE_DEPTH-1:0] entry_clk;
    logic [ENTRY_BITS-1:0]  entry_psum  [MERGE_DEPTH];
    logic [ENTRY_BITS-1:0]  entry_coord [MERGE_DEPTH];

    assign push = in_valid[i*IN_WIDTH] & in_ready[i];

    // entry storage
    for (genvar e = 0; e < MERGE_DEPTH; e++) begin : g_entry
      logic [ENTRY_BITS-1:0] psum;
      logic [ENTRY_BITS-1:0] coord;

      sgx_icg u_icg (
        .clk         (clk),
        .enable      (push & (write_ptr == PTR_BITS'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[e])
      );

      always_ff @(posedge entry_clk[e]) begin
        psum  <= in_psum[i*ENTRY_BITS +: ENTRY_BITS];
        coord <= in_coord[i*ENTRY_BITS +: ENTRY_BITS];
      end

      assign entry_psum[e]  = psum;
      assign entry_coord[e] = coord;
    end

    assign read_ptr_plus1 = ptr_step(read_ptr);
    assign read_ptr_plus2 = ptr_step(read_ptr_plus1);

    // head window and entry pops
    if (IN_WIDTH == 1) begin : g_single

      // element 0: head entry
      assign window_valid[i][0] = (count != '0);
      assign window_psum[i][0]  = entry_psum[read_ptr];
      assign window_coord[i][0] = entry_coord[read_ptr];
      assign pops               = take[i];

      // element 1: next entry
      if (WIDTH == 2) begin : g_next
        assign window_valid[i][1] = (count > COUNT_BITS'(1));
        assign window_psum[i][1]  = entry_psum[read_ptr_plus1];
        assign window_coord[i][1] = entry_coord[read_ptr_plus1];
      end

    end else begin : g_pair

      logic [MERGE_DEPTH-1:0] entry_pair;
      logic                   offset;
      logic                   head_two;
      logic                   next_pair;
      logic [ENTRY_BITS-1:0]  head_psum;
      logic [ENTRY_BITS-1:0]  head_coord;
      logic [15:0]            next_psum;
      logic [15:0]            next_coord;

      // slot 1 valid, stored with the entry
      for (genvar e = 0; e < MERGE_DEPTH; e++) begin : g_pair_bit
        logic pair;

        always_ff @(posedge entry_clk[e]) begin
          pair <= in_valid[i*IN_WIDTH+1];
        end

        assign entry_pair[e] = pair;
      end

      assign head_psum  = entry_psum[read_ptr];
      assign head_coord = entry_coord[read_ptr];
      assign next_psum  = entry_psum[read_ptr_plus1][15:0];
      assign next_coord = entry_coord[read_ptr_plus1][15:0];
      assign head_two   = entry_pair[read_ptr] & !offset;
      assign next_pair  = entry_pair[read_ptr_plus1];

      // element 0: head slot at the offset
      assign window_valid[i][0] = (count != '0);
      assign window_psum[i][0]  = offset ? head_psum[31:16] : head_psum[15:0];
      assign window_coord[i][0] = offset ? head_coord[31:16] : head_coord[15:0];

      // element 1: head slot 1 or next entry slot 0
      assign window_valid[i][1] = head_two | (count > COUNT_BITS'(1));
      assign window_psum[i][1]  = head_two ? head_psum[31:16] : next_psum;
      assign window_coord[i][1] = head_two ? head_coord[31:16] : next_coord;

      // entries freed by the elements taken
      always_comb begin
        pops = 2'd0;
        if (take[i] == 2'd1) begin
          pops = head_two ? 2'd0 : 2'd1;
        end else if (take[i] == 2'd2) begin
          pops = (head_two | next_pair) ? 2'd1 : 2'd2;
        end
      end

      // offset into a partly taken pair
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          offset <= 1'b0;
        end else if (take[i] == 2'd1) begin
          offset <= head_two;
        end else if (take[i] == 2'd2) begin
          offset <= !head_two & next_pair;
        end
      end

    end

    // Ready is registered from the occupancy after the edge, so it promises
    // room for the one transfer that can arrive in the next cycle. No entry
    // is held back for the ready delay, and no transfer can be lost.
    assign count_with_push = count + COUNT_BITS'(push);
    assign full_next       = (count_with_push == COUNT_BITS'(MERGE_DEPTH)) & (pops == 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count     <= '0;
        write_ptr <= '0;
        read_ptr  <= '0;
      end else begin
        count <= count_with_push - COUNT_BITS'(pops);
        if (push) begin
          write_ptr <= ptr_step(write_ptr);
        end
        if (pops == 2'd1) begin
          read_ptr <= read_ptr_plus1;
        end else if (pops == 2'd2) begin
          read_ptr <= read_ptr_plus2;
        end
      end
    end

    // input ready
    always_ff @(posedge clk) begin
      if (!ready_rst_n) begin
        in_ready[i] <= 1'b0;
      end else begin
        in_ready[i] <= !full_next;
      end
    end

  end

  // ==========================================================================
  // Merge decision
  // ==========================================================================

  logic                 can_load;
  logic                 emit;
  logic [WIDTH-1:0]     slot_valid;
  logic [SLOT_BITS-1:0] slot_psum;
  logic [SLOT_BITS-1:0] slot_coord;

  assign can_load = !out_valid[0] | out_ready;
  assign emit     = can_load & window_valid[0][0] & window_valid[1][0];

  // heads: a is input 0, b is input 1, and 0 and 1 index the window
  logic [15:0] a0_coord;
  logic [15:0] b0_coord;
  logic        a0_marker;
  logic        b0_marker;
  logic        a0_le_b0;

  assign a0_coord  = window_coord[0][0];
  assign b0_coord  = window_coord[1][0];
  assign a0_marker = (a0_coord == MARKER);
  assign b0_marker = (b0_coord == MARKER);
  assign a0_le_b0  = (a0_coord <= b0_coord);

  if (WIDTH == 1) begin : g_decide_single

    // smaller head, input 0 on a tie, two markers make one
    always_comb begin
      take[0]    = 2'd0;
      take[1]    = 2'd0;
      slot_valid = emit;
      slot_psum  = window_psum[0][0];
      slot_coord = a0_coord;
      if (a0_marker & b0_marker) begin
        take[0] = {1'b0, emit};
        take[1] = {1'b0, emit};
      end else if (a0_le_b0) begin
        take[0] = {1'b0, emit};
      end else begin
        take[1]    = {1'b0, emit};
        slot_psum  = window_psum[1][0];
        slot_coord = b0_coord;
      end
    end

  end else begin : g_decide_pair

    logic [15:0] a1_coord;
    logic [15:0] b1_coord;
    logic        a1_marker;
    logic        b1_marker;
    logic        a0_eq_b0;
    logic        a1_lt_b0;
    logic        a0_le_b1;
    logic [1:0]  take_a;
    logic [1:0]  take_b;
    logic        pair_out;
    logic        slot0_from_b;
    logic [1:0]  slot1_source;

    // slot 1 sources
    localparam logic [1:0] FROM_A1 = 2'd0;
    localparam logic [1:0] FROM_B0 = 2'd1;
    localparam logic [1:0] FROM_A0 = 2'd2;
    localparam logic [1:0] FROM_B1 = 2'd3;

    assign a1_coord  = window_coord[0][1];
    assign b1_coord  = window_coord[1][1];
    assign a1_marker = (a1_coord == MARKER);
    assign b1_marker = (b1_coord == MARKER);
    assign a0_eq_b0  = (a0_coord == b0_coord);
    assign a1_lt_b0  = (a1_coord < b0_coord);
    assign a0_le_b1  = (a0_coord <= b1_coord);

    // Slot 1 takes a result only when the other input shows a head that is
    // not smaller. On a tie it takes the input that did not fill slot 0, so
    // runs of equal coordinates drain both inputs at the same rate.
    always_comb begin
      take_a       = 2'd0;
      take_b       = 2'd0;
      pair_out     = 1'b0;
      slot0_from_b = 1'b0;
      slot1_source = FROM_A1;
      // two markers make one, alone in its pair
      if (a0_marker & b0_marker) begin
        take_a = 2'd1;
        take_b = 2'd1;
      end else if (a0_le_b0) begin
        if (a0_eq_b0) begin
          pair_out     = 1'b1;
          slot1_source = FROM_B0;
          take_a       = 2'd1;
          take_b       = 2'd1;
        end else if (!window_valid[0][1]) begin
          take_a = 2'd1;
        end else if (a1_marker & b0_marker) begin
          pair_out     = 1'b1;
          slot1_source = FROM_A1;
          take_a       = 2'd2;
          take_b       = 2'd1;
        end else if (a1_lt_b0) begin
          pair_out     = 1'b1;
          slot1_source = FROM_A1;
          take_a       = 2'd2;
        end else begin
          pair_out     = 1'b1;
          slot1_source = FROM_B0;
          take_a       = 2'd1;
          take_b       = 2'd1;
        end
      end else begin
        slot0_from_b = 1'b1;
        if (!window_valid[1][1]) begin
          take_b = 2'd1;
        end else if (a0_marker & b1_marker) begin
          pair_out     = 1'b1;
          slot1_source = FROM_A0;
          take_a       = 2'd1;
          take_b       = 2'd2;
        end else if (a0_le_b1) begin
          pair_out     = 1'b1;
          slot1_source = FROM_A0;
          take_a       = 2'd1;
          take_b       = 2'd1;
        end else begin
          pair_out     = 1'b1;
          slot1_source = FROM_B1;
          take_b       = 2'd2;
        end
      end
    end

    assign take[0]       = emit ? take_a : 2'd0;
    assign take[1]       = emit ? take_b : 2'd0;
    assign slot_valid[0] = emit;
    assign slot_valid[1] = emit & pair_out;

    // slot 0: input 0 or input 1 head
    assign slot_psum[15:0]  = slot0_from_b ? window_psum[1][0] : window_psum[0][0];
    assign slot_coord[15:0] = slot0_from_b ? b0_coord : a0_coord;

    // slot 1
    always_comb begin
      case (slot1_source)
        FROM_A1: slot_psum[31:16] = window_psum[0][1];
        FROM_B0: slot_psum[31:16] = window_psum[1][0];
        FROM_A0: slot_psum[31:16] = window_psum[0][0];
        FROM_B1: slot_psum[31:16] = window_psum[1][1];
      endcase
      case (slot1_source)
        FROM_A1: slot_coord[31:16] = a1_coord;
        FROM_B0: slot_coord[31:16] = b0_coord;
        FROM_A0: slot_coord[31:16] = a0_coord;
        FROM_B1: slot_coord[31:16] = b1_coord;
      endcase
    end

  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic out_clk;

  sgx_icg u_out_icg (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!valid_rst_n) begin
      out_valid <= '0;
    end else if (can_load) begin
      out_valid <= slot_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    out_psum  <= slot_psum;
    out_coord <= slot_coord;
  end

endmodule

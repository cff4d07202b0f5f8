// ============================================================================
// sgx_port_out.sv : per-port output FIFOs with credit return
// ============================================================================

module sgx_port_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  in_valid,
  input  logic [15:0]  in_port,
  input  logic [127:0] in_value,
  input  logic [255:0] in_coord,
  input  logic         in_token,
  output logic [15:0]  credit_return,
  output logic [15:0]  pe_dst_valid,
  output logic [127:0] pe_dst_value,
  output logic [255:0] pe_dst_coord,
  input  logic [15:0]  pe_dst_ready
);

  // ==========================================================================
  // Assertion enable
  // ==========================================================================
  // The assertions hold from the first reset on. Until the reset pipeline
  // above has flushed its power-up state, rst_n can be high over registers
  // that were never reset. The checks are also off from scan_en high until
  // the next core reset, because in shift mode every clock gate passes its
  // clock and the gated data registers load what belongs to no beat.
  // Synthesis removes this register, which has no load.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // network output checks
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (in_valid == in_port)
      else $error("network output differs from the granted ports");
      assert (!in_token || in_port == 16'd0)
      else $error("token shares a cycle with a nonzero");
    end
  end

  for (genvar p = 0; p < 16; p++) begin : g_port

    // ========================================================================
    // Control
    // ========================================================================

    logic        write;
    logic [7:0]  write_value;
    logic [15:0] write_coord;
    logic        head_valid;
    logic        head_free;
    logic        body_empty;
    logic        body_write;
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  body_count;
    logic [2:0]  count_held;
    logic [2:0]  count_free;
    logic [1:0]  write_pointer_held;
    logic [1:0]  write_pointer_free;

    // end-of-pass marker on the token
    assign write       = in_port[p] | in_token;
    assign write_value = in_value[8*p+:8] & {8{~in_token}};
    assign write_coord = in_coord[16*p+:16] | {16{in_token}};

    assign body_empty = (body_count == 3'd0);
    assign head_free  = ~head_valid | pe_dst_ready[p];
    assign body_write = write & ~(head_free & body_empty);

    // The PE ready arrives late, so it only selects between next states
    // prepared for a held head and for a free one.
    assign count_held         = body_count + {2'd0, write};
    assign count_free         = body_empty ? 3'd0 : body_count - 3'd1 + {2'd0, write};
    assign write_pointer_held = write_pointer + {1'b0, write};
    assign write_pointer_free = write_pointer + {1'b0, write & ~body_empty};

    // The pop returns its credit on the same edge, which keeps the credit
    // loop at four cycles for the five entries.
    assign credit_return[p] = head_valid & pe_dst_ready[p];
    assign pe_dst_valid[p]  = head_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        read_pointer  <= 2'd0;
        body_count    <= 3'd0;
      end else if (head_free) begin
        write_pointer <= write_pointer_free;
        read_pointer  <= read_pointer + {1'b0, ~body_empty};
        body_count    <= count_free;
      end else begin
        write_pointer <= write_pointer_held;
        body_count    <= count_held;
      end
    end

    // The head valid drops one edge ahead of the core reset and stays low
    // through it, so the PE takes nothing while the FIFO is being cleared.
    always_ff @(posedge clk) begin
      if (!rst_n || !port_rst_n) begin
        head_valid <= 1'b0;
      end else if (head_free) begin
        head_valid <= ~body_empty | write;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && body_write) begin
        assert (body_count != 3'd4)
        else $error("port %0d FIFO overflow", p);
      end
    end

    // ========================================================================
    // Body entries
    // ========================================================================

    logic [3:0][7:0]  body_value;
    logic [3:0][15:0] body_coord;

    for (genvar e = 0; e < 4; e++) begin : g_entry

      logic        entry_clock;
      logic [7:0]  value;
      logic [15:0] coord;

      sgx_icg u_entry_gate (
        .clk         (clk),
        .enable      (body_write & (write_pointer == 2'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        value <= write_value;
        coord <= write_coord;
      end

      assign body_value[e] = value;
      assign body_coord[e] = coord;

    end

    // ========================================================================
    // Head register, drives the PE port
    // ========================================================================

    logic        head_clock;
    logic [7:0]  head_value;
    logic [15:0] head_coord;

    sgx_icg u_head_gate (
      .clk         (clk),
      .enable      (head_free & (~body_empty | write)),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head_value <= body_empty ? write_value : body_value[read_pointer];
      head_coord <= body_empty ? write_coord : body_coord[read_pointer];
    end

    assign pe_dst_value[8*p+:8]   = head_value;
    assign pe_dst_coord[16*p+:16] = head_coord;

  end

endmodule

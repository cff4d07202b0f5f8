// ============================================================================
// sgx_beat_fifo.sv : five-beat broadcast buffer with head register
// ============================================================================

module sgx_beat_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  bcast_valid,
  input  logic [127:0] bcast_value,
  input  logic [255:0] bcast_coord,
  output logic         bcast_retire,
  input  logic         compare_ready,
  output logic         head_valid,
  output logic [15:0]  head_lane_valid,
  output logic [127:0] head_value,
  output logic [255:0] head_coord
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

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       beat_in;
  logic       pop;
  logic       head_free;
  logic       body_empty;
  logic       head_from_body;
  logic       head_from_input;
  logic       head_load;
  logic       body_write;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] body_count;

  assign beat_in         = |bcast_valid;
  assign pop             = head_valid & compare_ready;
  assign head_free       = ~head_valid | pop;
  assign body_empty      = (body_count == 3'd0);
  assign head_from_body  = head_free & ~body_empty;
  assign head_from_input = head_free & body_empty & beat_in;
  assign head_load       = head_from_body | head_from_input;
  assign body_write      = beat_in & ~head_from_input;

  // retire pulse, held low one edge ahead of the core reset like the
  // port handshakes, so that it is known from the first reset edge on
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      bcast_retire <= 1'b0;
    end else begin
      bcast_retire <= pop;
    end
  end

  // head valid, pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      body_count    <= 3'd0;
    end else begin
      if (head_free) begin
        head_valid <= ~body_empty | beat_in;
      end
      if (body_write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_from_body) begin
        read_pointer <= read_pointer + 2'd1;
      end
      body_count <= body_count + {2'd0, body_write} - {2'd0, head_from_body};
    end
  end

  // The top sends a beat only against a credit, so the body never overflows.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && body_write) begin
      assert (body_count != 3'd4)
      else $error("beat buffer overflow");
    end
  end

  // ==========================================================================
  // Body entries
  // ==========================================================================

  logic [3:0][15:0]       body_lane_valid;
  logic [3:0][15:0][7:0]  body_value;
  logic [3:0][15:0][15:0] body_coord;

  for (genvar e = 0; e < 4; e++) begin : g_entry

    logic        entry_write;
    logic        valid_clock;
    logic [15:0] lane_valid;

    assign entry_write = body_write & (write_pointer == 2'(e));

    // lane valid bits
    sgx_icg u_valid_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (valid_clock)
    );

    always_ff @(posedge valid_clock) begin
      lane_valid <= bcast_valid;
    end

    assign body_lane_valid[e] = lane_valid;

    // lane data, written for valid lanes only
    for (genvar i = 0; i < 16; i++) begin : g_lane

      logic        lane_clock;
      logic [7:0]  value;
      logic [15:0] coord;

      sgx_icg u_lane_gate (
        .clk         (clk),
        .enable      (entry_write & bcast_valid[i]),
        .test_enable (scan_en),
        .gated_clk   (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        value <= bcast_value[8*i+:8];
        coord <= bcast_coord[16*i+:16];
      end

      assign body_value[e][i] = value;
      assign body_coord[e][i] = coord;

    end

  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  logic [15:0] next_lane_valid;
  logic        head_valid_clock;

  // The source select comes from the count alone, so only the enable is late.
  assign next_lane_valid = body_empty ? bcast_valid : body_lane_valid[read_pointer];

  sgx_icg u_head_valid_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_valid_clock)
  );

  always_ff @(posedge head_valid_clock) begin
    head_lane_valid <= next_lane_valid;
  end

  for (genvar i = 0; i < 16; i++) begin : g_head

    logic        lane_clock;
    logic [7:0]  next_value;
    logic [15:0] next_coord;
    logic [7:0]  value;
    logic [15:0] coord;

    assign next_value = body_empty ? bcast_value[8*i+:8] : body_value[read_pointer][i];
    assign next_coord = body_empty ? bcast_coord[16*i+:16] : body_coord[read_pointer][i];

    sgx_icg u_lane_gate (
      .clk         (clk),
      .enable      (head_load & next_lane_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      value <= next_value;
      coord <= next_coord;
    end

    assign head_value[8*i+:8]   = value;
    assign head_coord[16*i+:16] = coord;

  end

endmodule

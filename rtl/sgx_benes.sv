// ============================================================================
// sgx_benes.sv : 16-port self-routing network of 2x2 switches
// ============================================================================

module sgx_benes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  in_valid,
  input  logic [15:0]  in_port,
  input  logic [127:0] in_value,
  input  logic [255:0] in_coord,
  input  logic [63:0]  in_dest,
  input  logic [47:0]  in_rank,
  input  logic         in_token,
  output logic [15:0]  out_valid,
  output logic [15:0]  out_port,
  output logic [127:0] out_value,
  output logic [255:0] out_coord,
  output logic         out_token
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

  // element fields, lowest first: rank[2:0], dest[3:0], coord, value
  localparam int FRONT = 31;

  // element fields after stage 4, lowest first: dest[2:0], coord, value
  localparam int BACK = 27;

  // ==========================================================================
  // Stages 1 to 4: concentrate by rank, then split on destination bit 3
  // ==========================================================================

  logic [4:0][15:0]            front_valid;
  logic [4:0][15:0][FRONT-1:0] front_data;

  for (genvar q = 0; q < 16; q++) begin : g_input
    assign front_valid[0][q] = in_valid[q];
    assign front_data[0][q]  = {in_value[8*q+:8], in_coord[16*q+:16], in_dest[4*q+:4], in_rank[3*q+:3]};
  end

  // Stage s exchanges positions 2**s apart and sets position bit s to the
  // element's rank bit s, or to destination bit 3 in the last stage.
  for (genvar s = 0; s < 4; s++) begin : g_front
    for (genvar q = 0; q < 16; q++) begin : g_position
      if ((q & (1 << s)) == 0) begin : g_switch

        localparam int UPPER  = q;
        localparam int LOWER  = q + (1 << s);
        localparam int TARGET = (s < 3) ? s : 6;

        logic upper_valid;
        logic lower_valid;
        logic upper_target;
        logic lower_target;
        logic exchange;

        assign upper_valid  = front_valid[s][UPPER];
        assign lower_valid  = front_valid[s][LOWER];
        assign upper_target = front_data[s][UPPER][TARGET];
        assign lower_target = front_data[s][LOWER][TARGET];

        // setting from whichever input holds an element
        assign exchange = upper_valid ? upper_target : (lower_valid & ~lower_target);

        assign front_valid[s+1][UPPER] = exchange ? lower_valid : upper_valid;
        assign front_valid[s+1][LOWER] = exchange ? upper_valid : lower_valid;
        assign front_data[s+1][UPPER]  = exchange ? front_data[s][LOWER] : front_data[s][UPPER];
        assign front_data[s+1][LOWER]  = exchange ? front_data[s][UPPER] : front_data[s][LOWER];

        always_ff @(posedge clk) begin
          if (reset_seen && rst_n && upper_valid && lower_valid) begin
            assert (upper_target != lower_target)
            else $error("network switch conflict in stage %0d", s + 1);
          end
        end

      end
    end
  end

  // ==========================================================================
  // Middle register
  // ==========================================================================

  logic [15:0]           middle_valid;
  logic [15:0]           middle_port;
  logic [15:0][BACK-1:0] middle_data;
  logic                  middle_token;

  // The granted ports travel beside the network, so the port FIFO control
  // does not wait for the switch settings.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 16'd0;
      middle_port  <= 16'd0;
      middle_token <= 1'b0;
    end else begin
      middle_valid <= front_valid[4];
      middle_port  <= in_port;
      middle_token <= in_token;
    end
  end

  for (genvar q = 0; q < 16; q++) begin : g_middle

    logic            position_clock;
    logic [BACK-1:0] data_register;

    // one early enable for every position, from the network input
    sgx_icg u_position_gate (
      .clk         (clk),
      .enable      (|in_valid),
      .test_enable (scan_en),
      .gated_clk   (position_clock)
    );

    // destination bit 3 is spent once stage 4 has set it
    always_ff @(posedge position_clock) begin
      data_register <= {front_data[4][q][FRONT-1:7], front_data[4][q][5:3]};
    end

    assign middle_data[q] = data_register;

  end

  // ==========================================================================
  // Stages 5 to 7: spread on destination bits 2, 1, 0
  // ==========================================================================

  logic [3:0][15:0]           back_valid;
  logic [3:0][15:0][BACK-1:0] back_data;

  assign back_valid[0] = middle_valid;
  assign back_data[0]  = middle_data;

  for (genvar s = 0; s < 3; s++) begin : g_back
    for (genvar q = 0; q < 16; q++) begin : g_position
      if ((q & (4 >> s)) == 0) begin : g_switch

        localparam int UPPER  = q;
        localparam int LOWER  = q + (4 >> s);
        localparam int TARGET = 2 - s;

        logic upper_valid;
        logic lower_valid;
        logic upper_target;
        logic lower_target;
        logic exchange;

        assign upper_valid  = back_valid[s][UPPER];
        assign lower_valid  = back_valid[s][LOWER];
        assign upper_target = back_data[s][UPPER][TARGET];
        assign lower_target = back_data[s][LOWER][TARGET];

        // setting from whichever input holds an element
        assign exchange = upper_valid ? upper_target : (lower_valid & ~lower_target);

        assign back_valid[s+1][UPPER] = exchange ? lower_valid : upper_valid;
        assign back_valid[s+1][LOWER] = exchange ? upper_valid : lower_valid;
        assign back_data[s+1][UPPER]  = exchange ? back_data[s][LOWER] : back_data[s][UPPER];
        assign back_data[s+1][LOWER]  = exchange ? back_data[s][UPPER] : back_data[s][LOWER];

        always_ff @(posedge clk) begin
          if (reset_seen && rst_n && upper_valid && lower_valid) begin
            assert (upper_target != lower_target)
            else $error("network switch conflict in stage %0d", s + 5);
          end
        end

      end
    end
  end

  // ==========================================================================
  // Output positions are the ports
  // ==========================================================================

  for (genvar q = 0; q < 16; q++) begin : g_output

    assign out_valid[q]        = back_valid[3][q];
    assign out_value[8*q+:8]   = back_data[3][q][BACK-1:19];
    assign out_coord[16*q+:16] = back_data[3][q][18:3];

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && back_valid[3][q]) begin
        assert (back_data[3][q][2:0] == 3'(q))
        else $error("network delivered to port %0d by mistake", q);
      end
    end

  end

  assign out_port  = middle_port;
  assign out_token = middle_token;

endmodule

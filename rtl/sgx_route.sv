// ============================================================================
// sgx_route.sv : boundary compare and destination route registers
// ============================================================================

module sgx_route (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [15:0]  head_lane_valid,
  input  logic [127:0] head_value,
  input  logic [255:0] head_coord,
  input  logic [271:0] boundary,
  output logic         compare_ready,
  input  logic         route_ready,
  output logic [15:0]  load_hit,
  output logic         route_valid,
  output logic [63:0]  route_dest,
  output logic [255:0] route_port,
  output logic [127:0] route_value,
  output logic [255:0] route_coord,
  output logic [119:0] route_same,
  output logic         route_order,
  output logic         route_pass_end
);

  // ==========================================================================
  // Stage 1: compare register
  // ==========================================================================

  logic              compare_valid;
  logic              compare_load;
  logic              compare_valid_clock;
  logic [15:0]       compare_lane_valid;
  logic [15:0][16:0] compare_flag;
  logic [15:0][7:0]  compare_value;
  logic [15:0][15:0] compare_coord;

  assign compare_ready = ~compare_valid | route_ready;
  assign compare_load  = head_valid & compare_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (compare_ready) begin
      compare_valid <= head_valid;
    end
  end

  sgx_icg u_compare_valid_gate (
    .clk         (clk),
    .enable      (compare_load),
    .test_enable (scan_en),
    .gated_clk   (compare_valid_clock)
  );

  always_ff @(posedge compare_valid_clock) begin
    compare_lane_valid <= head_lane_valid;
  end

  for (genvar i = 0; i < 16; i++) begin : g_compare

    logic        lane_clock;
    logic [15:0] coord;
    logic [16:0] flag;
    logic [16:0] flag_register;
    logic [7:0]  value_register;
    logic [15:0] coord_register;

    assign coord = head_coord[16*i+:16];

    // c >= b_k for every boundary
    for (genvar k = 0; k < 17; k++) begin : g_flag
      assign flag[k] = (coord >= boundary[16*k+:16]);
    end

    sgx_icg u_lane_gate (
      .clk         (clk),
      .enable      (compare_load & head_lane_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      flag_register  <= flag;
      value_register <= head_value[8*i+:8];
      coord_register <= coord;
    end

    assign compare_flag[i]  = flag_register;
    assign compare_value[i] = value_register;
    assign compare_coord[i] = coord_register;

  end

  // ==========================================================================
  // Stage 2: destination, hit, pairwise checks
  // ==========================================================================

  logic [15:0]      hit;
  logic [15:0]      lane_end;
  logic [15:0][3:0] dest;
  logic [119:0]     same;
  logic [15:1]      inverted;

  for (genvar i = 0; i < 16; i++) begin : g_lane

    // b0 <= c < b16
    assign hit[i] = compare_lane_valid[i] & compare_flag[i][0] & ~compare_flag[i][16];

    // reserved end-of-pass coordinate
    assign lane_end[i] = compare_lane_valid[i] & (&compare_coord[i]);

    // population count of flags 1 to 15
    always_comb begin
      dest[i] = 4'd0;
      for (int k = 1; k < 16; k++) begin
        dest[i] = dest[i] + 4'(compare_flag[i][k]);
      end
    end

  end

  // same destination, pair i < j of hitting lanes at bit j*(j-1)/2+i
  for (genvar j = 1; j < 16; j++) begin : g_pair_upper
    for (genvar i = 0; i < j; i++) begin : g_pair_lower
      assign same[j*(j-1)/2+i] = hit[i] & hit[j] & (dest[i] == dest[j]);
    end
  end

  // The flag sets of two lanes are nested for any table, so a lower lane has
  // the larger destination exactly when some flag k is set in it and clear
  // in the upper lane. Checking each flag over the lanes avoids waiting for
  // the population counts.
  for (genvar k = 1; k < 16; k++) begin : g_order

    logic [14:0] flag_set;
    logic [15:1] flag_clear;
    logic [15:1] set_below;

    for (genvar i = 0; i < 15; i++) begin : g_set
      assign flag_set[i] = hit[i] & compare_flag[i][k];
    end

    // clear in this lane, set in some lower hitting lane
    for (genvar i = 1; i < 16; i++) begin : g_clear
      assign flag_clear[i] = hit[i] & ~compare_flag[i][k];
      assign set_below[i]  = |flag_set[i-1:0];
    end

    assign inverted[k] = |(flag_clear & set_below);

  end

  assign load_hit = hit & {16{compare_valid}};

  // ==========================================================================
  // Route register
  // ==========================================================================

  logic route_beat_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
    end else if (route_ready) begin
      route_valid <= compare_valid;
    end
  end

  sgx_icg u_beat_gate (
    .clk         (clk),
    .enable      (route_ready & compare_valid),
    .test_enable (scan_en),
    .gated_clk   (route_beat_clock)
  );

  always_ff @(posedge route_beat_clock) begin
    route_same     <= same;
    route_order    <= |inverted;
    route_pass_end <= |lane_end;
  end

  // The destination is also held one-hot, which shortens the credit lookup
  // and the port requests in the grant loop. Lanes that miss keep their old
  // data, since they are never granted.
  for (genvar i = 0; i < 16; i++) begin : g_route

    logic        lane_clock;
    logic [3:0]  dest_register;
    logic [15:0] port_register;
    logic [7:0]  value_register;
    logic [15:0] coord_register;

    sgx_icg u_lane_gate (
      .clk         (clk),
      .enable      (route_ready & load_hit[i]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      dest_register  <= dest[i];
      port_register  <= 16'd1 << dest[i];
      value_register <= compare_value[i];
      coord_register <= compare_coord[i];
    end

    assign route_dest[4*i+:4]    = dest_register;
    assign route_port[16*i+:16]  = port_register;
    assign route_value[8*i+:8]   = value_register;
    assign route_coord[16*i+:16] = coord_register;

  end

endmodule

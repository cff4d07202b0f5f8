// ============================================================================
// sgx_bcast.sv : west and east broadcast registers, tile credits
// ============================================================================

module sgx_bcast (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          beat_full,
  input  logic [15:0]   beat_valid,
  input  logic [127:0]  beat_value,
  input  logic [255:0]  beat_coord,
  output logic          beat_take,
  input  logic          beat_pending,
  input  logic [7:0]    bcast_retire,
  output logic [15:0]   west_valid,
  output logic [127:0]  west_value,
  output logic [255:0]  west_coord,
  output logic [15:0]   east_valid,
  output logic [127:0]  east_value,
  output logic [255:0]  east_coord,
  output logic          stream_busy
);

  // ==========================================================================
  // Tile credits
  // ==========================================================================

  // one credit per beat FIFO entry of a tile
  localparam logic [2:0] CREDITS = 3'd5;

  logic [2:0] credit      [8];
  logic [2:0] credit_next [8];
  logic [7:0] credit_left;
  logic [7:0] credit_short;
  logic       credit_ready;

  for (genvar k = 0; k < 8; k++) begin : g_credit
    always_comb begin
      credit_next[k] = credit[k];
      if (beat_take & !bcast_retire[k]) begin
        credit_next[k] = credit[k] - 3'd1;
      end else if (!beat_take & bcast_retire[k]) begin
        credit_next[k] = credit[k] + 3'd1;
      end
    end

    assign credit_left[k]  = (credit_next[k] != 3'd0);
    assign credit_short[k] = (credit[k] != CREDITS);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[k] <= CREDITS;
      end else begin
        credit[k] <= credit_next[k];
      end
    end
  end

  // every tile above zero, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ready <= 1'b1;
    end else begin
      credit_ready <= &credit_left;
    end
  end

  assign beat_take   = beat_full & credit_ready;
  assign stream_busy = beat_pending | (|credit_short);

  // ==========================================================================
  // Broadcast registers
  // ==========================================================================

  // Each copy drives four tiles over up to about 490 um, so nothing follows
  // these registers.
  logic west_clk;
  logic east_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= '0;
      east_valid <= '0;
    end else begin
      west_valid <= beat_take ? beat_valid : 16'd0;
      east_valid <= beat_take ? beat_valid : 16'd0;
    end
  end

  sgx_icg u_west_icg (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  sgx_icg u_east_icg (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  // west copy, tiles 0 to 3
  always_ff @(posedge west_clk) begin
    west_value <= beat_value;
    west_coord <= beat_coord;
  end

  // east copy, tiles 4 to 7
  always_ff @(posedge east_clk) begin
    east_value <= beat_value;
    east_coord <= beat_coord;
  end

endmodule

// ============================================================================
// sgx_stream_in.sv : stream input register with skid entry
// ============================================================================

module sgx_stream_in (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,
  input  logic [15:0]   stream_valid,
  input  logic [127:0]  stream_value,
  input  logic [255:0]  stream_coord,
  output logic          stream_ready,
  output logic          beat_full,
  output logic [15:0]   beat_valid,
  output logic [127:0]  beat_value,
  output logic [255:0]  beat_coord,
  input  logic          beat_take,
  output logic          beat_pending
);

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic skid_full;
  logic transfer;
  logic main_free;
  logic main_load;
  logic skid_load;
  logic main_full_next;
  logic skid_full_next;

  assign transfer  = stream_ready & (|stream_valid);
  assign main_free = !beat_full | beat_take;

  // The main register refills from the skid entry first, so beats stay in order.
  assign main_load = (beat_take & skid_full) | (transfer & main_free);
  assign skid_load = transfer & !main_free;

  assign main_full_next = skid_full | (beat_full & !beat_take) | transfer;
  assign skid_full_next = skid_full ? !beat_take : skid_load;

  // full flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_full <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      beat_full <= main_full_next;
      skid_full <= skid_full_next;
    end
  end

  // ready registered, high while the skid entry will be empty
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      stream_ready <= 1'b0;
    end else begin
      stream_ready <= !skid_full_next;
    end
  end

  assign beat_pending = beat_full | skid_full;

  // ==========================================================================
  // Beat registers
  // ==========================================================================

  // Lane valid bits are stored with the data: they are read only while the
  // full flag of their register is set.
  logic         main_clk;
  logic         skid_clk;
  logic [15:0]  skid_valid;
  logic [127:0] skid_value;
  logic [255:0] skid_coord;

  sgx_icg u_main_icg (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  sgx_icg u_skid_icg (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // main register
  always_ff @(posedge main_clk) begin
    if (skid_full) begin
      beat_valid <= skid_valid;
      beat_value <= skid_value;
      beat_coord <= skid_coord;
    end else begin
      beat_valid <= stream_valid;
      beat_value <= stream_value;
      beat_coord <= stream_coord;
    end
  end

  // skid entry
  always_ff @(posedge skid_clk) begin
    skid_valid <= stream_valid;
    skid_value <= stream_value;
    skid_coord <= stream_coord;
  end

endmodule

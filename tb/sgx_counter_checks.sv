// ============================================================================
// sgx_counter_checks.sv : tile counter and table bus checkers
// ============================================================================

// ============================================================================
// Tile counters against their counting, clear and reset edges
// ============================================================================

module sgx_counter_check (
  input logic        clk,
  input logic        tile_rst_n,
  input logic        tbl_we,
  input logic [4:0]  tbl_addr,
  input logic [15:0] tbl_rdata,
  input logic        route_valid,
  input logic        route_ready,
  input logic        route_order,
  input logic        route_pass_end,
  input logic [15:0] net_valid,
  input logic        net_token,
  input logic [15:0] serialized_count,
  input logic [15:0] pass_end_count
);

  localparam logic [4:0] SERIALIZED_ADDRESS = 5'd17;
  localparam logic [4:0] PASS_END_ADDRESS   = 5'd18;
  localparam int         MESSAGE_LIMIT      = 10;

  function automatic logic [15:0] saturate(logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  // expected values after the last edge, and after the edge before it
  logic [15:0] serialized_expected = '0;
  logic [15:0] pass_end_expected   = '0;
  logic [15:0] serialized_earlier  = '0;
  logic [15:0] pass_end_earlier    = '0;
  int          edges_known         = 0;
  int          messages            = 0;
  int          counts              = 0;
  int          clears              = 0;

  // samples at the last edge and the one before
  logic        reset_1             = 1'b0;
  logic        reset_2             = 1'b1;
  logic        reset_unknown_1     = 1'b1;
  logic        clear_serialized_1  = 1'b0;
  logic        clear_pass_end_1    = 1'b0;
  logic        leave_serialized_1  = 1'b0;
  logic        leave_pass_end_1    = 1'b0;
  logic        leave_1             = 1'b0;
  logic        route_pass_end_1    = 1'b0;
  logic [4:0]  address_1           = '0;
  logic [4:0]  address_2           = '0;
  logic        address_known_1     = 1'b0;
  logic        address_known_2     = 1'b0;

  function automatic void report(string message);
    messages++;
    if (messages <= MESSAGE_LIMIT) $error("%m: %s", message);
  endfunction

  always @(posedge clk) begin
    logic leave;

    // counters after the last edge
    if (edges_known >= 1) begin
      if (serialized_count !== serialized_expected) begin
        report($sformatf("serialized_beats %04h, expected %04h", serialized_count, serialized_expected));
      end
      if (pass_end_count !== pass_end_expected) begin
        report($sformatf("pass_ends %04h, expected %04h", pass_end_count, pass_end_expected));
      end
    end

    // read register: the value addressed two edges ago, before that edge's changes
    if (edges_known >= 2 && address_known_2) begin
      if (address_2 == SERIALIZED_ADDRESS && tbl_rdata !== serialized_earlier) begin
        report($sformatf("tbl_rdata %04h after a read of serialized_beats, expected %04h", tbl_rdata, serialized_earlier));
      end
      if (address_2 == PASS_END_ADDRESS && tbl_rdata !== pass_end_earlier) begin
        report($sformatf("tbl_rdata %04h after a read of pass_ends, expected %04h", tbl_rdata, pass_end_earlier));
      end
      if (address_2 > PASS_END_ADDRESS && tbl_rdata !== 16'h0000) begin
        report($sformatf("tbl_rdata %04h after a read of reserved register %0d", tbl_rdata, address_2));
      end
    end

    // The beat that left at the last edge put its token or last lane into the
    // network input register at that edge, unless the reset took the register.
    if (edges_known >= 1 && !reset_2) begin
      if (leave_pass_end_1 && net_token !== 1'b1) report("end-of-pass beat left without its token");
      if (!(leave_1 && route_pass_end_1) && net_token === 1'b1) report("token sent with no end-of-pass beat leaving");
      if (leave_serialized_1 && !leave_pass_end_1 && net_valid === 16'h0000) report("serialized beat left without a lane");
    end

    // Counters after this edge: the tile reset, then a clear sampled at the
    // last edge, which keeps a beat counted at this edge, then a count.
    serialized_earlier = serialized_expected;
    pass_end_earlier   = pass_end_expected;
    if (reset_unknown_1) begin
      edges_known = 0;
    end else if (reset_1) begin
      serialized_expected = 16'h0000;
      pass_end_expected   = 16'h0000;
      edges_known         = 1;
    end else if (edges_known >= 1) begin
      counts += int'(leave_serialized_1) + int'(leave_pass_end_1);
      clears += int'(clear_serialized_1) + int'(clear_pass_end_1);
      if (clear_serialized_1)      serialized_expected = {15'd0, leave_serialized_1};
      else if (leave_serialized_1) serialized_expected = saturate(serialized_expected);
      if (clear_pass_end_1)        pass_end_expected = {15'd0, leave_pass_end_1};
      else if (leave_pass_end_1)   pass_end_expected = saturate(pass_end_expected);
      edges_known++;
    end

    // samples at this edge
    leave              = route_valid === 1'b1 && route_ready === 1'b1;
    reset_2            = reset_1 || reset_unknown_1;
    reset_1            = tile_rst_n === 1'b0;
    reset_unknown_1    = $isunknown(tile_rst_n);
    clear_serialized_1 = tbl_we === 1'b1 && tbl_addr === SERIALIZED_ADDRESS;
    clear_pass_end_1   = tbl_we === 1'b1 && tbl_addr === PASS_END_ADDRESS;
    leave_1            = leave;
    route_pass_end_1   = route_pass_end === 1'b1;
    leave_serialized_1 = leave && route_order === 1'b1;
    leave_pass_end_1   = leave && route_pass_end === 1'b1;
    address_2          = address_1;
    address_known_2    = address_known_1;
    address_1          = tbl_addr;
    address_known_1    = !$isunknown(tbl_addr);
  end

  final begin
    $display("%m: %0d counts, %0d clears, %0d mismatches", counts, clears, messages);
  end

endmodule

// ============================================================================
// Table bus strobes for each register access
// ============================================================================

module sgx_table_bus_check (
  input logic        clk,
  input logic        rst_n,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        reg_req,
  input logic        reg_write,
  input logic [8:0]  reg_addr,
  input logic [15:0] reg_wdata,
  input logic        reg_ack,
  input logic [7:0]  tbl_we,
  input logic [4:0]  tbl_addr,
  input logic [15:0] tbl_wdata
);

  localparam int MESSAGE_LIMIT = 10;

  typedef enum int {IDLE, OPEN, ACKED, ABANDONED} access_state_t;

  access_state_t state          = IDLE;
  logic          access_write   = 1'b0;
  logic [8:0]    access_addr    = '0;
  logic [15:0]   access_wdata   = '0;
  int            strobes [8];
  bit            core_reset     = 1'b0;
  bit            register_reset = 1'b0;
  bit            reset_between  = 1'b0;
  bit            ack_low_seen   = 1'b0;
  int            messages       = 0;
  int            accesses       = 0;
  int            repeats        = 0;

  // rst_n at the last seven edges, bit 0 at this one
  logic [6:0]    core_samples   = '1;

  function automatic void report(string message);
    messages++;
    if (messages <= MESSAGE_LIMIT) $error("%m: %s", message);
  endfunction

  function automatic bit to_tile(int tile_index);
    return access_write && !access_addr[8] && access_addr[7:5] == 3'(tile_index);
  endfunction

  function automatic string access_name();
    return $sformatf("%s of %03h", access_write ? "write" : "read", access_addr);
  endfunction

  function automatic void open_access();
    access_write   = reg_write;
    access_addr    = reg_addr;
    access_wdata   = reg_wdata;
    core_reset     = 1'b0;
    register_reset = 1'b0;
    reset_between  = 1'b0;
    ack_low_seen   = reg_ack === 1'b0;
    for (int k = 0; k < 8; k++) strobes[k] = 0;
    state = OPEN;
    accesses++;
  endfunction

  // A write performed again after a core reset, or served again after a
  // register reset, strobes once more. An abandoned write may strobe once.
  function automatic void close_access(bit acknowledged);
    int low;
    int high;
    for (int k = 0; k < 8; k++) begin
      low  = (to_tile(k) && acknowledged) ? 1 : 0;
      high = to_tile(k) ? 1 + int'(core_reset) + int'(register_reset) : 0;
      if (acknowledged && strobes[k] == 2) repeats++;
      if (strobes[k] < low || strobes[k] > high) begin
        report($sformatf("%s %s: %0d tbl_we edges in tile %0d, expected %0d to %0d",
                         access_name(), acknowledged ? "acknowledged" : "abandoned", strobes[k], k, low, high));
      end
    end
  endfunction

  // ==========================================================================
  // Handshake on reg_clk
  // ==========================================================================

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      if (state == OPEN || state == ABANDONED) begin
        register_reset = 1'b1;
        reset_between  = 1'b1;
      end
      if (state == ACKED && reg_req === 1'b1) begin
        open_access();
        register_reset = 1'b1;
        ack_low_seen   = 1'b0;
      end
    end

    // A request lowered during a register reset abandons its access.
    if (state == OPEN && reg_req === 1'b0) state = ABANDONED;
    if (state == ACKED && reg_req === 1'b0) state = IDLE;

    if (reg_rst_n === 1'b1) begin
      case (state)
        IDLE: begin
          if (reg_req === 1'b1) open_access();
        end
        OPEN: begin
          // a host may drop and raise a request between two reg_clk edges of a register reset
          if (register_reset && reg_req === 1'b1 &&
              (reg_write !== access_write || reg_addr !== access_addr || reg_wdata !== access_wdata)) begin
            close_access(1'b0);
            open_access();
          end
          if (reg_ack === 1'b0) begin
            ack_low_seen = 1'b1;
          end else if (reg_ack === 1'b1 && ack_low_seen) begin
            close_access(1'b1);
            state = ACKED;
          end
        end
        ABANDONED: begin
          if (reg_req === 1'b1) begin
            close_access(1'b0);
            open_access();
          end
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Strobes at the tiles' sample edges
  // ==========================================================================

  always @(posedge clk) begin
    bit in_access;

    // Edges A+5 to R+4 are those five edges after a low sample of rst_n.
    core_samples = {core_samples[5:0], rst_n === 1'b1};
    in_access    = state == OPEN || state == ABANDONED;

    for (int k = 0; k < 8; k++) begin
      if (tbl_we[k] === 1'b1) begin
        if (!core_samples[6]) report($sformatf("tbl_we of tile %0d launched during a core reset", k));
        if (in_access && to_tile(k)) begin
          if (tbl_addr !== access_addr[4:0] || tbl_wdata !== access_wdata) begin
            report($sformatf("%s: tbl_addr %0d, tbl_wdata %04h at the strobe of tile %0d",
                             access_name(), tbl_addr, tbl_wdata, k));
          end
          if (strobes[k] != 0 && !reset_between) begin
            report($sformatf("%s: tbl_we of tile %0d high at a second edge with no reset between", access_name(), k));
          end
          strobes[k]++;
          reset_between = 1'b0;
        end else begin
          report($sformatf("tbl_we of tile %0d high outside a write to that tile (%s, state %s)",
                           k, access_name(), state.name()));
        end
      end
    end

    if (in_access && (!core_samples[5] || rst_n !== 1'b1)) core_reset = 1'b1;
    if (in_access && !core_samples[5]) reset_between = 1'b1;
  end

  final begin
    $display("%m: %0d accesses, %0d writes strobed twice, %0d mismatches", accesses, repeats, messages);
  end

endmodule

// ============================================================================
// Attachment
// ============================================================================

// Both checkers sit in RTL-only modules, so they drop out of netlist runs.
bind sgx_tile_regs sgx_counter_check u_counter_check (
  .clk              (clk),
  .tile_rst_n       (sgx_tile.rst_n),
  .tbl_we           (tbl_we),
  .tbl_addr         (tbl_addr),
  .tbl_rdata        (tbl_rdata),
  .route_valid      (sgx_tile.route_valid),
  .route_ready      (sgx_tile.route_ready),
  .route_order      (sgx_tile.route_order),
  .route_pass_end   (sgx_tile.route_pass_end),
  .net_valid        (sgx_tile.net_valid),
  .net_token        (sgx_tile.net_token),
  .serialized_count (serialized_count),
  .pass_end_count   (pass_end_count)
);

bind sgx_regport sgx_table_bus_check u_table_bus_check (
  .clk       (clk),
  .rst_n     (sgx_top.rst_n),
  .reg_clk   (reg_clk),
  .reg_rst_n (reg_rst_n),
  .reg_req   (reg_req),
  .reg_write (reg_write),
  .reg_addr  (reg_addr),
  .reg_wdata (reg_wdata),
  .reg_ack   (reg_ack),
  .tbl_we    (tbl_we),
  .tbl_addr  (tbl_addr),
  .tbl_wdata (tbl_wdata)
);

// ============================================================================
// sgx_clear_tb.sv : tile testbench of the counter clear
// ============================================================================

module sgx_clear_tb;

  import sgx_model_pkg::*;

  timeunit      1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clock and ports of the tile
  // ==========================================================================

  real           period_ns     = 0.937;
  real           clock_high_ns = 0.469;
  real           clock_low_ns  = 0.468;
  logic          clk           = 1'b0;
  logic          rst_n         = 1'b0;

  logic [15:0]   bcast_valid   = '0;
  logic [127:0]  bcast_value   = '0;
  logic [255:0]  bcast_coord   = '0;
  logic          bcast_retire;
  logic          tbl_we        = 1'b0;
  logic [4:0]    tbl_addr      = '0;
  logic [15:0]   tbl_wdata     = '0;
  logic [15:0]   tbl_rdata;
  logic          res_valid;
  logic [15:0]   res_psum;
  logic [15:0]   res_coord;
  logic          res_ready     = 1'b0;
  logic [15:0]   pe_dst_valid;
  logic [127:0]  pe_dst_value;
  logic [255:0]  pe_dst_coord;
  logic [15:0]   pe_dst_ready  = '0;
  logic [15:0]   pe_ret_valid  = '0;
  logic [255:0]  pe_ret_psum   = '0;
  logic [255:0]  pe_ret_coord  = '0;
  logic [15:0]   pe_ret_ready;
  logic [7:0]    scan_out;

  sgx_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .bcast_valid  (bcast_valid),
    .bcast_value  (bcast_value),
    .bcast_coord  (bcast_coord),
    .bcast_retire (bcast_retire),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata),
    .res_valid    (res_valid),
    .res_psum     (res_psum),
    .res_coord    (res_coord),
    .res_ready    (res_ready),
    .pe_dst_valid (pe_dst_valid),
    .pe_dst_value (pe_dst_value),
    .pe_dst_coord (pe_dst_coord),
    .pe_dst_ready (pe_dst_ready),
    .pe_ret_valid (pe_ret_valid),
    .pe_ret_psum  (pe_ret_psum),
    .pe_ret_coord (pe_ret_coord),
    .pe_ret_ready (pe_ret_ready)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam int RESET_EDGES = 4;
  localparam int TABLE_EDGES = BOUNDARIES;
  localparam int FIRST_TABLE = RESET_EDGES + 2;
  localparam int FIRST_BEAT  = FIRST_TABLE + TABLE_EDGES + 1;

  sgx_tile_model model;
  string         test_name    = "clear_traffic";
  int            errors       = 0;
  longint        cycle        = 0;
  longint        checked_dst  = 0;
  longint        checked_edges = 0;

  // segment schedule, by edge from the segment start
  int            edge_index   = 0;
  bit [15:0]     bound [BOUNDARIES];
  beat_t         beat_queue [$];
  bit            stream_on    = 1'b0;
  int            credits      = 5;
  int            trace_register = REG_SERIAL;
  int            clear_edge   = -1;
  int            clear_register = REG_SERIAL;
  int            ready_percent = 90;
  int unsigned   random_state = 1;

  // tbl_rdata and tbl_addr seen at each edge
  bit [15:0]     trace   [int];
  bit [4:0]      address [int];

  // PE returns: one marker per token
  int            markers_due [PORTS];
  longint        markers_seen = 0;
  longint        tokens_seen  = 0;

  // edge check armed by the replay
  int            expect_edge  = -1;
  bit [15:0]     expect_value = '0;
  string         expect_label = "";

  // ==========================================================================
  // Failure and end of run
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR %s cycle %0d time %0t: %s", test_name, cycle, $realtime, message);
  endfunction

  task automatic finish_run();
    $display("checked %0d deliveries, %0d traced edges, %0d markers", checked_dst, checked_edges, markers_seen);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // The stimulus is drawn from a generator that each segment restarts, so a
  // replay sees the same beats and ready pattern at the same edges.
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int high, int low);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clock_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
      clock_low_ns  = period_ns - clock_high_ns;
    end
    forever begin
      #(clock_low_ns);
      clk = 1'b1;
      #(clock_high_ns);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Sampling at the rising edge
  // ==========================================================================

  function automatic void sample_destinations();
    bit [7:0]  value;
    bit [15:0] coord;
    dst_entry_t expected;

    for (int p = 0; p < PORTS; p++) begin
      if (pe_dst_valid[p] && pe_dst_ready[p]) begin
        value = pe_dst_value[8*p +: 8];
        coord = pe_dst_coord[16*p +: 16];
        if (model.port_queue[p].size() == 0) begin
          fail($sformatf("port %0d: unexpected delivery value %02h coord %04h", p, value, coord));
        end else begin
          expected = model.port_queue[p].pop_front();
          if (expected.value != value || expected.coord != coord) begin
            fail($sformatf("port %0d: expected value %02h coord %04h, seen value %02h coord %04h",
                           p, expected.value, expected.coord, value, coord));
          end
        end
        if (coord == END_OF_PASS) begin
          markers_due[p]++;
          tokens_seen++;
        end
        checked_dst++;
      end
      if (pe_ret_valid[p] && pe_ret_ready[p]) markers_due[p]--;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    edge_index++;
    trace[edge_index]   = tbl_rdata;
    address[edge_index] = tbl_addr;
    if (rst_n) begin
      if (bcast_retire) credits++;
      sample_destinations();
      if (res_valid && res_ready) begin
        if (res_coord != END_OF_PASS || res_psum != 16'h0000) begin
          fail($sformatf("result coord %04h psum %04h, only markers were returned", res_coord, res_psum));
        end
        markers_seen++;
      end
    end

    // Interfaces, Counter clear and Table bus: the counter is cleared at the
    // edge after the tile samples the write, and a beat that it takes at that
    // same edge is counted after the clear. tbl_rdata loads the value at the
    // next edge, so the check sees it here, one edge later.
    if (edge_index == expect_edge) begin
      assert (tbl_rdata == expect_value)
        else $error("%s: register %0d reads %04h after the clear edge, expected %04h",
                    expect_label, trace_register, tbl_rdata, expect_value);
      checked_edges++;
    end
  end

  // ==========================================================================
  // Driving at the falling edge
  // ==========================================================================

  function automatic void drive_table_bus(int next_edge);
    tbl_we    = 1'b0;
    tbl_addr  = 5'(trace_register);
    tbl_wdata = 16'(next_random());
    // The edge that samples rst_n high again still resets the write request.
    if (next_edge >= FIRST_TABLE && next_edge < FIRST_TABLE + TABLE_EDGES) begin
      tbl_we    = 1'b1;
      tbl_addr  = 5'(next_edge - FIRST_TABLE);
      tbl_wdata = bound[next_edge - FIRST_TABLE];
      model.write_register(next_edge - FIRST_TABLE, tbl_wdata);
    end
    if (next_edge == clear_edge) begin
      tbl_we   = 1'b1;
      tbl_addr = 5'(clear_register);
    end
  endfunction

  function automatic void drive_stream(int next_edge);
    beat_t beat;
    bcast_valid = '0;
    if (stream_on && next_edge >= FIRST_BEAT && credits > 0 && beat_queue.size() != 0) begin
      beat        = beat_queue.pop_front();
      bcast_valid = beat.valid;
      bcast_value = beat.value;
      bcast_coord = beat.coord;
      credits--;
      model.accept_beat(beat.valid, beat.value, beat.coord, cycle);
    end
  endfunction

  function automatic void drive_agents();
    for (int p = 0; p < PORTS; p++) begin
      pe_dst_ready[p]          = rst_n && random_range(99, 0) < ready_percent;
      pe_ret_valid[p]          = rst_n && markers_due[p] > 0;
      pe_ret_coord[16*p +: 16] = END_OF_PASS;
      pe_ret_psum[16*p +: 16]  = 16'h0000;
    end
    res_ready = rst_n;
  endfunction

  always @(negedge clk) begin
    rst_n = edge_index + 1 > RESET_EDGES;
    drive_table_bus(edge_index + 1);
    drive_stream(edge_index + 1);
    drive_agents();
  end

  // ==========================================================================
  // Segments
  // ==========================================================================

  // Beat with lanes at the given ports, in lane order
  function automatic beat_t port_beat(int port [$], bit end_of_pass);
    beat_t beat;
    beat.valid = '0;
    beat.value = '0;
    beat.coord = '0;
    beat.gap   = 0;
    for (int lane = 0; lane < port.size(); lane++) begin
      beat.valid[lane]          = 1'b1;
      beat.value[8*lane +: 8]   = 8'(next_random());
      beat.coord[16*lane +: 16] = 16'(random_range(int'(bound[port[lane]+1]) - 1, int'(bound[port[lane]])));
    end
    if (end_of_pass) begin
      beat.valid[LANES-1]               = 1'b1;
      beat.coord[16*(LANES-1) +: 16]    = END_OF_PASS;
    end
    return beat;
  endfunction

  // Serialized, ordinary and end-of-pass beats mixed
  function automatic void mixed_traffic(int beats);
    int port [$];
    int first;
    for (int b = 0; b < beats; b++) begin
      port.delete();
      case (random_range(3, 0))
        0: begin
          first = random_range(15, 1);
          port.push_back(first);
          port.push_back(random_range(first - 1, 0));
        end
        1: begin
          for (int i = 0; i < random_range(4, 1); i++) port.push_back(random_range(15, 0));
        end
        2: begin
          for (int i = 0; i < 4; i++) port.push_back(4 * i + random_range(3, 0));
        end
        default: ;
      endcase
      beat_queue.push_back(port_beat(port, port.size() == 0 || random_range(5, 0) == 0));
    end
  endfunction

  // wait until the tile holds no beat and every marker is back
  task automatic settle(int limit);
    int waited;
    int due;
    waited = 0;
    do begin
      @(posedge clk);
      due = 0;
      for (int p = 0; p < PORTS; p++) due += markers_due[p];
      waited++;
    end while ((beat_queue.size() != 0 || credits != 5 || due != 0) && waited < limit);
    repeat (8) @(posedge clk);
    if (beat_queue.size() != 0 || credits != 5 || due != 0) begin
      fail($sformatf("segment not drained after %0d cycles: %0d beats, %0d credits, %0d markers due",
                     limit, beat_queue.size(), credits, due));
    end
  endtask

  // One segment from a tile reset: tables, then the traffic of the seed.
  task automatic segment(int seed, int beats, int traced, int clear_at, int cleared);
    @(posedge clk);
    #0.1;
    edge_index     = 0;
    random_state   = 32'(seed);
    trace_register = traced;
    clear_edge     = clear_at;
    clear_register = cleared;
    credits        = 5;
    stream_on      = 1'b1;
    trace.delete();
    address.delete();
    beat_queue.delete();
    model.reset();
    for (int p = 0; p < PORTS; p++) markers_due[p] = 0;
    for (int k = 0; k < BOUNDARIES; k++) bound[k] = 16'(k * 16'h0800);
    mixed_traffic(beats);
    settle(4000);
  endtask

  // counter value after edge k, from the trace
  function automatic bit [15:0] after(int k);
    return trace[k + 2];
  endfunction

  // ==========================================================================
  // Run: clear in mid-traffic
  // ==========================================================================

  task automatic replay(int seed, int beats, int traced, int cleared, bit with_beat, int start, string label);
    bit [15:0] reference [int];
    bit [15:0] expected;
    int        last;
    int        n;
    int        beat;
    bit [15:0] final_count;

    // reference without a clear
    segment(seed, beats, traced, -1, cleared);
    final_count = model.read_register(traced);
    last        = edge_index - 2;
    for (int k = 0; k <= last; k++) reference[k] = after(k);
    if (reference[last] != final_count) begin
      fail($sformatf("%s: register %0d reads %04h after the traffic, the model counts %04h",
                     label, traced, reference[last], final_count));
    end

    // clear edge n+1 with or without a beat of the traced counter
    n = -1;
    for (int k = FIRST_BEAT + start; k < last && n < 0; k++) begin
      if (reference[k-1] >= 16'd2 && reference[k] - reference[k-1] == 16'(with_beat)) n = k - 1;
    end
    if (n < 0) begin
      fail($sformatf("%s: the reference has no edge to clear at", label));
      return;
    end

    // same traffic with the clear sampled at edge n
    expect_edge  = (cleared == traced) ? n + 3 : -1;
    expect_value = 16'(with_beat);
    expect_label = label;
    segment(seed, beats, traced, n, cleared);
    expect_edge  = -1;

    // from the first edge after the tile reset
    expected = '0;
    for (int k = FIRST_TABLE; k <= last; k++) begin
      beat = int'(reference[k] - reference[k-1]);
      if (k <= n || cleared != traced) expected = reference[k];
      else expected = counter_edge(expected, k == n + 1, beat != 0);
      if (address[k] == 5'(traced) && after(k) != expected) begin
        fail($sformatf("%s: register %0d reads %04h after edge %0d, expected %04h (clear at edge %0d)",
                       label, traced, after(k), k, expected, n + 1));
        break;
      end
    end
    $display("%s: clear at edge %0d, register %0d %04h before, %04h after, %04h at the end",
             label, n + 1, traced, reference[n], after(n + 1), after(last));
  endtask

  task automatic test_clear_traffic();
    replay(11, 160, REG_SERIAL, REG_SERIAL, 1'b1, 40,  "clear at a counted beat");
    replay(12, 160, REG_PASSES, REG_PASSES, 1'b1, 60,  "clear at a counted beat");
    replay(13, 160, REG_SERIAL, REG_SERIAL, 1'b0, 80,  "clear without a beat");
    replay(14, 160, REG_SERIAL, REG_PASSES, 1'b1, 50,  "other counter cleared");
    replay(15, 160, REG_PASSES, REG_SERIAL, 1'b1, 70,  "other counter cleared");
  endtask

  // ==========================================================================
  // Run: clear at saturation
  // ==========================================================================

  // Only end-of-pass beats, with the tables at 0, so pass_ends takes a beat
  // at every edge once the stream runs at one beat per cycle. It saturates
  // after 65,535 beats, about 66,000 cycles.
  task automatic saturate(int seed, output int full_edge);
    int beat_count [$];
    int rise_edge;

    @(posedge clk);
    #0.1;
    edge_index     = 0;
    random_state   = 32'(seed);
    trace_register = REG_PASSES;
    clear_edge     = -1;
    clear_register = REG_PASSES;
    credits        = 5;
    ready_percent  = 100;
    stream_on      = 1'b1;
    trace.delete();
    address.delete();
    beat_queue.delete();
    model.reset();
    for (int p = 0; p < PORTS; p++) markers_due[p] = 0;
    for (int k = 0; k < BOUNDARIES; k++) bound[k] = 16'h0000;
    for (int b = 0; b < 65535 + 400; b++) beat_queue.push_back(port_beat(beat_count, 1'b1));

    // one beat at every edge on the way up
    rise_edge = -1;
    full_edge = -1;
    while (full_edge < 0 && edge_index < 80000) begin
      @(posedge clk);
      #0.1;
      if (trace[edge_index] == 16'hFF00 && rise_edge < 0) rise_edge = edge_index;
      if (trace[edge_index] == 16'hFFFF) full_edge = edge_index;
    end
    if (full_edge < 0 || rise_edge < 0 || full_edge - rise_edge != 255) begin
      fail($sformatf("pass_ends not at one beat per edge before saturation: FF00 at edge %0d, FFFF at edge %0d",
                     rise_edge, full_edge));
    end
    repeat (16) @(posedge clk);
    #0.1;
    if (tbl_rdata != 16'hFFFF) fail($sformatf("pass_ends reads %04h at saturation", tbl_rdata));
  endtask

  task automatic test_clear_saturated();
    int full_edge;

    // clear with a beat at the same edge
    saturate(21, full_edge);
    clear_edge   = edge_index + 3;
    expect_edge  = clear_edge + 3;
    expect_value = 16'h0001;
    expect_label = "clear of a saturated counter at a counted beat";
    repeat (12) @(posedge clk);
    #0.1;
    for (int k = clear_edge + 1; k < clear_edge + 8; k++) begin
      if (after(k) != 16'(k - clear_edge)) begin
        fail($sformatf("pass_ends reads %04h after edge %0d, %0d edges after the clear at a counted beat",
                       after(k), k, k - clear_edge));
      end
    end
    $display("saturated clear at a counted beat: FFFF until edge %0d, %04h %04h %04h after the clear",
             clear_edge, after(clear_edge), after(clear_edge + 1), after(clear_edge + 2));
    expect_edge = -1;
    beat_queue.delete();
    settle(400);

    // clear with no beat in the tile
    saturate(22, full_edge);
    stream_on = 1'b0;
    beat_queue.delete();
    settle(400);
    clear_edge   = edge_index + 3;
    expect_edge  = clear_edge + 3;
    expect_value = 16'h0000;
    expect_label = "clear of a saturated counter without a beat";
    repeat (12) @(posedge clk);
    #0.1;
    if (after(clear_edge) != 16'hFFFF || after(clear_edge + 4) != 16'h0000) begin
      fail($sformatf("pass_ends reads %04h before and %04h after a clear of the saturated counter",
                     after(clear_edge), after(clear_edge + 4)));
    end
    expect_edge = -1;
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    repeat (RESET_EDGES + 2) @(posedge clk);
    case (test_name)
      "clear_traffic":   test_clear_traffic();
      "clear_saturated": test_clear_saturated();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #400000.0;
    fail("watchdog: run did not finish in 400 us");
    finish_run();
  end

endmodule

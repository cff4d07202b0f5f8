// ============================================================================
// sgx_clear_review.svh : counter clear runs of the bench
// ============================================================================

  // ==========================================================================
  // Clear runs: stream and port records
  // ==========================================================================

  localparam bit [8:0] CLEAR_ALIASES [18] = '{9'h100, 9'h101, 9'h111, 9'h112, 9'h131, 9'h132, 9'h151, 9'h152,
                                               9'h171, 9'h172, 9'h191, 9'h192, 9'h1B1, 9'h1B2, 9'h1D1, 9'h1D2,
                                               9'h1F1, 9'h1F2};

  // end-of-pass beats taken by the stream, tokens taken at port 0 of each tile
  realtime   clear_end_times   [$];
  realtime   clear_token_times [TILES][$];

  always @(posedge clk) begin
    bit end_of_pass;
    if (stream_ready && stream_valid != 16'h0000) begin
      end_of_pass = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (stream_valid[lane] && stream_coord[16*lane +: 16] == END_OF_PASS) end_of_pass = 1'b1;
      end
      if (end_of_pass) clear_end_times.push_back($realtime);
    end
    for (int k = 0; k < TILES; k++) begin
      if (pe_dst_valid[PORTS*k] && pe_dst_ready[PORTS*k] && pe_dst_coord[256*k +: 16] == END_OF_PASS) begin
        clear_token_times[k].push_back($realtime);
      end
    end
  end

  function automatic int clear_count_after(realtime times [$], realtime start);
    int count;
    count = 0;
    foreach (times[i]) if (times[i] > start) count++;
    return count;
  endfunction

  function automatic void clear_records_reset();
    clear_end_times.delete();
    for (int k = 0; k < TILES; k++) clear_token_times[k].delete();
  endfunction

  // ==========================================================================
  // Clear runs: helpers
  // ==========================================================================

  task automatic clear_read(int tile_index, int register_index, output bit [15:0] data);
    reg_access(1'b0, tile_address(tile_index, register_index), 16'h0000, data);
  endtask

  task automatic clear_expect(int tile_index, int register_index, bit [15:0] expected, string what);
    bit [15:0] data;
    clear_read(tile_index, register_index, data);
    checked_reads++;
    if (data !== expected) begin
      fail($sformatf("%s: tile %0d register %0d reads %04h, expected %04h", what, tile_index, register_index, data, expected));
    end
  endtask

  // Manual clear with the times of the request and the acknowledge. The
  // request rises offset_ns after a falling edge of reg_clk, or after the
  // call when align is clear.
  task automatic clear_timed(int tile_index, int register_index, real offset_ns, bit align,
                             output realtime raised, output realtime acknowledged);
    reg_wait();
    if (align) @(negedge reg_clk);
    #(offset_ns);
    reg_raise(1'b1, tile_address(tile_index, register_index), 16'($urandom));
    raised = $realtime;
    @(posedge reg_ack);
    acknowledged = $realtime;
    @(posedge reg_clk);
    @(negedge reg_clk);
    reg_req = 1'b0;
    @(posedge reg_clk);
    reg_wait_ack(1'b0, "clear");
  endtask

  // every accepted beat delivered and every marker out
  task automatic clear_settle();
    while (beat_queue.size() != 0 || presenting) @(posedge clk);
    drain(4000);
  endtask

  // two lanes to ports in falling order
  function automatic beat_t clear_serial_beat(bit [15:0] high, bit [15:0] low, bit end_of_pass);
    beat_t beat;
    beat = sgx_stimulus::empty_beat(0);
    sgx_stimulus::set_lane(beat, 3, high);
    sgx_stimulus::set_lane(beat, 9, low);
    if (end_of_pass) sgx_stimulus::set_lane(beat, 12, END_OF_PASS);
    return beat;
  endfunction

  // ==========================================================================
  // Run: clear_window, clear in a stream of empty passes
  // ==========================================================================

  // An empty pass counts at every edge. After each clear the stream runs on,
  // drains, and the count must lie between the passes accepted after
  // reg_ack rose and the tokens that reached port 0 after reg_req rose.
  task automatic test_clear_window();
    localparam int TRIALS = 8;
    realtime   raised;
    realtime   acknowledged;
    bit [15:0] data;
    int        low;
    int        high;
    int        tile_index;
    real       phase;

    configure_agents(100, 100, 16, 1'b0);
    for (int trial = 0; trial < TRIALS; trial++) begin
      tile_index = (3 * trial + 1) % TILES;
      clear_records_reset();
      for (int b = 0; b < 90; b++) beat_queue.push_back(sgx_stimulus::end_beat(0));
      core_cycles($urandom_range(24, 8));
      clear_timed(tile_index, REG_PASSES, 0.37 * trial, 1'b1, raised, acknowledged);
      if (beat_queue.size() == 0) fail("clear_window: stream ran dry before the acknowledge");
      clear_settle();
      clear_read(tile_index, REG_PASSES, data);
      low   = clear_count_after(clear_end_times, acknowledged);
      high  = clear_count_after(clear_token_times[tile_index], raised);
      phase = raised - period_ns * $floor(raised / period_ns);
      $display("clear_window %0d: tile %0d, request at clk phase %.3f ns, count %0d within %0d to %0d",
               trial, tile_index, phase, data, low, high);
      if (data < low || data > high) begin
        fail($sformatf("clear_window: tile %0d pass_ends %0d outside %0d to %0d", tile_index, data, low, high));
      end
    end
  endtask

  // ==========================================================================
  // Run: clear_procedure, exact counts per pass
  // ==========================================================================

  // Tile 2 sends coordinates from 16'h8000 to port 15 and lower ones to
  // port 14; the other tiles keep zero tables and take only tokens.
  localparam int CLEAR_TILE = 2;
  localparam int CLEAR_PE   = CLEAR_TILE * PORTS + 15;

  // a pass with nonzeros, serialized beats and an end-of-pass beat with lanes
  function automatic int clear_mixed_pass(int serialized);
    beat_t beat;
    for (int s = 0; s < serialized; s++) begin
      beat_queue.push_back(clear_serial_beat(16'h9000 + 16'(s), 16'h1000 + 16'(s), 1'b0));
    end
    beat = sgx_stimulus::empty_beat(0);
    sgx_stimulus::set_lane(beat, 0, 16'h2000);
    sgx_stimulus::set_lane(beat, 5, 16'hA000);
    beat_queue.push_back(beat);
    beat = sgx_stimulus::empty_beat(0);
    sgx_stimulus::set_lane(beat, 1, 16'h3000);
    sgx_stimulus::set_lane(beat, 15, END_OF_PASS);
    beat_queue.push_back(beat);
    return serialized;
  endfunction

  // stream stopped after the end of pass, marker of the pass out, read, clear
  task automatic clear_exact(int passes, int serialized, string what);
    while (beat_queue.size() != 0 || presenting) @(posedge clk);
    while (model.gather_passes < model.passes_sent) @(posedge clk);
    clear_expect(CLEAR_TILE, REG_PASSES, 16'(passes), what);
    clear_expect(CLEAR_TILE, REG_SERIAL, 16'(serialized), what);
    clear_expect(0, REG_PASSES, 16'(passes), what);
    reg_write_model(tile_address(CLEAR_TILE, REG_PASSES), 16'hFFFF);
    reg_write_model(tile_address(CLEAR_TILE, REG_SERIAL), 16'h5A5A);
    reg_write_model(tile_address(0, REG_PASSES), 16'h0000);
  endtask

  task automatic test_clear_procedure();
    beat_t     beat;
    bit        busy;
    int        serialized;

    configure_agents(100, 100, 4, 1'b0);
    reg_write_model(tile_address(CLEAR_TILE, 15), 16'h8000);
    reg_write_model(tile_address(CLEAR_TILE, 16), 16'hFFFF);
    wait_stream_idle();

    // three passes, then the procedure
    serialized = 0;
    for (int pass = 0; pass < 3; pass++) serialized += clear_mixed_pass(pass);
    clear_exact(3, serialized, "clear_procedure, three passes");

    // PE 15 of tile 2 has taken the token and holds pe_dst_ready low
    agent[CLEAR_PE].ready_percent = 0;
    beat = sgx_stimulus::empty_beat(0);
    for (int lane = 0; lane < 5; lane++) sgx_stimulus::set_lane(beat, 2 * lane, 16'hB000 + 16'(lane));
    beat_queue.push_back(beat);
    beat_queue.push_back(sgx_stimulus::end_beat(0));

    // Every credit is back, but the token still waits in the route register.
    wait_stream_idle();
    reg_status(busy);
    if (busy) fail("clear_procedure: stream busy with a PE stalled");
    clear_expect(CLEAR_TILE, REG_PASSES, 16'h0000, "clear_procedure, stalled PE at stream_busy 0");
    clear_expect(0, REG_PASSES, 16'h0001, "clear_procedure, tile 0 beside the stalled PE");
    core_cycles(40);
    agent[CLEAR_PE].ready_percent = 100;
    clear_exact(1, 0, "clear_procedure, after the stalled PE");

    // stalled PE in mid-traffic, then the procedure again
    serialized = clear_mixed_pass(2);
    agent[CLEAR_PE].ready_percent = 0;
    serialized += clear_mixed_pass(1);
    serialized += clear_mixed_pass(3);
    core_cycles(60);
    agent[CLEAR_PE].ready_percent = 100;
    clear_exact(3, serialized, "clear_procedure, stall in mid-traffic");
  endtask

  // ==========================================================================
  // Run: clear_decode, writes to every tile register and the aliases
  // ==========================================================================

  task automatic clear_counters_all(int serialized, int passes, string what);
    for (int k = 0; k < TILES; k++) begin
      clear_expect(k, REG_SERIAL, 16'(serialized), what);
      clear_expect(k, REG_PASSES, 16'(passes), what);
    end
  endtask

  task automatic test_clear_decode();
    bit [15:0] data;

    // two ranges in every tile, then three serialized beats and two passes
    for (int k = 0; k < TILES; k++) begin
      reg_post(1'b1, tile_address(k, 8), 16'h8000 + 16'(k), 1'b0);
      reg_post(1'b1, tile_address(k, 16), 16'hFFF0 + 16'(k), 1'b0);
    end
    reg_wait();
    wait_stream_idle();
    for (int b = 0; b < 3; b++) beat_queue.push_back(clear_serial_beat(16'h9000, 16'h1000, b == 2));
    beat_queue.push_back(sgx_stimulus::end_beat(0));
    clear_settle();

    // top and reserved addresses, then the reserved tile registers
    foreach (CLEAR_ALIASES[i]) reg_post(1'b1, CLEAR_ALIASES[i], 16'(i * 16'h1111), 1'b0);
    reg_post(1'b1, 9'h1A0, 16'hFFFF, 1'b0);
    reg_post(1'b1, 9'h1FF, 16'hFFFF, 1'b0);
    for (int k = 0; k < TILES; k++) begin
      for (int r = 19; r < 32; r++) reg_post(1'b1, tile_address(k, r), 16'($urandom), 1'b0);
    end
    reg_wait();
    clear_counters_all(3, 2, "clear_decode, after reserved writes");
    for (int r = 19; r < 32; r++) clear_expect(r % TILES, r, 16'h0000, "clear_decode, reserved register");
    for (int i = 2; i < 6; i++) begin
      reg_access(1'b0, CLEAR_ALIASES[i], 16'h0000, data);
      checked_reads++;
      if (data !== 16'h0000) fail($sformatf("clear_decode: reserved %03h reads %04h", CLEAR_ALIASES[i], data));
    end

    // each counter alone, idle
    for (int k = 0; k < TILES; k++) reg_post(1'b1, tile_address(k, REG_SERIAL), (k % 2 == 0) ? 16'hFFFF : 16'h0001, 1'b0);
    reg_wait();
    clear_counters_all(0, 2, "clear_decode, after clearing serialized_beats");
    for (int k = 0; k < TILES; k++) reg_post(1'b1, tile_address(k, REG_PASSES), 16'(k), 1'b0);
    reg_wait();
    for (int k = 0; k < TILES; k++) clear_expect(k, REG_PASSES, 16'h0000, "clear_decode, after clearing pass_ends");

    // boundaries left as written
    for (int k = 0; k < TILES; k++) begin
      clear_expect(k, 8, 16'h8000 + 16'(k), "clear_decode, boundary 8");
      clear_expect(k, 16, 16'hFFF0 + 16'(k), "clear_decode, boundary 16");
    end
  endtask

  // ==========================================================================
  // Run: clear_reset_phases, core and register resets across a clear
  // ==========================================================================

  // Core reset offset_ns after the request of a clear of pass_ends, or the
  // request -offset_ns after the reset begins, with an empty pass offered
  // every cycle from the end of the reset. The count lies between the
  // passes taken after reg_ack rose and those taken after the reset.
  task automatic clear_core_phase(int tile_index, real offset_ns, bit after_reset);
    realtime   raised;
    realtime   acknowledged;
    realtime   released;
    bit [15:0] data;
    int        low;
    int        high;
    string     label;

    reg_wait();
    clear_records_reset();
    fork
      begin
        if (after_reset) begin
          @(posedge rst_n);
          clear_timed(tile_index, REG_PASSES, 0.1, 1'b1, raised, acknowledged);
        end else if (offset_ns < 0.0) begin
          @(negedge rst_n);
          clear_timed(tile_index, REG_PASSES, -offset_ns, 1'b0, raised, acknowledged);
        end else begin
          clear_timed(tile_index, REG_PASSES, 2.4, 1'b1, raised, acknowledged);
        end
      end
      begin
        if (offset_ns >= 0.0 && !after_reset) begin
          @(posedge reg_req);
          #(offset_ns);
        end
        rst_n = 1'b0;
        #(10.3);
        rst_n    = 1'b1;
        released = $realtime;
        for (int b = 0; b < 70; b++) beat_queue.push_back(sgx_stimulus::end_beat(0));
      end
    join
    clear_settle();
    clear_read(tile_index, REG_PASSES, data);
    low  = clear_count_after(clear_end_times, acknowledged);
    high = clear_count_after(clear_end_times, released);
    label = after_reset ? "in the first cycle after rst_n rises" : $sformatf("at %.1f ns", offset_ns);
    $display("clear_reset_phases core reset, clear %s: tile %0d count %0d within %0d to %0d",
             label, tile_index, data, low, high);
    if (data < low || data > high) begin
      fail($sformatf("clear across a core reset at %.1f ns: pass_ends %0d outside %0d to %0d", offset_ns, data, low, high));
    end
    clear_expect(tile_index, REG_SERIAL, 16'h0000, "clear across a core reset");
  endtask

  // Register reset offset_ns after the request of a clear, with the stream
  // stopped. A dropped request leaves the count or 0, a held one is served
  // once more and leaves 0.
  task automatic clear_register_phase(int tile_index, real offset_ns, bit hold_request);
    bit [15:0] previous_count;
    bit [15:0] data;
    int        acks;
    string     label;

    for (int b = 0; b < 3; b++) beat_queue.push_back(sgx_stimulus::end_beat(0));
    clear_settle();
    clear_read(tile_index, REG_PASSES, previous_count);
    @(negedge reg_clk);
    acks = reg_ack_count;
    reg_raise(1'b1, tile_address(tile_index, REG_PASSES), 16'h0000);
    #(offset_ns);
    reg_rst_n = 1'b0;
    if (!hold_request) reg_req = 1'b0;
    repeat (3) @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b1;
    if (hold_request) begin
      @(posedge reg_clk);
      reg_wait_ack(1'b0, "held clear after register reset");
      reg_complete("held clear after register reset", data);
      if (reg_ack_count - acks < 1 || reg_ack_count - acks > 2) begin
        fail($sformatf("held clear across a register reset acknowledged %0d times", reg_ack_count - acks));
      end
    end else begin
      repeat (2) @(posedge reg_clk);
      reg_wait_ack(1'b0, "dropped clear after register reset");
    end
    clear_read(tile_index, REG_PASSES, data);
    checked_reads++;
    label = hold_request ? "held" : "dropped";
    $display("clear_reset_phases register reset at %.1f ns, request %s: tile %0d count %0d, earlier %0d",
             offset_ns, label, tile_index, data, previous_count);
    if (hold_request ? data !== 16'h0000 : (data !== 16'h0000 && data !== previous_count)) begin
      fail($sformatf("clear across a register reset at %.1f ns: pass_ends %04h, earlier %04h", offset_ns, data, previous_count));
    end
  endtask

  // core reset against the clear's request, negative when the reset comes first
  localparam real CLEAR_RESET_OFFSETS [13] = '{-9.0, -6.0, -4.0, -3.0, -2.0, -1.0, 0.0, 1.0, 2.0, 4.0, 7.0, 12.0, 20.0};

  task automatic test_clear_reset_phases();
    configure_agents(100, 100, 16, 1'b0);
    foreach (CLEAR_RESET_OFFSETS[i]) clear_core_phase(i % TILES, CLEAR_RESET_OFFSETS[i], 1'b0);
    clear_core_phase(1, 0.0, 1'b1);
    for (int step = 0; step < 4; step++) begin
      clear_register_phase(step, 1.5 + 7.0 * step, 1'b0);
      clear_register_phase(step + 4, 1.5 + 7.0 * step, 1'b1);
    end
  endtask

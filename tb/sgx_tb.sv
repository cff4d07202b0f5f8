// ============================================================================
// sgx_tb.sv : self-checking testbench of the crossbar top
// ============================================================================

module sgx_tb;

  import sgx_model_pkg::*;
  import sgx_bench_pkg::*;

  timeunit      1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real   period_ns     = 0.937;
  real   clock_high_ns = 0.469;
  real   clock_low_ns  = 0.468;
  logic  clk           = 1'b0;
  logic  reg_clk       = 1'b0;
  logic  rst_n         = 1'b0;
  logic  reg_rst_n     = 1'b0;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic          scan_en        = 1'b0;
  logic [71:0]   scan_in        = '0;
  logic [71:0]   scan_out;

  logic [15:0]   stream_valid   = '0;
  logic [127:0]  stream_value   = '0;
  logic [255:0]  stream_coord   = '0;
  logic          stream_ready;

  logic [1:0]    gather_valid;
  logic [31:0]   gather_psum;
  logic [31:0]   gather_coord;
  logic          gather_ready   = 1'b0;

  logic [127:0]  pe_dst_valid;
  logic [1023:0] pe_dst_value;
  logic [2047:0] pe_dst_coord;
  logic [127:0]  pe_dst_ready   = '0;
  logic [127:0]  pe_ret_valid   = '0;
  logic [2047:0] pe_ret_psum    = '0;
  logic [2047:0] pe_ret_coord   = '0;
  logic [127:0]  pe_ret_ready;

  logic          act_in_valid   = 1'b0;
  logic [255:0]  act_in_data    = '0;
  logic          act_out_valid;
  logic [255:0]  act_out_data;

  logic          reg_req        = 1'b0;
  logic          reg_write      = 1'b0;
  logic [8:0]    reg_addr       = '0;
  logic [15:0]   reg_wdata      = '0;
  logic          reg_ack;
  logic [15:0]   reg_rdata;

  sgx_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .stream_valid  (stream_valid),
    .stream_value  (stream_value),
    .stream_coord  (stream_coord),
    .stream_ready  (stream_ready),
    .gather_valid  (gather_valid),
    .gather_psum   (gather_psum),
    .gather_coord  (gather_coord),
    .gather_ready  (gather_ready),
    .pe_dst_valid  (pe_dst_valid),
    .pe_dst_value  (pe_dst_value),
    .pe_dst_coord  (pe_dst_coord),
    .pe_dst_ready  (pe_dst_ready),
    .pe_ret_valid  (pe_ret_valid),
    .pe_ret_psum   (pe_ret_psum),
    .pe_ret_coord  (pe_ret_coord),
    .pe_ret_ready  (pe_ret_ready),
    .act_in_valid  (act_in_valid),
    .act_in_data   (act_in_data),
    .act_out_valid (act_out_valid),
    .act_out_data  (act_out_data),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  sgx_top_model model          = new();
  sgx_pe_agent  agent [PES];
  string        test_name      = "workload";
  int           seed           = 1;
  int           errors         = 0;
  longint       cycle          = 0;
  longint       checked_dst    = 0;
  longint       checked_gather = 0;
  longint       checked_passes = 0;
  longint       checked_reads  = 0;

  // stream source
  beat_t        beat_queue [$];
  beat_t        current_beat;
  bit           presenting     = 1'b0;
  longint       beats_sent     = 0;

  // knobs set by the runs
  int           gather_ready_percent = 100;
  int           gather_stall_left    = 0;
  int           act_valid_percent    = 100;
  int           withdraw_percent     = 0;
  bit           act_invert           = 1'b0;

  // rst_n at the last eight edges, bit 0 at this one. Edge A is the first edge that
  // sees rst_n low, edge R the first that sees it high again.
  bit [7:0]     core_samples      = 8'hFF;
  bit           core_started      = 1'b0;
  longint       core_rise_cycle   = -1;
  realtime      core_rise_time    = 0.0;
  longint       first_ready_cycle = -1;
  longint       first_beat_cycle  = -1;
  realtime      core_fall_time    = 0.0;

  // Sample B is the first edge that sees reg_rst_n low, sample S the first that sees it high again.
  int           reg_low_samples   = 0;
  int           reg_high_samples  = 0;
  int           reg_last_low      = 0;
  bit           reg_ack_previous  = 1'b0;
  bit [15:0]    reg_rdata_previous = '0;
  int           reg_ack_count     = 0;

  // activation history
  int           act_samples       = 0;
  bit           act_valid_1       = 1'b0;
  bit           act_valid_2       = 1'b0;
  bit [255:0]   act_data_1        = '0;
  bit [255:0]   act_data_2        = '0;
  bit           act_loaded        = 1'b0;
  bit [255:0]   act_last_data     = '0;

  // outputs at the previous edge
  bit [127:0]   held_dst_valid    = '0;
  bit [127:0]   held_dst_ready    = '0;
  bit [1023:0]  held_dst_value    = '0;
  bit [2047:0]  held_dst_coord    = '0;
  bit [1:0]     held_gather_valid = '0;
  bit           held_gather_ready = 1'b0;
  bit [31:0]    held_gather_psum  = '0;
  bit [31:0]    held_gather_coord = '0;

  // measurement window of the workload
  longint       window_begin_beat = -1;
  longint       window_end_beat   = -1;
  bit           window_open       = 1'b0;
  longint       window_cycles     = 0;
  longint       window_results    = 0;
  longint       window_stalls     = 0;
  realtime      window_begin_ns   = 0.0;
  realtime      window_end_ns     = 0.0;
  longint       lane_busy [LANES];
  longint       port_busy [PES];
  longint       first_seen [PES];
  longint       latency_max       = 0;

  // last delivery of a serialized beat in each tile
  bit           serial_check      = 1'b0;
  longint       serial_stamp [TILES];
  int           serial_lane  [TILES];
  longint       serial_cycle [TILES];

  // gather rate outside the window
  longint       gather_first_cycle = -1;
  longint       gather_last_cycle  = -1;
  longint       gather_count       = 0;

  // ==========================================================================
  // Failure and end of run
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR %s cycle %0d time %0t: %s", test_name, cycle, $realtime, message);
  endfunction

  task automatic finish_run();
    $display("checked %0d deliveries, %0d gather slots, %0d passes, %0d register reads",
             checked_dst, checked_gather, checked_passes, checked_reads);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Clock generation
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

  // register clock, unrelated phase
  initial begin
    #1.713;
    forever begin
      #2.5;
      reg_clk = ~reg_clk;
    end
  end

  always @(negedge rst_n) core_fall_time = $realtime;

  // ==========================================================================
  // Core clock: sampling at the rising edge
  // ==========================================================================

  // Edges A+5 to R+4 sample the outputs of logic in reset, and the core
  // registers take their reset at the same edges.
  function automatic bit core_in_reset();
    return !core_samples[5];
  endfunction

  function automatic void sample_reset();
    core_samples = {core_samples[6:0], rst_n};

    // edge R
    if (core_samples[1:0] == 2'b01) begin
      core_rise_cycle   = cycle;
      core_rise_time    = $realtime;
      first_ready_cycle = -1;
      first_beat_cycle  = -1;
    end

    // outputs of logic in reset
    if (core_in_reset()) begin
      if (stream_ready)         fail("stream_ready high during core reset");
      if (gather_valid != 2'b0) fail("gather_valid high during core reset");
      if (pe_dst_valid != '0)   fail($sformatf("pe_dst_valid %032h during core reset", pe_dst_valid));
      if (pe_ret_ready != '0)   fail($sformatf("pe_ret_ready %032h during core reset", pe_ret_ready));
    end

    // ready again after edge R+4
    if (core_samples[6:5] == 2'b01) begin
      if (!stream_ready)         fail("stream_ready low after edge R+4");
      if (pe_ret_ready != '1)    fail($sformatf("pe_ret_ready %032h after edge R+4", pe_ret_ready));
    end
  endfunction

  // last valid beat held
  function automatic void sample_activation();
    if (act_samples >= 3) begin
      if (act_valid_2) begin
        act_loaded    = 1'b1;
        act_last_data = act_data_2;
      end
      if (act_out_valid !== act_valid_2) begin
        fail($sformatf("act_out_valid %0b, expected %0b", act_out_valid, act_valid_2));
      end else if (act_loaded && act_out_data !== act_last_data) begin
        fail($sformatf("act_out_data %064h, expected %064h", act_out_data, act_last_data));
      end
    end
    act_valid_2 = act_valid_1;
    act_data_2  = act_data_1;
    act_valid_1 = act_in_valid;
    act_data_1  = act_in_data;
    act_samples++;
  endfunction

  // offered outputs held until taken
  function automatic void sample_held();
    bit [127:0] held;
    held = held_dst_valid & ~held_dst_ready;
    if ((held & ~pe_dst_valid) != '0) fail($sformatf("pe_dst_valid withdrawn %032h", held & ~pe_dst_valid));
    for (int i = 0; i < PES; i++) begin
      if (held[i] && (pe_dst_value[8*i +: 8] != held_dst_value[8*i +: 8] ||
                      pe_dst_coord[16*i +: 16] != held_dst_coord[16*i +: 16])) begin
        fail($sformatf("pe_dst %0d changed while not taken", i));
      end
    end
    if (held_gather_valid[0] && !held_gather_ready) begin
      if (gather_valid != held_gather_valid ||
          gather_psum[15:0] != held_gather_psum[15:0] || gather_coord[15:0] != held_gather_coord[15:0] ||
          (gather_valid[1] && (gather_psum[31:16] != held_gather_psum[31:16] ||
                               gather_coord[31:16] != held_gather_coord[31:16]))) begin
        fail("gather output changed while not taken");
      end
    end
  endfunction

  function automatic void sample_stream();
    bit transfer;
    transfer = stream_ready && (stream_valid != 16'h0000);

    if (stream_ready && first_ready_cycle < 0) first_ready_cycle = cycle;
    if (window_open && presenting && !transfer) window_stalls++;
    if (transfer) begin
      model.accept_beat(stream_valid, stream_value, stream_coord, cycle);
      beats_sent++;
      presenting = 1'b0;
      if (first_beat_cycle < 0) first_beat_cycle = cycle;

      // window follows the beat count
      if (beats_sent == window_begin_beat) begin
        window_open     = 1'b1;
        window_begin_ns = $realtime;
      end
      if (window_open) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (stream_valid[lane]) lane_busy[lane]++;
        end
      end
    end
  endfunction

  // A serialized beat is granted one lane per cycle, lowest lane first, so with
  // every PE ready its nonzeros reach their ports on distinct edges in lane
  // order. Only a run that keeps every PE ready sets serial_check.
  function automatic void check_serial(int tile_index, dst_entry_t entry);
    if (!serial_check || entry.token || !entry.serial) return;
    if (entry.stamp == serial_stamp[tile_index] &&
        (entry.lane <= serial_lane[tile_index] || cycle <= serial_cycle[tile_index])) begin
      fail($sformatf("tile %0d serialized beat out of lane order: lane %0d at edge %0d, then lane %0d at edge %0d",
                     tile_index, serial_lane[tile_index], serial_cycle[tile_index], entry.lane, cycle));
    end
    serial_stamp[tile_index] = entry.stamp;
    serial_lane[tile_index]  = entry.lane;
    serial_cycle[tile_index] = cycle;
  endfunction

  function automatic void sample_destinations();
    bit [7:0]   value;
    bit [15:0]  coord;
    dst_entry_t entry;
    string      message;

    for (int i = 0; i < PES; i++) begin
      if (pe_dst_valid[i] && first_seen[i] < 0) first_seen[i] = cycle;
      if (pe_dst_valid[i] && pe_dst_ready[i]) begin
        value   = pe_dst_value[8*i +: 8];
        coord   = pe_dst_coord[16*i +: 16];
        message = model.check_dst(i / PORTS, i % PORTS, value, coord, entry);
        if (message != "") fail(message);
        else if (coord != END_OF_PASS && first_seen[i] - 1 - entry.stamp > latency_max) begin
          latency_max = first_seen[i] - 1 - entry.stamp;
        end
        if (message == "") check_serial(i / PORTS, entry);
        agent[i].take(value, coord);
        checked_dst++;
        first_seen[i] = -1;
        if (window_open) port_busy[i]++;
      end
    end
  endfunction

  function automatic void sample_returns();
    for (int i = 0; i < PES; i++) begin
      if (pe_ret_valid[i] && pe_ret_ready[i]) begin
        model.record_return(i, pe_ret_psum[16*i +: 16], pe_ret_coord[16*i +: 16]);
        agent[i].returned();
      end
    end
  endfunction

  function automatic void sample_gather();
    bit [15:0] coord [2];
    bit [15:0] psum  [2];
    string     message;

    if (gather_valid == 2'b10) fail("gather slot 1 valid without slot 0");
    if (gather_ready && gather_valid[0]) begin
      for (int s = 0; s < 2; s++) begin
        coord[s] = gather_coord[16*s +: 16];
        psum[s]  = gather_psum[16*s +: 16];
      end

      // pair rules
      if (gather_valid[1] && coord[0] == END_OF_PASS) fail("gather slot 1 valid after a marker in slot 0");
      if (gather_valid[1] && coord[1] < coord[0]) begin
        fail($sformatf("gather slot 1 coord %04h below slot 0 %04h", coord[1], coord[0]));
      end

      for (int s = 0; s < 2; s++) begin
        if (gather_valid[s]) begin
          message = model.check_gather(psum[s], coord[s]);
          if (message != "") fail(message);
          checked_gather++;
          if (coord[s] == END_OF_PASS) checked_passes++;
        end
        if (gather_valid[s] && coord[s] != END_OF_PASS) begin
          if (window_open) window_results++;
          if (gather_first_cycle < 0) gather_first_cycle = cycle;
          gather_last_cycle = cycle;
          gather_count++;
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    sample_reset();
    sample_activation();

    // Outputs are judged from the first reset edge on. Transfers up to edge A+4
    // are taken normally, and the reset at edge A+5 discards them.
    if (core_in_reset()) core_started = 1'b1;
    if (core_started) begin
      if (!core_in_reset()) sample_held();
      sample_stream();
      sample_destinations();
      sample_returns();
      sample_gather();
    end
    if (core_in_reset()) begin
      model.reset();
      for (int i = 0; i < PES; i++) first_seen[i] = -1;
    end
    if (window_open) window_cycles++;
    if (window_open && beats_sent == window_end_beat) begin
      window_open   = 1'b0;
      window_end_ns = $realtime;
    end

    held_dst_valid    = pe_dst_valid;
    held_dst_ready    = pe_dst_ready;
    held_dst_value    = pe_dst_value;
    held_dst_coord    = pe_dst_coord;
    held_gather_valid = gather_valid;
    held_gather_ready = gather_ready;
    held_gather_psum  = gather_psum;
    held_gather_coord = gather_coord;
  end

  // ==========================================================================
  // Core clock: driving at the falling edge
  // ==========================================================================

  function automatic void drive_stream();
    if (!rst_n) begin
      beat_queue.delete();
      presenting   = 1'b0;
      stream_valid = '0;
    end else begin
      if (!presenting && beat_queue.size() != 0) begin
        if (beat_queue[0].gap > 0) begin
          beat_queue[0].gap--;
        end else begin
          current_beat = beat_queue.pop_front();
          presenting   = 1'b1;
          stream_value = current_beat.value;
          stream_coord = current_beat.coord;
        end
      end
      stream_valid = presenting ? current_beat.valid : 16'h0000;

      // withdraw an untaken beat
      if (presenting && $urandom_range(99, 0) < withdraw_percent) begin
        stream_valid = 16'h0000;
        stream_coord = ~stream_coord;
      end else if (presenting) begin
        stream_coord = current_beat.coord;
      end
    end
  endfunction

  // The PEs are reset while rst_n is low and again at the block's reset edges,
  // so they keep nothing that the block discards at edge A+5.
  function automatic void drive_agents();
    for (int i = 0; i < PES; i++) begin
      if (!rst_n) begin
        agent[i].reset();
      end else begin
        agent[i].update();
        if (core_in_reset()) agent[i].reset();
      end
      pe_dst_ready[i]          = agent[i].dst_ready;
      pe_ret_valid[i]          = agent[i].ret_valid;
      pe_ret_psum[16*i +: 16]  = agent[i].ret_psum;
      pe_ret_coord[16*i +: 16] = agent[i].ret_coord;
    end
  endfunction

  function automatic void drive_gather();
    if (gather_stall_left > 0) begin
      gather_stall_left--;
      gather_ready = 1'b0;
    end else begin
      gather_ready = rst_n && ($urandom_range(99, 0) < gather_ready_percent);
    end
  endfunction

  function automatic void drive_activation();
    act_in_valid = $urandom_range(99, 0) < act_valid_percent;
    if (act_invert) begin
      act_in_data = ~act_in_data;
    end else begin
      for (int w = 0; w < 8; w++) act_in_data[32*w +: 32] = $urandom;
    end
  endfunction

  always @(negedge clk) begin
    drive_stream();
    drive_agents();
    drive_gather();
    drive_activation();
  end

  // ==========================================================================
  // Register clock: handshake monitor
  // ==========================================================================

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_samples++;
      reg_high_samples = 0;
    end else begin
      if (reg_high_samples == 0) reg_last_low = reg_low_samples;
      reg_low_samples = 0;
      reg_high_samples++;
    end

    // front end in reset
    if (reg_low_samples >= 4 || (reg_high_samples >= 1 && reg_high_samples <= 2 && reg_last_low >= 4)) begin
      if (reg_ack) fail("reg_ack high during register reset");
    end

    // four-phase order
    if (reg_high_samples > 3) begin
      if (reg_ack && !reg_ack_previous && !reg_req) fail("reg_ack rose without a request");
      if (!reg_ack && reg_ack_previous && reg_req) fail("reg_ack fell while reg_req is high");
      if (reg_ack && !reg_ack_previous && !rst_n && $realtime - core_fall_time > 30.0) begin
        fail("reg_ack rose during core reset");
      end
      if (reg_ack && !reg_ack_previous) reg_ack_count++;
      if (reg_ack && reg_ack_previous && !reg_write && reg_rdata !== reg_rdata_previous) begin
        fail("reg_rdata changed while reg_ack is high");
      end
    end
    reg_ack_previous   = reg_ack;
    reg_rdata_previous = reg_rdata;
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  reg_op_t   host_queue [$];
  int        host_phase   = 0;
  int        host_waited  = 0;
  bit [15:0] host_result  = '0;

  task automatic reg_raise(bit write, bit [8:0] address, bit [15:0] data);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
  endtask

  // one step per rising edge
  task automatic host_step();
    reg_op_t   op;
    bit [15:0] expected;

    host_waited++;
    if (host_phase != 0 && host_waited > 300) begin
      fail($sformatf("reg_ack stuck at %0b for address %03h", reg_ack, reg_addr));
      host_queue.delete();
      host_phase = 0;
      reg_req    = 1'b0;
    end

    // acknowledge: results, model, release
    if (host_phase == 1 && reg_ack) begin
      op          = host_queue.pop_front();
      host_result = reg_rdata;
      if (op.write) model.write_register(op.address, op.data);
      if (op.check) begin
        checked_reads++;
        expected = model.read_register(op.address);
        if (host_result !== expected) begin
          fail($sformatf("register %03h read %04h, expected %04h", op.address, host_result, expected));
        end
      end
      #0.1;
      reg_req     = 1'b0;
      host_phase  = 2;
      host_waited = 0;
    end else if (host_phase == 2 && !reg_ack) begin
      host_phase = 0;
    end

    // next request once acknowledge low
    if (host_phase == 0 && host_queue.size() != 0 && reg_rst_n) begin
      #0.1;
      reg_raise(host_queue[0].write, host_queue[0].address, host_queue[0].data);
      host_phase  = 1;
      host_waited = 0;
    end
  endtask

  initial begin
    forever begin
      @(posedge reg_clk);
      host_step();
    end
  end

  function automatic void reg_post(bit write, bit [8:0] address, bit [15:0] data, bit check);
    host_queue.push_back('{write: write, address: address, data: data, check: check});
  endfunction

  task automatic reg_wait();
    while (host_queue.size() != 0 || host_phase != 0) @(posedge reg_clk);
  endtask

  task automatic reg_access(bit write, bit [8:0] address, bit [15:0] data, output bit [15:0] read_data);
    reg_post(write, address, data, 1'b0);
    reg_wait();
    read_data = host_result;
  endtask

  task automatic reg_write_model(bit [8:0] address, bit [15:0] data);
    reg_post(1'b1, address, data, 1'b0);
    reg_wait();
  endtask

  task automatic reg_expect(bit [8:0] address);
    reg_post(1'b0, address, 16'h0000, 1'b1);
    reg_wait();
  endtask

  task automatic reg_status(output bit busy);
    bit [15:0] data;
    reg_access(1'b0, ADDR_STATUS, 16'h0000, data);
    if (data[15:1] != 15'h0000) fail($sformatf("status %04h has bits above bit 0", data));
    busy = data[0];
  endtask

  task automatic reg_wait_ack(bit level, string what);
    int waited;
    waited = 0;
    while (reg_ack !== level && waited < 300) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== level) fail($sformatf("reg_ack not %0b within 300 cycles (%s)", level, what));
  endtask

  // completion of a manual access
  task automatic reg_complete(string phase, output bit [15:0] read_data);
    @(posedge reg_clk);
    reg_wait_ack(1'b1, phase);
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    @(posedge reg_clk);
    reg_wait_ack(1'b0, phase);
  endtask

  // ==========================================================================
  // Run helpers
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void configure_agents(int ready_percent, int return_percent, int group_size, bit hold_after_token);
    for (int i = 0; i < PES; i++) begin
      agent[i].ready_percent    = ready_percent;
      agent[i].return_percent   = return_percent;
      agent[i].group_size       = group_size;
      agent[i].hold_after_token = hold_after_token;
    end
  endfunction

  function automatic void random_agents(int ready_low, int return_low, int group_high);
    for (int i = 0; i < PES; i++) begin
      agent[i].ready_percent    = $urandom_range(100, ready_low);
      agent[i].return_percent   = $urandom_range(100, return_low);
      agent[i].group_size       = $urandom_range(group_high, 1);
      agent[i].hold_after_token = $urandom_range(3, 0) == 0;
    end
  endfunction

  // random beats closing a pass
  function automatic void random_traffic(int beats, int end_percent, int shuffle_percent);
    for (int b = 0; b < beats; b++) begin
      beat_queue.push_back(sgx_stimulus::random_beat($urandom_range(100, 20), 16'h0000, 16'hFFFE,
                                                     $urandom_range(99, 0) < shuffle_percent,
                                                     $urandom_range(99, 0) < end_percent,
                                                     ($urandom_range(9, 0) == 0) ? $urandom_range(3, 1) : 0));
    end
    beat_queue.push_back(sgx_stimulus::end_beat(0));
  endfunction

  // writes of changed entries
  function automatic void post_table(int tile_index, bit [15:0] bound [BOUNDARIES]);
    for (int k = 0; k < BOUNDARIES; k++) begin
      if (model.tile[tile_index].boundary[k] != bound[k]) reg_post(1'b1, tile_address(tile_index, k), bound[k], 1'b0);
    end
  endfunction

  task automatic random_tables(int unsorted_tile, bit [TILES-1:0] loaded);
    bit [15:0] bound [BOUNDARIES];
    for (int k = 0; k < TILES; k++) begin
      sgx_stimulus::sorted_table(bound, $urandom_range(4095, 0), 0, 7000);
      if (k == unsorted_tile) sgx_stimulus::shuffle_table(bound, 0, BOUNDARIES - 1);
      if (loaded[k]) post_table(k, bound);
    end
    reg_wait();
  endtask

  task automatic wait_stream_idle();
    bit busy;
    int polls;
    while (beat_queue.size() != 0 || presenting) @(posedge clk);
    core_cycles(4);
    polls = 0;
    busy  = 1'b1;
    while (busy && polls < 400) begin
      reg_status(busy);
      polls++;
    end
    if (busy) fail("stream busy bit stays set");
  endtask

  function automatic int returns_outstanding();
    int count;
    count = 0;
    for (int i = 0; i < PES; i++) count += agent[i].return_coord.size();
    return count;
  endfunction

  function automatic bit drained();
    if (beat_queue.size() != 0 || presenting) return 1'b0;
    if (model.dst_outstanding() != 0) return 1'b0;
    if (returns_outstanding() != 0) return 1'b0;
    if (model.gather_passes != model.passes_sent) return 1'b0;
    return model.results_outstanding() == 0;
  endfunction

  // wait for every transfer
  task automatic drain(int limit);
    longint start;
    start = cycle;
    while (!drained() && cycle - start < limit) @(posedge clk);
    if (!drained()) begin
      fail($sformatf("not drained after %0d cycles: beats %0d, deliveries %0d, returns %0d, passes %0d of %0d, results %0d",
                     limit, beat_queue.size() + int'(presenting), model.dst_outstanding(), returns_outstanding(),
                     model.gather_passes, model.passes_sent, model.results_outstanding()));
    end
  endtask

  task automatic expect_counters();
    for (int k = 0; k < TILES; k++) begin
      reg_post(1'b0, tile_address(k, REG_SERIAL), 16'h0000, 1'b1);
      reg_post(1'b0, tile_address(k, REG_PASSES), 16'h0000, 1'b1);
    end
    reg_wait();
  endtask

  // ==========================================================================
  // Run: workload (power virus)
  // ==========================================================================

  task automatic test_workload();
    localparam int PASSES     = 12;
    localparam int PASS_BEATS = 100;
    bit [15:0] bound [BOUNDARIES];
    real       lane_min;
    real       port_min;
    real       gather_rate;
    bit        collided;

    // same ranges in every tile
    sgx_stimulus::sorted_table(bound, 0, 2048, 3800);
    bound[16] = 16'hFFFF;
    for (int k = 0; k < TILES; k++) post_table(k, bound);
    reg_wait();
    wait_stream_idle();

    configure_agents(100, 100, 50, 1'b0);
    act_valid_percent = 100;
    act_invert        = 1'b1;

    // The token takes one grant cycle, so the source idles for a cycle after each end of pass.
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int b = 0; b < PASS_BEATS; b++) begin
        beat_queue.push_back(sgx_stimulus::range_beat(bound, b == PASS_BEATS - 1, (pass > 0 && b == 0) ? 1 : 0));
      end
    end
    window_begin_beat = beats_sent + 2 * PASS_BEATS + 1;
    window_end_beat   = beats_sent + PASSES * PASS_BEATS;

    drain(20000);
    act_invert = 1'b0;
    expect_counters();

    // figures
    lane_min = 100.0;
    port_min = 100.0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (100.0 * lane_busy[lane] / window_cycles < lane_min) lane_min = 100.0 * lane_busy[lane] / window_cycles;
    end
    for (int i = 0; i < PES; i++) begin
      if (100.0 * port_busy[i] / window_cycles < port_min) port_min = 100.0 * port_busy[i] / window_cycles;
    end
    gather_rate = 1.0 * window_results / window_cycles;

    $display("FIGURE lane_busy_min_pct %0.2f", lane_min);
    $display("FIGURE port_busy_min_pct %0.2f", port_min);
    $display("FIGURE dst_latency_max_cycles %0d", latency_max);
    $display("FIGURE gather_per_cycle %0.3f", gather_rate);
    $display("FIGURE window_start_ns %0.1f", window_begin_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);

    // limits of the specification
    if (lane_min < 95.0)   fail($sformatf("lane busy %0.2f%% below 95%%", lane_min));
    if (port_min < 95.0)   fail($sformatf("port busy %0.2f%% below 95%%", port_min));
    if (latency_max > 10)  fail($sformatf("destination latency %0d cycles above 10", latency_max));
    if (gather_rate < 1.9) fail($sformatf("gather %0.3f results per cycle below 1.9", gather_rate));

    // full rate, PEs always ready
    if (window_stalls != 0) fail($sformatf("stream stalled %0d cycles in the window", window_stalls));
    collided = 1'b0;
    for (int k = 0; k < TILES; k++) begin
      if (model.tile[k].collision_beats != 0 || model.tile[k].serial_count != 0) collided = 1'b1;
    end
    if (collided) fail("workload beats collided");
  endtask

  // ==========================================================================
  // Run: random traffic and PE back-pressure
  // ==========================================================================

  task automatic test_random();
    random_tables($urandom_range(TILES - 1, 0), 8'hFF);
    wait_stream_idle();
    random_agents(30, 40, 6);
    act_valid_percent    = 70;
    gather_ready_percent = 80;
    withdraw_percent     = 10;
    random_traffic(200, 4, 8);
    drain(20000);
    expect_counters();
  endtask

  // ==========================================================================
  // Run: gather back-pressure
  // ==========================================================================

  // random results, zero tables
  task automatic test_gather_stall();
    random_agents(60, 60, 1);
    for (int i = 0; i < PES; i++) begin
      agent[i].result_mode    = RESULT_RANDOM;
      agent[i].random_results = 6;
    end
    gather_ready_percent = 35;
    for (int b = 0; b < 6; b++) begin
      beat_queue.push_back(sgx_stimulus::random_beat(50, 16'h0000, 16'hFFFE, 1'b0, 1'b1, $urandom_range(40, 0)));
    end

    // long stalls reach the PEs
    for (int i = 0; i < 4; i++) begin
      core_cycles($urandom_range(400, 150));
      gather_stall_left = $urandom_range(300, 100);
    end
    drain(20000);
    expect_counters();
  endtask

  // ==========================================================================
  // Run: core reset alone in mid-traffic
  // ==========================================================================

  // stream taking a beat at eight edges in a row
  task automatic wait_full_rate();
    int     streak;
    int     waited;
    longint last;

    streak = 0;
    waited = 0;
    while (streak < 8 && waited < 200) begin
      last = beats_sent;
      core_cycles(1);
      streak = (beats_sent != last) ? streak + 1 : 0;
      waited++;
    end
    if (streak < 8) fail("stream not at one beat per cycle before a one-edge core reset");
  endtask

  // rst_n is low across edge A and no falling edge, so the synchronizer samples
  // it low once while the stream keeps running. This stands for a two-cycle
  // reset whose fall the synchronizer takes one edge late.
  task automatic core_reset_one_edge();
    @(negedge clk);
    #(clock_low_ns / 2);
    rst_n = 1'b0;
    @(posedge clk);
    #(clock_high_ns / 2);
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    bit [15:0] bound [BOUNDARIES];
    bit [15:0] data;
    bit [15:0] low  [LANES];
    bit [15:0] high [LANES];
    bit        busy;
    int        acks;

    random_tables(-1, 8'b0101_0010);
    wait_stream_idle();
    random_agents(50, 50, 4);
    act_valid_percent = 60;
    random_traffic(300, 4, 3);
    core_cycles(400);

    // core reset pulse alone
    #0.31;
    rst_n = 1'b0;
    core_cycles(40);
    #0.17;
    rst_n = 1'b1;

    // first beat and first access
    beat_queue.push_back(sgx_stimulus::random_beat(100, 16'h0000, 16'hFFFE, 1'b0, 1'b1, 0));
    fork
      begin
        @(negedge reg_clk);
        reg_raise(1'b0, tile_address(4, 8), 16'h0000);
        reg_complete("first access after core reset", data);
        if (data !== 16'h0000) fail($sformatf("table entry %04h after core reset", data));
      end
      begin
        @(posedge clk);
        @(negedge clk);
        while (first_beat_cycle < 0 && cycle - core_rise_cycle < 40) @(negedge clk);
        if (first_beat_cycle < 0) fail("no stream transfer after core reset");
        else if (first_beat_cycle != first_ready_cycle) fail("stream transfer missed the first ready cycle");
        else if (first_beat_cycle - core_rise_cycle != 5) begin
          fail($sformatf("first stream transfer at edge R+%0d, expected R+5", first_beat_cycle - core_rise_cycle));
        end
      end
    join
    drain(4000);

    // cleared tables
    for (int k = 0; k < TILES; k++) begin
      reg_post(1'b0, tile_address(k, 16), 16'h0000, 1'b1);
      reg_post(1'b0, tile_address(k, $urandom_range(15, 0)), 16'h0000, 1'b1);
    end
    reg_wait();

    // tile 0 backed up, then one beat per cycle
    sgx_stimulus::sorted_table(bound, 0, 2048, 3800);
    post_table(0, bound);
    reg_wait();
    wait_stream_idle();
    configure_agents(100, 100, 16, 1'b0);
    for (int p = 0; p < PORTS; p++) agent[p].ready_percent = 0;
    for (int b = 0; b < 80; b++) beat_queue.push_back(sgx_stimulus::range_beat(bound, b % 20 == 19, 0));
    core_cycles(40);
    for (int p = 0; p < PORTS; p++) agent[p].ready_percent = 100;
    wait_full_rate();
    core_reset_one_edge();

    // again with the tables cleared, every beat retired
    wait_full_rate();
    core_reset_one_edge();

    // first access, beats still queued
    fork
      begin
        @(negedge reg_clk);
        acks = reg_ack_count;
        reg_raise(1'b0, tile_address(0, 5), 16'h0000);
        reg_complete("first access after a one-edge core reset", data);
        if (data !== 16'h0000) fail($sformatf("boundary 5 of tile 0 reads %04h after a one-edge core reset", data));
        if (reg_ack_count != acks + 1) fail("first access after a one-edge core reset not acknowledged once");
      end
      drain(4000);
    join

    // Every credit is back, so the stream is idle and the row takes exactly
    // the stall capacity of tile 0.
    reg_status(busy);
    if (busy) fail("stream busy bit set after a one-edge core reset");
    post_table(0, bound);
    reg_wait();
    for (int k = 0; k < LANES; k++) begin
      low[k]  = bound[k];
      high[k] = bound[k+1] - 16'd1;
    end
    stall_tile(0, low, high);
    beat_queue.push_back(sgx_stimulus::end_beat(0));
    drain(6000);
    expect_counters();

    // traffic again on two tiles
    sgx_stimulus::sorted_table(bound, 0, 1000, 4000);
    post_table(1, bound);
    sgx_stimulus::sorted_table(bound, 300, 200, 4000);
    post_table(6, bound);
    reg_wait();
    wait_stream_idle();
    random_traffic(100, 5, 3);
    drain(20000);
    expect_counters();
  endtask

  // ==========================================================================
  // Run: register reset alone in mid-access
  // ==========================================================================

  task automatic reg_reset_pulse(bit drop_request);
    #0.23;
    if (drop_request) reg_req = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
  endtask

  // access in the first cycle
  task automatic reg_first_read(bit [8:0] address, output bit [15:0] data);
    @(negedge reg_clk);
    reg_raise(1'b0, address, 16'h0000);
    reg_complete("first access after register reset", data);
  endtask

  // Earlier access kinds of the minimum-length reset sweep
  typedef enum int {
    EARLIER_WRITE_LATE_DROP,
    EARLIER_READ_THEN_WRITE,
    EARLIER_READ_EARLY_DROP,
    EARLIER_WRITE_PENDING
  } sweep_case_t;

  // reg_rst_n falls offset_ns after a rising edge of reg_clk and is low for
  // exactly two reg_clk periods. The first request after it targets another
  // entry, or writes the earlier entry again, so read data or an acknowledge
  // left over from the earlier access shows as a wrong value or a lost write.
  task automatic reg_reset_minimum(sweep_case_t kind, int step, real offset_ns);
    bit [8:0]  earlier_address;
    bit [15:0] earlier_value;
    bit [8:0]  next_address;
    bit [15:0] next_value;
    bit        next_write;
    bit [15:0] data;
    bit [15:0] expected;
    real       drop_ns;
    int        acks;
    string     label;

    earlier_address = tile_address(6, step % BOUNDARIES);
    earlier_value   = 16'h6000 + 16'(step * 16) + 16'(kind);
    next_write      = kind == EARLIER_READ_THEN_WRITE;
    next_address    = next_write ? earlier_address : tile_address(7, (step + int'(kind)) % BOUNDARIES);
    next_value      = earlier_value ^ 16'h0F00;
    label           = $sformatf("%s at offset %.2f ns", kind.name(), offset_ns);

    // earlier access
    @(negedge reg_clk);
    if (kind == EARLIER_WRITE_LATE_DROP || kind == EARLIER_WRITE_PENDING) begin
      reg_raise(1'b1, earlier_address, earlier_value);
    end else begin
      reg_raise(1'b0, ADDR_ID, 16'h0000);
    end
    @(posedge reg_clk);
    if (kind != EARLIER_WRITE_PENDING) begin
      reg_wait_ack(1'b1, label);
      if (kind == EARLIER_WRITE_LATE_DROP) begin
        model.write_register(earlier_address, earlier_value);
      end else if (reg_rdata !== IDENTITY) begin
        fail($sformatf("identification reads %04h before register reset, %s", reg_rdata, label));
      end
      @(posedge reg_clk);
    end

    // reset of two reg_clk periods
    drop_ns = (kind == EARLIER_WRITE_LATE_DROP || kind == EARLIER_READ_THEN_WRITE) ? 9.4 : 0.0;
    #(offset_ns);
    reg_rst_n = 1'b0;
    if (drop_ns == 0.0) reg_req = 1'b0;
    #(drop_ns);
    reg_req = 1'b0;
    #(10.0 - drop_ns);
    reg_rst_n = 1'b1;

    // Request in the first cycle. reg_ack of the earlier access can still be
    // high in this cycle, so the host waits for it to fall before it takes an
    // acknowledge.
    @(negedge reg_clk);
    acks = reg_ack_count;
    reg_raise(next_write, next_address, next_value);
    @(posedge reg_clk);
    reg_wait_ack(1'b0, label);
    reg_complete(label, data);
    repeat (6) @(posedge reg_clk);
    if (reg_ack_count != acks + 1) begin
      fail($sformatf("first request after a minimum register reset got %0d acknowledges, %s", reg_ack_count - acks, label));
    end
    if (next_write) begin
      model.write_register(next_address, next_value);
    end else begin
      checked_reads++;
      expected = model.read_register(next_address);
      if (data !== expected) begin
        fail($sformatf("register %03h read %04h after a minimum register reset, expected %04h, %s",
                       next_address, data, expected, label));
      end
    end

    // read back, an abandoned write either way
    if (kind == EARLIER_WRITE_PENDING) begin
      reg_access(1'b0, earlier_address, 16'h0000, data);
      if (data !== model.read_register(earlier_address) && data !== earlier_value) begin
        fail($sformatf("abandoned write left %04h at %03h, %s", data, earlier_address, label));
      end
      model.write_register(earlier_address, data);
    end else begin
      reg_expect(earlier_address);
      reg_expect(next_address);
    end
  endtask

  task automatic test_reg_reset();
    bit [15:0] bound [BOUNDARIES];
    bit [15:0] data;
    bit [15:0] previous;
    int        acks;

    // Traffic stays above 16'h0200, so boundary 0 of tile 3 can move below it while traffic runs.
    for (int k = 0; k < TILES; k++) begin
      sgx_stimulus::sorted_table(bound, 16'h0100, 1000, 3500);
      if (k == 0 || k == 3 || k == 5) post_table(k, bound);
    end
    reg_wait();
    wait_stream_idle();
    random_agents(60, 60, 4);
    for (int b = 0; b < 200; b++) begin
      beat_queue.push_back(sgx_stimulus::random_beat(80, 16'h0200, 16'hFFFE, 1'b0, $urandom_range(29, 0) == 0, 0));
    end
    beat_queue.push_back(sgx_stimulus::end_beat(0));
    core_cycles(100);

    // reset before write acknowledge
    previous = model.tile[3].boundary[0];
    @(negedge reg_clk);
    reg_raise(1'b1, tile_address(3, 0), 16'h0180);
    @(posedge reg_clk);
    reg_reset_pulse(1'b1);
    reg_first_read(tile_address(3, 0), data);
    if (data !== previous && data !== 16'h0180) fail($sformatf("boundary 0 of tile 3 reads %04h after register reset", data));
    model.write_register(tile_address(3, 0), data);
    for (int k = 1; k < BOUNDARIES; k += 5) reg_post(1'b0, tile_address(3, k), 16'h0000, 1'b1);
    reg_wait();

    // reset with acknowledge high
    @(negedge reg_clk);
    reg_raise(1'b0, ADDR_ID, 16'h0000);
    @(posedge reg_clk);
    reg_wait_ack(1'b1, "read before register reset");
    repeat (2) @(posedge reg_clk);
    reg_reset_pulse(1'b1);
    reg_first_read(ADDR_ID, data);
    if (data !== IDENTITY) fail($sformatf("identification %04h after register reset", data));

    // reset during a read
    @(negedge reg_clk);
    reg_raise(1'b0, tile_address(5, 9), 16'h0000);
    repeat (3) @(posedge reg_clk);
    reg_reset_pulse(1'b1);
    reg_first_read(tile_address(5, 9), data);
    if (data !== model.tile[5].boundary[9]) fail($sformatf("boundary 9 of tile 5 reads %04h", data));

    // request held through reset
    @(negedge reg_clk);
    reg_raise(1'b0, tile_address(0, 4), 16'h0000);
    @(posedge reg_clk);
    reg_wait_ack(1'b1, "read held through register reset");
    @(negedge reg_clk);
    acks = reg_ack_count;
    reg_reset_pulse(1'b0);
    reg_complete("read held through register reset", data);
    if (reg_ack_count != acks + 1) fail("held request not served exactly once after register reset");
    if (data !== model.tile[0].boundary[4]) fail($sformatf("boundary 4 of tile 0 reads %04h", data));

    // tables unchanged
    for (int k = 0; k < TILES; k++) reg_post(1'b0, tile_address(k, $urandom_range(16, 0)), 16'h0000, 1'b1);
    reg_wait();
    drain(20000);
    expect_counters();

    // minimum reset at each phase of reg_clk
    for (int k = 0; k < BOUNDARIES; k++) reg_post(1'b1, tile_address(7, k), 16'h7A00 + 16'(k), 1'b0);
    reg_wait();
    for (int step = 0; step < 20; step++) begin
      for (int kind = 0; kind < 4; kind++) reg_reset_minimum(sweep_case_t'(kind), step, 0.1 + 0.25 * step);
    end
    for (int k = 0; k < BOUNDARIES; k++) begin
      reg_post(1'b0, tile_address(6, k), 16'h0000, 1'b1);
      reg_post(1'b0, tile_address(7, k), 16'h0000, 1'b1);
    end
    reg_wait();
  endtask

  // ==========================================================================
  // Run: core reset at each phase of the register handshake
  // ==========================================================================

  task automatic core_reset_pulse(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // The time reg_ack rises decides the outcome. A write acknowledged before the reset is
  // cleared by it, one acknowledged late enough is kept, and either is allowed in between.
  task automatic reg_sweep_write(bit [8:0] address, bit [15:0] data, real offset_ns);
    realtime   fall;
    realtime   ack_time;
    bit [15:0] read_data;
    int        acks;

    @(negedge reg_clk);
    acks = reg_ack_count;
    reg_raise(1'b1, address, data);
    #(offset_ns);
    fall = $realtime;
    fork
      core_reset_pulse(60.0);
      begin
        while (reg_ack !== 1'b1 && $realtime - fall < 600.0) @(posedge reg_clk);
        ack_time = $realtime;
      end
    join
    reg_complete("write with core reset at an offset", read_data);
    if (reg_ack_count != acks + 1) fail("write with core reset not acknowledged exactly once");
    reg_access(1'b0, address, 16'h0000, read_data);
    if (ack_time < fall && read_data !== 16'h0000) begin
      fail($sformatf("write acknowledged before the core reset kept %04h", read_data));
    end else if (ack_time > core_rise_time + 4.0 * period_ns + 20.0 && read_data !== data) begin
      fail($sformatf("write acknowledged after the core reset reads %04h, expected %04h", read_data, data));
    end else if (read_data !== 16'h0000 && read_data !== data) begin
      fail($sformatf("write across the core reset reads %04h", read_data));
    end
    model.write_register(address, read_data);
  endtask

  task automatic test_handshake_reset();
    bit [15:0] data;
    int        acks;

    // request raised during reset
    acks = reg_ack_count;
    fork
      core_reset_pulse(100.0);
      begin
        #20.0;
        @(negedge reg_clk);
        reg_raise(1'b1, tile_address(1, 3), 16'h1234);
      end
    join
    if (reg_ack_count != acks) fail("request acknowledged during core reset");
    reg_complete("request during core reset", data);
    model.write_register(tile_address(1, 3), 16'h1234);
    if (reg_ack_count != acks + 1) fail("request during core reset not acknowledged exactly once");
    reg_expect(tile_address(1, 3));

    // reset between request and acknowledge
    for (int trial = 0; trial < 4; trial++) begin
      if (trial >= 2) reg_write_model(tile_address(1, 3), 16'h1234 + 16'(trial));
      @(negedge reg_clk);
      if (trial < 2) reg_raise(1'b1, tile_address(2, 7 + trial), 16'h2345 + 16'(trial));
      else reg_raise(1'b0, tile_address(1, 3), 16'h0000);
      acks = reg_ack_count;
      #(trial % 2 == 0 ? 0.2 : 0.9);
      core_reset_pulse(100.0);
      if (reg_ack_count != acks) fail("access acknowledged during core reset");
      reg_complete("access cut by core reset", data);
      if (trial < 2) begin
        model.write_register(tile_address(2, 7 + trial), 16'h2345 + 16'(trial));
        reg_expect(tile_address(2, 7 + trial));
      end else if (data !== 16'h0000) begin
        fail($sformatf("read cut by core reset returned %04h, expected the value after the reset", data));
      end
    end

    // reset after a read acknowledge
    reg_write_model(tile_address(5, 2), 16'h5A5A);
    @(negedge reg_clk);
    reg_raise(1'b0, tile_address(5, 2), 16'h0000);
    @(posedge reg_clk);
    reg_wait_ack(1'b1, "read before core reset");
    data = reg_rdata;
    if (data !== 16'h5A5A) fail($sformatf("boundary 2 of tile 5 reads %04h", data));
    repeat (2) @(posedge reg_clk);
    fork
      core_reset_pulse(100.0);
      repeat (28) begin
        @(posedge reg_clk);
        if (reg_ack !== 1'b1 || reg_rdata !== data) fail("acknowledge or read data changed in core reset");
      end
    join
    @(negedge reg_clk);
    reg_req = 1'b0;
    @(posedge reg_clk);
    reg_wait_ack(1'b0, "request falls after core reset");

    // reset after a write acknowledge
    @(negedge reg_clk);
    reg_raise(1'b1, tile_address(3, 9), 16'h3456);
    @(posedge reg_clk);
    reg_wait_ack(1'b1, "write before core reset");
    model.write_register(tile_address(3, 9), 16'h3456);
    repeat (2) @(posedge reg_clk);
    core_reset_pulse(100.0);
    repeat (8) @(posedge reg_clk);
    if (reg_ack !== 1'b1) fail("acknowledge lost in core reset");
    @(negedge reg_clk);
    reg_req = 1'b0;
    @(posedge reg_clk);
    reg_wait_ack(1'b0, "request falls after core reset");
    reg_expect(tile_address(3, 9));

    // during the fall
    @(negedge reg_clk);
    reg_raise(1'b1, tile_address(4, 11), 16'h4567);
    @(posedge reg_clk);
    reg_wait_ack(1'b1, "write before the fall");
    model.write_register(tile_address(4, 11), 16'h4567);
    @(negedge reg_clk);
    acks    = reg_ack_count;
    reg_req = 1'b0;
    core_reset_pulse(100.0);
    @(posedge reg_clk);
    reg_wait_ack(1'b0, "fall across core reset");
    repeat (8) @(posedge reg_clk);
    if (reg_ack_count != acks) fail("second acknowledge after the fall");
    reg_expect(tile_address(4, 11));

    // reset offset sweep
    for (int step = 0; step < 8; step++) begin
      reg_sweep_write(tile_address(6, step), 16'h6000 + 16'(step), 0.5 * (step + 1));
    end

    // the core side still works
    reg_post(1'b0, ADDR_ID, 16'h0000, 1'b1);
    reg_post(1'b1, tile_address(7, 16), 16'hBEEF, 1'b0);
    reg_post(1'b0, tile_address(7, 16), 16'h0000, 1'b1);
    reg_wait();
    beat_queue.push_back(sgx_stimulus::end_beat(0));
    drain(2000);
    expect_counters();
  endtask

  // ==========================================================================
  // Run: register map
  // ==========================================================================

  task automatic test_registers();
    bit [15:0] bound [BOUNDARIES];
    bit        busy;
    bit [8:0]  address;

    // identification and idle status
    reg_post(1'b0, ADDR_ID, 16'h0000, 1'b1);
    reg_post(1'b1, ADDR_ID, 16'h0000, 1'b0);
    reg_post(1'b0, ADDR_ID, 16'h0000, 1'b1);
    reg_post(1'b1, ADDR_STATUS, 16'hFFFF, 1'b0);
    reg_wait();
    reg_status(busy);
    if (busy) fail("stream busy while idle");

    // every table entry
    for (int k = 0; k < TILES; k++) begin
      sgx_stimulus::sorted_table(bound, $urandom_range(2047, 0), 100, 3900);
      if (k == 0) bound[16] = 16'hFFFF;
      for (int r = 0; r < BOUNDARIES; r++) reg_post(1'b1, tile_address(k, r), bound[r], 1'b0);
    end
    for (int k = 0; k < TILES; k++) begin
      for (int r = 0; r < BOUNDARIES; r++) reg_post(1'b0, tile_address(k, r), 16'h0000, 1'b1);
    end
    reg_wait();

    // counters and reserved registers
    for (int k = 0; k < TILES; k += 7) begin
      reg_post(1'b1, tile_address(k, REG_SERIAL), 16'hFFFF, 1'b0);
      reg_post(1'b1, tile_address(k, REG_PASSES), 16'hFFFF, 1'b0);
      reg_post(1'b0, tile_address(k, REG_SERIAL), 16'h0000, 1'b1);
      reg_post(1'b0, tile_address(k, REG_PASSES), 16'h0000, 1'b1);
    end
    for (int r = 19; r < 32; r++) begin
      address = tile_address($urandom_range(TILES - 1, 0), r);
      if (r % 4 == 3) reg_post(1'b1, address, 16'hFFFF, 1'b0);
      reg_post(1'b0, address, 16'h0000, 1'b1);
    end

    // reserved top addresses
    for (int i = 0; i < 3; i++) begin
      address = (i == 0) ? 9'h102 : (i == 1) ? 9'h1FF : 9'(16'h102 + $urandom_range(16'hFD, 0));
      reg_post(1'b1, address, 16'hA5A5, 1'b0);
      reg_post(1'b0, address, 16'h0000, 1'b1);
    end
    reg_wait();

    // stream busy, one tile held
    configure_agents(100, 100, 3, 1'b0);
    for (int p = 0; p < PORTS; p++) agent[2*PORTS + p].ready_percent = 0;
    for (int b = 0; b < 40; b++) begin
      beat_queue.push_back(sgx_stimulus::random_beat(100, 16'h0000, 16'hFFFE, 1'b0, b % 13 == 12, 0));
    end
    beat_queue.push_back(sgx_stimulus::end_beat(0));
    core_cycles(100);
    reg_status(busy);
    if (!busy) fail("stream busy bit clear while traffic is queued");
    for (int p = 0; p < PORTS; p++) agent[2*PORTS + p].ready_percent = 100;
    drain(6000);
    reg_status(busy);
    if (busy) fail("stream busy bit set after the traffic drained");
    expect_counters();
  endtask

  // ==========================================================================
  // Run: edge cases of the tables and coordinates
  // ==========================================================================

  task automatic test_edges();
    localparam bit [TILES-1:0] EDGE_TILES = 8'b0010_0111;
    bit [15:0] bound [BOUNDARIES];
    int        tile_index;

    configure_agents(85, 80, 2, 1'b0);

    // all-zero tables: only tokens arrive
    for (int b = 0; b < 20; b++) begin
      beat_queue.push_back(sgx_stimulus::edge_beat(model.tile[0].boundary, b % 7 == 6));
    end
    beat_queue.push_back(sgx_stimulus::end_beat(0));
    drain(3000);

    // empty ranges, extreme boundaries
    for (int k = 0; k < TILES; k++) begin
      sgx_stimulus::sorted_table(bound, (k == 1) ? 0 : 16'h0100 + 16'(k), 0, 40);
      for (int r = 1; r < BOUNDARIES; r++) begin
        if ($urandom_range(3, 0) == 0) bound[r] = bound[r-1];
      end
      if (k == 0) bound[16] = 16'hFFFF;
      if (k == 2) bound[16] = 16'hFFFE;
      if (k == 5) bound[0]  = 16'hFFFE;
      if (k == 5) bound[16] = 16'hFFFF;
      if (EDGE_TILES[k]) post_table(k, bound);
    end
    reg_wait();
    wait_stream_idle();
    tile_index = 0;
    for (int b = 0; b < 100; b++) begin
      while (!EDGE_TILES[tile_index]) tile_index = (tile_index + 1) % TILES;
      beat_queue.push_back(sgx_stimulus::edge_beat(model.tile[tile_index].boundary, b % 13 == 12));
      tile_index = (tile_index + 1) % TILES;
    end
    beat_queue.push_back(sgx_stimulus::end_beat(0));
    drain(8000);

    // unsorted tables, sorted beats
    for (int k = 3; k < 5; k++) begin
      sgx_stimulus::sorted_table(bound, 16'h0200, 100, 3000);
      sgx_stimulus::shuffle_table(bound, 1, BOUNDARIES - 2);
      post_table(k, bound);
    end
    reg_wait();
    wait_stream_idle();
    for (int b = 0; b < 60; b++) begin
      beat_queue.push_back(sgx_stimulus::edge_beat(model.tile[3 + b % 2].boundary, b % 17 == 16));
    end
    for (int b = 0; b < 30; b++) begin
      beat_queue.push_back(sgx_stimulus::random_beat(100, 16'h0000, 16'hFFFE, b % 3 == 0, b % 11 == 10, 0));
    end
    beat_queue.push_back(sgx_stimulus::end_beat(0));
    drain(8000);
    expect_counters();
  endtask

  // ==========================================================================
  // Run: equal coordinates from every PE
  // ==========================================================================

  task automatic test_equal();
    bit [15:0] list [$];
    real       rate;

    // one duplicate per PE
    for (int i = 0; i < 16; i++) list.push_back(16'h0040 + 16'(i * 24));
    list.insert(6, list[5]);
    for (int i = 0; i < PES; i++) begin
      agent[i].result_mode = RESULT_LIST;
      agent[i].result_list = list;
    end
    configure_agents(100, 100, 1, 1'b0);

    // tokens alone, tables zero
    beat_queue.push_back(sgx_stimulus::end_beat(0));
    beat_queue.push_back(sgx_stimulus::end_beat(0));
    beat_queue.push_back(sgx_stimulus::end_beat(3));
    drain(6000);

    rate = 1.0 * gather_count / (gather_last_cycle - gather_first_cycle + 1);
    $display("FIGURE equal_gather_per_cycle %0.3f", rate);
    if (rate < 1.9) fail($sformatf("equal coordinates gather %0.3f results per cycle below 1.9", rate));
    expect_counters();
  endtask

  // ==========================================================================
  // Run: whole pass to one PE, core reset in mid-pass
  // ==========================================================================

  task automatic single_port_tables();
    bit [15:0] bound [BOUNDARIES];
    int        port;
    for (int k = 0; k < TILES; k++) begin
      port = 12 + k % 4;
      for (int r = 0; r < BOUNDARIES; r++) bound[r] = (r == 0 || r <= port) ? 16'h0000 : 16'hFFFF;
      post_table(k, bound);
    end
    reg_wait();
  endtask

  task automatic test_whole_pass();
    configure_agents(100, 100, 16, 1'b1);
    single_port_tables();
    wait_stream_idle();

    // whole pass, one port
    for (int b = 0; b < 40; b++) begin
      beat_queue.push_back(sgx_stimulus::random_beat(100, 16'h0000, 16'hFFFE, 1'b0, b == 39, 0));
    end
    drain(6000);

    // pass cut by core reset
    for (int b = 0; b < 40; b++) begin
      beat_queue.push_back(sgx_stimulus::random_beat(100, 16'h0000, 16'hFFFE, 1'b0, b == 39, 0));
    end
    core_cycles(300);
    #0.4;
    rst_n = 1'b0;
    core_cycles(30);
    rst_n = 1'b1;
    core_cycles(20);

    // pass after reloading tables
    single_port_tables();
    wait_stream_idle();
    for (int b = 0; b < 24; b++) begin
      beat_queue.push_back(sgx_stimulus::random_beat(90, 16'h0000, 16'hFFFE, 1'b0, b == 23, 0));
    end
    drain(6000);
    expect_counters();
  endtask

  // ==========================================================================
  // Run: each tile stalled alone, lanes crowding one port
  // ==========================================================================

  // Beats held while every PE of one tile holds pe_dst_ready low: one lane per
  // port fills the 5 entries of each port FIFO, then the route register, the
  // compare register, the 5 beats of the beat FIFO, and the stream input and
  // skid registers of the top.
  localparam int STALL_BEATS = 5 + 1 + 1 + 5 + 2;

  // Tables close together, so band k lies inside range k of every tile.
  task automatic close_tables(output bit [15:0] low [LANES], output bit [15:0] high [LANES]);
    bit [15:0] base  [BOUNDARIES];
    bit [15:0] bound [BOUNDARIES];

    sgx_stimulus::sorted_table(base, 0, 3000, 3900);
    for (int k = 0; k < LANES; k++) begin
      low[k]  = 16'h0000;
      high[k] = 16'hFFFF;
    end

    for (int t = 0; t < TILES; t++) begin
      // b0 keeps its reset value of 0, which saves a register write per tile
      bound[0] = 16'h0000;
      for (int r = 1; r < BOUNDARIES; r++) bound[r] = base[r] + 16'($urandom_range(400, 0));
      post_table(t, bound);
      for (int k = 0; k < LANES; k++) begin
        if (bound[k] > low[k]) low[k] = bound[k];
        if (bound[k+1] - 16'd1 < high[k]) high[k] = bound[k+1] - 16'd1;
      end
    end
    reg_wait();
  endtask

  // stream stops at the capacity
  task automatic stall_tile(int tile_index, bit [15:0] low [LANES], bit [15:0] high [LANES]);
    longint start;
    longint last;
    int     quiet;
    int     waited;

    for (int p = 0; p < PORTS; p++) agent[tile_index * PORTS + p].ready_percent = 0;
    start = beats_sent;
    for (int b = 0; b < STALL_BEATS + 6; b++) beat_queue.push_back(sgx_stimulus::lane_band_beat(low, high, 0));

    // no transfer for 32 cycles
    quiet  = 0;
    waited = 0;
    while (quiet < 32 && waited < 2000) begin
      last = beats_sent;
      core_cycles(1);
      quiet = (beats_sent == last) ? quiet + 1 : 0;
      waited++;
    end
    if (beats_sent - start != STALL_BEATS) begin
      fail($sformatf("tile %0d stalled: stream took %0d beats, expected %0d",
                     tile_index, beats_sent - start, STALL_BEATS));
    end

    // release, every nonzero delivered
    for (int p = 0; p < PORTS; p++) agent[tile_index * PORTS + p].ready_percent = 100;
    waited = 0;
    while ((beat_queue.size() != 0 || presenting || model.dst_outstanding() != 0) && waited < 3000) begin
      core_cycles(1);
      waited++;
    end
    if (model.dst_outstanding() != 0) begin
      fail($sformatf("tile %0d released: %0d deliveries missing", tile_index, model.dst_outstanding()));
    end
  endtask

  // The valid lanes of a beat lie a fixed spacing apart in one band, with the
  // lanes between them invalid. Every lane pair is then held once by its lower lane alone.
  function automatic void crowd_pairs(bit [15:0] low [LANES], bit [15:0] high [LANES]);
    int band;
    int beats;

    beats = 0;
    for (int spacing = 1; spacing < LANES; spacing++) begin
      for (int first = 0; first < spacing && first + spacing < LANES; first++) begin
        band = $urandom_range(LANES - 1, 0);
        beat_queue.push_back(sgx_stimulus::band_beat(sgx_stimulus::spaced_mask(first, spacing),
                                                     low[band], high[band], $urandom_range(2, 0) == 0, 0));
        beats++;
        if (beats % 16 == 0) beat_queue.push_back(sgx_stimulus::end_beat(0));
      end
    end
    beat_queue.push_back(sgx_stimulus::end_beat(0));
  endfunction

  task automatic test_pressure();
    bit [15:0] low  [LANES];
    bit [15:0] high [LANES];
    bit [15:0] bound_low;
    bit [15:0] bound_high;
    int        tile_index;
    int        band;

    close_tables(low, high);
    wait_stream_idle();

    // Every PE takes about 200 nonzeros, so large groups keep the gather output short.
    configure_agents(100, 100, 24, 1'b0);

    // each tile stalled alone
    for (int t = 0; t < TILES; t++) stall_tile(t, low, high);
    beat_queue.push_back(sgx_stimulus::end_beat(0));

    // every band on all lanes
    for (int k = 0; k < LANES; k++) begin
      beat_queue.push_back(sgx_stimulus::band_beat(16'hFFFF, low[k], high[k], k % 4 == 3, 0));
    end
    beat_queue.push_back(sgx_stimulus::end_beat(0));

    // every lane pair on one port
    crowd_pairs(low, high);
    drain(6000);

    // again under back-pressure
    random_agents(40, 60, 4);
    crowd_pairs(low, high);

    // bands of single tiles
    for (int b = 0; b < 32; b++) begin
      tile_index = $urandom_range(TILES - 1, 0);
      band       = $urandom_range(LANES - 1, 0);
      bound_low  = model.tile[tile_index].boundary[band];
      bound_high = model.tile[tile_index].boundary[band+1] - 16'd1;
      beat_queue.push_back(sgx_stimulus::band_beat(16'($urandom), bound_low, bound_high, $urandom_range(3, 0) == 0, 0));
      if (b % 16 == 15) beat_queue.push_back(sgx_stimulus::end_beat(0));
    end
    drain(12000);
    expect_counters();
  endtask

  // ==========================================================================
  // Run: beats out of coordinate order
  // ==========================================================================

  // Lane pairs that straddle one boundary set one compare flag apart, so each
  // flag and each lane pair is seen alone by the order check.
  function automatic void straddle_pairs(bit [15:0] bound [BOUNDARIES]);
    int range [LANES];
    int lower;

    for (int k = 1; k < PORTS; k++) begin
      for (int upper = 1; upper < LANES; upper++) begin

        // falling across boundary k
        for (lower = 0; lower < upper; lower++) begin
          for (int lane = 0; lane < LANES; lane++) range[lane] = -1;
          range[lower] = k;
          range[upper] = k - 1;
          beat_queue.push_back(sgx_stimulus::ranged_beat(bound, range, 0));
        end

        // rising across boundary k
        for (int lane = 0; lane < LANES; lane++) range[lane] = -1;
        lower        = $urandom_range(upper - 1, 0);
        range[lower] = k - 1;
        range[upper] = k;
        beat_queue.push_back(sgx_stimulus::ranged_beat(bound, range, 0));
      end
      beat_queue.push_back(sgx_stimulus::end_beat(0));
    end
  endfunction

  // destinations falling from each lowest lane
  function automatic void falling_beats(bit [15:0] bound [BOUNDARIES]);
    int range [LANES];
    for (int lowest = 0; lowest < LANES - 1; lowest++) begin
      for (int lane = 0; lane < LANES; lane++) range[lane] = (lane < lowest) ? -1 : LANES - 1 - lane;
      beat_queue.push_back(sgx_stimulus::ranged_beat(bound, range, 0));
    end
    beat_queue.push_back(sgx_stimulus::end_beat(0));
  endfunction

  // shuffled ranges, some lanes repeated or invalid
  function automatic void shuffled_beats(bit [15:0] bound [BOUNDARIES], int beats);
    int range [LANES];
    for (int b = 0; b < beats; b++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        range[lane] = ($urandom_range(3, 0) == 0) ? -1 : $urandom_range(LANES - 1, 0);
      end
      beat_queue.push_back(sgx_stimulus::ranged_beat(bound, range, 0));
      if (b % 16 == 15) beat_queue.push_back(sgx_stimulus::end_beat(0));
    end
    beat_queue.push_back(sgx_stimulus::end_beat(0));
  endfunction

  task automatic test_order();
    bit [15:0] bound [BOUNDARIES];

    // sixteen equal ranges in every tile
    for (int k = 0; k < BOUNDARIES; k++) bound[k] = 16'h0400 + 16'(k * 16'h0F00);
    for (int t = 0; t < TILES; t++) post_table(t, bound);
    reg_wait();
    wait_stream_idle();

    configure_agents(100, 100, 16, 1'b0);
    serial_check = 1'b1;
    straddle_pairs(bound);
    falling_beats(bound);
    shuffled_beats(bound, 48);
    drain(20000);
    serial_check = 1'b0;
    expect_counters();
  endtask

  // ==========================================================================
  // Runs: counter clear through the register port
  // ==========================================================================

  // Sixteen equal ranges in the given tiles, then falling and shuffled beats,
  // so those tiles count serialized beats and every tile counts pass ends.
  task automatic counted_traffic(bit [TILES-1:0] loaded, int shuffled);
    bit [15:0] bound [BOUNDARIES];
    for (int k = 0; k < BOUNDARIES; k++) bound[k] = 16'h0400 + 16'(k * 16'h0F00);
    for (int t = 0; t < TILES; t++) begin
      if (loaded[t]) post_table(t, bound);
    end
    reg_wait();
    wait_stream_idle();
    falling_beats(bound);
    shuffled_beats(bound, shuffled);
    drain(6000);
    expect_counters();
  endtask

  task automatic test_clear_idle();
    configure_agents(100, 100, 16, 1'b0);
    counted_traffic(8'b1000_0001, 16);

    // one counter of a tile, whatever the data
    reg_post(1'b1, tile_address(0, REG_SERIAL), 16'hA5A5, 1'b0);
    reg_post(1'b1, tile_address(7, REG_PASSES), 16'hFFFF, 1'b0);
    reg_wait();
    expect_counters();
    reg_post(1'b1, tile_address(0, REG_PASSES), 16'h0000, 1'b0);
    reg_post(1'b1, tile_address(7, REG_SERIAL), 16'h0001, 1'b0);
    reg_wait();
    expect_counters();

    // counting again from 0
    counted_traffic(8'b0000_0000, 8);
  endtask

  task automatic test_clear_reset();
    bit [15:0] data;
    bit [15:0] previous;
    int        acks;

    configure_agents(100, 100, 16, 1'b0);
    counted_traffic(8'b0000_0001, 8);

    // clear in the first cycle after a register reset
    reg_reset_pulse(1'b1);
    @(negedge reg_clk);
    acks = reg_ack_count;
    reg_raise(1'b1, tile_address(0, REG_SERIAL), 16'h5A5A);
    reg_complete("clear in the first cycle after register reset", data);
    if (reg_ack_count != acks + 1) fail("clear after register reset not acknowledged once");
    model.write_register(tile_address(0, REG_SERIAL), 16'h5A5A);
    expect_counters();

    // register reset with a clear in flight: either outcome
    counted_traffic(8'b0000_0001, 8);
    previous = model.tile[0].pass_count;
    @(negedge reg_clk);
    reg_raise(1'b1, tile_address(0, REG_PASSES), 16'h0000);
    repeat (2) @(posedge reg_clk);
    reg_reset_pulse(1'b1);
    reg_access(1'b0, tile_address(0, REG_PASSES), 16'h0000, data);
    if (data !== previous && data !== 16'h0000) begin
      fail($sformatf("pass_ends of tile 0 reads %04h after a register reset cut its clear, expected %04h or 0000",
                     data, previous));
    end
    model.tile[0].pass_count = data;
    expect_counters();

    // core reset with a clear in flight, performed again after it
    counted_traffic(8'b0000_0001, 8);
    @(negedge reg_clk);
    acks = reg_ack_count;
    reg_raise(1'b1, tile_address(0, REG_SERIAL), 16'hFFFF);
    #0.2;
    core_reset_pulse(100.0);
    if (reg_ack_count != acks) fail("clear acknowledged during core reset");
    reg_complete("clear cut by core reset", data);
    if (reg_ack_count != acks + 1) fail("clear cut by core reset not acknowledged once");
    model.write_register(tile_address(0, REG_SERIAL), 16'hFFFF);
    expect_counters();

    // clear in the first cycle after a core reset
    core_reset_pulse(60.0);
    @(negedge reg_clk);
    acks = reg_ack_count;
    reg_raise(1'b1, tile_address(3, REG_PASSES), 16'h0000);
    reg_complete("clear in the first cycle after core reset", data);
    if (reg_ack_count != acks + 1) fail("clear after core reset not acknowledged once");
    model.write_register(tile_address(3, REG_PASSES), 16'h0000);
    counted_traffic(8'b0000_1001, 8);
  endtask

`include "sgx_clear_review.svh"

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin
    for (int i = 0; i < PES; i++) begin
      agent[i]      = new(i / PORTS, i % PORTS);
      first_seen[i] = -1;
      port_busy[i]  = 0;
    end
    for (int lane = 0; lane < LANES; lane++) lane_busy[lane] = 0;
    for (int k = 0; k < TILES; k++) begin
      serial_stamp[k] = -1;
      serial_lane[k]  = -1;
      serial_cycle[k] = -1;
    end

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // both resets from time zero
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    core_cycles(24);
    #0.3;
    rst_n = 1'b1;
    #11.0;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    case (test_name)
      "workload":        test_workload();
      "random":          test_random();
      "gather_stall":    test_gather_stall();
      "core_reset":      test_core_reset();
      "reg_reset":       test_reg_reset();
      "handshake_reset": test_handshake_reset();
      "registers":       test_registers();
      "edges":           test_edges();
      "equal":           test_equal();
      "whole_pass":      test_whole_pass();
      "pressure":        test_pressure();
      "order":           test_order();
      "clear_idle":      test_clear_idle();
      "clear_reset":     test_clear_reset();
      "clear_window":    test_clear_window();
      "clear_procedure": test_clear_procedure();
      "clear_decode":    test_clear_decode();
      "clear_reset_phases": test_clear_reset_phases();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // run time limit
  initial begin
    #100000.0;
    fail("watchdog: run did not finish in 100 us");
    finish_run();
  end

  // stop after many errors
  always @(posedge clk) begin
    if (errors > 25) finish_run();
  end

endmodule

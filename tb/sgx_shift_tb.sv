// ============================================================================
// sgx_shift_tb.sv : scan shift over held traffic, then both resets
// ============================================================================

// In shift mode every clock gate passes its clock, so the tiles' data
// registers load what belongs to no beat. The design's assertions must stay
// quiet there, and checked traffic must run again after both resets.

module sgx_shift_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import sgx_model_pkg::*;
  import sgx_bench_pkg::*;

  localparam int  HELD_BEATS    = 50;
  localparam int  SHIFT_EDGES   = 40;
  localparam int  CHECKED_BEATS = 150;
  localparam real SHIFT_HALF_NS = 5.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_high_ns = 0.469;
  real  core_low_ns  = 0.468;
  real  reg_half_ns  = 2.5;
  logic clk          = 1'b0;
  logic reg_clk      = 1'b0;
  logic rst_n        = 1'b0;
  logic reg_rst_n    = 1'b0;

  initial begin
    forever begin
      #(core_low_ns);
      clk = 1'b1;
      #(core_high_ns);
      clk = 1'b0;
    end
  end

  // unrelated phase
  initial begin
    #1.713;
    forever begin
      #(reg_half_ns);
      reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          scan_en       = 1'b0;
  logic [71:0]   scan_in       = '0;
  logic [71:0]   scan_out;
  logic [15:0]   stream_valid  = '0;
  logic [127:0]  stream_value  = '0;
  logic [255:0]  stream_coord  = '0;
  logic          stream_ready;
  logic [1:0]    gather_valid;
  logic [31:0]   gather_psum;
  logic [31:0]   gather_coord;
  logic          gather_ready  = 1'b0;
  logic [127:0]  pe_dst_valid;
  logic [1023:0] pe_dst_value;
  logic [2047:0] pe_dst_coord;
  logic [127:0]  pe_dst_ready  = '0;
  logic [127:0]  pe_ret_valid  = '0;
  logic [2047:0] pe_ret_psum   = '0;
  logic [2047:0] pe_ret_coord  = '0;
  logic [127:0]  pe_ret_ready;
  logic          act_in_valid  = 1'b0;
  logic [255:0]  act_in_data   = '0;
  logic          act_out_valid;
  logic [255:0]  act_out_data;
  logic          reg_req       = 1'b0;
  logic          reg_write     = 1'b0;
  logic [8:0]    reg_addr      = '0;
  logic [15:0]   reg_wdata     = '0;
  logic          reg_ack;
  logic [15:0]   reg_rdata;

  // The top's merge depth can be set for a run. Sign-off's mutants take the
  // design as synthesis reads it, without the parameter, so the default
  // instance names none.
  sgx_top
`ifdef SGX_TOP_MERGE_DEPTH
    #(.MERGE_DEPTH (`SGX_TOP_MERGE_DEPTH))
`endif
    dut (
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

  sgx_top_model model = new();
  sgx_pe_agent  agent [PES];
  int           errors     = 0;
  longint       cycle      = 0;
  longint       deliveries = 0;
  longint       slots      = 0;
  longint       reads      = 0;

  // The drivers hold every input while shifting. The monitors judge the
  // outputs from the first edge at which the core is in reset, after
  // power-up and again after shift mode.
  bit           shifting   = 1'b0;
  bit           judging    = 1'b0;

  // rst_n at the last six edges, bit 0 at this one: edges A+5 to R+4 are
  // those of the core in reset, where A is the first edge that samples
  // rst_n low
  bit [5:0]     rst_samples = '1;

  beat_t        beats [$];
  beat_t        beat;
  bit           presenting = 1'b0;
  longint       beats_sent = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR cycle %0d time %0t: %s", cycle, $realtime, message);
  endfunction

  function automatic bit core_in_reset();
    return !rst_samples[5];
  endfunction

  // ==========================================================================
  // Monitors at the rising edge of clk
  // ==========================================================================

  function automatic void judge_outputs();
    dst_entry_t entry;
    string      message;
    bit [15:0]  coord;

    if (core_in_reset()) begin
      if (stream_ready)         fail("stream_ready high during core reset");
      if (gather_valid != 2'b0) fail("gather_valid high during core reset");
      if (pe_dst_valid != '0)   fail("pe_dst_valid high during core reset");
      if (pe_ret_ready != '0)   fail("pe_ret_ready high during core reset");
      model.reset();
      return;
    end

    if (stream_ready && stream_valid != 16'h0000) begin
      model.accept_beat(stream_valid, stream_value, stream_coord, cycle);
      beats_sent++;
      presenting = 1'b0;
    end

    for (int i = 0; i < PES; i++) begin
      if (pe_dst_valid[i] && pe_dst_ready[i]) begin
        coord   = pe_dst_coord[16*i +: 16];
        message = model.check_dst(i / PORTS, i % PORTS, pe_dst_value[8*i +: 8], coord, entry);
        if (message != "") fail(message);
        agent[i].take(pe_dst_value[8*i +: 8], coord);
        deliveries++;
      end
      if (pe_ret_valid[i] && pe_ret_ready[i]) begin
        model.record_return(i, pe_ret_psum[16*i +: 16], pe_ret_coord[16*i +: 16]);
        agent[i].returned();
      end
    end

    if (gather_valid == 2'b10) fail("gather slot 1 valid without slot 0");
    if (gather_ready) begin
      for (int s = 0; s < 2; s++) begin
        if (gather_valid[s]) begin
          message = model.check_gather(gather_psum[16*s +: 16], gather_coord[16*s +: 16]);
          if (message != "") fail(message);
          slots++;
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    rst_samples = {rst_samples[4:0], rst_n === 1'b1};
    if (!shifting && !judging && core_in_reset()) judging = 1'b1;
    if (judging) judge_outputs();
  end

  // ==========================================================================
  // Drivers at the falling edge of clk
  // ==========================================================================

  always @(negedge clk) begin
    if (!shifting) begin
      if (!rst_n) begin
        beats.delete();
        presenting   = 1'b0;
        stream_valid = '0;
      end else begin
        if (!presenting && beats.size() != 0) begin
          beat         = beats.pop_front();
          presenting   = 1'b1;
          stream_value = beat.value;
          stream_coord = beat.coord;
        end
        stream_valid = presenting ? beat.valid : 16'h0000;
      end

      for (int i = 0; i < PES; i++) begin
        if (!rst_n || core_in_reset()) agent[i].reset();
        else agent[i].update();
        pe_dst_ready[i]          = agent[i].dst_ready;
        pe_ret_valid[i]          = agent[i].ret_valid;
        pe_ret_psum[16*i +: 16]  = agent[i].ret_psum;
        pe_ret_coord[16*i +: 16] = agent[i].ret_coord;
      end

      gather_ready = rst_n && ($urandom_range(99, 0) < 80);
    end
  end

  // ==========================================================================
  // Register host, four-phase
  // ==========================================================================

  task automatic reg_access(bit write, bit [8:0] address, bit [15:0] data, output bit [15:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 300);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address %03h", address));
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 300);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high for address %03h", address));
    if (write) model.write_register(address, data);
  endtask

  task automatic reg_expect(bit [8:0] address);
    bit [15:0] data;
    reg_access(1'b0, address, 16'h0000, data);
    reads++;
    if (data !== model.read_register(address)) begin
      fail($sformatf("register %03h read %04h, expected %04h", address, data, model.read_register(address)));
    end
  endtask

  task automatic write_tables();
    bit [15:0] bound [BOUNDARIES];
    bit [15:0] unused;
    for (int k = 0; k < TILES; k++) begin
      sgx_stimulus::sorted_table(bound, $urandom_range(4095, 0), 0, 7000);
      for (int entry = 0; entry < BOUNDARIES; entry++) begin
        reg_access(1'b1, tile_address(k, entry), bound[entry], unused);
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic both_resets();
    #0.31;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    shifting  = 1'b0;
    core_cycles(24);
    #0.3;
    rst_n = 1'b1;
    #11.0;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
  endtask

  function automatic void random_agents(int ready_low, int return_low, int group_high);
    for (int i = 0; i < PES; i++) begin
      agent[i].ready_percent    = $urandom_range(100, ready_low);
      agent[i].return_percent   = $urandom_range(100, return_low);
      agent[i].group_size       = $urandom_range(group_high, 1);
      agent[i].hold_after_token = $urandom_range(3, 0) == 0;
    end
  endfunction

  function automatic int returns_waiting();
    int count;
    count = 0;
    for (int i = 0; i < PES; i++) count += agent[i].return_coord.size();
    return count;
  endfunction

  function automatic bit drained();
    return beats.size() == 0 && !presenting && model.dst_outstanding() == 0 && returns_waiting() == 0 &&
           model.gather_passes == model.passes_sent && model.results_outstanding() == 0;
  endfunction

  initial begin
    int     seed;
    int     held;
    longint delivered;

    for (int i = 0; i < PES; i++) agent[i] = new(i / PORTS, i % PORTS);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // power-up
    core_cycles(24);
    #0.3;
    rst_n = 1'b1;
    #11.0;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    // sorted random lanes at full rate, PEs with short random stalls
    write_tables();
    random_agents(70, 70, 4);
    for (int b = 0; b < HELD_BEATS; b++) begin
      beats.push_back(sgx_stimulus::random_beat($urandom_range(100, 60), 16'h0000, 16'hFFFE, 1'b0, 1'b0, 0));
    end
    while (beats_sent < HELD_BEATS) @(posedge clk);
    core_cycles(2);
    held = model.dst_outstanding();
    if (held == 0) fail("no nonzero inside the block before shift mode");

    // shift mode, every other input held
    @(negedge clk);
    shifting = 1'b1;
    judging  = 1'b0;
    scan_en  = 1'b1;
    @(posedge clk);
    core_high_ns = SHIFT_HALF_NS;
    core_low_ns  = SHIFT_HALF_NS;
    reg_half_ns  = SHIFT_HALF_NS;
    core_cycles(SHIFT_EDGES);
    $display("shift mode: %0d nonzeros inside the block, %0d edges with scan_en high", held, SHIFT_EDGES);

    // functional mode, then both resets
    @(negedge clk);
    scan_en = 1'b0;
    @(posedge clk);
    core_high_ns = 0.469;
    core_low_ns  = 0.468;
    reg_half_ns  = 2.5;
    core_cycles(2);
    both_resets();
    if (!judging) fail("outputs not judged again after the core reset");
    delivered = deliveries;

    // cleared tables and counters, then checked traffic on new tables
    reg_expect(ADDR_ID);
    for (int k = 0; k < TILES; k++) begin
      reg_expect(tile_address(k, $urandom_range(BOUNDARIES - 1, 0)));
      reg_expect(tile_address(k, REG_SERIAL));
      reg_expect(tile_address(k, REG_PASSES));
    end
    write_tables();
    random_agents(40, 50, 6);
    for (int b = 0; b < CHECKED_BEATS; b++) begin
      beats.push_back(sgx_stimulus::random_beat($urandom_range(100, 20), 16'h0000, 16'hFFFE, 1'b0,
                                                $urandom_range(99, 0) < 5, 0));
    end
    beats.push_back(sgx_stimulus::end_beat(0));
    for (int waited = 0; waited < 20000 && !drained(); waited++) @(posedge clk);
    if (!drained()) begin
      fail($sformatf("not drained: beats %0d, deliveries %0d, returns %0d, passes %0d of %0d, results %0d",
                     beats.size() + int'(presenting), model.dst_outstanding(), returns_waiting(),
                     model.gather_passes, model.passes_sent, model.results_outstanding()));
    end
    if (model.passes_sent == 0 || deliveries == delivered) fail("no checked traffic after the resets");
    finish_run();
  end

  task automatic finish_run();
    $display("checked %0d deliveries, %0d gather slots, %0d passes, %0d register reads",
             deliveries, slots, model.gather_passes, reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // run time limit
  initial begin
    #200000.0;
    fail("watchdog: run did not finish in 200 us");
    finish_run();
  end

endmodule

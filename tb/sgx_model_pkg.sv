// ============================================================================
// sgx_model_pkg.sv : reference model and scoreboard of the crossbar
// ============================================================================

package sgx_model_pkg;

  // ==========================================================================
  // Sizes and reserved values
  // ==========================================================================

  localparam int        TILES       = 8;
  localparam int        PORTS       = 16;
  localparam int        LANES       = 16;
  localparam int        PES         = TILES * PORTS;
  localparam int        BOUNDARIES  = 17;
  localparam bit [15:0] END_OF_PASS = 16'hFFFF;
  localparam bit [15:0] IDENTITY    = 16'h5347;
  localparam bit [8:0]  ADDR_ID     = 9'h100;
  localparam bit [8:0]  ADDR_STATUS = 9'h101;
  localparam int        REG_SERIAL  = 17;
  localparam int        REG_PASSES  = 18;

  // ==========================================================================
  // Records
  // ==========================================================================

  // port entry
  typedef struct {
    bit        token;
    bit [7:0]  value;
    bit [15:0] coord;
    longint    stamp;
    int        lane;
    bit        serial;
  } dst_entry_t;

  // stream beat and leading gap
  typedef struct {
    bit [15:0]  valid;
    bit [127:0] value;
    bit [255:0] coord;
    int         gap;
  } beat_t;

  // register host access
  typedef struct {
    bit        write;
    bit [8:0]  address;
    bit [15:0] data;
    bit        check;
  } reg_op_t;

  function automatic bit [15:0] saturate_increment(bit [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  // Counter after one edge. A clear and a beat at the same edge leave 1,
  // because the beat is counted after the clear.
  function automatic bit [15:0] counter_edge(bit [15:0] count, bit clear, bit beat);
    if (clear) return {15'd0, beat};
    return beat ? saturate_increment(count) : count;
  endfunction

  function automatic bit [8:0] tile_address(int tile_index, int register_index);
    return 9'((tile_index << 5) | register_index);
  endfunction

  // ==========================================================================
  // Tile model
  // ==========================================================================

  class sgx_tile_model;

    bit [15:0]   boundary [BOUNDARIES];
    bit [15:0]   serial_count;
    bit [15:0]   pass_count;
    dst_entry_t  port_queue [PORTS][$];
    longint      collision_beats;

    function new();
      reset();
    endfunction

    function void reset();
      for (int k = 0; k < BOUNDARIES; k++) boundary[k] = 16'h0000;
      for (int p = 0; p < PORTS; p++) port_queue[p].delete();
      serial_count    = 16'h0000;
      pass_count      = 16'h0000;
      collision_beats = 0;
    endfunction

    // destination port or miss
    function int destination(bit [15:0] coord);
      int count;
      if (coord == END_OF_PASS) return -1;
      if (coord < boundary[0] || coord >= boundary[16]) return -1;
      count = 0;
      for (int k = 1; k < 16; k++) begin
        if (boundary[k] <= coord) count++;
      end
      return count;
    endfunction

    function void accept_beat(bit [15:0] valid, bit [127:0] value, bit [255:0] coord, longint stamp);
      bit        end_of_pass;
      bit        out_of_order;
      bit        collision;
      bit [15:0] used;
      int        last_port;
      int        port [LANES];
      bit [15:0] lane_coord;

      end_of_pass  = 1'b0;
      out_of_order = 1'b0;
      collision    = 1'b0;
      used         = 16'h0000;
      last_port    = 0;

      // destinations of the hitting lanes
      for (int lane = 0; lane < LANES; lane++) begin
        lane_coord = coord[16*lane +: 16];
        port[lane] = valid[lane] ? destination(lane_coord) : -1;
        if (valid[lane] && lane_coord == END_OF_PASS) end_of_pass = 1'b1;
        if (port[lane] >= 0) begin
          if (port[lane] < last_port) out_of_order = 1'b1;
          if (used[port[lane]]) collision = 1'b1;
          used[port[lane]] = 1'b1;
          last_port        = port[lane];
        end
      end

      // nonzeros in lane order
      for (int lane = 0; lane < LANES; lane++) begin
        if (port[lane] >= 0) begin
          port_queue[port[lane]].push_back('{token: 1'b0, value: value[8*lane +: 8], coord: coord[16*lane +: 16],
                                             stamp: stamp, lane: lane, serial: out_of_order});
        end
      end

      if (out_of_order) serial_count = saturate_increment(serial_count);
      if (collision) collision_beats++;

      // token after the nonzeros
      if (end_of_pass) begin
        for (int p = 0; p < PORTS; p++) begin
          port_queue[p].push_back('{token: 1'b1, value: 8'h00, coord: END_OF_PASS, stamp: stamp,
                                    lane: -1, serial: 1'b0});
        end
        pass_count = saturate_increment(pass_count);
      end
    endfunction

    function bit [15:0] read_register(int register_index);
      if (register_index < BOUNDARIES) return boundary[register_index];
      if (register_index == REG_SERIAL) return serial_count;
      if (register_index == REG_PASSES) return pass_count;
      return 16'h0000;
    endfunction

    // a write to a counter clears it, whatever the data
    function void write_register(int register_index, bit [15:0] data);
      if (register_index < BOUNDARIES) boundary[register_index] = data;
      if (register_index == REG_SERIAL) serial_count = counter_edge(serial_count, 1'b1, 1'b0);
      if (register_index == REG_PASSES) pass_count = counter_edge(pass_count, 1'b1, 1'b0);
    endfunction

  endclass

  // ==========================================================================
  // Top model and scoreboard
  // ==========================================================================

  class sgx_top_model;

    sgx_tile_model tile [TILES];

    // returns by pass, coordinate, psum
    int            pe_passes    [PES];
    int unsigned   pending      [longint unsigned];
    int            pass_pending [int];

    // gather side
    int            gather_passes;
    bit [15:0]     gather_last_coord;
    int            passes_sent;

    function new();
      for (int k = 0; k < TILES; k++) tile[k] = new();
      reset();
    endfunction

    function void reset();
      for (int k = 0; k < TILES; k++) tile[k].reset();
      for (int i = 0; i < PES; i++) pe_passes[i] = 0;
      pending.delete();
      pass_pending.delete();
      gather_passes     = 0;
      gather_last_coord = 16'h0000;
      passes_sent       = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Stream and destinations
    // ------------------------------------------------------------------------

    function void accept_beat(bit [15:0] valid, bit [127:0] value, bit [255:0] coord, longint stamp);
      bit end_of_pass;
      end_of_pass = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (valid[lane] && coord[16*lane +: 16] == END_OF_PASS) end_of_pass = 1'b1;
      end
      for (int k = 0; k < TILES; k++) tile[k].accept_beat(valid, value, coord, stamp);
      if (end_of_pass) passes_sent++;
    endfunction

    // one delivery against its port
    function string check_dst(int tile_index, int port, bit [7:0] value, bit [15:0] coord, output dst_entry_t expected);
      string message;
      expected = '{token: 1'b0, value: 8'h00, coord: 16'h0000, stamp: -1, lane: -1, serial: 1'b0};
      message  = "";
      if (tile[tile_index].port_queue[port].size() == 0) begin
        message = $sformatf("tile %0d port %0d: unexpected delivery value %02h coord %04h",
                            tile_index, port, value, coord);
      end else begin
        expected = tile[tile_index].port_queue[port].pop_front();
        if (expected.value != value || expected.coord != coord) begin
          message = $sformatf("tile %0d port %0d: expected %s value %02h coord %04h, seen value %02h coord %04h",
                              tile_index, port, expected.token ? "token" : "nonzero",
                              expected.value, expected.coord, value, coord);
        end
      end
      return message;
    endfunction

    function int dst_outstanding();
      int count;
      count = 0;
      for (int k = 0; k < TILES; k++) begin
        for (int p = 0; p < PORTS; p++) count += tile[k].port_queue[p].size();
      end
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Returns and gather
    // ------------------------------------------------------------------------

    function void record_return(int pe, bit [15:0] psum, bit [15:0] coord);
      longint unsigned key;
      if (coord == END_OF_PASS) begin
        pe_passes[pe]++;
      end else begin
        key = {32'(pe_passes[pe]), coord, psum};
        if (pending.exists(key)) pending[key]++;
        else pending[key] = 1;
        if (pass_pending.exists(pe_passes[pe])) pass_pending[pe_passes[pe]]++;
        else pass_pending[pe_passes[pe]] = 1;
      end
    endfunction

    // one gather slot
    function string check_gather(bit [15:0] psum, bit [15:0] coord);
      longint unsigned key;
      int              waiting;
      string           message;

      message = "";
      if (coord == END_OF_PASS) begin

        // marker closes the pass
        if (psum != 16'h0000) message = $sformatf("pass %0d: marker with psum %04h", gather_passes, psum);
        for (int pe = 0; pe < PES; pe++) begin
          if (message == "" && pe_passes[pe] <= gather_passes) begin
            message = $sformatf("pass %0d: marker before the marker of tile %0d port %0d",
                                gather_passes, pe / PORTS, pe % PORTS);
          end
        end
        waiting = pass_pending.exists(gather_passes) ? pass_pending[gather_passes] : 0;
        if (message == "" && waiting != 0) begin
          message = $sformatf("pass %0d: marker with %0d results missing", gather_passes, waiting);
        end
        pass_pending.delete(gather_passes);
        gather_passes++;
        gather_last_coord = 16'h0000;
      end else begin

        // result of the open pass
        key = {32'(gather_passes), coord, psum};
        if (!pending.exists(key)) begin
          message = $sformatf("pass %0d: unexpected result coord %04h psum %04h", gather_passes, coord, psum);
        end else begin
          if (coord < gather_last_coord) begin
            message = $sformatf("pass %0d: coord %04h after %04h", gather_passes, coord, gather_last_coord);
          end
          if (pending[key] == 1) pending.delete(key);
          else pending[key]--;
          pass_pending[gather_passes]--;
          gather_last_coord = coord;
        end
      end
      return message;
    endfunction

    function int results_outstanding();
      return pending.size();
    endfunction

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    function bit [15:0] read_register(bit [8:0] address);
      if (address[8] == 1'b0) return tile[address[7:5]].read_register(int'(address[4:0]));
      if (address == ADDR_ID) return IDENTITY;
      return 16'h0000;
    endfunction

    function void write_register(bit [8:0] address, bit [15:0] data);
      if (address[8] == 1'b0) tile[address[7:5]].write_register(int'(address[4:0]), data);
    endfunction

  endclass

endpackage

// ============================================================================
// sgx_bench_pkg.sv : PE agents and stimulus of the testbench
// ============================================================================

package sgx_bench_pkg;

  import sgx_model_pkg::*;

  // ==========================================================================
  // PE agent
  // ==========================================================================

  // result modes
  localparam int RESULT_GROUPS = 0;
  localparam int RESULT_LIST   = 1;
  localparam int RESULT_RANDOM = 2;

  class sgx_pe_agent;

    int        tile_index;
    int        port;

    // behaviour
    int        ready_percent;
    int        return_percent;
    int        group_size;
    bit        hold_after_token;
    int        result_mode;
    int        random_results;
    bit [15:0] result_list [$];

    // pass in progress
    bit [15:0] received_coord [$];
    bit [7:0]  received_value [$];
    int        passes;
    bit        holding;

    // returns not yet taken
    bit [15:0] return_psum  [$];
    bit [15:0] return_coord [$];

    // drives for the next edge
    bit        dst_ready;
    bit        ret_valid;
    bit [15:0] ret_psum;
    bit [15:0] ret_coord;

    function new(int tile_index, int port);
      this.tile_index  = tile_index;
      this.port        = port;
      ready_percent    = 100;
      return_percent   = 100;
      group_size       = 16;
      hold_after_token = 1'b0;
      result_mode      = RESULT_GROUPS;
      random_results   = 4;
      reset();
    endfunction

    function void reset();
      received_coord.delete();
      received_value.delete();
      return_psum.delete();
      return_coord.delete();
      passes    = 0;
      holding   = 1'b0;
      dst_ready = 1'b0;
      ret_valid = 1'b0;
      ret_psum  = 16'h0000;
      ret_coord = 16'h0000;
    endfunction

    function bit [15:0] partial_sum(int sum, int group);
      return 16'(sum * 40503 + tile_index * 8191 + port * 613 + group * 97 + passes * 29);
    endfunction

    // ------------------------------------------------------------------------
    // Destination port
    // ------------------------------------------------------------------------

    function void take(bit [7:0] value, bit [15:0] coord);
      if (coord != 16'hFFFF) begin
        received_coord.push_back(coord);
        received_value.push_back(value);
      end else begin
        finish_pass();
      end
    endfunction

    // sorted results, then marker
    function void finish_pass();
      bit [15:0] result_coord [$];
      bit [15:0] result_psum  [$];
      bit [15:0] low;
      int        sum;
      int        position;

      // fixed list
      if (result_mode == RESULT_LIST) begin
        for (int i = 0; i < result_list.size(); i++) begin
          result_coord.push_back(result_list[i]);
          result_psum.push_back(partial_sum(i, i));
        end
      end

      // random coordinates
      if (result_mode == RESULT_RANDOM) begin
        for (int i = $urandom_range(random_results, 0); i > 0; i--) begin
          low      = 16'($urandom_range(16'hFFFE, 0));
          position = result_coord.size();
          while (position > 0 && result_coord[position-1] > low) position--;
          result_coord.insert(position, low);
          result_psum.insert(position, partial_sum(int'(low), i));
        end
      end

      // one result per group
      if (result_mode == RESULT_GROUPS) begin
        for (int start = 0; start < received_coord.size(); start += group_size) begin
          low = 16'hFFFE;
          sum = 0;
          for (int i = start; i < start + group_size && i < received_coord.size(); i++) begin
            if (received_coord[i] < low) low = received_coord[i];
            sum += int'(received_value[i]);
          end

          // stable insertion
          position = result_coord.size();
          while (position > 0 && result_coord[position-1] > low) position--;
          result_coord.insert(position, low);
          result_psum.insert(position, partial_sum(sum, start / group_size));
        end
      end

      for (int i = 0; i < result_coord.size(); i++) begin
        return_coord.push_back(result_coord[i]);
        return_psum.push_back(result_psum[i]);
      end
      return_coord.push_back(16'hFFFF);
      return_psum.push_back(16'h0000);

      received_coord.delete();
      received_value.delete();
      passes++;
      if (hold_after_token) holding = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Return port
    // ------------------------------------------------------------------------

    function void returned();
      void'(return_coord.pop_front());
      void'(return_psum.pop_front());
      ret_valid = 1'b0;
    endfunction

    // drives for the next edge
    function void update();
      if (holding && return_coord.size() == 0) holding = 1'b0;
      dst_ready = !holding && ($urandom_range(99, 0) < ready_percent);
      if (!ret_valid && return_coord.size() != 0) begin
        ret_valid = ($urandom_range(99, 0) < return_percent);
      end
      if (ret_valid) begin
        ret_coord = return_coord[0];
        ret_psum  = return_psum[0];
      end
    endfunction

  endclass

  // ==========================================================================
  // Stimulus: beats and boundary tables
  // ==========================================================================

  class sgx_stimulus;

    static function beat_t empty_beat(int gap);
      beat_t beat;
      beat.valid = '0;
      beat.value = '0;
      beat.coord = '0;
      beat.gap   = gap;
      return beat;
    endfunction

    static function void set_lane(ref beat_t beat, input int lane, input bit [15:0] coord);
      beat.valid[lane]          = 1'b1;
      beat.value[8*lane +: 8]   = 8'($urandom);
      beat.coord[16*lane +: 16] = coord;
    endfunction

    static function void sort_coords(ref bit [15:0] coord [LANES]);
      bit [15:0] swap;
      for (int i = 1; i < LANES; i++) begin
        for (int j = i; j > 0 && coord[j-1] > coord[j]; j--) begin
          swap       = coord[j];
          coord[j]   = coord[j-1];
          coord[j-1] = swap;
        end
      end
    endfunction

    // sorted random lanes
    static function beat_t random_beat(int valid_percent, bit [15:0] low, bit [15:0] high,
                                       bit shuffle, bit end_of_pass, int gap);
      beat_t     beat;
      bit [15:0] coord [LANES];
      bit [15:0] swap;
      int        other;

      beat = empty_beat(gap);
      for (int i = 0; i < LANES; i++) coord[i] = 16'($urandom_range(int'(high), int'(low)));
      sort_coords(coord);
      if (shuffle) begin
        for (int i = LANES - 1; i > 0; i--) begin
          other        = $urandom_range(i, 0);
          swap         = coord[i];
          coord[i]     = coord[other];
          coord[other] = swap;
        end
      end
      for (int i = 0; i < LANES; i++) begin
        if ($urandom_range(99, 0) < valid_percent) set_lane(beat, i, coord[i]);
      end
      if (end_of_pass) set_lane(beat, $urandom_range(LANES - 1, 0), END_OF_PASS);
      if (beat.valid == 16'h0000) set_lane(beat, $urandom_range(LANES - 1, 0), coord[0]);
      return beat;
    endfunction

    static function beat_t end_beat(int gap);
      beat_t beat;
      beat = empty_beat(gap);
      set_lane(beat, $urandom_range(LANES - 1, 0), END_OF_PASS);
      return beat;
    endfunction

    // lane i in range i
    static function beat_t range_beat(bit [15:0] bound [BOUNDARIES], bit end_of_pass, int gap);
      beat_t beat;
      beat = empty_beat(gap);
      for (int lane = 0; lane < LANES; lane++) begin
        set_lane(beat, lane, 16'($urandom_range(int'(bound[lane+1]) - 1, int'(bound[lane]))));
      end
      if (end_of_pass) beat.coord[16*(LANES-1) +: 16] = END_OF_PASS;
      return beat;
    endfunction

    // lane i in range[i], or invalid when negative
    static function beat_t ranged_beat(bit [15:0] bound [BOUNDARIES], int range [LANES], int gap);
      beat_t beat;
      beat = empty_beat(gap);
      for (int lane = 0; lane < LANES; lane++) begin
        if (range[lane] >= 0) begin
          set_lane(beat, lane, 16'($urandom_range(int'(bound[range[lane]+1]) - 1, int'(bound[range[lane]]))));
        end
      end
      if (beat.valid == 16'h0000) set_lane(beat, 0, bound[0]);
      return beat;
    endfunction

    // masked lanes in one band
    static function beat_t band_beat(bit [15:0] valid, bit [15:0] low, bit [15:0] high, bit equal, int gap);
      beat_t     beat;
      bit [15:0] coord [LANES];

      beat = empty_beat(gap);
      for (int i = 0; i < LANES; i++) coord[i] = 16'($urandom_range(int'(high), int'(low)));
      if (equal) begin
        for (int i = 1; i < LANES; i++) coord[i] = coord[0];
      end
      sort_coords(coord);
      for (int i = 0; i < LANES; i++) begin
        if (valid[i]) set_lane(beat, i, coord[i]);
      end
      if (beat.valid == 16'h0000) set_lane(beat, 0, coord[0]);
      return beat;
    endfunction

    // lane i in band i
    static function beat_t lane_band_beat(bit [15:0] low [LANES], bit [15:0] high [LANES], int gap);
      beat_t beat;
      beat = empty_beat(gap);
      for (int lane = 0; lane < LANES; lane++) begin
        set_lane(beat, lane, 16'($urandom_range(int'(high[lane]), int'(low[lane]))));
      end
      return beat;
    endfunction

    // every spacing-th lane from the first
    static function bit [15:0] spaced_mask(int first, int spacing);
      bit [15:0] mask;
      mask = 16'h0000;
      for (int lane = first; lane < LANES; lane += spacing) mask[lane] = 1'b1;
      return mask;
    endfunction

    // coordinates at the boundaries
    static function beat_t edge_beat(bit [15:0] bound [BOUNDARIES], bit end_of_pass);
      bit [15:0] pick [LANES];
      bit [15:0] nearby;
      beat_t     beat;

      beat = empty_beat(0);
      for (int i = 0; i < LANES; i++) begin
        nearby = bound[$urandom_range(BOUNDARIES - 1, 0)];
        case ($urandom_range(4, 0))
          0:       pick[i] = nearby - 16'd1;
          1:       pick[i] = nearby + 16'd1;
          2:       pick[i] = ($urandom_range(1, 0) == 1) ? 16'h0000 : 16'hFFFE;
          default: pick[i] = nearby;
        endcase
        if (pick[i] == END_OF_PASS) pick[i] = 16'hFFFE;
      end
      sort_coords(pick);
      for (int i = 0; i < LANES; i++) begin
        if ($urandom_range(9, 0) != 0) set_lane(beat, i, pick[i]);
      end
      if (end_of_pass) begin
        set_lane(beat, $urandom_range(LANES - 1, 0), END_OF_PASS);
        if ($urandom_range(1, 0) == 1) set_lane(beat, $urandom_range(LANES - 1, 0), END_OF_PASS);
      end
      if (beat.valid == 16'h0000) set_lane(beat, 0, pick[0]);
      return beat;
    endfunction

    // sorted table
    static function void sorted_table(ref bit [15:0] bound [BOUNDARIES], input int first,
                                      input int width_low, input int width_high);
      int position;
      position = first;
      for (int k = 0; k < BOUNDARIES; k++) begin
        bound[k] = 16'(position);
        position += $urandom_range(width_high, width_low);
        if (position > 16'hFFFF) position = 16'hFFFF;
      end
    endfunction

    // shuffle a range of entries
    static function void shuffle_table(ref bit [15:0] bound [BOUNDARIES], input int first, input int last);
      bit [15:0] swap;
      int        other;
      for (int i = last; i > first; i--) begin
        other        = $urandom_range(i, first);
        swap         = bound[i];
        bound[i]     = bound[other];
        bound[other] = swap;
      end
    endfunction

  endclass

endpackage

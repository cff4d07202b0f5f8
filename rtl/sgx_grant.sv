// ============================================================================
// sgx_grant.sv : per-port fixed-priority grant and lane hold
// ============================================================================

module sgx_grant (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         route_valid,
  input  logic [63:0]  route_dest,
  input  logic [255:0] route_port,
  input  logic [127:0] route_value,
  input  logic [255:0] route_coord,
  input  logic [119:0] route_same,
  input  logic         route_order,
  input  logic         route_pass_end,
  input  logic [15:0]  load_hit,
  output logic         route_ready,
  input  logic [15:0]  credit_return,
  output logic [15:0]  net_valid,
  output logic [15:0]  net_port,
  output logic [127:0] net_value,
  output logic [255:0] net_coord,
  output logic [63:0]  net_dest,
  output logic [47:0]  net_rank,
  output logic         net_token,
  output logic         serialized_beat,
  output logic         pass_end_beat
);

  // ==========================================================================
  // Assertion enable
  // ==========================================================================
  // The assertions hold from the first reset on. Until the reset pipeline
  // above has flushed its power-up state, rst_n can be high over registers
  // that were never reset. The checks are also off from scan_en high until
  // the next core reset, because in shift mode every clock gate passes its
  // clock and the gated data registers load what belongs to no beat.
  // Synthesis removes this register, which has no load.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam logic [2:0] CREDITS = 3'd5;

  logic [15:0]      pending;
  logic [15:0]      credit_flag;
  logic [15:0][2:0] credit_count;

  // ==========================================================================
  // Grant loop
  // ==========================================================================

  logic [15:0] lane_credit;
  logic [15:0] lower_same;
  logic [15:0] lower_pending;
  logic [15:0] eligible;
  logic [15:0] held;
  logic [15:0] blocked;
  logic [15:0] granted;
  logic        token;
  logic        beat_done;

  for (genvar j = 0; j < 16; j++) begin : g_lane

    assign lane_credit[j] = |(route_port[16*j+:16] & credit_flag);

    // lower pending lane on the same port
    always_comb begin
      lower_same[j] = 1'b0;
      for (int i = 0; i < j; i++) begin
        lower_same[j] = lower_same[j] | (pending[i] & route_same[j*(j-1)/2+i]);
      end
    end

    // lower pending lane of any port
    always_comb begin
      lower_pending[j] = 1'b0;
      for (int i = 0; i < j; i++) begin
        lower_pending[j] = lower_pending[j] | pending[i];
      end
    end

    assign eligible[j] = pending[j] & ~(route_order & lower_pending[j]);
    assign held[j]     = ~lane_credit[j] | lower_same[j] | (route_order & lower_pending[j]);

  end

  assign blocked = pending & held;
  assign granted = pending & ~held;

  // ==========================================================================
  // Advance
  // ==========================================================================

  logic lane_conflict;
  logic credit_missing;
  logic several_pending;
  logic beat_clear;

  // The advance is formed beside the grant, from the three reasons a lane
  // can be held, so it never waits for the hold terms or the port grants.
  assign lane_conflict   = |(pending & lower_same);
  assign credit_missing  = |(pending & ~lane_credit);
  assign several_pending = |(pending & lower_pending);
  assign beat_clear      = ~lane_conflict & ~credit_missing & ~(route_order & several_pending);

  // An end-of-pass beat sends its token on a cycle of its own, once its
  // lanes are gone and every port holds a credit.
  assign token       = route_valid & route_pass_end & ~(|pending) & (&credit_flag);
  assign beat_done   = route_pass_end ? token : beat_clear;
  assign route_ready = ~route_valid | beat_done;

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (beat_clear == ~(|blocked))
      else $error("advance disagrees with the held lanes");
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 16'd0;
    end else if (route_ready) begin
      pending <= load_hit;
    end else begin
      pending <= blocked;
    end
  end

  // ==========================================================================
  // Port credits
  // ==========================================================================

  logic [15:0] port_grant;

  for (genvar p = 0; p < 16; p++) begin : g_port

    logic       request;
    logic       used;
    logic [2:0] count_next;
    logic       flag_next;

    // A port with a credit always takes its lowest eligible lane, so its use
    // is known without waiting for the lane grants.
    always_comb begin
      request = 1'b0;
      for (int j = 0; j < 16; j++) begin
        request = request | (eligible[j] & route_port[16*j+p]);
      end
    end

    assign port_grant[p] = credit_flag[p] & request;
    assign used          = port_grant[p] | token;

    // The use and the return arrive late, so they only select among values
    // prepared from the count. The flag always equals count != 0.
    always_comb begin
      if (used && !credit_return[p]) begin
        count_next = credit_count[p] - 3'd1;
        flag_next  = (credit_count[p] > 3'd1);
      end else if (!used && credit_return[p]) begin
        count_next = credit_count[p] + 3'd1;
        flag_next  = 1'b1;
      end else begin
        count_next = credit_count[p];
        flag_next  = credit_flag[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[p] <= CREDITS;
        credit_flag[p]  <= 1'b1;
      end else begin
        credit_count[p] <= count_next;
        credit_flag[p]  <= flag_next;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert (!used || credit_flag[p])
        else $error("port granted without a credit");
        assert (count_next <= CREDITS)
        else $error("port credit returned without a grant");
        assert (credit_flag[p] == (credit_count[p] != 3'd0))
        else $error("port credit flag differs from the count");
      end
    end

  end

  // ==========================================================================
  // Network input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_valid       <= 16'd0;
      net_port        <= 16'd0;
      net_token       <= 1'b0;
      serialized_beat <= 1'b0;
      pass_end_beat   <= 1'b0;
    end else begin
      net_valid       <= granted;
      net_port        <= port_grant;
      net_token       <= token;
      serialized_beat <= route_valid & beat_done & route_order;
      pass_end_beat   <= token;
    end
  end

  // granted lanes in each group of four lanes, and below each group
  logic [2:0][2:0] group_count;
  logic [3:0][2:0] group_base;

  for (genvar g = 0; g < 3; g++) begin : g_group
    assign group_count[g] = 3'(granted[4*g]) + 3'(granted[4*g+1]) + 3'(granted[4*g+2]) + 3'(granted[4*g+3]);
  end

  assign group_base[0] = 3'd0;
  assign group_base[1] = group_count[0];
  assign group_base[2] = group_count[0] + group_count[1];
  assign group_base[3] = group_count[0] + group_count[1] + group_count[2];

  for (genvar j = 0; j < 16; j++) begin : g_net

    logic        lane_clock;
    logic [2:0]  rank;
    logic [7:0]  value_register;
    logic [15:0] coord_register;
    logic [3:0]  dest_register;
    logic [2:0]  rank_register;

    // granted lanes below this one, modulo 8, since the network reads bits 2:0
    always_comb begin
      rank = group_base[j/4];
      for (int i = 4 * (j / 4); i < j; i++) begin
        rank = rank + 3'(granted[i]);
      end
    end

    sgx_icg u_lane_gate (
      .clk         (clk),
      .enable      (granted[j]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      value_register <= route_value[8*j+:8];
      coord_register <= route_coord[16*j+:16];
      dest_register  <= route_dest[4*j+:4];
      rank_register  <= rank;
    end

    assign net_value[8*j+:8]   = value_register;
    assign net_coord[16*j+:16] = coord_register;
    assign net_dest[4*j+:4]    = dest_register;
    assign net_rank[3*j+:3]    = rank_register;

  end

endmodule

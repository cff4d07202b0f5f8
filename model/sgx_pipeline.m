-- ============================================================================
-- sgx_pipeline.m : tile grant pipeline and credit loops, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- Coordinates are 2 bits wide and MARKER stands for 16'hFFFF. The table
-- b0 = 1, b1 = 2, b2 = 3 misses coordinate 0, sends 1 to port 0 and 2 to
-- port 1, and can never hit the marker. Past route setup an invalid lane
-- acts exactly as a lane that misses, so lanes in the pipeline carry
-- coordinate 0 for both.
const
  LANES        : 2;
  PORTS        : 2;
  BEATS        : 16;
  TABLE_BEATS  : 25;
  BEAT_CREDITS : 5;
  BEAT_BODY    : 4;
  PORT_CREDITS : 5;
  PORT_BODY    : 4;
  MARKER       : 3;
  INVALID      : 4;
  B0           : 1;
  B1           : 2;
  B2           : 3;

type
  lane_t        : 0..LANES-1;
  port_t        : 0..PORTS-1;
  coord_t       : 0..MARKER;
  beat_credit_t : 0..BEAT_CREDITS;
  beat_body_t   : 0..BEAT_BODY;
  port_credit_t : 0..PORT_CREDITS;
  port_body_t   : 0..PORT_BODY;

  route_lane_t : record
    hit     : boolean;
    dest    : port_t;
    pending : boolean;
  end;

  lane_valid_t : array [lane_t] of boolean;
  lane_value_t : array [lane_t] of coord_t;
  table_t      : array [0..PORTS] of coord_t;

-- ============================================================================
-- State
-- ============================================================================

-- The lanes of a beat are chosen as it enters the route register. The beat
-- FIFO and the compare register only delay them, so they hold their
-- occupancy alone.
var
  -- top credit counter and broadcast register
  top_credit     : beat_credit_t;
  credit_ready   : boolean;
  bcast_valid    : boolean;

  -- beat FIFO
  head_valid     : boolean;
  body_count     : beat_body_t;
  bcast_retire   : boolean;

  -- compare and route registers
  compare_valid  : boolean;
  route_valid    : boolean;
  route_lane     : array [lane_t] of route_lane_t;
  route_order    : boolean;
  route_pass_end : boolean;

  -- grant credits, network registers, port FIFOs
  port_credit    : array [port_t] of port_credit_t;
  net_valid      : array [port_t] of boolean;
  net_token      : boolean;
  middle_valid   : array [port_t] of boolean;
  middle_token   : boolean;
  port_head      : array [port_t] of boolean;
  port_body      : array [port_t] of port_body_t;

  -- The route register's load in the coming cycle, a function of the
  -- registers above, kept so that the clock rule chooses a beat's lanes
  -- only in the cycles that load one.
  route_loads    : boolean;

-- ============================================================================
-- Route setup
-- ============================================================================

-- number of boundaries b1 to b(PORTS-1) at most the coordinate
function destination(coord : coord_t) : port_t;
begin
  if coord >= B1 then return 1; else return 0; end;
end;

function hits(coord : coord_t) : boolean;
begin
  return B0 <= coord & coord < B2;
end;

-- The route register's order flag, the RTL way: some flag k is set in a
-- lower hitting lane and clear in a higher one.
function order_from_flags(valid : lane_valid_t; coord : lane_value_t; b : table_t) : boolean;
var
  hit : lane_valid_t;
begin
  for l : lane_t do
    hit[l] := valid[l] & b[0] <= coord[l] & coord[l] < b[PORTS];
  end;
  for k : 1..PORTS-1 do
    for j : lane_t do
      for i : lane_t do
        if i < j & hit[i] & hit[j] & coord[i] >= b[k] & coord[j] < b[k] then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- the same flag by the definition: destinations fall with lane index
function order_from_destinations(valid : lane_valid_t; coord : lane_value_t; b : table_t) : boolean;
var
  hit  : lane_valid_t;
  dest : array [lane_t] of 0..PORTS;
begin
  for l : lane_t do
    hit[l] := valid[l] & b[0] <= coord[l] & coord[l] < b[PORTS];
    dest[l] := 0;
    for k : 1..PORTS-1 do
      if coord[l] >= b[k] then
        dest[l] := dest[l] + 1;
      end;
    end;
  end;
  for j : lane_t do
    for i : lane_t do
      if i < j & hit[i] & hit[j] & dest[i] > dest[j] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- digit of a beat number in the given base, lane 0 lowest
function digit(number : 0..TABLE_BEATS-1; lane : lane_t; base : 2..INVALID+1) : 0..INVALID;
var
  rest : 0..TABLE_BEATS-1;
begin
  rest := number;
  for l : lane_t do
    if l < lane then
      rest := rest / base;
    end;
  end;
  return rest % base;
end;

-- Route setup over every table and every beat of this size, lanes invalid
-- or not: the two forms of the order flag agree, and a beat whose valid
-- lanes are in coordinate order never sets it.
procedure check_route_setup();
var
  b      : table_t;
  valid  : lane_valid_t;
  coord  : lane_value_t;
  sorted : boolean;
  lane   : 0..INVALID;
begin
  for b0 : coord_t do for b1 : coord_t do for b2 : coord_t do
    b[0] := b0;
    b[1] := b1;
    b[2] := b2;
    for number : 0..TABLE_BEATS-1 do
      for l : lane_t do
        lane := digit(number, l, INVALID + 1);
        valid[l] := lane != INVALID;
        if valid[l] then coord[l] := lane; else coord[l] := 0; end;
      end;
      sorted := true;
      for j : lane_t do
        for i : lane_t do
          if i < j & valid[i] & valid[j] & coord[i] > coord[j] then
            sorted := false;
          end;
        end;
      end;
      if order_from_flags(valid, coord, b) != order_from_destinations(valid, coord, b) then
        error "order flag differs from the destination order";
      end;
      if sorted & order_from_flags(valid, coord, b) then
        error "order flag set on a beat in coordinate order";
      end;
    end;
  end; end; end;
end;

-- ============================================================================
-- Advance
-- ============================================================================

-- Whether the route register loads a beat in this cycle. The clock rule
-- forms the same advance with every check, and compares it with this one.
function route_load() : boolean;
var
  pending_below : boolean;
  same_below    : boolean;
  missing       : boolean;
  conflict      : boolean;
  several       : boolean;
  any_pending   : boolean;
  all_credits   : boolean;
  done          : boolean;
begin
  missing := false;
  conflict := false;
  several := false;
  any_pending := false;
  for j : lane_t do
    if route_lane[j].pending then
      any_pending := true;
      if port_credit[route_lane[j].dest] = 0 then
        missing := true;
      end;
      pending_below := false;
      same_below := false;
      for i : lane_t do
        if i < j & route_lane[i].pending then
          pending_below := true;
          if route_lane[i].dest = route_lane[j].dest then
            same_below := true;
          end;
        end;
      end;
      if same_below then conflict := true; end;
      if pending_below then several := true; end;
    end;
  end;
  all_credits := forall p : port_t do port_credit[p] != 0 end;
  if route_pass_end then
    done := !any_pending & all_credits;
  else
    done := !conflict & !missing & !(route_order & several);
  end;
  return compare_valid & (!route_valid | done);
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  check_route_setup();

  top_credit := BEAT_CREDITS;
  credit_ready := true;
  bcast_valid := false;
  head_valid := false;
  body_count := 0;
  bcast_retire := false;
  compare_valid := false;
  route_valid := false;
  undefine route_lane;
  for l : lane_t do
    route_lane[l].pending := false;
  end;
  route_order := false;
  route_pass_end := false;
  net_token := false;
  middle_token := false;
  for p : port_t do
    port_credit[p] := PORT_CREDITS;
    net_valid[p] := false;
    middle_valid[p] := false;
    port_head[p] := false;
    port_body[p] := 0;
  end;
  route_loads := route_load();
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- Inputs of one cycle: the stream offers a beat, each PE's pe_dst_ready,
-- and the lanes of the beat that enters the route register, numbered by
-- their coordinates in base 4, lane 0 lowest.
ruleset send : boolean; ready0 : boolean; ready1 : boolean; beat : 0..BEATS-1 do
  rule "clock"
    (!send | credit_ready)
    & (!ready0 | port_head[0]) & (!ready1 | port_head[1])
    & (route_loads | beat = 0)
  ==>
  var
    ready          : array [port_t] of boolean;
    lane_in        : array [lane_t] of coord_t;

    take           : boolean;
    pop            : boolean;
    head_free      : boolean;
    body_empty     : boolean;
    head_from_body : boolean;
    head_from_input: boolean;
    body_write     : boolean;
    compare_ready  : boolean;

    credit_flag    : array [port_t] of boolean;
    lane_credit    : array [lane_t] of boolean;
    lower_same     : array [lane_t] of boolean;
    lower_pending  : array [lane_t] of boolean;
    eligible       : array [lane_t] of boolean;
    held           : array [lane_t] of boolean;
    blocked        : array [lane_t] of boolean;
    granted        : array [lane_t] of boolean;
    any_pending    : boolean;
    any_blocked    : boolean;
    lane_conflict  : boolean;
    credit_missing : boolean;
    several_pending: boolean;
    beat_clear     : boolean;
    token          : boolean;
    beat_done      : boolean;
    route_ready    : boolean;
    request        : array [port_t] of boolean;
    port_grant     : array [port_t] of boolean;
    used           : array [port_t] of boolean;
    grants         : 0..LANES;

    write          : array [port_t] of boolean;
    port_free      : array [port_t] of boolean;
    port_write     : array [port_t] of boolean;
    credit_return  : array [port_t] of boolean;
    credit_next    : 0..PORT_CREDITS+1;
    top_next       : 0..BEAT_CREDITS+1;
  begin
    ready[0] := ready0;
    ready[1] := ready1;
    for l : lane_t do
      lane_in[l] := digit(beat, l, MARKER + 1);
    end;

    -- ========================================================================
    -- Grant loop and advance, from the route register
    -- ========================================================================

    for p : port_t do
      credit_flag[p] := port_credit[p] != 0;
    end;

    any_pending := false;
    for j : lane_t do
      if route_lane[j].pending then
        any_pending := true;
        lane_credit[j] := credit_flag[route_lane[j].dest];
      else
        lane_credit[j] := false;
      end;
      lower_same[j] := false;
      lower_pending[j] := false;
      for i : lane_t do
        if i < j & route_lane[i].pending then
          lower_pending[j] := true;
          if route_lane[j].hit & route_lane[i].dest = route_lane[j].dest then
            lower_same[j] := true;
          end;
        end;
      end;
    end;

    any_blocked := false;
    for j : lane_t do
      eligible[j] := route_lane[j].pending & !(route_order & lower_pending[j]);
      held[j] := !lane_credit[j] | lower_same[j] | (route_order & lower_pending[j]);
      blocked[j] := route_lane[j].pending & held[j];
      granted[j] := route_lane[j].pending & !held[j];
      if blocked[j] then
        any_blocked := true;
      end;
    end;

    -- advance beside the grant, from the three reasons a lane is held
    lane_conflict := exists j : lane_t do route_lane[j].pending & lower_same[j] end;
    credit_missing := exists j : lane_t do route_lane[j].pending & !lane_credit[j] end;
    several_pending := exists j : lane_t do route_lane[j].pending & lower_pending[j] end;
    beat_clear := !lane_conflict & !credit_missing & !(route_order & several_pending);

    token := route_valid & route_pass_end & !any_pending
             & forall p : port_t do credit_flag[p] end;
    if route_valid & route_pass_end then
      beat_done := token;
    else
      beat_done := beat_clear;
    end;
    route_ready := !route_valid | beat_done;

    for p : port_t do
      request[p] := false;
      for j : lane_t do
        if eligible[j] then
          if route_lane[j].dest = p then
            request[p] := true;
          end;
        end;
      end;
      port_grant[p] := credit_flag[p] & request[p];
      used[p] := port_grant[p] | token;
    end;

    -- grant checks
    if route_valid & route_ready & any_blocked then
      error "advance drops a pending lane";
    end;
    if beat_clear = any_blocked then
      error "advance disagrees with the held lanes";
    end;
    grants := 0;
    for p : port_t do
      if used[p] & !credit_flag[p] then
        error "port granted without a credit";
      end;
      if port_grant[p] != exists j : lane_t do granted[j] & route_lane[j].dest = p end then
        error "port grant differs from the lane grants";
      end;
    end;
    for j : lane_t do
      if granted[j] then
        grants := grants + 1;
        if token then
          error "token shares a cycle with a lane of its beat";
        end;
        for i : lane_t do
          if i < j & route_lane[i].pending & route_lane[i].dest = route_lane[j].dest then
            if granted[i] then
              error "two lanes granted to one port";
            else
              error "lane granted ahead of a lower lane of the same port";
            end;
          end;
          if i < j & route_order & route_lane[i].pending then
            error "serialized beat grants a lane above a pending one";
          end;
        end;
      end;
    end;
    if route_order & grants > 1 then
      error "serialized beat grants two lanes in a cycle";
    end;

    -- ========================================================================
    -- Beat FIFO and compare register
    -- ========================================================================

    take := send & credit_ready;
    compare_ready := !compare_valid | route_ready;
    pop := head_valid & compare_ready;
    head_free := !head_valid | pop;
    body_empty := body_count = 0;
    head_from_body := head_free & !body_empty;
    head_from_input := head_free & body_empty & bcast_valid;
    body_write := bcast_valid & !head_from_input;

    if body_write & body_count = BEAT_BODY then
      error "beat FIFO overflow";
    end;
    if (route_ready & compare_valid) != route_loads then
      error "model: route load differs from the grant's advance";
    end;

    -- ========================================================================
    -- Port FIFOs and credits
    -- ========================================================================

    for p : port_t do
      write[p] := middle_valid[p] | middle_token;
      if middle_valid[p] & middle_token then
        error "token shares a port FIFO write with a nonzero";
      end;
      port_free[p] := !port_head[p] | ready[p];
      port_write[p] := write[p] & !(port_free[p] & port_body[p] = 0);
      if port_write[p] & port_body[p] = PORT_BODY then
        error "port FIFO overflow";
      end;
      credit_return[p] := port_head[p] & ready[p];
    end;

    -- ========================================================================
    -- Edge
    -- ========================================================================

    -- top credit counter, retire returns one credit
    top_next := top_credit;
    if take & !bcast_retire then
      if top_credit = 0 then
        error "broadcast sent without a credit";
      end;
      top_next := top_credit - 1;
    elsif !take & bcast_retire then
      top_next := top_credit + 1;
    end;
    if top_next > BEAT_CREDITS then
      error "broadcast credit returned to a full counter";
    end;
    top_credit := top_next;
    credit_ready := top_next != 0;

    -- beat FIFO
    if head_free then
      head_valid := !body_empty | bcast_valid;
    end;
    if body_write then
      body_count := body_count + 1;
    end;
    if head_from_body then
      body_count := body_count - 1;
    end;
    bcast_retire := pop;
    bcast_valid := take;

    -- port FIFOs and credits
    for p : port_t do
      credit_next := port_credit[p];
      if used[p] & !credit_return[p] then
        credit_next := port_credit[p] - 1;
      elsif !used[p] & credit_return[p] then
        credit_next := port_credit[p] + 1;
      end;
      if credit_next > PORT_CREDITS then
        error "port credit returned without a grant";
      end;
      port_credit[p] := credit_next;

      if port_free[p] then
        if port_body[p] = 0 then
          port_head[p] := write[p];
        else
          port_head[p] := true;
          port_body[p] := port_body[p] - 1;
          if write[p] then
            port_body[p] := port_body[p] + 1;
          end;
        end;
      else
        if write[p] then
          port_body[p] := port_body[p] + 1;
        end;
      end;
    end;

    -- network input and middle registers
    middle_token := net_token;
    net_token := token;
    for p : port_t do
      middle_valid[p] := net_valid[p];
      net_valid[p] := port_grant[p];
    end;

    -- route register and its pending bits
    if route_ready then
      route_valid := compare_valid;
      if compare_valid then
        for l : lane_t do
          route_lane[l].hit := hits(lane_in[l]);
          if route_lane[l].hit then
            route_lane[l].dest := destination(lane_in[l]);
          else
            undefine route_lane[l].dest;
          end;
          route_lane[l].pending := route_lane[l].hit;
        end;
        route_order := exists j : lane_t do exists i : lane_t do
          i < j & route_lane[i].hit & route_lane[j].hit & route_lane[i].dest > route_lane[j].dest
        end end;
        route_pass_end := exists l : lane_t do lane_in[l] = MARKER end;
      else
        undefine route_lane;
        for l : lane_t do
          route_lane[l].pending := false;
        end;
        route_order := false;
        route_pass_end := false;
      end;
    else
      for l : lane_t do
        route_lane[l].pending := blocked[l];
      end;
    end;

    -- compare register
    if compare_ready then
      compare_valid := head_valid;
    end;

    route_loads := route_load();
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "broadcast credits match the beats held"
  top_credit + (bcast_valid ? 1 : 0) + (head_valid ? 1 : 0) + body_count
    + (bcast_retire ? 1 : 0) = BEAT_CREDITS;

invariant "port credits match the entries held"
  forall p : port_t do
    port_credit[p] + (net_valid[p] | net_token ? 1 : 0) + (middle_valid[p] | middle_token ? 1 : 0)
      + (port_head[p] ? 1 : 0) + port_body[p] = PORT_CREDITS
  end;

-- From every state the pipeline can drain.
liveness "pipeline drains"
  top_credit = BEAT_CREDITS & !compare_valid & !route_valid
  & forall p : port_t do port_credit[p] = PORT_CREDITS end;

-- ============================================================================
-- sgx_messages.m : broadcast, port and return messages of two tiles
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- MARKER stands for coordinate 16'hFFFF. It is the largest coordinate, so
-- every comparison below treats it as larger than any result.
-- Tile 0 has two PEs and a merge node. Tile 1 has one PE, whose returns go
-- straight to the top's merge.
const
  TILES        : 2;
  PORTS        : 2;
  LANES        : 2;
  BEAT_CREDITS : 1;
  BEAT_ENTRIES : 1;
  PORT_CREDITS : 1;
  PORT_ENTRIES : 1;
  MERGE_DEPTH  : 1;
  RESULTS      : 1;
  MARKER       : 2;
  INVALID      : 3;
  COUNT_LIMIT  : 7;
  PASS_LIMIT   : 4;

type
  tile_t        : 0..TILES-1;
  port_t        : 0..PORTS-1;
  lane_t        : 0..LANES-1;
  coord_t       : 0..MARKER;
  lane_coord_t  : 0..INVALID;
  count_t       : 0..COUNT_LIMIT;
  passes_t      : 0..PASS_LIMIT;
  beat_credit_t : 0..BEAT_CREDITS;
  port_credit_t : 0..PORT_CREDITS;
  result_t      : 0..RESULTS;
  merge_count_t : 0..MERGE_DEPTH;

  -- valid lanes packed from lane 0
  beat_t : record
    lane_valid : array [lane_t] of boolean;
    lane_coord : array [lane_t] of coord_t;
  end;

  -- Queues hold as many entries as there are credits. The overflow checks
  -- hold them to their own entry counts.
  beat_queue_t : record
    entry : array [0..BEAT_CREDITS-1] of beat_t;
    count : beat_credit_t;
  end;

  -- nonzero or end-of-pass token
  port_item_t : record
    token : boolean;
    coord : coord_t;
  end;

  port_queue_t : record
    entry : array [0..PORT_CREDITS-1] of port_item_t;
    count : port_credit_t;
  end;

  route_t : record
    valid   : boolean;
    beat    : beat_t;
    pending : array [lane_t] of boolean;
  end;

  pe_t : record
    receiving   : boolean;
    sent        : result_t;
    result_last : coord_t;
  end;

  -- result or marker
  result_item_t : record
    marker : boolean;
    coord  : coord_t;
    tile   : tile_t;
    pe     : port_t;
  end;

  merge_queue_t : record
    entry : array [0..MERGE_DEPTH-1] of result_item_t;
    count : merge_count_t;
  end;

  order_t : record
    valid : boolean;
    coord : coord_t;
    pe    : port_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- top and tiles
  beat_credit : array [tile_t] of beat_credit_t;
  beat_fifo   : array [tile_t] of beat_queue_t;
  retire      : array [tile_t] of beat_credit_t;
  route       : array [tile_t] of route_t;
  port_credit : array [tile_t] of array [port_t] of port_credit_t;
  port_fifo   : array [tile_t] of array [port_t] of port_queue_t;
  pe          : array [tile_t] of array [port_t] of pe_t;
  returns     : array [tile_t] of array [port_t] of merge_queue_t;
  node_valid  : boolean;
  node_out    : result_item_t;

  -- Checks. Passes are counted from each PE's own position, so that no
  -- absolute pass number enters the state: owed[t][p][d] counts the
  -- nonzeros sent for the pass d passes after the one PE p is receiving,
  -- and results[t][p][d] the results sent for the pass d passes after the
  -- one leaving the gather output.
  ahead       : array [tile_t] of array [port_t] of passes_t;
  owed        : array [tile_t] of array [port_t] of array [passes_t] of count_t;
  returned    : array [tile_t] of array [port_t] of passes_t;
  results     : array [tile_t] of array [port_t] of array [passes_t] of count_t;
  tile_order  : order_t;
  gather_order: order_t;

-- ============================================================================
-- Route setup
-- ============================================================================

function ports(tile : tile_t) : 1..PORTS;
begin
  if tile = 0 then return 2; else return 1; end;
end;

-- Boundaries b0 to b2 of tile 0 and b0 to b1 of tile 1. Tile 0 sends
-- coordinate 0 to PE 0 and 1 to PE 1. Tile 1 misses coordinate 0 and sends
-- 1 to its PE.
function boundary(tile : tile_t; k : 0..PORTS) : coord_t;
begin
  if tile = 0 then
    if k = 0 then return 0; elsif k = 1 then return 1; else return 2; end;
  else
    if k = 0 then return 1; else return 2; end;
  end;
end;

function hits(tile : tile_t; coord : coord_t) : boolean;
begin
  return boundary(tile, 0) <= coord & coord < boundary(tile, ports(tile));
end;

function destination(tile : tile_t; coord : coord_t) : port_t;
var
  count : port_t;
begin
  count := 0;
  for k : 1..PORTS-1 do
    if k < ports(tile) & boundary(tile, k) <= coord then
      count := count + 1;
    end;
  end;
  return count;
end;

function pass_end(beat : beat_t) : boolean;
begin
  return exists l : lane_t do beat.lane_valid[l] & beat.lane_coord[l] = MARKER end;
end;

-- ============================================================================
-- Queues
-- ============================================================================

procedure beat_push(var queue : beat_queue_t; beat : beat_t);
begin
  queue.entry[queue.count] := beat;
  queue.count := queue.count + 1;
end;

procedure beat_pop(var queue : beat_queue_t);
begin
  for e : 0..BEAT_CREDITS-1 do
    if e = BEAT_CREDITS-1 then
      undefine queue.entry[e];
    else
      queue.entry[e] := queue.entry[e+1];
    end;
  end;
  queue.count := queue.count - 1;
end;

procedure port_push(var queue : port_queue_t; item : port_item_t);
begin
  queue.entry[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure port_pop(var queue : port_queue_t);
begin
  for e : 0..PORT_CREDITS-1 do
    if e = PORT_CREDITS-1 then
      undefine queue.entry[e];
    else
      queue.entry[e] := queue.entry[e+1];
    end;
  end;
  queue.count := queue.count - 1;
end;

procedure merge_push(var queue : merge_queue_t; item : result_item_t);
begin
  queue.entry[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure merge_pop(var queue : merge_queue_t);
begin
  for e : 0..MERGE_DEPTH-1 do
    if e = MERGE_DEPTH-1 then
      undefine queue.entry[e];
    else
      queue.entry[e] := queue.entry[e+1];
    end;
  end;
  queue.count := queue.count - 1;
end;

-- The network is a fixed delay with no back-pressure, so a granted nonzero
-- or token is written into its port FIFO at once.
procedure port_write(tile : tile_t; port : port_t; item : port_item_t);
begin
  if port_fifo[tile][port].count = PORT_ENTRIES then
    error "port FIFO overflow";
  end;
  port_push(port_fifo[tile][port], item);
end;

-- ============================================================================
-- Result order checks
-- ============================================================================

-- tile stream: coordinate order, equal coordinates in PE order
procedure check_tile_stream(item : result_item_t);
begin
  if item.marker then
    tile_order.valid := false;
    undefine tile_order.coord;
    undefine tile_order.pe;
  else
    if tile_order.valid then
      if item.coord < tile_order.coord
         | (item.coord = tile_order.coord & item.pe < tile_order.pe) then
        error "tile results out of coordinate and PE order";
      end;
    end;
    tile_order.valid := true;
    tile_order.coord := item.coord;
    tile_order.pe := item.pe;
  end;
end;

-- gather stream: coordinate order, one marker per pass after all its results
procedure check_gather(item : result_item_t);
begin
  if item.marker then
    for t : tile_t do
      for p : port_t do
        if p < ports(t) & results[t][p][0] != 0 then
          error "gather marker ahead of a result of its pass";
        end;
        if p < ports(t) & returned[t][p] = 0 then
          error "gather marker without a marker from every PE";
        end;
        for d : 0..PASS_LIMIT-1 do
          results[t][p][d] := results[t][p][d+1];
        end;
        results[t][p][PASS_LIMIT] := 0;
        if p < ports(t) then
          returned[t][p] := returned[t][p] - 1;
        end;
      end;
    end;
    gather_order.valid := false;
    undefine gather_order.coord;
  else
    if results[item.tile][item.pe][0] = 0 then
      error "gather result ahead of the marker of its pass";
    end;
    results[item.tile][item.pe][0] := results[item.tile][item.pe][0] - 1;
    if gather_order.valid & item.coord < gather_order.coord then
      error "gather results out of coordinate order";
    end;
    gather_order.valid := true;
    gather_order.coord := item.coord;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  gather_order.valid := false;
  undefine gather_order.coord;
  undefine gather_order.pe;
  tile_order.valid := false;
  undefine tile_order.coord;
  undefine tile_order.pe;
  node_valid := false;
  undefine node_out;

  for t : tile_t do
    beat_credit[t] := BEAT_CREDITS;
    undefine beat_fifo[t].entry;
    beat_fifo[t].count := 0;
    retire[t] := 0;
    route[t].valid := false;
    undefine route[t].beat;
    undefine route[t].pending;

    for p : port_t do
      port_credit[t][p] := PORT_CREDITS;
      undefine port_fifo[t][p].entry;
      port_fifo[t][p].count := 0;
      pe[t][p].receiving := true;
      pe[t][p].sent := 0;
      undefine pe[t][p].result_last;
      ahead[t][p] := 0;
      returned[t][p] := 0;
      for d : passes_t do
        owed[t][p][d] := 0;
        results[t][p][d] := 0;
      end;
      undefine returns[t][p].entry;
      returns[t][p].count := 0;
    end;
  end;
end;

-- ============================================================================
-- Top: broadcast against a credit of every tile
-- ============================================================================

-- The broadcast register writes the beat FIFO of every tile one edge later
-- with no ready, so the beat is in the FIFOs at once. Lane 0 is valid, and
-- lane 1 is invalid or holds a coordinate not below lane 0's. A second lane
-- at the marker would end the same pass, so it is left out.
ruleset first : coord_t; second : lane_coord_t do
  rule "top sends a beat"
    (second = INVALID | second >= first & first != MARKER)
    & forall t : tile_t do beat_credit[t] > 0 end
  ==>
  var
    beat : beat_t;
    port : port_t;
  begin
    beat.lane_valid[0] := true;
    beat.lane_coord[0] := first;
    if second = INVALID then
      beat.lane_valid[1] := false;
      undefine beat.lane_coord[1];
    else
      beat.lane_valid[1] := true;
      beat.lane_coord[1] := second;
    end;

    for t : tile_t do
      beat_credit[t] := beat_credit[t] - 1;
      if beat_fifo[t].count = BEAT_ENTRIES then
        error "beat FIFO overflow";
      end;
      beat_push(beat_fifo[t], beat);

      -- nonzeros owed to each PE
      for l : lane_t do
        if beat.lane_valid[l] & hits(t, beat.lane_coord[l]) then
          port := destination(t, beat.lane_coord[l]);
          if owed[t][port][ahead[t][port]] = COUNT_LIMIT then
            error "model count limit";
          end;
          owed[t][port][ahead[t][port]] := owed[t][port][ahead[t][port]] + 1;
        end;
      end;
      if pass_end(beat) then
        for p : port_t do
          if p < ports(t) then
            if ahead[t][p] = PASS_LIMIT then
              error "model pass limit";
            end;
            ahead[t][p] := ahead[t][p] + 1;
          end;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Tile: beat FIFO, retire, grant, token
-- ============================================================================

ruleset t : tile_t do

  -- the head leaves the FIFO for route setup and returns a credit
  rule "beat moves to route setup"
    beat_fifo[t].count > 0 & !route[t].valid
  ==>
  begin
    route[t].valid := true;
    route[t].beat := beat_fifo[t].entry[0];
    for l : lane_t do
      route[t].pending[l] := route[t].beat.lane_valid[l] & hits(t, route[t].beat.lane_coord[l]);
    end;
    beat_pop(beat_fifo[t]);
    if retire[t] = BEAT_CREDITS then
      error "more retires in flight than broadcast credits";
    end;
    retire[t] := retire[t] + 1;
  end;

  rule "retire reaches the top"
    retire[t] > 0
  ==>
  begin
    retire[t] := retire[t] - 1;
    if beat_credit[t] = BEAT_CREDITS then
      error "broadcast credit returned to a full counter";
    end;
    beat_credit[t] := beat_credit[t] + 1;
  end;

  -- A lane is granted while its port holds a credit and no lower lane of the
  -- beat waits for the same port.
  ruleset l : lane_t do
    rule "lane granted"
      route[t].valid & route[t].pending[l]
      & port_credit[t][destination(t, route[t].beat.lane_coord[l])] > 0
      & !exists k : lane_t do
          k < l & route[t].pending[k]
          & destination(t, route[t].beat.lane_coord[k]) = destination(t, route[t].beat.lane_coord[l])
        end
    ==>
    var
      port : port_t;
      item : port_item_t;
    begin
      port := destination(t, route[t].beat.lane_coord[l]);
      port_credit[t][port] := port_credit[t][port] - 1;
      route[t].pending[l] := false;
      item.token := false;
      item.coord := route[t].beat.lane_coord[l];
      port_write(t, port, item);
    end;
  end;

  -- An end-of-pass beat leaves with one token to every port, against a
  -- credit of each.
  rule "beat advances"
    route[t].valid
    & forall l : lane_t do !route[t].pending[l] end
    & (!pass_end(route[t].beat) | forall p : port_t do p >= ports(t) | port_credit[t][p] > 0 end)
  ==>
  var
    item : port_item_t;
  begin
    if pass_end(route[t].beat) then
      item.token := true;
      undefine item.coord;
      for p : port_t do
        if p < ports(t) then
          port_credit[t][p] := port_credit[t][p] - 1;
          port_write(t, p, item);
        end;
      end;
    end;
    route[t].valid := false;
    undefine route[t].beat;
    undefine route[t].pending;
  end;

  -- ==========================================================================
  -- PEs
  -- ==========================================================================

  ruleset p : port_t do

    -- A PE that has not taken the token of its pass takes nonzeros whatever
    -- its returns are doing. The pop returns the credit on the same edge.
    rule "PE takes the head"
      p < ports(t) & pe[t][p].receiving & port_fifo[t][p].count > 0
    ==>
    var
      item : port_item_t;
    begin
      item := port_fifo[t][p].entry[0];
      port_pop(port_fifo[t][p]);
      if port_credit[t][p] = PORT_CREDITS then
        error "port credit returned to a full counter";
      end;
      port_credit[t][p] := port_credit[t][p] + 1;

      if item.token then
        if owed[t][p][0] != 0 then
          error "token ahead of a nonzero of its pass";
        end;
        if ahead[t][p] = 0 then
          error "token without an end-of-pass beat";
        end;
        for d : 0..PASS_LIMIT-1 do
          owed[t][p][d] := owed[t][p][d+1];
        end;
        owed[t][p][PASS_LIMIT] := 0;
        ahead[t][p] := ahead[t][p] - 1;
        pe[t][p].receiving := false;
      else
        if !hits(t, item.coord) | destination(t, item.coord) != p then
          error "nonzero at the wrong PE";
        end;
        if owed[t][p][0] = 0 then
          error "nonzero delivered twice or behind the token of its pass";
        end;
        owed[t][p][0] := owed[t][p][0] - 1;
      end;
    end;

    -- After its token a PE holds pe_dst_ready low until it has returned the
    -- pass, the most that the interface allows.
    ruleset coord : 0..MARKER-1 do
      rule "PE returns a result"
        p < ports(t) & !pe[t][p].receiving & pe[t][p].sent < RESULTS
        & (isundefined(pe[t][p].result_last) | coord >= pe[t][p].result_last)
        & returns[t][p].count < MERGE_DEPTH
      ==>
      var
        item : result_item_t;
      begin
        item.marker := false;
        item.coord := coord;
        item.tile := t;
        item.pe := p;
        merge_push(returns[t][p], item);
        pe[t][p].sent := pe[t][p].sent + 1;
        pe[t][p].result_last := coord;
        if results[t][p][returned[t][p]] = COUNT_LIMIT then
          error "model count limit";
        end;
        results[t][p][returned[t][p]] := results[t][p][returned[t][p]] + 1;
      end;
    end;

    rule "PE returns its marker"
      p < ports(t) & !pe[t][p].receiving & returns[t][p].count < MERGE_DEPTH
    ==>
    var
      item : result_item_t;
    begin
      item.marker := true;
      item.coord := MARKER;
      item.tile := t;
      item.pe := p;
      merge_push(returns[t][p], item);
      if returned[t][p] = PASS_LIMIT then
        error "model pass limit";
      end;
      returned[t][p] := returned[t][p] + 1;
      pe[t][p].receiving := true;
      pe[t][p].sent := 0;
      undefine pe[t][p].result_last;
    end;

  end;

end;

-- ============================================================================
-- Tile 0 merge node
-- ============================================================================

-- smaller head, lower input on a tie, two markers make one
rule "tile node emits"
  !node_valid & returns[0][0].count > 0 & returns[0][1].count > 0
==>
var
  lower : result_item_t;
  upper : result_item_t;
begin
  lower := returns[0][0].entry[0];
  upper := returns[0][1].entry[0];
  if lower.marker & upper.marker then
    merge_pop(returns[0][0]);
    merge_pop(returns[0][1]);
    node_out := lower;
  elsif lower.coord <= upper.coord then
    merge_pop(returns[0][0]);
    node_out := lower;
  else
    merge_pop(returns[0][1]);
    node_out := upper;
  end;
  node_valid := true;
  check_tile_stream(node_out);
end;

-- ============================================================================
-- Top merge and gather output
-- ============================================================================

-- The top node is cut to its decision. It takes from the root register of
-- tile 0 and the return buffer of tile 1 directly, whenever gather_ready
-- lets it, and takes tile 0 on a tie.
rule "gather takes a result"
  node_valid & returns[1][0].count > 0
==>
var
  lower : result_item_t;
  upper : result_item_t;
begin
  lower := node_out;
  upper := returns[1][0].entry[0];
  if lower.marker & upper.marker then
    node_valid := false;
    undefine node_out;
    merge_pop(returns[1][0]);
    check_gather(lower);
  elsif lower.coord <= upper.coord then
    node_valid := false;
    undefine node_out;
    check_gather(lower);
  else
    merge_pop(returns[1][0]);
    check_gather(upper);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "broadcast credits match the beats held"
  forall t : tile_t do
    beat_credit[t] + beat_fifo[t].count + retire[t] = BEAT_CREDITS
  end;

invariant "port credits match the entries held"
  forall t : tile_t do forall p : port_t do
    port_credit[t][p] + port_fifo[t][p].count = PORT_CREDITS
  end end;

-- From every state the block can drain and take a new pass.
liveness "block drains"
  !node_valid
  & forall t : tile_t do
      beat_credit[t] = BEAT_CREDITS & !route[t].valid
      & forall p : port_t do
          port_credit[t][p] = PORT_CREDITS & pe[t][p].receiving & returns[t][p].count = 0
        end
    end;

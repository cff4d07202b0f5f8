-- ============================================================================
-- sgx_regport.m : register port handshake across reg_clk and clk
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- One address bit selects one of two boundaries and data are one bit wide.
-- The core side waits READ_WAIT edges from the launch, as in the RTL.
-- clk (0.937 ns) gives 5 or 6 edges in one reg_clk cycle (5 ns).
const
  READ_WAIT   : 3;
  ENTRIES     : 2;
  RATIO_LOW   : 5;
  RATIO_HIGH  : 6;

type
  address_t : 0..ENTRIES-1;
  data_t    : 0..1;
  wait_t    : 0..READ_WAIT-1;
  count_t   : 0..2;
  edges_t   : 0..RATIO_HIGH;

  -- One access as the host holds it. The model's own copies go along with
  -- the held data and the done level to check what is acknowledged.
  access_t : record
    write   : boolean;
    address : address_t;
    data    : data_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- host and the two reset inputs
  host_request  : boolean;
  host_access   : access_t;
  rst_in        : boolean;
  reg_rst_in    : boolean;

  -- clk edges since the last reg_clk edge
  clk_edges     : edges_t;

  -- core reset pipeline in clk: synchronizer, spine centre, tile pin, core
  core_meta     : boolean;
  core_sync     : boolean;
  centre_rst    : boolean;
  pin_rst       : boolean;
  core_rst      : boolean;

  -- front end on reg_clk
  front_meta    : boolean;
  front_rst     : boolean;
  done_meta     : boolean;
  done_sync     : boolean;
  request       : boolean;
  reg_ack       : boolean;
  hold          : access_t;
  reg_rdata     : data_t;

  -- core side on clk, reset by reg_rst_n through its own synchronizer
  port_meta     : boolean;
  port_rst      : boolean;
  request_meta  : boolean;
  request_sync  : boolean;
  armed         : boolean;
  busy          : boolean;
  wait_count    : wait_t;
  done          : boolean;
  done_rdata    : data_t;
  tbl_we        : boolean;
  access        : access_t;

  -- tile table bus registers and the table
  tile_we       : boolean;
  tile_access   : access_t;
  tbl_rdata     : data_t;
  table         : array [address_t] of data_t;

  -- Model only. A tag is true while its access belongs to the host's
  -- present request. A new request, and the front end's register reset,
  -- clear every tag, since the document allows either outcome for an
  -- access abandoned by that reset.
  request_tag   : boolean;
  meta_tag      : boolean;
  sync_tag      : boolean;
  access_tag    : boolean;
  tile_tag      : boolean;
  done_access   : access_t;
  ack_access    : access_t;
  completes     : count_t;
  writes        : count_t;

-- ============================================================================
-- Model procedures
-- ============================================================================

procedure copy_access(var target : access_t; source : access_t);
begin
  if isundefined(source.write) then
    undefine target;
  else
    target.write := source.write;
    target.address := source.address;
    if isundefined(source.data) then
      undefine target.data;
    else
      target.data := source.data;
    end;
  end;
end;

function same_access(a : access_t; b : access_t) : boolean;
begin
  if a.write != b.write | a.address != b.address then
    return false;
  end;
  return !a.write | a.data = b.data;
end;

procedure clear_tags();
begin
  if request then request_tag := false; end;
  if request_meta then meta_tag := false; end;
  if request_sync then sync_tag := false; end;
  if busy then access_tag := false; end;
  if tile_we then tile_tag := false; end;
end;

-- An access in progress when the register reset begins may or may not
-- take effect, so it is no longer counted.
procedure abandon();
begin
  clear_tags();
  completes := 0;
  writes := 0;
end;

-- idle fields
procedure undefine_idle();
begin
  if !host_request then
    undefine host_access;
  end;
  if !request then undefine request_tag; end;
  if !request_meta then undefine meta_tag; end;
  if !request_sync then undefine sync_tag; end;
  if !request & !request_meta & !request_sync then
    undefine hold;
  end;
  if !busy then
    undefine wait_count;
    undefine access_tag;
  end;
  if !busy & !tbl_we & !tile_we then
    undefine access;
    undefine tile_access;
    undefine tbl_rdata;
  end;
  if !tile_we then
    undefine tile_tag;
  end;
  if !done & !done_meta & !done_sync then
    undefine done_rdata;
    undefine done_access;
  end;
  if !reg_ack then
    undefine reg_rdata;
    undefine ack_access;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "idle"
begin
  undefine host_access;
  undefine hold;
  undefine access;
  undefine tile_access;
  undefine done_access;
  undefine ack_access;
  host_request := false;
  clk_edges := 0;
  rst_in := true;
  reg_rst_in := true;
  core_meta := true;
  core_sync := true;
  centre_rst := true;
  pin_rst := true;
  core_rst := true;
  front_meta := true;
  front_rst := true;
  done_meta := false;
  done_sync := false;
  request := false;
  reg_ack := false;
  port_meta := true;
  port_rst := true;
  request_meta := false;
  request_sync := false;
  armed := false;
  busy := false;
  done := false;
  tbl_we := false;
  tile_we := false;
  for a : address_t do
    table[a] := 0;
  end;
  completes := 0;
  writes := 0;
  undefine_idle();
end;

-- ============================================================================
-- Host
-- ============================================================================

-- The host raises a request only while reg_ack is low and holds the
-- access until reg_ack has risen.
ruleset write : boolean; address : address_t; data : data_t do
  rule "host raises reg_req"
    !host_request & !reg_ack & (write | data = 0)
  ==>
  begin
    host_request := true;
    host_access.write := write;
    host_access.address := address;
    if write then
      host_access.data := data;
    else
      undefine host_access.data;
    end;
    clear_tags();
    completes := 0;
    writes := 0;
    undefine_idle();
  end;
end;

rule "host lowers reg_req"
  host_request & reg_ack
==>
begin
  if !same_access(ack_access, host_access) then
    error "acknowledge of another access";
  end;
  if !host_access.write & reg_rdata != ack_access.data then
    error "read returns another value than the table";
  end;
  host_request := false;
  undefine_idle();
end;

-- ============================================================================
-- Resets
-- ============================================================================

-- Each reset is held low until it has been sampled. The register reset is
-- sampled low in both clocks before it rises.
rule "rst_n falls"
  rst_in
==>
begin
  rst_in := false;
end;

rule "rst_n rises"
  !rst_in & !core_meta
==>
begin
  rst_in := true;
end;

rule "reg_rst_n falls"
  reg_rst_in
==>
begin
  reg_rst_in := false;
  abandon();
  undefine_idle();
end;

rule "reg_rst_n rises"
  !reg_rst_in & !front_rst & !port_rst
==>
begin
  reg_rst_in := true;
end;

-- ============================================================================
-- reg_clk edge
-- ============================================================================

-- Any mix of 5 and 6 clk edges per reg_clk cycle is allowed, a superset of
-- the fixed ratio. It makes the core side take the register reset and leave
-- it before the front end.
rule "reg_clk"
  clk_edges >= RATIO_LOW
==>
var
  start      : boolean;
  finish     : boolean;
  ack_before : boolean;
  rdata_before : data_t;
begin
  start := !request & !reg_ack & host_request & !done_sync;
  finish := request & !reg_ack & done_sync;
  ack_before := reg_ack;
  if reg_ack then
    rdata_before := reg_rdata;
  end;

  -- held access and read data, loaded through clock gates
  if start then
    copy_access(hold, host_access);
  end;
  if finish then
    reg_rdata := done_rdata;
    copy_access(ack_access, done_access);
  end;

  -- handshake
  if !front_rst then
    request := false;
    reg_ack := false;
    abandon();
  else
    if start then
      request := true;
      request_tag := true;
    elsif request & reg_ack & !host_request then
      request := false;
    end;
    if finish then
      reg_ack := true;
    elsif !request & reg_ack & !done_sync then
      reg_ack := false;
    end;
  end;

  -- acknowledge checks
  if ack_before & !reg_ack & host_request & front_rst then
    error "acknowledge lost before the request fell";
  end;
  if ack_before & reg_ack then
    if reg_rdata != rdata_before then
      error "read data changed under the acknowledge";
    end;
  end;

  -- synchronizers
  done_sync := done_meta;
  done_meta := done;
  front_rst := front_meta;
  front_meta := reg_rst_in;

  clk_edges := 0;
  undefine_idle();
end;

-- ============================================================================
-- clk edge
-- ============================================================================

rule "clk"
  clk_edges < RATIO_HIGH
==>
var
  launch   : boolean;
  complete : boolean;
  rdata    : data_t;
  raised   : boolean;
begin
  if !port_rst then
    abandon();
  end;
  launch := request_sync & armed & !busy & !done & core_rst;
  complete := busy & core_rst & wait_count = 0;

  -- core reset checks
  if !core_rst & (launch | complete) then
    error "access started during a core reset";
  end;

  -- launch checks
  -- A request level can still be on its way after the host has lowered
  -- reg_req, when an abandoned access acknowledged it.
  if launch & sync_tag & host_request then
    if !same_access(hold, host_access) then
      error "access launched with another request's data";
    end;
  end;

  -- complete checks
  if complete & port_rst then
    if access.write then
      if table[access.address] != access.data then
        error "write acknowledged before it took effect";
      end;
    else
      if tbl_rdata != table[access.address] then
        error "read returns another value than the table";
      end;
    end;
    if access_tag then
      if completes = 1 then
        error "access performed twice";
      end;
      completes := completes + 1;
      if access.write & writes != 1 then
        error "write acknowledged without taking effect once";
      end;
    end;
  end;

  -- tile table: reset, write, read register
  if !isundefined(tile_access.address) then
    rdata := table[tile_access.address];
  end;
  if !core_rst then
    for a : address_t do
      table[a] := 0;
    end;
    writes := 0;
  elsif tile_we then
    table[tile_access.address] := tile_access.data;
    if tile_tag then
      if writes = 1 then
        error "write takes effect twice";
      end;
      writes := writes + 1;
    end;
  end;
  if isundefined(tile_access.address) then
    undefine tbl_rdata;
  else
    tbl_rdata := rdata;
  end;
  tile_we := core_rst & tbl_we;
  if tile_we then
    tile_tag := access_tag;
  end;
  copy_access(tile_access, access);

  -- read data and held access, loaded through clock gates
  if complete then
    done_rdata := tbl_rdata;
    copy_access(done_access, access);
    if !access.write then
      done_access.data := table[access.address];
    end;
  end;
  if launch then
    copy_access(access, hold);
    if !hold.write then
      undefine access.data;
    end;
  end;

  -- access control, reset by the register reset alone
  raised := false;
  if !port_rst then
    busy := false;
    done := false;
    tbl_we := false;
  else
    tbl_we := launch & hold.write;
    if launch then
      busy := true;
      wait_count := READ_WAIT - 1;
      access_tag := sync_tag;
    elsif !core_rst | complete then
      busy := false;
    elsif busy then
      wait_count := wait_count - 1;
    end;
    if complete then
      raised := !done;
      done := true;
    elsif !request_sync then
      done := false;
    end;
  end;
  if raised & !core_rst then
    error "acknowledge raised during a core reset";
  end;

  -- armed by a low request level
  if !port_rst then
    armed := false;
  elsif !request_sync then
    armed := true;
  end;

  -- request synchronizer
  request_sync := request_meta;
  if request_sync then sync_tag := meta_tag; end;
  request_meta := request;
  if request_meta then meta_tag := request_tag; end;

  -- reset synchronizers and pipeline
  core_rst := pin_rst;
  pin_rst := centre_rst;
  centre_rst := core_sync;
  core_sync := core_meta;
  core_meta := rst_in;
  port_rst := port_meta;
  port_meta := reg_rst_in;

  clk_edges := clk_edges + 1;
  undefine_idle();
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- From every state the port can return to idle with both resets released,
-- which needs the host's request to be acknowledged.
liveness "port returns to idle"
  !host_request & !reg_ack & !request & !busy & !done
  & rst_in & reg_rst_in & core_rst & port_rst & front_rst;

-- Credit and ownership messages

const
  XP_DEPTH : 2;
  VC_DEPTH : 2;
  ROW_LIMIT : 2;
  FIFO_DEPTH : 4;
  RESETS : 1;

  -- Set FAULT to plant one known protocol bug (0 is the protocol as specified):
  -- 1 takes a grant from any busy level without checking the owner, 2 frees
  -- the VC on the release before its credits are back, 3 ignores the row
  -- limit, 4 lets the port come up while the output still shows it as owner,
  -- 5 lets it come up before the broadcasts sent during its reset have arrived,
  -- 6 lets the output grant without round-robin.
  FAULT : 0;

type
  port_t : 0..1;
  ivc_t : 0..1;
  owner_t : 0..2;
  ovc_state_t : enum { FREE, REQUESTING, OWNED, RELEASING };
  front_t : enum { EMPTY, HEAD, TAIL };
  flit_kind_t : enum { HEAD_FLIT, TAIL_FLIT, ERROR_TAIL };

  flit_t : record
    kind : flit_kind_t;
    port : port_t;
    ivc : ivc_t;
    parity : boolean;
    release : boolean;
  end;

  bcast_kind_t : enum { VC_CREDIT, PORT_CREDIT, STATUS };

  bcast_t : record
    kind : bcast_kind_t;
    busy : boolean;
    mine : boolean;
    wanted : boolean;
  end;

  input_vc_t : record
    front : front_t;
    parity : boolean;
  end;

  block_t : record
    up : boolean;
    state : ovc_state_t;
    holder : 0..2;
    vc_credit : 0..VC_DEPTH;
    port_credit : 0..XP_DEPTH;
    in_row : 0..ROW_LIMIT;
    view_busy : boolean;
    view_mine : boolean;
    view_wanted : boolean;
    ivc : array [ivc_t] of input_vc_t;
    bcast : array [0..FIFO_DEPTH - 1] of bcast_t;
    bcast_count : 0..FIFO_DEPTH;
    release_msg : boolean;
    passed : 0..ROW_LIMIT + 2;
  end;

  told_t : record
    busy : boolean;
    mine : boolean;
    wanted : boolean;
  end;

var
  block : array [port_t] of block_t;
  resets_left : 0..RESETS;

  -- output side of (o, v)
  owner : owner_t;
  last_owner : owner_t;
  released : boolean;
  told : array [port_t] of told_t;
  xp : array [port_t] of array [0..XP_DEPTH - 1] of flit_t;
  xp_count : array [port_t] of 0..XP_DEPTH;
  down : array [0..VC_DEPTH - 1] of flit_t;
  down_count : 0..VC_DEPTH;
  close_pending : boolean;

  -- packet open on the downstream VC, and the next parity expected per source
  open_port : owner_t;
  open_ivc : ivc_t;
  expect : array [port_t] of array [ivc_t] of boolean;
  resync : array [port_t] of array [ivc_t] of boolean;

function active(p : port_t; i : ivc_t) : boolean;
begin
  return !(p = 1 & i = 1);
end;

function requesting(p : port_t) : boolean;
begin
  return block[p].up & block[p].state = REQUESTING;
end;

function front_head_waits(p : port_t) : boolean;
begin
  return exists i : ivc_t do active(p, i) & block[p].ivc[i].front = HEAD end;
end;

function fifo_credits(p : port_t; k : bcast_kind_t) : 0..FIFO_DEPTH;
var n : 0..FIFO_DEPTH;
begin
  n := 0;
  for j := 0 to FIFO_DEPTH - 1 do
    if j < block[p].bcast_count & block[p].bcast[j].kind = k then
      n := n + 1;
    end;
  end;
  return n;
end;

function owner_hears(o : owner_t) : boolean;
begin
  if o = 2 then
    return false;
  end;
  return block[o].up;
end;

-- Broadcast FIFO per port

-- Credits keep one slot free for a status, and a status joins a status at the
-- tail, so a status push never finds the FIFO full.
function bcast_room(p : port_t) : boolean;
begin
  return block[p].bcast_count < FIFO_DEPTH - 1;
end;

procedure push_credit(p : port_t; k : bcast_kind_t);
var n : 0..FIFO_DEPTH;
begin
  n := block[p].bcast_count;
  assert n < FIFO_DEPTH - 1 "broadcast FIFO has no room for a credit";
  block[p].bcast[n].kind := k;
  undefine block[p].bcast[n].busy;
  undefine block[p].bcast[n].mine;
  undefine block[p].bcast[n].wanted;
  block[p].bcast_count := n + 1;
end;

procedure push_status(p : port_t; busy : boolean; mine : boolean; wanted : boolean);
var n : 0..FIFO_DEPTH;
begin
  n := block[p].bcast_count;
  if n > 0 & block[p].bcast[n - 1].kind = STATUS then
    n := n - 1;
  end;
  assert n < FIFO_DEPTH "broadcast FIFO overflow";
  block[p].bcast[n].kind := STATUS;
  block[p].bcast[n].busy := busy;
  block[p].bcast[n].mine := mine;
  block[p].bcast[n].wanted := wanted;
  block[p].bcast_count := n + 1;
end;

procedure pop_bcast(p : port_t);
var n : 0..FIFO_DEPTH;
begin
  n := block[p].bcast_count;
  for j := 0 to FIFO_DEPTH - 2 do
    if j + 1 < n then
      block[p].bcast[j] := block[p].bcast[j + 1];
    end;
  end;
  undefine block[p].bcast[n - 1];
  block[p].bcast_count := n - 1;
end;

-- Output status levels

procedure publish();
var busy : boolean;
var mine : boolean;
var wanted : boolean;
begin
  for p : port_t do
    busy := owner != 2;
    mine := owner = p;
    wanted := mine & exists q : port_t do q != p & requesting(q) end;
    if told[p].busy != busy | told[p].mine != mine | told[p].wanted != wanted then
      told[p].busy := busy;
      told[p].mine := mine;
      told[p].wanted := wanted;
      push_status(p, busy, mine, wanted);
    end;
  end;
end;

-- Block state machine

-- The state follows the broadcast levels as a clocked block would, so a grant
-- is taken from the level and not from an edge.
procedure settle(p : port_t);
begin
  if block[p].up then
    if block[p].state = FREE & front_head_waits(p) then
      block[p].state := REQUESTING;
    end;
    if block[p].state = REQUESTING &
       (block[p].view_mine | FAULT = 1 & block[p].view_busy) then
      block[p].state := OWNED;
      block[p].in_row := 0;
      block[p].passed := 0;
    end;
    if block[p].state = RELEASING & !block[p].view_mine then
      block[p].state := FREE;
      block[p].vc_credit := VC_DEPTH;
      if front_head_waits(p) then
        block[p].state := REQUESTING;
      end;
    end;
  end;
  publish();
end;

procedure clear_block(p : port_t);
begin
  block[p].state := FREE;
  block[p].holder := 2;
  block[p].vc_credit := VC_DEPTH;
  block[p].port_credit := XP_DEPTH;
  block[p].in_row := 0;
  block[p].passed := 0;
  block[p].release_msg := false;
  for i : ivc_t do
    block[p].ivc[i].front := EMPTY;
  end;
end;

-- Downstream arrival checks

procedure arrive(f : flit_t);
begin
  if down_count = VC_DEPTH then
    error "downstream VC buffer overflow";
  end;
  down[down_count] := f;
  down_count := down_count + 1;

  switch f.kind
  case HEAD_FLIT:
    if open_port != 2 then
      error "packets interleaved in the downstream VC";
    end;
    if resync[f.port][f.ivc] then
      resync[f.port][f.ivc] := false;
    elsif f.parity != expect[f.port][f.ivc] then
      error "packet lost or duplicated";
    end;
    expect[f.port][f.ivc] := !f.parity;
    open_port := f.port;
    open_ivc := f.ivc;
  case TAIL_FLIT:
    if open_port != f.port | open_ivc != f.ivc then
      error "tail without its head";
    end;
    open_port := 2;
    undefine open_ivc;
  case ERROR_TAIL:
    if open_port != f.port | !close_pending then
      error "error tail without a port going down";
    end;
    open_port := 2;
    undefine open_ivc;
  end;
end;

startstate
begin
  for p : port_t do
    block[p].up := true;
    clear_block(p);
    block[p].view_busy := false;
    block[p].view_mine := false;
    block[p].view_wanted := false;
    for i : ivc_t do
      block[p].ivc[i].parity := false;
      expect[p][i] := true;
      resync[p][i] := false;
    end;
    for j := 0 to FIFO_DEPTH - 1 do
      undefine block[p].bcast[j];
    end;
    block[p].bcast_count := 0;
    told[p].busy := false;
    told[p].mine := false;
    told[p].wanted := false;
    for j := 0 to XP_DEPTH - 1 do
      undefine xp[p][j];
    end;
    xp_count[p] := 0;
  end;
  resets_left := RESETS;
  owner := 2;
  last_owner := 2;
  released := false;
  for j := 0 to VC_DEPTH - 1 do
    undefine down[j];
  end;
  down_count := 0;
  close_pending := false;
  open_port := 2;
  undefine open_ivc;
end;

-- Link side of each block

ruleset p : port_t; i : ivc_t do
  rule "next packet reaches the staging front"
    block[p].up & active(p, i) & block[p].ivc[i].front = EMPTY
  ==>
  begin
    block[p].ivc[i].front := HEAD;
    block[p].ivc[i].parity := !block[p].ivc[i].parity;
    settle(p);
  end;
end;

-- Pick

ruleset p : port_t; i : ivc_t do
  rule "pick"
    block[p].up & active(p, i) & block[p].ivc[i].front != EMPTY &
    block[p].state = OWNED &
    (block[p].ivc[i].front = HEAD & block[p].holder = 2 |
     block[p].ivc[i].front = TAIL & block[p].holder = i) &
    block[p].vc_credit > 0 & block[p].port_credit > 0
  ==>
  var f : flit_t;
  var give_up : boolean;
  begin
    f.port := p;
    f.ivc := i;
    f.parity := block[p].ivc[i].parity;
    f.release := false;

    -- send into the crosspoint buffer
    if xp_count[p] = XP_DEPTH then
      error "crosspoint buffer overflow";
    end;
    block[p].vc_credit := block[p].vc_credit - 1;
    block[p].port_credit := block[p].port_credit - 1;

    if block[p].ivc[i].front = HEAD then
      f.kind := HEAD_FLIT;
      block[p].holder := i;
      block[p].ivc[i].front := TAIL;
    else
      f.kind := TAIL_FLIT;
      block[p].holder := 2;
      block[p].ivc[i].front := EMPTY;

      -- count waiting ports passed over
      for q : port_t do
        if q != p & requesting(q) then
          if block[q].passed = ROW_LIMIT + 2 then
            error "a requesting port is passed over without bound";
          end;
          block[q].passed := block[q].passed + 1;
        end;
      end;

      -- release flag on the tail
      if block[p].view_wanted then
        if block[p].in_row < ROW_LIMIT then
          block[p].in_row := block[p].in_row + 1;
        end;
        give_up := !front_head_waits(p) |
                   (FAULT != 3 & block[p].in_row >= ROW_LIMIT);
        if give_up then
          f.release := true;
          block[p].state := RELEASING;
        end;
      else
        block[p].in_row := 0;
      end;
    end;

    xp[p][xp_count[p]] := f;
    xp_count[p] := xp_count[p] + 1;
    settle(p);
  end;
end;

-- Standalone release

ruleset p : port_t do
  rule "standalone release"
    block[p].up & block[p].state = OWNED & block[p].holder = 2 &
    block[p].view_wanted &
    (!front_head_waits(p) | (FAULT != 3 & block[p].in_row >= ROW_LIMIT)) &
    !block[p].release_msg
  ==>
  begin
    block[p].release_msg := true;
    block[p].state := RELEASING;
    settle(p);
  end;
end;

-- Broadcast receive

ruleset p : port_t do
  rule "receive broadcast"
    block[p].bcast_count > 0
  ==>
  var m : bcast_t;
  begin
    m := block[p].bcast[0];
    pop_bcast(p);

    if m.kind = STATUS then
      block[p].view_busy := m.busy;
      block[p].view_mine := m.mine;
      block[p].view_wanted := m.wanted;
    end;

    -- a block in core reset drops credits and acts on no status
    if block[p].up then
      switch m.kind
      case VC_CREDIT:
        if block[p].state != OWNED & block[p].state != RELEASING then
          error "VC credit return to a block that does not own the VC";
        end;
        if block[p].vc_credit = VC_DEPTH then
          error "VC credit counter above depth";
        end;
        block[p].vc_credit := block[p].vc_credit + 1;
      case PORT_CREDIT:
        if block[p].port_credit = XP_DEPTH then
          error "port credit counter above depth";
        end;
        block[p].port_credit := block[p].port_credit + 1;
      case STATUS:
        if m.mine & block[p].state = FREE then
          error "grant to a block that did not request";
        end;
        if !m.mine & block[p].state = OWNED then
          error "ownership lost while owned";
        end;
      end;
      settle(p);
    end;
  end;
end;

-- Core reset of this block

rule "core reset"
  block[0].up & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  block[0].up := false;
  clear_block(0);

  -- drop the crosspoint buffer
  for j := 0 to XP_DEPTH - 1 do
    undefine xp[0][j];
  end;
  xp_count[0] := 0;

  -- close the open packet and release as usual
  if open_port = 0 then
    close_pending := true;
  end;
  if owner = 0 then
    released := true;
  end;
  for i : ivc_t do
    resync[0][i] := true;
  end;
  publish();
end;

-- The block raises xbar_port_up only once every broadcast sent before the reset
-- has reached it and none shows it as owner, because the output still owns the
-- VC for the block until the error tail is out and every credit is back.
rule "core reset ends"
  !block[0].up &
  (FAULT = 4 | FAULT = 5 | block[0].bcast_count = 0) &
  (FAULT = 4 | !block[0].view_mine)
==>
begin
  block[0].up := true;
  settle(0);
end;

-- Output arbiter

-- The output must grant round-robin among requesting ports, because the row
-- limit alone cannot stop one port from winning every free VC.
ruleset p : port_t do
  rule "grant"
    owner = 2 & requesting(p) &
    (FAULT = 6 | !(p = last_owner & exists q : port_t do q != p & requesting(q) end))
  ==>
  begin
    owner := p;
    last_owner := p;
    released := false;
    publish();
  end;
end;

ruleset p : port_t do
  rule "release message reaches the output"
    block[p].release_msg
  ==>
  begin
    if owner != p | released then
      error "release message from a block that does not own the VC";
    end;
    block[p].release_msg := false;
    released := true;
    publish();
  end;
end;

ruleset p : port_t do
  rule "forward from the crosspoint buffer"
    xp_count[p] > 0 & (!block[p].up | bcast_room(p))
  ==>
  var f : flit_t;
  begin
    f := xp[p][0];
    for j := 0 to XP_DEPTH - 2 do
      if j + 1 < xp_count[p] then
        xp[p][j] := xp[p][j + 1];
      end;
    end;
    undefine xp[p][xp_count[p] - 1];
    xp_count[p] := xp_count[p] - 1;

    if owner != p then
      error "flit from a block that does not own the VC";
    end;
    arrive(f);
    if block[p].up then
      push_credit(p, PORT_CREDIT);
    end;
    if f.release then
      released := true;
    end;
    publish();
  end;
end;

rule "generated error tail"
  close_pending & down_count < VC_DEPTH
==>
var f : flit_t;
begin
  f.kind := ERROR_TAIL;
  f.port := open_port;
  undefine f.ivc;
  undefine f.parity;
  f.release := false;
  arrive(f);
  close_pending := false;
end;

rule "downstream takes a flit"
  down_count > 0 & (!owner_hears(owner) | bcast_room(owner))
==>
begin
  for j := 0 to VC_DEPTH - 2 do
    if j + 1 < down_count then
      down[j] := down[j + 1];
    end;
  end;
  undefine down[down_count - 1];
  down_count := down_count - 1;

  -- only the owner counts VC credits, others hold theirs at depth
  if owner_hears(owner) then
    push_credit(owner, VC_CREDIT);
  end;
end;

-- Credits return no later than the release, so the output frees the VC only
-- when nothing of the owner is left in the crosspoint buffer or downstream.
rule "output frees the VC"
  owner != 2 & released & !close_pending &
  (FAULT = 2 | xp_count[owner] = 0 & down_count = 0)
==>
begin
  owner := 2;
  released := false;
  publish();
end;

-- Invariants

invariant "at most one owner"
  forall p : port_t do
    block[p].up & block[p].state = OWNED -> owner = p
  end;

invariant "VC credits conserved"
  forall p : port_t do
    block[p].up & owner = p & (block[p].state = OWNED | block[p].state = RELEASING) ->
      block[p].vc_credit + xp_count[p] + down_count + fifo_credits(p, VC_CREDIT) = VC_DEPTH
  end;

invariant "port credits conserved"
  forall p : port_t do
    block[p].up ->
      block[p].port_credit + xp_count[p] + fifo_credits(p, PORT_CREDIT) = XP_DEPTH
  end;

liveness "every input VC can drain"
  forall p : port_t do
    forall i : ivc_t do
      block[p].ivc[i].front != TAIL
    end
  end;

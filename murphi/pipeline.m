-- Ingress pipeline, cycle by cycle

const
  NVC : 2;
  STAGE_DEPTH : 2;
  RING : 3;
  VC_DEPTH : 2;
  XP_DEPTH : 2;

  -- Set FAULT to plant one known bug (0 is the pipeline as specified):
  -- 1 refills without the in-flight term, 2 gives the read port to the
  -- picked VC's refill ahead of an empty VC, 3 bypasses while a refill of the
  -- VC is in flight, 4 drops a VC credit return that meets a send.
  FAULT : 0;

type
  vc_t : 0..NVC - 1;
  seq_t : 0..RING;

  flit_t : record
    valid : boolean;
    vc : vc_t;
    bad : boolean;
    seq : seq_t;
  end;

var
  -- link layer credit counters ("Diseño e implementación de un MPSoC
  -- interconectado por una NoC", section 2.3.5)
  link_credit : array [vc_t] of 0..RING;
  link_next : array [vc_t] of seq_t;

  -- stage I register and the upstream credit register
  in_reg : flit_t;
  credit_reg : 0..NVC;

  -- flit buffer and head staging
  ring : array [vc_t] of array [0..RING - 1] of seq_t;
  ring_count : array [vc_t] of 0..RING;
  stage : array [vc_t] of array [0..STAGE_DEPTH - 1] of seq_t;
  stage_count : array [vc_t] of 0..STAGE_DEPTH;
  refill : flit_t;

  -- allocator
  vc_credit : array [vc_t] of 0..VC_DEPTH;
  port_credit : 0..XP_DEPTH;
  pending : array [vc_t] of 0..RING;
  pick_last : vc_t;
  pending_last : vc_t;

  -- downstream, as seen by the checks
  down_outstanding : array [vc_t] of 0..VC_DEPTH;
  xp_outstanding : 0..XP_DEPTH;

  -- bounded waits
  serve_wait : array [vc_t] of 0..NVC;
  refill_wait : array [vc_t] of 0..1;

function own_ok(own : 0..3; v : vc_t) : boolean;
begin
  if v = 0 then
    return own % 2 = 1;
  end;
  return own >= 2;
end;

function in_flight(v : vc_t) : 0..1;
begin
  if refill.valid & refill.vc = v then
    return 1;
  end;
  return 0;
end;

function good_flits(v : vc_t) : 0..RING + 3;
var n : 0..RING + 3;
begin
  n := ring_count[v] + stage_count[v] + in_flight(v);
  if in_reg.valid & in_reg.vc = v & !in_reg.bad then
    n := n + 1;
  end;
  return n;
end;

procedure shift_seqs(v : vc_t);
begin
  for j := 0 to RING - 1 do
    if j < ring_count[v] then
      ring[v][j] := ring[v][j] - 1;
    end;
  end;
  for j := 0 to STAGE_DEPTH - 1 do
    if j < stage_count[v] then
      stage[v][j] := stage[v][j] - 1;
    end;
  end;
  if refill.valid & refill.vc = v then
    refill.seq := refill.seq - 1;
  end;
  if in_reg.valid & in_reg.vc = v & !in_reg.bad then
    in_reg.seq := in_reg.seq - 1;
  end;
  link_next[v] := link_next[v] - 1;
end;

procedure stage_push(v : vc_t; s : seq_t);
begin
  if stage_count[v] = STAGE_DEPTH then
    error "head staging overflow";
  end;
  stage[v][stage_count[v]] := s;
  stage_count[v] := stage_count[v] + 1;
end;

procedure clear_flit(var f : flit_t);
begin
  f.valid := false;
  undefine f.vc;
  undefine f.bad;
  undefine f.seq;
end;

startstate
begin
  for v : vc_t do
    link_credit[v] := RING;
    link_next[v] := 0;
    undefine ring[v];
    ring_count[v] := 0;
    undefine stage[v];
    stage_count[v] := 0;
    vc_credit[v] := VC_DEPTH;
    pending[v] := 0;
    down_outstanding[v] := 0;
    serve_wait[v] := 0;
    refill_wait[v] := 0;
  end;
  clear_flit(in_reg);
  credit_reg := 0;
  clear_flit(refill);
  port_credit := XP_DEPTH;
  pick_last := NVC - 1;
  pending_last := NVC - 1;
  xp_outstanding := 0;
end;

-- One rule is one clock cycle. The ruleset parameters are the inputs of that
-- cycle: a link flit (none, good on a VC, or a protocol error on a VC), one VC
-- credit return and one port credit return from the output, the ownership of
-- each VC's output VC, and the enable. Ownership is offered only to a VC that
-- could use it, to avoid firing the same cycle twice.
ruleset send : 0..2 * NVC; vc_return : 0..NVC; port_return : boolean;
        own : 0..3; enable : boolean do
  rule "cycle"
    (send = 0 | link_credit[(send - 1) % NVC] > 0) &
    (vc_return = 0 | down_outstanding[vc_return - 1] > 0) &
    (!port_return | xp_outstanding > 0) &
    forall w : vc_t do
      own_ok(own, w) -> enable & stage_count[w] > 0 & vc_credit[w] > 0 & port_credit > 0
    end
  ==>
  var picked : 0..NVC;
  var v : vc_t;
  var eligible : boolean;
  var sum : array [vc_t] of 0..STAGE_DEPTH + 1;
  var best : 0..NVC;
  var landing : flit_t;
  var issued : flit_t;
  var credit_next : 0..NVC;
  var bypass : boolean;
  var arriving : flit_t;
  var ring_before : array [vc_t] of 0..RING;
  var stage_before : array [vc_t] of 0..STAGE_DEPTH;
  begin
    for w : vc_t do
      ring_before[w] := ring_count[w];
      stage_before[w] := stage_count[w];
    end;

    -- pick round-robin among eligible VCs
    picked := NVC;
    for k := 1 to NVC do
      v := (pick_last + k) % NVC;
      eligible := enable & stage_count[v] > 0 & own_ok(own, v) &
                  vc_credit[v] > 0 & port_credit > 0;
      if eligible & picked = NVC then
        picked := v;
      end;
    end;

    -- bounded wait of an eligible VC
    for w : vc_t do
      eligible := enable & stage_count[w] > 0 & own_ok(own, w) &
                  vc_credit[w] > 0 & port_credit > 0;
      if eligible & picked != w then
        if serve_wait[w] = NVC - 1 then
          error "eligible VC not picked within one round";
        end;
        serve_wait[w] := serve_wait[w] + 1;
      else
        serve_wait[w] := 0;
      end;
    end;

    -- choose the refill for the read port
    for w : vc_t do
      sum[w] := stage_count[w] + in_flight(w);
      if FAULT = 1 then
        sum[w] := stage_count[w];
      end;
      if picked = w then
        sum[w] := sum[w] - 1;
      end;
    end;
    best := NVC;
    if FAULT = 2 & picked != NVC then
      if ring_count[picked] > 0 & sum[picked] < STAGE_DEPTH & enable then
        best := picked;
      end;
    end;
    if best = NVC then
      for w : vc_t do
        if enable & ring_count[w] > 0 & sum[w] < STAGE_DEPTH then
          if best = NVC then
            best := w;
          elsif sum[w] < sum[best] | sum[w] = sum[best] & picked = w then
            best := w;
          end;
        end;
      end;
    end;

    -- bounded wait of an empty VC with a backlog
    for w : vc_t do
      if enable & ring_count[w] > 0 & stage_count[w] = 0 & in_flight(w) = 0 &
         best != w then
        if refill_wait[w] = 1 then
          error "empty VC with a ring backlog not refilled within one cycle";
        end;
        refill_wait[w] := refill_wait[w] + 1;
      else
        refill_wait[w] := 0;
      end;
    end;

    -- read the ring for the refill
    clear_flit(issued);
    if best != NVC then
      issued.valid := true;
      issued.vc := best;
      issued.bad := false;
      issued.seq := ring[best][0];
      for j := 0 to RING - 2 do
        if j + 1 < ring_count[best] then
          ring[best][j] := ring[best][j + 1];
        end;
      end;
      undefine ring[best][ring_count[best] - 1];
      ring_count[best] := ring_count[best] - 1;
    end;

    -- pop staging for the pick
    credit_next := 0;
    if picked != NVC then
      v := picked;
      if stage[v][0] != 0 then
        error "flit out of order, lost or duplicated";
      end;
      for j := 0 to STAGE_DEPTH - 1 do
        if j + 1 < stage_count[v] then
          stage[v][j] := stage[v][j + 1];
        end;
      end;
      undefine stage[v][stage_count[v] - 1];
      stage_count[v] := stage_count[v] - 1;
      if issued.valid & issued.vc = v then
        issued.seq := issued.seq - 1;
      end;
      shift_seqs(v);

      vc_credit[v] := vc_credit[v] - 1;
      down_outstanding[v] := down_outstanding[v] + 1;
      port_credit := port_credit - 1;
      xp_outstanding := xp_outstanding + 1;
      pick_last := v;
      credit_next := v + 1;
    end;

    -- credit returns from the output
    if vc_return != 0 then
      v := vc_return - 1;
      down_outstanding[v] := down_outstanding[v] - 1;
      if !(FAULT = 4 & picked = v) then
        if vc_credit[v] = VC_DEPTH then
          error "VC credit counter above depth";
        end;
        vc_credit[v] := vc_credit[v] + 1;
      end;
    end;
    if port_return then
      xp_outstanding := xp_outstanding - 1;
      if port_credit = XP_DEPTH then
        error "port credit counter above depth";
      end;
      port_credit := port_credit + 1;
    end;

    -- land the refill issued last cycle
    landing := refill;
    refill := issued;
    if landing.valid then
      stage_push(landing.vc, landing.seq);
    end;

    -- stage D: discard, bypass or ring write
    if in_reg.valid then
      v := in_reg.vc;
      if in_reg.bad then
        pending[v] := pending[v] + 1;
      else
        bypass := enable & ring_before[v] = 0 & stage_before[v] < STAGE_DEPTH &
                  (FAULT = 3 | !(landing.valid & landing.vc = v));
        if bypass then
          stage_push(v, in_reg.seq);
        else
          if ring_count[v] = RING then
            error "ring overflow";
          end;
          ring[v][ring_count[v]] := in_reg.seq;
          ring_count[v] := ring_count[v] + 1;
        end;
      end;
    end;

    -- upstream credit, a pick's credit ahead of discarded flits
    if credit_next = 0 then
      for k := 1 to NVC do
        v := (pending_last + k) % NVC;
        if credit_next = 0 & pending[v] > 0 then
          pending[v] := pending[v] - 1;
          pending_last := v;
          credit_next := v + 1;
        end;
      end;
    end;
    if credit_reg != 0 then
      link_credit[credit_reg - 1] := link_credit[credit_reg - 1] + 1;
    end;
    credit_reg := credit_next;

    -- stage I: register the link flit
    clear_flit(arriving);
    if send != 0 then
      v := (send - 1) % NVC;
      link_credit[v] := link_credit[v] - 1;
      arriving.valid := true;
      arriving.vc := v;
      arriving.bad := send > NVC;
      if arriving.bad then
        undefine arriving.seq;
      else
        arriving.seq := link_next[v];
        link_next[v] := link_next[v] + 1;
      end;
    end;
    in_reg := arriving;
  end;
end;

-- Invariants

invariant "upstream credits returned exactly once per accepted flit"
  forall v : vc_t do
    link_credit[v] + good_flits(v) + pending[v] +
      (in_reg.valid & in_reg.vc = v & in_reg.bad ? 1 : 0) +
      (credit_reg = v + 1 ? 1 : 0) = RING
  end;

invariant "no flit lost or duplicated"
  forall v : vc_t do
    good_flits(v) = link_next[v]
  end;

invariant "staged plus in flight within STAGE_DEPTH"
  forall v : vc_t do
    stage_count[v] + in_flight(v) <= STAGE_DEPTH
  end;

invariant "VC credits conserved"
  forall v : vc_t do
    vc_credit[v] + down_outstanding[v] = VC_DEPTH
  end;

invariant "port credits conserved"
  port_credit + xp_outstanding = XP_DEPTH;

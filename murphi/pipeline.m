-- Ingress pipeline, cycle by cycle

const
  NVC : 2;
  NOUT : 2;
  STAGE_DEPTH : 3;
  RING : 3;
  VC_DEPTH : 2;
  XP_DEPTH : 2;

  -- Cuts of the inputs, so that each run fits its time limit. GRANTS 1 lets
  -- other ports want output VC 0, which is then granted and given up (0 keeps
  -- both output VCs owned). ERRORS 1 lets the link send protocol errors.
  -- ENABLE_LOW 1 lets the enable fall in any cycle (0 holds it high).
  GRANTS : 1;
  ERRORS : 1;
  ENABLE_LOW : 0;

  -- RELEASE_RULE 1 keeps the output VC that the registered pick names out of
  -- the standalone release. 0 gives up a wanted, owned and idle output VC
  -- from the registered ownership state alone, which make model-faults
  -- plants as a fault.
  RELEASE_RULE : 1;

  -- Set FAULT to plant one known bug (0 is the pipeline as specified):
  -- 1 refills without the in-flight term, 2 gives the read port to the
  -- lowest VC with a ring backlog instead of the one with the fewest flits,
  -- 3 bypasses while a refill of the VC is in flight, 4 drops a VC credit
  -- return that meets a send, 5 drops the two-credit rule after a pick on the
  -- same output VC or port, 6 lets a head take the output VC that the
  -- registered pick names even when that pick is not a kept tail, 7 counts a
  -- refill as staged at the end of R, 8 pops the slices' staging with the
  -- column's pick instead of their own copy.
  FAULT : 0;

type
  vc_t : 0..NVC - 1;
  out_t : 0..NOUT - 1;
  seq_t : 0..RING;
  entry_t : 0..STAGE_DEPTH - 1;
  ownership_t : enum { FREE, OWNED, HELD, RELEASING };

  -- Every packet is a head and a tail. The column keeps the sideband, and
  -- the slices keep the data, which is the flit's sequence number in its VC.
  tag_t : record
    head : boolean;
    route : out_t;
  end;

  link_flit_t : record
    valid : boolean;
    vc : vc_t;
    bad : boolean;
    tag : tag_t;
    seq : seq_t;
  end;

  pick_t : record
    valid : boolean;
    vc : vc_t;
    tag : tag_t;
    release : boolean;
  end;

  refill_t : record
    valid : boolean;
    vc : vc_t;
    tag : tag_t;
    entry : entry_t;
  end;

  slice_write_t : record
    valid : boolean;
    vc : vc_t;
    to_ring : boolean;
    entry : entry_t;
    seq : seq_t;
  end;

var
  -- link layer credit counters ("Diseño e implementación de un MPSoC
  -- interconectado por una NoC", section 2.3.5) and packet framing
  link_credit : array [vc_t] of 0..RING;
  link_next : array [vc_t] of seq_t;
  link_open : array [vc_t] of boolean;
  link_route : array [vc_t] of out_t;

  -- control column
  in_reg : link_flit_t;
  ring_tags : array [vc_t] of array [0..RING - 1] of tag_t;
  ring_count : array [vc_t] of 0..RING;
  stage_tags : array [vc_t] of array [entry_t] of tag_t;
  stage_count : array [vc_t] of 0..STAGE_DEPTH;
  flagged : array [vc_t] of boolean;
  refill : refill_t;
  pick_reg : pick_t;
  pick_last : vc_t;
  credit_reg : 0..NVC;
  pending : array [vc_t] of 0..RING;
  pending_last : vc_t;

  -- data slices
  write_reg : slice_write_t;
  fill_reg : slice_write_t;
  sram : array [vc_t] of array [0..RING - 1] of seq_t;
  sram_count : array [vc_t] of 0..RING;
  slice_stage : array [vc_t] of array [entry_t] of seq_t;

  -- allocator
  ownership : array [out_t] of ownership_t;
  holder : array [out_t] of vc_t;
  vc_credit : array [out_t] of 0..VC_DEPTH;
  port_credit : 0..XP_DEPTH;

  -- downstream, as seen by the checks
  down_outstanding : array [out_t] of 0..VC_DEPTH;
  xp_outstanding : 0..XP_DEPTH;

  -- bounded waits
  serve_wait : array [vc_t] of 0..NVC;
  refill_wait : array [vc_t] of 0..1;

-- Output VC 0 is the one that other ports can want. Input VC 1 sends only to
-- the last output VC, which input VC 0 can share.
function shared(o : out_t) : boolean;
begin
  return GRANTS = 1 & o = 0;
end;

function route_allowed(v : vc_t; o : out_t) : boolean;
begin
  return v = 0 | o = NOUT - 1;
end;

function in_flight(v : vc_t) : 0..1;
begin
  if FAULT != 7 & refill.valid & refill.vc = v then
    return 1;
  end;
  return 0;
end;

function picked_on(v : vc_t) : 0..1;
begin
  if pick_reg.valid & pick_reg.vc = v then
    return 1;
  end;
  return 0;
end;

function good_flits(v : vc_t) : 0..RING + 3;
var n : 0..RING + 3;
begin
  n := ring_count[v] + in_flight(v) + stage_count[v] + picked_on(v);
  if in_reg.valid & in_reg.vc = v & !in_reg.bad then
    n := n + 1;
  end;
  return n;
end;

function slice_flits(v : vc_t) : 0..STAGE_DEPTH + 2;
var n : 0..STAGE_DEPTH + 2;
begin
  n := 0;
  for e : entry_t do
    if !isundefined(slice_stage[v][e]) then
      n := n + 1;
    end;
  end;
  if write_reg.valid & write_reg.vc = v & !write_reg.to_ring then
    n := n + 1;
  end;
  if fill_reg.valid & fill_reg.vc = v then
    n := n + 1;
  end;
  return n;
end;

function ring_writes(v : vc_t) : 0..1;
begin
  if write_reg.valid & write_reg.vc = v & write_reg.to_ring then
    return 1;
  end;
  return 0;
end;

function names(o : out_t) : boolean;
begin
  return pick_reg.valid & pick_reg.tag.route = o;
end;

function kept_by_tail(o : out_t) : boolean;
begin
  return names(o) & !pick_reg.tag.head & !pick_reg.release;
end;

function credits_needed(same : boolean) : 1..2;
begin
  if same & FAULT != 5 then
    return 2;
  end;
  return 1;
end;

function front_head(v : vc_t; o : out_t) : boolean;
begin
  return flagged[v] & stage_tags[v][0].head & stage_tags[v][0].route = o;
end;

-- Standalone release of a wanted output VC. The ownership state is the
-- registered one, which does not include the registered pick yet.
function idle_release(o : out_t; enable : boolean) : boolean;
begin
  if ownership[o] != OWNED | RELEASE_RULE = 1 & names(o) then
    return false;
  end;
  return !(enable & vc_credit[o] > 0 & port_credit > 0 &
           exists w : vc_t do front_head(w, o) end);
end;

-- Eligibility from the flags registered in the cycle before, and the grant
-- seen in this cycle
function eligible(v : vc_t; enable : boolean; grant : 0..NOUT) : boolean;
var o : out_t;
begin
  if !enable | !flagged[v] then
    return false;
  end;
  o := stage_tags[v][0].route;
  if stage_tags[v][0].head then
    if names(o) then
      if FAULT != 6 & !kept_by_tail(o) then
        return false;
      end;
    elsif !(ownership[o] = OWNED | ownership[o] = FREE & grant = o + 1) then
      return false;
    end;
  end;
  return vc_credit[o] >= credits_needed(names(o)) &
         port_credit >= credits_needed(pick_reg.valid);
end;

-- Count sequence numbers from the next flit due out of the VC
procedure shift_seqs(v : vc_t);
begin
  for j := 0 to RING - 1 do
    if j < sram_count[v] then
      sram[v][j] := sram[v][j] - 1;
    end;
  end;
  for e : entry_t do
    if !isundefined(slice_stage[v][e]) then
      slice_stage[v][e] := slice_stage[v][e] - 1;
    end;
  end;
  if write_reg.valid & write_reg.vc = v then
    write_reg.seq := write_reg.seq - 1;
  end;
  if fill_reg.valid & fill_reg.vc = v then
    fill_reg.seq := fill_reg.seq - 1;
  end;
  if in_reg.valid & in_reg.vc = v & !in_reg.bad then
    in_reg.seq := in_reg.seq - 1;
  end;
  link_next[v] := link_next[v] - 1;
end;

procedure stage_push(v : vc_t; t : tag_t);
begin
  if stage_count[v] = STAGE_DEPTH then
    error "head staging overflow";
  end;
  stage_tags[v][stage_count[v]] := t;
  stage_count[v] := stage_count[v] + 1;
end;

procedure slice_pop(v : vc_t);
begin
  for e := 0 to STAGE_DEPTH - 2 do
    if isundefined(slice_stage[v][e + 1]) then
      undefine slice_stage[v][e];
    else
      slice_stage[v][e] := slice_stage[v][e + 1];
    end;
  end;
  undefine slice_stage[v][STAGE_DEPTH - 1];
end;

-- Write the entry that the column named, less one if the slice popped
procedure slice_write(v : vc_t; entry : entry_t; popped : boolean; s : seq_t);
var e : entry_t;
begin
  if popped & entry = 0 then
    error "slice staging entry out of range";
  end;
  e := popped ? entry - 1 : entry;
  if !isundefined(slice_stage[v][e]) then
    error "slice staging entry overwritten";
  end;
  slice_stage[v][e] := s;
end;

procedure sram_push(v : vc_t; s : seq_t);
begin
  if sram_count[v] = RING then
    error "ring overflow in the SRAMs";
  end;
  sram[v][sram_count[v]] := s;
  sram_count[v] := sram_count[v] + 1;
end;

procedure clear_slice_write(var w : slice_write_t);
begin
  undefine w;
  w.valid := false;
end;

startstate
begin
  for v : vc_t do
    link_credit[v] := RING;
    link_next[v] := 0;
    link_open[v] := false;
    undefine link_route[v];
    undefine ring_tags[v];
    ring_count[v] := 0;
    undefine stage_tags[v];
    stage_count[v] := 0;
    flagged[v] := false;
    pending[v] := 0;
    undefine sram[v];
    sram_count[v] := 0;
    undefine slice_stage[v];
    serve_wait[v] := 0;
    refill_wait[v] := 0;
  end;
  for o : out_t do
    ownership[o] := shared(o) ? FREE : OWNED;
    undefine holder[o];
    vc_credit[o] := VC_DEPTH;
    down_outstanding[o] := 0;
  end;
  undefine in_reg;
  in_reg.valid := false;
  undefine refill;
  refill.valid := false;
  undefine pick_reg;
  pick_reg.valid := false;
  clear_slice_write(write_reg);
  clear_slice_write(fill_reg);
  pick_last := NVC - 1;
  pending_last := NVC - 1;
  credit_reg := 0;
  port_credit := XP_DEPTH;
  xp_outstanding := 0;
end;

-- One rule is one clock cycle. The ruleset parameters are the inputs of that
-- cycle: a link flit (none, or one on a VC that is a good flit, with the
-- route of a head, or a protocol error), one credit return from the output
-- (for an output VC, or for the port), one event of output VC 0 (its grant,
-- or its wanted flag), and the enable. Each input is offered only where it
-- changes something, to avoid firing the same cycle twice.
ruleset link : 0..NVC; kind : 0..NOUT; credit_return : 0..NOUT + 1;
        event : 0..2; enable : boolean do
  rule "cycle"
    (ENABLE_LOW = 1 | enable) &
    (link = 0 & kind = 0 |
     link > 0 & link_credit[link - 1] > 0 &
       (kind = NOUT & ERRORS = 1 & pending[link - 1] = 0 |
        kind < NOUT &
          (link_open[link - 1] ? kind = 0 : route_allowed(link - 1, kind)))) &
    (credit_return = 0 |
     credit_return <= NOUT & down_outstanding[credit_return - 1] > 0 |
     credit_return = NOUT + 1 & xp_outstanding > 0) &
    (event = 0 |
     event = 1 & shared(0) & ownership[0] = FREE &
       exists w : vc_t do front_head(w, 0) end |
     event = 2 & shared(0) &
       (idle_release(0, enable) |
        exists w : vc_t do
          flagged[w] & !stage_tags[w][0].head & stage_tags[w][0].route = 0
        end))
  ==>
  var picked : 0..NVC;
  var v : vc_t;
  var o : out_t;
  var grant : 0..NOUT;
  var eligible_now : array [vc_t] of boolean;
  var released : boolean;
  var sum : array [vc_t] of 0..STAGE_DEPTH + 1;
  var best : 0..NVC;
  var sent : pick_t;
  var slice_pick : 0..NVC;
  var issued : refill_t;
  var read : slice_write_t;
  var bypassed : array [vc_t] of boolean;
  var bypass : boolean;
  var credit_next : 0..NVC;
  var arriving : link_flit_t;
  var ring_before : array [vc_t] of 0..RING;
  var stage_before : array [vc_t] of 0..STAGE_DEPTH;
  var refill_vc : 0..NVC;
  begin
    grant := event = 1 ? 1 : 0;
    for w : vc_t do
      ring_before[w] := ring_count[w];
      stage_before[w] := stage_count[w];
      bypassed[w] := false;
    end;
    refill_vc := refill.valid ? refill.vc : NVC;
    sent := pick_reg;

    -- pick round-robin among eligible VCs
    picked := NVC;
    for k := 1 to NVC do
      v := (pick_last + k) % NVC;
      eligible_now[v] := eligible(v, enable, grant);
      if eligible_now[v] & picked = NVC then
        picked := v;
      end;
    end;

    -- bounded wait of an eligible VC
    for w : vc_t do
      if eligible_now[w] & picked != w then
        if serve_wait[w] = NVC - 1 then
          error "eligible VC not picked within one round";
        end;
        serve_wait[w] := serve_wait[w] + 1;
      else
        serve_wait[w] := 0;
      end;
    end;

    -- decide a standalone release from the registered state
    released := event = 2 & idle_release(0, enable);

    -- stage R: choose the refill from registers
    for w : vc_t do
      sum[w] := stage_count[w] + in_flight(w);
      if FAULT = 1 then
        sum[w] := stage_count[w];
      end;
    end;
    best := NVC;
    for w : vc_t do
      if enable & ring_count[w] > 0 & sum[w] < STAGE_DEPTH then
        if best = NVC then
          best := w;
        elsif FAULT != 2 &
              (sum[w] < sum[best] |
               sum[w] = sum[best] & pick_reg.valid & pick_reg.vc = w) then
          best := w;
        end;
      end;
    end;

    -- bounded wait of an empty VC with a ring backlog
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

    -- stage X: output multiplexer, counters and ownership from the registered pick
    credit_next := 0;
    if sent.valid then
      v := sent.vc;
      o := sent.tag.route;
      if isundefined(slice_stage[v][0]) then
        error "output multiplexer reads an empty staging entry";
      end;
      if slice_stage[v][0] != 0 then
        error "flit out of order, lost or duplicated";
      end;

      if sent.tag.head then
        if ownership[o] != OWNED then
          error "head takes an output VC that is not owned and idle";
        end;
        ownership[o] := HELD;
        holder[o] := v;
      else
        if ownership[o] != HELD then
          error "tail on an output VC that its input VC does not hold";
        end;
        if holder[o] != v then
          error "tail on an output VC that its input VC does not hold";
        end;
        undefine holder[o];
        ownership[o] := sent.release ? RELEASING : OWNED;
      end;
      if released & o = 0 then
        error "output VC given up while the registered pick is sent on it";
      end;

      if vc_credit[o] = 0 then
        error "VC credit counter below zero";
      end;
      vc_credit[o] := vc_credit[o] - 1;
      down_outstanding[o] := down_outstanding[o] + 1;
      if port_credit = 0 then
        error "port credit counter below zero";
      end;
      port_credit := port_credit - 1;
      xp_outstanding := xp_outstanding + 1;
      credit_next := v + 1;

      if FAULT != 8 then
        slice_pop(v);
      end;
      shift_seqs(v);
    end;
    if released then
      ownership[0] := RELEASING;
    end;

    -- credit return from the output
    if credit_return = NOUT + 1 then
      xp_outstanding := xp_outstanding - 1;
      if port_credit = XP_DEPTH then
        error "port credit counter above depth";
      end;
      port_credit := port_credit + 1;
    elsif credit_return != 0 then
      o := credit_return - 1;
      down_outstanding[o] := down_outstanding[o] - 1;
      if !(FAULT = 4 & sent.valid & sent.tag.route = o) then
        if vc_credit[o] = VC_DEPTH then
          error "VC credit counter above depth";
        end;
        vc_credit[o] := vc_credit[o] + 1;
      end;
    end;

    -- the output frees a given-up VC once its credits are back
    if ownership[0] = RELEASING & down_outstanding[0] = 0 then
      ownership[0] := FREE;
    end;
    if grant != 0 then
      ownership[0] := OWNED;
    end;

    -- stage A: pop the column's staging for the pick
    undefine pick_reg;
    pick_reg.valid := false;
    if picked != NVC then
      v := picked;
      pick_reg.valid := true;
      pick_reg.vc := v;
      pick_reg.tag := stage_tags[v][0];
      pick_reg.release := !pick_reg.tag.head & pick_reg.tag.route = 0 & event = 2;
      for e := 0 to STAGE_DEPTH - 2 do
        if e + 1 < stage_count[v] then
          stage_tags[v][e] := stage_tags[v][e + 1];
        end;
      end;
      undefine stage_tags[v][stage_count[v] - 1];
      stage_count[v] := stage_count[v] - 1;
      pick_last := v;
    end;

    -- take the slices' copy of the pick
    slice_pick := NVC;
    if FAULT = 8 then
      slice_pick := picked;
      if picked != NVC then
        slice_pop(picked);
      end;
    elsif sent.valid then
      slice_pick := sent.vc;
    end;

    -- stage M: read the ring slot, and count the refill as staged
    clear_slice_write(read);
    if refill.valid then
      v := refill.vc;
      if sram_count[v] = 0 then
        error "ring slot read before it is written";
      end;
      read.valid := true;
      read.vc := v;
      read.to_ring := false;
      read.seq := sram[v][0];
      for j := 0 to RING - 2 do
        if j + 1 < sram_count[v] then
          sram[v][j] := sram[v][j + 1];
        end;
      end;
      undefine sram[v][sram_count[v] - 1];
      sram_count[v] := sram_count[v] - 1;
      if FAULT = 7 then
        read.entry := refill.entry;
      else
        read.entry := stage_before[v];
        stage_push(v, refill.tag);
      end;
    end;

    -- slices: write last cycle's bypass or ring write and refill data
    if write_reg.valid then
      if write_reg.to_ring then
        sram_push(write_reg.vc, write_reg.seq);
      else
        slice_write(write_reg.vc, write_reg.entry, slice_pick = write_reg.vc,
                    write_reg.seq);
      end;
    end;
    if fill_reg.valid then
      slice_write(fill_reg.vc, fill_reg.entry, slice_pick = fill_reg.vc,
                  fill_reg.seq);
    end;
    fill_reg := read;

    -- stage R: take the ring flags of the chosen slot
    undefine issued;
    issued.valid := false;
    if best != NVC then
      issued.valid := true;
      issued.vc := best;
      issued.tag := ring_tags[best][0];
      issued.entry := stage_before[best];
      for j := 0 to RING - 2 do
        if j + 1 < ring_count[best] then
          ring_tags[best][j] := ring_tags[best][j + 1];
        end;
      end;
      undefine ring_tags[best][ring_count[best] - 1];
      ring_count[best] := ring_count[best] - 1;
      if FAULT = 7 then
        stage_push(best, issued.tag);
      end;
    end;
    refill := issued;

    -- stage D: discard, bypass or ring write
    clear_slice_write(write_reg);
    if in_reg.valid then
      v := in_reg.vc;
      if in_reg.bad then
        pending[v] := pending[v] + 1;
      else
        bypass := enable & ring_before[v] = 0 & stage_before[v] < STAGE_DEPTH &
                  (FAULT = 3 | FAULT = 7 | refill_vc != v);
        write_reg.valid := true;
        write_reg.vc := v;
        write_reg.to_ring := !bypass;
        write_reg.seq := in_reg.seq;
        if bypass then
          write_reg.entry := stage_before[v];
          stage_push(v, in_reg.tag);
          bypassed[v] := true;
        else
          if ring_count[v] = RING then
            error "ring overflow";
          end;
          ring_tags[v][ring_count[v]] := in_reg.tag;
          ring_count[v] := ring_count[v] + 1;
        end;
      end;
    end;

    -- form the front flags, which see a bypassed front one cycle later
    for w : vc_t do
      flagged[w] := stage_count[w] > (bypassed[w] ? 1 : 0);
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
    undefine arriving;
    arriving.valid := false;
    if link != 0 then
      v := link - 1;
      link_credit[v] := link_credit[v] - 1;
      arriving.valid := true;
      arriving.vc := v;
      arriving.bad := kind = NOUT;
      if !arriving.bad then
        arriving.tag.head := !link_open[v];
        if arriving.tag.head then
          link_route[v] := kind;
        end;
        arriving.tag.route := link_route[v];
        arriving.seq := link_next[v];
        link_next[v] := link_next[v] + 1;
        link_open[v] := arriving.tag.head;
        if !link_open[v] then
          undefine link_route[v];
        end;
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

invariant "slices' staging one cycle behind the column"
  forall v : vc_t do
    slice_flits(v) = stage_count[v] + picked_on(v)
  end;

invariant "ring data follows its flags"
  forall v : vc_t do
    sram_count[v] + ring_writes(v) =
      ring_count[v] + (refill.valid & refill.vc = v ? 1 : 0)
  end;

invariant "VC credits conserved"
  forall o : out_t do
    vc_credit[o] + down_outstanding[o] = VC_DEPTH
  end;

invariant "port credits conserved"
  port_credit + xp_outstanding = XP_DEPTH;

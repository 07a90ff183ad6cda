const
  SLOTS:       2;   -- window
  SEQ_SPACE:   8;
  PACKETS:     2;   -- sequence numbers either path may present, any order and repeated
  PAGES:       2;
  DESCS:       2;
  QUEUE_LEN:   1;
  MAX_PAGES:   2;   -- pages of one copy
  PAGE_LOW:    1;   -- pool_low below this many free pages
  DESC_LOW:    1;   -- or below this many free descriptors
  ENABLE_CHANGES: 1;

type
  seq_t:    0..SEQ_SPACE-1;
  packet_t: 0..PACKETS-1;
  slot_t:   0..SLOTS-1;
  path_t:   0..1;
  desc_t:   0..DESCS-1;
  page_t:   0..PAGES-1;
  npage_t:  0..MAX_PAGES;
  qcount_t: 0..QUEUE_LEN;
  qindex_t: 0..QUEUE_LEN-1;
  action_t: 0..3;

  slot_state_t: enum { EMPTY, FILLING, COMPLETE };
  context_state_t: enum { C_IDLE, C_HEADER, C_DECISION, C_WRITE, C_END, C_RESPONSE };
  desc_owner_t: enum { D_FREE, D_CONTEXT, D_SLOT, D_QUEUE, D_FREEING };
  kind_t: enum { REL_RELEASE, REL_LOSS, REL_DISCARD };
  phase_t: enum { S_SELECT, S_SEARCH1, S_SEARCH2, S_SEARCH3, S_ACT };

  slot_r: record
    state: slot_state_t;
    desc:  desc_t;
    due:   boolean;
    seq:   seq_t;            -- check only
  end;

  flight_r: record
    valid:   boolean;
    seq:     seq_t;
    aborted: boolean;
  end;

  context_r: record
    state:    context_state_t;
    seq:      seq_t;
    has_desc: boolean;
    desc:     desc_t;
    pages:    npage_t;
    good:     boolean;
  end;

  header_reg_r: record valid: boolean; path: path_t; seq: seq_t; end;
  decision_reg_r: record valid: boolean; path: path_t; write: boolean; end;
  end_reg_r: record valid: boolean; path: path_t; good: boolean; has_desc: boolean; desc: desc_t; end;
  response_reg_r: record valid: boolean; path: path_t; keep: boolean; end;

  record_r: record
    kind:  kind_t;
    seq:   seq_t;
    desc:  desc_t;
  end;

  state_r: record
    -- packet_buffer
    context:    array [path_t] of context_r;
    end_reg:    end_reg_r;
    page_owner: array [page_t] of 0..DESCS;      -- DESCS means free
    desc_owner: array [desc_t] of desc_owner_t;
    pool_low:   boolean;

    -- packet_control
    header_reg:   header_reg_r;
    priority_b:   boolean;
    decision_reg: decision_reg_r;
    response_reg: response_reg_r;
    enable:       boolean;
    flushing:     boolean;
    locked:       boolean;
    head:         seq_t;
    slot:         array [slot_t] of slot_r;
    flight:       array [path_t] of flight_r;
    phase:        phase_t;
    walk:         slot_t;
    snap_head_due:  boolean;
    snap_later_due: boolean;
    queue:        array [qindex_t] of record_r;
    queued:       qcount_t;

    -- checks
    desc_seq:     array [desc_t] of seq_t;
    desc_good:    array [desc_t] of boolean;
    changes_left: 0..ENABLE_CHANGES;
  end;

var
  s: state_r;

function offset_of(n: seq_t; h: seq_t): seq_t;
begin
  return (n - h + SEQ_SPACE) % SEQ_SPACE;
end;

function free_pages(var t: state_r): 0..PAGES;
var c: 0..PAGES;
begin
  c := 0;
  for g: page_t do
    if t.page_owner[g] = DESCS then
      c := c + 1;
    end;
  end;
  return c;
end;

function free_descs(var t: state_r): 0..DESCS;
var c: 0..DESCS;
begin
  c := 0;
  for d: desc_t do
    if t.desc_owner[d] = D_FREE then
      c := c + 1;
    end;
  end;
  return c;
end;

function later_complete_due(var t: state_r): boolean;
begin
  return exists k: 1..SLOTS-1 do
    t.slot[(t.head + k) % SLOTS].state = COMPLETE & t.slot[(t.head + k) % SLOTS].due
  end;
end;

function copy_abort(var t: state_r; p: path_t): boolean;
begin
  return t.flight[p].valid & (t.flight[p].aborted | t.flushing);
end;

function action_ok(p: path_t; a: action_t): boolean;
begin
  if s.context[p].state = C_IDLE then
    if a = 0 then return true; end;
    return a <= PACKETS;
  elsif s.context[p].state = C_WRITE then
    if a < 3 then return true; end;
    return s.context[p].pages < MAX_PAGES & !copy_abort(s, p);
  else
    return a = 0;
  end;
end;

function tick_ok(t: 0..SLOTS): boolean;
begin
  if t = SLOTS then return true; end;
  if s.slot[t].state = EMPTY then return false; end;
  return !s.slot[t].due;
end;

function drained(): boolean;
begin
  return (forall p: path_t do s.context[p].state = C_IDLE & !s.flight[p].valid end)
       & !s.header_reg.valid & !s.decision_reg.valid & !s.end_reg.valid & !s.response_reg.valid
       & s.queued = 0 & !s.flushing
       & (forall i: slot_t do s.slot[i].state != COMPLETE end)
       & (forall d: desc_t do s.desc_owner[d] != D_FREEING end);
end;

procedure clear_slot(var t: state_r; i: slot_t);
begin
  t.slot[i].state := EMPTY;
  undefine t.slot[i].desc;
  undefine t.slot[i].due;
  undefine t.slot[i].seq;
end;

procedure clear_context(var t: state_r; p: path_t);
begin
  t.context[p].state := C_IDLE;
  undefine t.context[p].seq;
  undefine t.context[p].has_desc;
  undefine t.context[p].desc;
  undefine t.context[p].pages;
  undefine t.context[p].good;
end;

procedure take_page(var t: state_r; var free_at_start: state_r; p: path_t; var ok: boolean);
begin
  ok := false;
  for g: page_t do
    if !ok & t.page_owner[g] = DESCS & free_at_start.page_owner[g] = DESCS then
      ok := true;
      t.page_owner[g] := t.context[p].desc;
    end;
  end;
end;

procedure request_free(var t: state_r; d: desc_t);
begin
  t.desc_owner[d] := D_FREEING;
  undefine t.desc_seq[d];
  undefine t.desc_good[d];
end;

startstate
begin
  for p: path_t do
    clear_context(s, p);
    s.flight[p].valid := false;
    undefine s.flight[p].seq;
    undefine s.flight[p].aborted;
  end;
  s.end_reg.valid := false;
  undefine s.end_reg.path;
  undefine s.end_reg.good;
  undefine s.end_reg.has_desc;
  undefine s.end_reg.desc;
  for g: page_t do
    s.page_owner[g] := DESCS;
  end;
  for d: desc_t do
    s.desc_owner[d] := D_FREE;
    undefine s.desc_seq[d];
    undefine s.desc_good[d];
  end;
  s.pool_low := false;
  s.header_reg.valid := false;
  undefine s.header_reg.path;
  undefine s.header_reg.seq;
  s.priority_b := false;
  s.decision_reg.valid := false;
  undefine s.decision_reg.path;
  undefine s.decision_reg.write;
  s.response_reg.valid := false;
  undefine s.response_reg.path;
  undefine s.response_reg.keep;
  s.enable := true;
  s.flushing := false;
  s.locked := false;
  undefine s.head;
  for i: slot_t do
    clear_slot(s, i);
  end;
  s.phase := S_SELECT;
  undefine s.walk;
  undefine s.snap_head_due;
  undefine s.snap_later_due;
  undefine s.queue;
  s.queued := 0;
  s.changes_left := ENABLE_CHANGES;
end;

-- ONE CLOCK CYCLE
-- action per path: idle context presents the header of packet (action - 1);
-- writing context 1 ends good, 2 ends in error, 3 takes the next page.

ruleset act_a: action_t; act_b: action_t; tick: 0..SLOTS; ready: boolean; enable_in: boolean do
rule "cycle"
  action_ok(0, act_a) & action_ok(1, act_b) & tick_ok(tick)
  & (enable_in = s.enable | s.changes_left > 0)
==>
var o: state_r;
    act: action_t;
    ok: boolean;
    take: boolean;
    take_path: path_t;
    n: seq_t;
    i: slot_t;
    h: slot_t;
    keep: boolean;
    aborted: boolean;
    write: boolean;
    second: boolean;
    active: boolean;
    rec: record_r;
    push: boolean;
    freed: boolean;
begin
  o := s;
  undefine rec;
  push := false;

  -- HEADER TAKE, alternating when both are valid
  take := false;
  if o.context[0].state = C_HEADER & o.context[1].state = C_HEADER then
    take := true;
    if o.priority_b then take_path := 1; else take_path := 0; end;
    s.priority_b := !o.priority_b;
  elsif o.context[0].state = C_HEADER then
    take := true;
    take_path := 0;
  elsif o.context[1].state = C_HEADER then
    take := true;
    take_path := 1;
  end;
  s.header_reg.valid := take;
  if take then
    s.header_reg.path := take_path;
    s.header_reg.seq := o.context[take_path].seq;
    s.context[take_path].state := C_DECISION;
  else
    undefine s.header_reg.path;
    undefine s.header_reg.seq;
  end;

  -- COPY END, applied before the judge of this cycle
  s.response_reg.valid := o.end_reg.valid;
  undefine s.response_reg.path;
  undefine s.response_reg.keep;
  if o.end_reg.valid then
    alias x: o.end_reg.path do
    if !o.flight[x].valid then
      error "end of a copy that is not in flight";
    end;
    n := o.flight[x].seq;
    i := n % SLOTS;
    aborted := copy_abort(o, x);
    if !aborted then
      assert o.slot[i].state = FILLING & o.slot[i].seq = n "copy in flight without its filling slot";
    end;
    keep := o.end_reg.good & !aborted & o.slot[i].state = FILLING;
    if keep then
      assert o.end_reg.has_desc & o.desc_owner[o.end_reg.desc] = D_CONTEXT
           & o.desc_seq[o.end_reg.desc] = n & o.desc_good[o.end_reg.desc] "kept descriptor holds another copy";
      s.slot[i].state := COMPLETE;
      s.slot[i].desc := o.end_reg.desc;
      s.desc_owner[o.end_reg.desc] := D_SLOT;
      if o.flight[1 - x].valid & o.flight[1 - x].seq = n then
        s.flight[1 - x].aborted := true;
      end;
    elsif !aborted then
      if !(o.flight[1 - x].valid & o.flight[1 - x].seq = n & !o.flight[1 - x].aborted) then
        clear_slot(s, i);
      end;
    end;
    s.flight[x].valid := false;
    undefine s.flight[x].seq;
    undefine s.flight[x].aborted;
    s.response_reg.path := x;
    s.response_reg.keep := keep;
    end;
  end;

  -- JUDGE the header taken last cycle
  active := o.enable & !o.flushing;
  s.decision_reg.valid := o.header_reg.valid;
  undefine s.decision_reg.path;
  undefine s.decision_reg.write;
  if o.header_reg.valid then
    alias y: o.header_reg.path do
    n := o.header_reg.seq;
    i := n % SLOTS;
    write := false;
    second := false;
    if o.end_reg.valid then
      assert o.end_reg.path != y "end and header of one path in one cycle";
    end;
    if !active then
      write := false;
    elsif !o.locked then
      assert forall k: slot_t do s.slot[k].state = EMPTY end "unlocked stream holds a slot";
      s.locked := true;
      s.head := n;
      write := true;
    elsif offset_of(n, o.head) >= SLOTS then
      write := false;
    elsif s.slot[i].state = EMPTY then
      write := true;
    elsif s.slot[i].state = FILLING then
      if !(s.flight[1 - y].valid & s.flight[1 - y].seq = n & !s.flight[1 - y].aborted) then
        error "filling slot without a copy in flight";
      end;
      second := true;
    end;
    if write then
      s.slot[i].state := FILLING;
      s.slot[i].due := false;
      s.slot[i].seq := n;
    end;
    if write | second then
      assert !s.flight[y].valid "second copy on one path";
      s.flight[y].valid := true;
      s.flight[y].seq := n;
      s.flight[y].aborted := false;
    end;
    s.decision_reg.path := y;
    s.decision_reg.write := write | second;
    end;
  end;

  -- PLAYOUT SCHEDULER
  if o.phase = S_SELECT then
    if o.flushing | (o.enable & o.locked) then
      s.phase := S_SEARCH1;
    end;
  elsif o.phase = S_SEARCH1 then
    s.phase := S_SEARCH2;
    if o.locked then
      s.snap_head_due := o.slot[o.head % SLOTS].state != EMPTY & o.slot[o.head % SLOTS].due;
      s.snap_later_due := later_complete_due(o);
    else
      s.snap_head_due := false;
      s.snap_later_due := false;
    end;
  elsif o.phase = S_SEARCH2 then
    s.phase := S_SEARCH3;
  elsif o.phase = S_SEARCH3 then
    s.phase := S_ACT;
  elsif o.phase = S_ACT then
    if o.header_reg.valid | o.queued = QUEUE_LEN then
      -- interlock with the judge, or queue full: act again next cycle
      s.phase := S_ACT;
    elsif o.flushing then
      h := o.walk;
      if o.slot[h].state = COMPLETE then
        assert s.slot[h].state = COMPLETE & s.slot[h].desc = o.slot[h].desc "slot changed under the flush walk";
        rec.kind := REL_DISCARD;
        undefine rec.seq;
        rec.desc := o.slot[h].desc;
        push := true;
        s.desc_owner[o.slot[h].desc] := D_QUEUE;
        clear_slot(s, h);
      elsif o.slot[h].state = FILLING then
        assert s.slot[h].state = FILLING "copy changed the slot the flush walk clears";
        clear_slot(s, h);
      end;
      s.walk := (o.walk + 1) % SLOTS;
      s.phase := S_SELECT;
          undefine s.snap_head_due;
      undefine s.snap_later_due;
    else
      if o.locked then
        h := o.head % SLOTS;
        if o.slot[h].state = COMPLETE & (o.snap_head_due | o.snap_later_due | o.pool_low) then
          assert o.slot[h].seq = o.head "complete head holds another packet";
          assert o.slot[h].due | later_complete_due(o) | o.pool_low "release before due";
          assert s.slot[h].state = COMPLETE "slot changed under a release";
          rec.kind := REL_RELEASE;
          rec.seq := o.head;
          rec.desc := o.slot[h].desc;
          push := true;
          s.desc_owner[o.slot[h].desc] := D_QUEUE;
          clear_slot(s, h);
          s.head := (o.head + 1) % SEQ_SPACE;
        elsif o.slot[h].state = EMPTY & o.snap_later_due then
          assert later_complete_due(o) "loss declared early";
          assert s.slot[h].state = EMPTY "loss of a slot written this cycle";
          assert !exists p: path_t do s.flight[p].valid & s.flight[p].seq = o.head end "loss of a packet being written";
          rec.kind := REL_LOSS;
          rec.seq := o.head;
          undefine rec.desc;
          push := true;
          s.head := (o.head + 1) % SEQ_SPACE;
        end;
      end;
      s.phase := S_SELECT;
          undefine s.snap_head_due;
      undefine s.snap_later_due;
    end;
  end;

  -- FLUSH ON DISABLE
  s.enable := enable_in;
  if enable_in != o.enable then
    s.changes_left := o.changes_left - 1;
  end;
  if o.flushing then
    s.flushing := !((forall k: slot_t do s.slot[k].state = EMPTY end)
                    & (forall p: path_t do !s.flight[p].valid end));
    if !s.flushing then
      undefine s.walk;
    end;
  elsif o.enable & !enable_in then
    s.flushing := true;
    s.walk := 0;
    s.locked := false;
    undefine s.head;
  end;

  -- RELEASE QUEUE AND READER
  if ready & o.queued > 0 then
    alias r: o.queue[0] do
    if r.kind = REL_RELEASE then
      assert o.desc_owner[r.desc] = D_QUEUE "reader frees a descriptor it does not own";
      assert o.desc_seq[r.desc] = r.seq & o.desc_good[r.desc] "released data is not the completed copy";
      request_free(s, r.desc);
    elsif r.kind = REL_DISCARD then
      assert o.desc_owner[r.desc] = D_QUEUE "reader discards a descriptor it does not own";
      request_free(s, r.desc);
    end;
    end;
    for q: qindex_t do
      if q < QUEUE_LEN - 1 then
        s.queue[q] := o.queue[q + 1];
      end;
    end;
    undefine s.queue[QUEUE_LEN - 1];
    s.queued := o.queued - 1;
  end;
  if push then
    s.queue[s.queued] := rec;
    s.queued := s.queued + 1;
  end;

  -- PAGE POOL FREE WALK, one page or descriptor per cycle
  freed := false;
  for d: desc_t do
    if !freed & o.desc_owner[d] = D_FREEING then
      freed := true;
      ok := false;
      for g: page_t do
        if !ok & o.page_owner[g] = d then
          ok := true;
          s.page_owner[g] := DESCS;
        end;
      end;
      if !ok then
        s.desc_owner[d] := D_FREE;
      end;
    end;
  end;

  -- WRITE CONTEXTS
  for p: path_t do
    if p = 0 then act := act_a; else act := act_b; end;
    if o.decision_reg.valid & o.decision_reg.path = p & o.context[p].state != C_DECISION then
      error "decision in a context that waits for none";
    end;
    if o.response_reg.valid & o.response_reg.path = p & o.context[p].state != C_RESPONSE then
      error "end response in a context that waits for none";
    end;

    if o.context[p].state = C_IDLE then
      if act > 0 then
        s.context[p].state := C_HEADER;
        s.context[p].seq := act - 1;
      end;

    elsif o.context[p].state = C_DECISION then
      if o.decision_reg.valid & o.decision_reg.path = p then
        if o.decision_reg.write then
          ok := false;
          for d: desc_t do
            if !ok & s.desc_owner[d] = D_FREE & o.desc_owner[d] = D_FREE then
              ok := true;
              s.desc_owner[d] := D_CONTEXT;
              s.desc_seq[d] := o.context[p].seq;
              s.desc_good[d] := false;
              s.context[p].desc := d;
            end;
          end;
          s.context[p].has_desc := ok;
          if ok then
            take_page(s, o, p, ok);
            if ok then
              s.context[p].pages := 1;
              s.context[p].state := C_WRITE;
            else
              -- page exhausted: end in error at once, descriptor returned with the chain
              s.context[p].pages := 0;
              s.context[p].state := C_END;
              s.context[p].good := false;
            end;
          else
            -- descriptor exhausted: end in error at once
            undefine s.context[p].desc;
            s.context[p].state := C_END;
            s.context[p].good := false;
          end;
        else
          clear_context(s, p);
        end;
      end;

    elsif o.context[p].state = C_WRITE then
      if act = 1 then
        s.context[p].state := C_END;
        s.context[p].good := true;
        s.desc_good[o.context[p].desc] := true;
      elsif act = 2 then
        s.context[p].state := C_END;
        s.context[p].good := false;
      elsif act = 3 & o.context[p].pages < MAX_PAGES & !copy_abort(o, p) then
        take_page(s, o, p, ok);
        if ok then
          s.context[p].pages := o.context[p].pages + 1;
        else
          s.context[p].state := C_END;
          s.context[p].good := false;
        end;
      end;

    elsif o.context[p].state = C_RESPONSE then
      if o.response_reg.valid & o.response_reg.path = p then
        if !o.response_reg.keep & o.context[p].has_desc then
          assert o.desc_owner[o.context[p].desc] = D_CONTEXT "context frees a descriptor it does not own";
          request_free(s, o.context[p].desc);
        end;
        clear_context(s, p);
      end;
    end;
  end;

  -- END EVENT, one per cycle, path A first
  s.end_reg.valid := false;
  undefine s.end_reg.path;
  undefine s.end_reg.good;
  undefine s.end_reg.has_desc;
  undefine s.end_reg.desc;
  for p: path_t do
    if !s.end_reg.valid & o.context[p].state = C_END then
      s.end_reg.valid := true;
      s.end_reg.path := p;
      s.end_reg.good := o.context[p].good;
      s.end_reg.has_desc := o.context[p].has_desc;
      if o.context[p].has_desc then
        s.end_reg.desc := o.context[p].desc;
      end;
      s.context[p].state := C_RESPONSE;
    end;
  end;

  -- DUE TIME AND POOL LEVEL
  if tick < SLOTS then
    if s.slot[tick].state != EMPTY then
      s.slot[tick].due := true;
    end;
  end;
  s.pool_low := free_pages(o) < PAGE_LOW | free_descs(o) < DESC_LOW;
end;
end;

-- PROPERTIES

invariant "page owned by a live descriptor"
  forall g: page_t do
    s.page_owner[g] != DESCS -> s.desc_owner[s.page_owner[g]] != D_FREE
  end;

invariant "slot descriptor owned by the slot"
  forall i: slot_t do
    s.slot[i].state = COMPLETE ->
      s.desc_owner[s.slot[i].desc] = D_SLOT & s.desc_seq[s.slot[i].desc] = s.slot[i].seq
  end;

invariant "every used slot holds a packet of the window"
  forall i: slot_t do
    s.slot[i].state != EMPTY & s.locked & !s.flushing ->
      s.slot[i].seq % SLOTS = i & offset_of(s.slot[i].seq, s.head) < SLOTS
  end;

invariant "no slot shares a descriptor"
  forall i: slot_t do forall k: slot_t do
    i != k & s.slot[i].state = COMPLETE & s.slot[k].state = COMPLETE -> s.slot[i].desc != s.slot[k].desc
  end end;

invariant "filling slot has a copy in flight"
  forall i: slot_t do
    s.slot[i].state = FILLING & !s.flushing ->
      exists p: path_t do s.flight[p].valid & s.flight[p].seq = s.slot[i].seq end
  end;

invariant "nothing leaks when drained"
  drained() ->
    (forall d: desc_t do s.desc_owner[d] = D_FREE end)
    & (forall g: page_t do s.page_owner[g] = DESCS end);

cover "scheduler held by the judge"
  s.phase = S_ACT & s.header_reg.valid;

cover "release while pool low"
  s.pool_low & s.phase = S_ACT & s.locked & s.slot[s.head % SLOTS].state = COMPLETE;

cover "flush discards a complete slot"
  s.flushing & exists q: qindex_t do q < s.queued & s.queue[q].kind = REL_DISCARD end;

cover "end and header of one slot in one cycle"
  s.end_reg.valid & s.header_reg.valid & s.flight[s.end_reg.path].valid
  & s.flight[s.end_reg.path].seq = s.header_reg.seq;

cover "page exhausted while writing"
  exists p: path_t do s.context[p].state = C_END & s.context[p].has_desc & s.context[p].pages = 1 end
  & s.pool_low;

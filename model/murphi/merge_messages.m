const
  SLOTS:      2;   -- window
  SEQ_SPACE:  8;   -- sequence numbers modulo
  PACKETS:    3;   -- packets the sender sends
  DESCS:      2;   -- descriptors, each standing for its page chain
  QUEUE_LEN:  2;   -- release records
  EXTRA_COPIES: 1; -- duplicates the networks may add

type
  seq_t:    0..SEQ_SPACE-1;
  packet_t: 0..PACKETS-1;
  slot_t:   0..SLOTS-1;
  path_t:   0..1;
  desc_t:   0..DESCS-1;
  count_t:  0..2;
  qcount_t: 0..QUEUE_LEN;
  qindex_t: 0..QUEUE_LEN-1;

  slot_state_t: enum { EMPTY, FILLING, COMPLETE };
  context_state_t: enum { C_IDLE, C_HEADER, C_WRITE, C_END };
  owner_t: enum { O_FREE, O_CONTEXT, O_SLOT, O_QUEUE };
  kind_t: enum { REL_RELEASE, REL_LOSS };
  outcome_t: enum { NONE, DELIVERED, LOST };

  slot_r: record
    state: slot_state_t;
    desc:  desc_t;
    due:   boolean;
    seq:   seq_t;      -- check only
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
  end;

  header_msg_r: record valid: boolean; seq: seq_t; end;
  decision_msg_r: record valid: boolean; write: boolean; end;
  end_msg_r: record valid: boolean; good: boolean; has_desc: boolean; desc: desc_t; end;
  response_msg_r: record valid: boolean; keep: boolean; end;

  record_r: record
    kind: kind_t;
    seq:  seq_t;
    desc: desc_t;
  end;

var
  -- networks and sender
  sent:        0..PACKETS;
  network:     array [path_t] of array [packet_t] of count_t;
  extra_left:  0..EXTRA_COPIES;

  -- packet_buffer write contexts
  context:     array [path_t] of context_r;

  -- messages, one place per direction and path
  header_msg:   array [path_t] of header_msg_r;
  decision_msg: array [path_t] of decision_msg_r;
  end_msg:      array [path_t] of end_msg_r;
  response_msg: array [path_t] of response_msg_r;

  -- packet_control
  locked:      boolean;
  head:        seq_t;
  slot:        array [slot_t] of slot_r;
  flight:      array [path_t] of flight_r;
  queue:       array [qindex_t] of record_r;
  queued:      qcount_t;

  -- checks
  desc_owner:  array [desc_t] of owner_t;
  desc_seq:    array [desc_t] of seq_t;
  desc_good:   array [desc_t] of boolean;
  kept:        array [packet_t] of boolean;
  outcome:     array [packet_t] of outcome_t;
  any_output:  boolean;
  last_output: seq_t;

function other(p: path_t): path_t;
begin
  return 1 - p;
end;

function offset_of(n: seq_t): seq_t;
begin
  return (n - head + SEQ_SPACE) % SEQ_SPACE;
end;

function later_complete_due(): boolean;
begin
  return exists k: 1..SLOTS-1 do
    slot[(head + k) % SLOTS].state = COMPLETE & slot[(head + k) % SLOTS].due
  end;
end;

function quiescent(): boolean;
begin
  return sent = PACKETS
       & (forall p: path_t do
            context[p].state = C_IDLE
            & (forall n: packet_t do network[p][n] = 0 end)
          end)
       & queued = 0;
end;

procedure clear_slot(i: slot_t);
begin
  slot[i].state := EMPTY;
  undefine slot[i].desc;
  undefine slot[i].due;
  undefine slot[i].seq;
end;

procedure push_record(kind: kind_t; n: seq_t; d: desc_t; has_desc: boolean);
begin
  assert queued < QUEUE_LEN "release queue overflow";
  queue[queued].kind := kind;
  queue[queued].seq := n;
  if has_desc then
    queue[queued].desc := d;
  else
    undefine queue[queued].desc;
  end;
  queued := queued + 1;
end;

procedure pop_record();
begin
  for i: qindex_t do
    if i < QUEUE_LEN - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_LEN - 1];
  queued := queued - 1;
end;

procedure record_output(n: seq_t; result: outcome_t);
begin
  assert n < PACKETS "output of a sequence number never sent";
  assert outcome[n] = NONE "second outcome for one sequence number";
  if any_output then
    assert n = (last_output + 1) % SEQ_SPACE "output out of sequence order";
  end;
  outcome[n] := result;
  any_output := true;
  last_output := n;
end;

startstate
begin
  sent := 0;
  extra_left := EXTRA_COPIES;
  for p: path_t do
    for n: packet_t do
      network[p][n] := 0;
    end;
    context[p].state := C_IDLE;
    undefine context[p].seq;
    undefine context[p].has_desc;
    undefine context[p].desc;
    header_msg[p].valid := false;
    undefine header_msg[p].seq;
    decision_msg[p].valid := false;
    undefine decision_msg[p].write;
    end_msg[p].valid := false;
    undefine end_msg[p].good;
    undefine end_msg[p].has_desc;
    undefine end_msg[p].desc;
    response_msg[p].valid := false;
    undefine response_msg[p].keep;
    flight[p].valid := false;
    undefine flight[p].seq;
    undefine flight[p].aborted;
  end;
  locked := false;
  undefine head;
  for i: slot_t do
    clear_slot(i);
  end;
  undefine queue;
  queued := 0;
  for d: desc_t do
    desc_owner[d] := O_FREE;
    undefine desc_seq[d];
    undefine desc_good[d];
  end;
  for n: packet_t do
    kept[n] := false;
    outcome[n] := NONE;
  end;
  any_output := false;
  undefine last_output;
end;

-- SENDER AND NETWORKS

rule "send next packet on both paths"
  sent < PACKETS
==>
begin
  for p: path_t do
    network[p][sent] := network[p][sent] + 1;
  end;
  sent := sent + 1;
end;

ruleset p: path_t; n: packet_t do

  rule "network loses a copy"
    network[p][n] > 0
  ==>
  begin
    network[p][n] := network[p][n] - 1;
  end;

  rule "network duplicates a copy"
    network[p][n] = 1 & extra_left > 0
  ==>
  begin
    network[p][n] := 2;
    extra_left := extra_left - 1;
  end;

  -- any pending copy may come next, so copies are reordered
  rule "copy arrives, header presented"
    network[p][n] > 0 & context[p].state = C_IDLE
  ==>
  begin
    network[p][n] := network[p][n] - 1;
    context[p].state := C_HEADER;
    context[p].seq := n;
    assert !header_msg[p].valid "header while one is pending";
    header_msg[p].valid := true;
    header_msg[p].seq := n;
  end;

end;

ruleset i: slot_t do
  rule "slot becomes due"
    slot[i].state != EMPTY & !slot[i].due
  ==>
  begin
    slot[i].due := true;
  end;
end;

-- PACKET_CONTROL: JUDGE A HEADER

ruleset p: path_t do
  rule "judge header"
    header_msg[p].valid
  ==>
  var n: seq_t;
      i: slot_t;
      write: boolean;
      second: boolean;
  begin
    n := header_msg[p].seq;
    i := n % SLOTS;
    write := false;
    second := false;
    if !locked then
      assert forall k: slot_t do slot[k].state = EMPTY end "unlocked stream holds a slot";
      locked := true;
      head := n;
      write := true;
    elsif offset_of(n) >= SLOTS then
      write := false;                                 -- late or ahead
    elsif slot[i].state = EMPTY then
      write := true;
    elsif slot[i].state = FILLING then
      assert flight[other(p)].valid
           & flight[other(p)].seq = n
           & !flight[other(p)].aborted "filling slot without a copy in flight";
      second := true;
    else
      write := false;                                 -- duplicate
    end;
    if write then
      assert slot[i].state = EMPTY "first copy into a used slot";
      slot[i].state := FILLING;
      slot[i].due := false;
      slot[i].seq := n;
      assert !flight[p].valid "second copy on one path";
      flight[p].valid := true;
      flight[p].seq := n;
      flight[p].aborted := false;
    end;
    if second then
      assert !flight[p].valid "second copy on one path";
      flight[p].valid := true;
      flight[p].seq := n;
      flight[p].aborted := false;
    end;
    header_msg[p].valid := false;
    undefine header_msg[p].seq;
    assert !decision_msg[p].valid "decision while one is pending";
    decision_msg[p].valid := true;
    decision_msg[p].write := write | second;
  end;
end;

-- PACKET_BUFFER: DECISION, WRITE, END

ruleset p: path_t do

  rule "context takes decision"
    decision_msg[p].valid
  ==>
  var found: boolean;
  begin
    if context[p].state != C_HEADER then
      error "decision in a context that waits for none";
    end;
    if decision_msg[p].write then
      found := false;
      for d: desc_t do
        if !found & desc_owner[d] = O_FREE then
          found := true;
          desc_owner[d] := O_CONTEXT;
          desc_seq[d] := context[p].seq;
          undefine desc_good[d];
          context[p].desc := d;
        end;
      end;
      context[p].has_desc := found;
      if found then
        context[p].state := C_WRITE;
      else
        -- descriptor exhausted, the copy ends in error at once
        context[p].state := C_END;
        undefine context[p].desc;
        end_msg[p].valid := true;
        end_msg[p].good := false;
        end_msg[p].has_desc := false;
        undefine end_msg[p].desc;
      end;
    else
      context[p].state := C_IDLE;
      undefine context[p].seq;
    end;
    decision_msg[p].valid := false;
    undefine decision_msg[p].write;
  end;

  ruleset good: boolean do
    rule "context ends copy"
      context[p].state = C_WRITE
    ==>
    begin
      assert !end_msg[p].valid "end while one is pending";
      desc_good[context[p].desc] := good;
      end_msg[p].valid := true;
      end_msg[p].good := good;
      end_msg[p].has_desc := true;
      end_msg[p].desc := context[p].desc;
      context[p].state := C_END;
    end;
  end;

  rule "context takes end response"
    response_msg[p].valid
  ==>
  begin
    if context[p].state != C_END then
      error "end response in a context that waits for none";
    end;
    if response_msg[p].keep then
      assert context[p].has_desc "kept copy without descriptor";
    elsif context[p].has_desc then
      assert desc_owner[context[p].desc] = O_CONTEXT "context frees a descriptor it does not own";
      desc_owner[context[p].desc] := O_FREE;
      undefine desc_seq[context[p].desc];
      undefine desc_good[context[p].desc];
    end;
    context[p].state := C_IDLE;
    undefine context[p].seq;
    undefine context[p].has_desc;
    undefine context[p].desc;
    response_msg[p].valid := false;
    undefine response_msg[p].keep;
  end;

end;

-- PACKET_CONTROL: COPY END

ruleset p: path_t do
  rule "copy end"
    end_msg[p].valid
  ==>
  var n: seq_t;
      i: slot_t;
      keep: boolean;
      aborted: boolean;
  begin
    if !flight[p].valid then
      error "end of a copy that is not in flight";
    end;
    n := flight[p].seq;
    i := n % SLOTS;
    aborted := flight[p].aborted;
    if !aborted then
      assert slot[i].state = FILLING & slot[i].seq = n "copy in flight without its filling slot";
    end;
    keep := end_msg[p].good & !aborted & slot[i].state = FILLING;
    if keep then
      assert end_msg[p].has_desc "good end without descriptor";
      assert desc_owner[end_msg[p].desc] = O_CONTEXT & desc_seq[end_msg[p].desc] = n "kept descriptor holds another copy";
      slot[i].state := COMPLETE;
      slot[i].desc := end_msg[p].desc;
      desc_owner[end_msg[p].desc] := O_SLOT;
      kept[n] := true;
      assert outcome[n] = NONE "copy kept after its packet left";
      if flight[other(p)].valid & flight[other(p)].seq = n then
        flight[other(p)].aborted := true;
      end;
    elsif !aborted then
      if !(flight[other(p)].valid & flight[other(p)].seq = n & !flight[other(p)].aborted) then
        clear_slot(i);
      end;
    end;
    flight[p].valid := false;
    undefine flight[p].seq;
    undefine flight[p].aborted;
    end_msg[p].valid := false;
    undefine end_msg[p].good;
    undefine end_msg[p].has_desc;
    undefine end_msg[p].desc;
    assert !response_msg[p].valid "response while one is pending";
    response_msg[p].valid := true;
    response_msg[p].keep := keep;
  end;
end;

-- PLAYOUT SCHEDULER

-- pool_low is an input that may be high in any visit, so a complete head may
-- always be released
rule "release head"
  locked & queued < QUEUE_LEN
  & slot[head % SLOTS].state = COMPLETE
==>
var i: slot_t;
begin
  i := head % SLOTS;
  assert slot[i].seq = head "complete head holds another packet";
  assert desc_owner[slot[i].desc] = O_SLOT "slot releases a descriptor it does not own";
  desc_owner[slot[i].desc] := O_QUEUE;
  push_record(REL_RELEASE, head, slot[i].desc, true);
  clear_slot(i);
  head := (head + 1) % SEQ_SPACE;
end;

rule "declare head lost"
  locked & queued < QUEUE_LEN
  & slot[head % SLOTS].state = EMPTY
  & later_complete_due()
==>
begin
  assert head >= PACKETS | !kept[head] "loss of a packet whose copy completed";
  assert !exists p: path_t do flight[p].valid & flight[p].seq = head end "loss of a packet being written";
  push_record(REL_LOSS, head, 0, false);
  head := (head + 1) % SEQ_SPACE;
end;

-- BUFFER_READER

rule "reader takes record"
  queued > 0
==>
begin
  if queue[0].kind = REL_RELEASE then
    assert desc_owner[queue[0].desc] = O_QUEUE "reader frees a descriptor it does not own";
    assert desc_seq[queue[0].desc] = queue[0].seq & desc_good[queue[0].desc] "released data is not the completed copy";
    record_output(queue[0].seq, DELIVERED);
    desc_owner[queue[0].desc] := O_FREE;
    undefine desc_seq[queue[0].desc];
    undefine desc_good[queue[0].desc];
  else
    record_output(queue[0].seq, LOST);
    assert !kept[queue[0].seq] "loss of a packet whose copy completed";
  end;
  pop_record();
end;

-- PROPERTIES

invariant "no descriptor leak when quiescent"
  quiescent() & (forall i: slot_t do slot[i].state = EMPTY end)
  -> forall d: desc_t do desc_owner[d] = O_FREE end;

invariant "every completed packet is delivered when quiescent"
  quiescent() & (forall i: slot_t do slot[i].state = EMPTY end)
  -> forall n: packet_t do kept[n] -> outcome[n] = DELIVERED end;

invariant "slot descriptor owned by the slot"
  forall i: slot_t do
    slot[i].state = COMPLETE -> desc_owner[slot[i].desc] = O_SLOT & desc_seq[slot[i].desc] = slot[i].seq
  end;

invariant "filling slot has a copy in flight"
  forall i: slot_t do
    slot[i].state = FILLING ->
      exists p: path_t do flight[p].valid & flight[p].seq = slot[i].seq & !flight[p].aborted end
  end;

liveness "stream drains"
  quiescent() & (forall i: slot_t do slot[i].state != COMPLETE end);

cover "second copy in flight"
  flight[0].valid & flight[1].valid & flight[0].seq = flight[1].seq;

cover "second copy keeps the slot after an error"
  exists i: slot_t do slot[i].state = FILLING & exists p: path_t do flight[p].valid & flight[p].seq = slot[i].seq & end_msg[1-p].valid & !end_msg[1-p].good end end;

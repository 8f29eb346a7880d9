-- sizes
const
  SLICES: 2;
  BUCKETS: 2;
  WAYS: 1;
  KEYS: 3;
  WINDOW: 1;
  XBAR_QUEUE_DEPTH: 1;
  BANK_QUEUE_DEPTH: 1;
  VLAN_QUEUE_DEPTH: 1;
  EPOCHS: 4;
  RING_PORT: 1;

  -- the bank and slice 0 share a half of the crossbar, and slice 1 reaches
  -- the bank over the link
  FAR_SLICE: 1;

  -- inputs in a run: descriptors on the ring port and on the other port,
  -- and flush requests (four issues wrap the epoch)
  RING_DESCRIPTORS: 2;
  OTHER_DESCRIPTORS: 1;
  FLUSH_REQUESTS: 4;

  -- set false to reproduce the wrap counterexample: a VLAN answer in flight
  -- carries an epoch that no learn report sees
  REPORT_VLAN_ANSWERS: true;

  -- set false to reproduce the wrap counterexample over the link: a learn
  -- held in the inbound queue carries an epoch that no learn report sees
  REPORT_INBOUND_LEARNS: true;

type
  slice_t: 0..SLICES-1;
  bucket_t: 0..BUCKETS-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  tag_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  epoch_t: 0..EPOCHS-1;
  ports_t: array [slice_t] of boolean;
  kind_t: enum { SA_LOOKUP, LEARN };
  ahead_t: 0..2;

  -- ahead counts the requests of the same source that were sent earlier and
  -- have not yet reached the bank
  request_t: record
    kind: kind_t;
    tag: tag_t;
    key: key_t;
    epoch: epoch_t;
    stale: boolean;
    ahead: ahead_t;
  end;

  xbar_queue_t: record
    count: 0..XBAR_QUEUE_DEPTH;
    slot: array [0..XBAR_QUEUE_DEPTH-1] of request_t;
  end;

  bank_queue_t: record
    count: 0..BANK_QUEUE_DEPTH;
    slot: array [0..BANK_QUEUE_DEPTH-1] of request_t;
  end;

  vlan_answer_t: record
    tag: tag_t;
    drop: boolean;
    epoch: epoch_t;
    stale: boolean;
  end;

  entry_t: record
    busy: boolean;
    sa_sent: boolean;
    sa_done: boolean;
    vlan_sent: boolean;
    vlan_done: boolean;
    sa_key: key_t;
    sa_learnable: boolean;
    drop: boolean;
    epoch: epoch_t;
    stale: boolean;
    learn_sent: boolean;
  end;

  slice_state_t: record
    window: array [tag_t] of entry_t;
    head: tag_t;
    count: count_t;
    xbar_credit: 0..XBAR_QUEUE_DEPTH;
    vlan_credit: 0..VLAN_QUEUE_DEPTH;
    vlan_queue: array [0..VLAN_QUEUE_DEPTH-1] of tag_t;
    vlan_queue_count: 0..VLAN_QUEUE_DEPTH;
    vlan_answers: array [0..WINDOW-1] of vlan_answer_t;
    vlan_answer_count: count_t;
    accepted: 0..RING_DESCRIPTORS + OTHER_DESCRIPTORS;
  end;

  way_entry_t: record
    valid: boolean;
    key: key_t;
    port: slice_t;
    static: boolean;
    age: boolean;
    stale: boolean;
  end;

var
  slices: array [slice_t] of slice_state_t;
  xbar: array [slice_t] of xbar_queue_t;
  bank_credit: array [slice_t] of 0..BANK_QUEUE_DEPTH;
  bank_queue: array [slice_t] of bank_queue_t;
  inbound: xbar_queue_t;
  link_credit: 0..XBAR_QUEUE_DEPTH;
  table: array [bucket_t] of array [way_t] of way_entry_t;
  flush_busy: boolean;
  flush_mask: ports_t;
  sweep_position: bucket_t;
  sweep_end: bucket_t;
  pending: ports_t;
  blocked: ports_t;
  flush_requests: 0..FLUSH_REQUESTS;
  unblocked: boolean;

-- key placement
function bucket_of(key: key_t): bucket_t;
begin
  if key = 2 then
    return 1;
  endif;
  return 0;
end;

function any_port(ports: ports_t): boolean;
begin
  return exists p: slice_t do ports[p] endexists;
end;

-- epochs are held as the number of flush issues since they were read
-- (modulo four), so states that differ only in the absolute epoch merge. a
-- learn is current at 0, and the next issue is refused while one is at 3.
function older(value: epoch_t): epoch_t;
begin
  return (value + 1) % EPOCHS;
end;

-- window helpers
function learn_needed(s: slice_t; e: entry_t): boolean;
begin
  return !e.drop & e.sa_learnable;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.busy := false;
end;

-- queue helpers
procedure xbar_push(var q: xbar_queue_t; r: request_t);
begin
  assert q.count < XBAR_QUEUE_DEPTH "crossbar queue overflow";
  q.slot[q.count] := r;
  q.count := q.count + 1;
end;

procedure xbar_pop(var q: xbar_queue_t);
begin
  for i: 0..XBAR_QUEUE_DEPTH-1 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i+1];
    else
      undefine q.slot[i];
    endif;
  endfor;
  q.count := q.count - 1;
end;

procedure bank_push(var q: bank_queue_t; r: request_t);
begin
  assert q.count < BANK_QUEUE_DEPTH "bank queue overflow";
  q.slot[q.count] := r;
  q.count := q.count + 1;
end;

procedure bank_pop(var q: bank_queue_t);
begin
  for i: 0..BANK_QUEUE_DEPTH-1 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i+1];
    else
      undefine q.slot[i];
    endif;
  endfor;
  q.count := q.count - 1;
end;

-- requests of a source between the slice and the bank
function in_flight(s: slice_t): 0..3;
begin
  return xbar[s].count + bank_queue[s].count + (s = FAR_SLICE ? inbound.count : 0);
end;

procedure advance_xbar(var q: xbar_queue_t);
begin
  for i: 0..XBAR_QUEUE_DEPTH-1 do
    if i < q.count then
      q.slot[i].ahead := q.slot[i].ahead - 1;
    endif;
  endfor;
end;

-- the bank has taken the oldest request of the source
procedure advance(s: slice_t);
begin
  advance_xbar(xbar[s]);
  if s = FAR_SLICE then
    advance_xbar(inbound);
  endif;
  for i: 0..BANK_QUEUE_DEPTH-1 do
    if i < bank_queue[s].count then
      bank_queue[s].slot[i].ahead := bank_queue[s].slot[i].ahead - 1;
    endif;
  endfor;
end;

-- flush request at the top
-- every lookup whose VLAN read is done carries the old epoch, so its learn
-- is marked stale. a stale entry left after the flush ends is an error.
procedure request_flush(ports: ports_t);
begin
  for p: slice_t do
    if ports[p] then
      pending[p] := true;
    flush_requests := flush_requests + 1;
      for t: tag_t do
        if slices[p].window[t].busy & slices[p].window[t].vlan_done then
          slices[p].window[t].stale := true;
        endif;
      endfor;
      for i: 0..WINDOW-1 do
        if i < slices[p].vlan_answer_count then
          slices[p].vlan_answers[i].stale := true;
        endif;
      endfor;
      for i: 0..XBAR_QUEUE_DEPTH-1 do
        if i < xbar[p].count & xbar[p].slot[i].kind = LEARN then
          xbar[p].slot[i].stale := true;
        endif;
      endfor;
      if p = FAR_SLICE then
        for i: 0..XBAR_QUEUE_DEPTH-1 do
          if i < inbound.count & inbound.slot[i].kind = LEARN then
            inbound.slot[i].stale := true;
          endif;
        endfor;
      endif;
      for i: 0..BANK_QUEUE_DEPTH-1 do
        if i < bank_queue[p].count & bank_queue[p].slot[i].kind = LEARN then
          bank_queue[p].slot[i].stale := true;
        endif;
      endfor;
      for b: bucket_t do
        for w: way_t do
          if table[b][w].valid & !table[b][w].static & table[b][w].port = p then
            table[b][w].stale := true;
          endif;
        endfor;
      endfor;
    endif;
  endfor;
end;

-- bank learn write
procedure bank_learn(s: slice_t; r: request_t);
var b: bucket_t;
var done: boolean;
begin
  b := bucket_of(r.key);
  done := false;
  if r.epoch != 0 then
    done := true;
  endif;
  for w: way_t do
    if !done & table[b][w].valid & table[b][w].key = r.key then
      if !table[b][w].static then
        table[b][w].port := s;
        table[b][w].age := true;
        table[b][w].stale := r.stale;
      endif;
      done := true;
    endif;
  endfor;
  for w: way_t do
    if !done & !table[b][w].valid then
      table[b][w].valid := true;
      table[b][w].key := r.key;
      table[b][w].port := s;
      table[b][w].static := false;
      table[b][w].age := true;
      table[b][w].stale := r.stale;
      done := true;
    endif;
  endfor;
  for w: way_t do
    if !done & !table[b][w].static & !table[b][w].age then
      table[b][w].key := r.key;
      table[b][w].port := s;
      table[b][w].age := true;
      table[b][w].stale := r.stale;
      done := true;
    endif;
  endfor;
end;

procedure invalidate(b: bucket_t; w: way_t);
begin
  undefine table[b][w];
  table[b][w].valid := false;
end;

startstate "reset"
begin
  for s: slice_t do
    for t: tag_t do
      clear_entry(slices[s].window[t]);
    endfor;
    slices[s].head := 0;
    slices[s].count := 0;
    slices[s].xbar_credit := XBAR_QUEUE_DEPTH;
    slices[s].vlan_credit := VLAN_QUEUE_DEPTH;
    undefine slices[s].vlan_queue;
    slices[s].vlan_queue_count := 0;
    undefine slices[s].vlan_answers;
    slices[s].vlan_answer_count := 0;
    slices[s].accepted := 0;
    undefine xbar[s].slot;
    xbar[s].count := 0;
    bank_credit[s] := BANK_QUEUE_DEPTH;
    undefine bank_queue[s].slot;
    bank_queue[s].count := 0;
    pending[s] := false;
    blocked[s] := false;
    flush_mask[s] := false;
  endfor;

  -- key 0 installed static on port 0 in way 0
  for b: bucket_t do
    for w: way_t do
      invalidate(b, w);
    endfor;
  endfor;
  table[0][0].valid := true;
  table[0][0].key := 0;
  table[0][0].port := 0;
  table[0][0].static := true;
  table[0][0].age := false;
  table[0][0].stale := false;

  undefine inbound.slot;
  inbound.count := 0;
  link_credit := XBAR_QUEUE_DEPTH;

  flush_busy := false;
  flush_requests := 0;
  unblocked := false;
  undefine sweep_position;
  undefine sweep_end;
end;

-- descriptor accepted
ruleset s: slice_t; sa: key_t do
  rule "accept descriptor"
    slices[s].count < WINDOW &
    slices[s].accepted < (s = RING_PORT ? RING_DESCRIPTORS : OTHER_DESCRIPTORS)
  ==>
  var t: tag_t;
  begin
    t := (slices[s].head + slices[s].count) % WINDOW;
    assert !slices[s].window[t].busy "window tag reused while busy";
    clear_entry(slices[s].window[t]);
    slices[s].window[t].busy := true;
    slices[s].window[t].sa_sent := false;
    slices[s].window[t].sa_done := false;
    slices[s].window[t].vlan_sent := false;
    slices[s].window[t].vlan_done := false;
    slices[s].window[t].sa_key := sa;
    slices[s].window[t].stale := false;
    slices[s].window[t].learn_sent := false;
    slices[s].count := slices[s].count + 1;
    slices[s].accepted := slices[s].accepted + 1;
  end;
end;

-- SA lookup to the crossbar, oldest entry first
ruleset s: slice_t; t: tag_t do
  rule "send lookup"
    slices[s].window[t].busy & !slices[s].window[t].sa_sent &
    slices[s].xbar_credit > 0 &
    forall u: tag_t do
      (u = t) | !slices[s].window[u].busy | slices[s].window[u].sa_sent |
      ((u + WINDOW - slices[s].head) % WINDOW > (t + WINDOW - slices[s].head) % WINDOW)
    endforall
  ==>
  var r: request_t;
  begin
    undefine r;
    r.kind := SA_LOOKUP;
    r.tag := t;
    r.key := slices[s].window[t].sa_key;
    r.stale := false;
    r.ahead := in_flight(s);
    slices[s].window[t].sa_sent := true;
    slices[s].xbar_credit := slices[s].xbar_credit - 1;
    xbar_push(xbar[s], r);
  end;
end;

-- learn write from the window
ruleset s: slice_t; t: tag_t do
  rule "send learn"
    slices[s].window[t].busy &
    slices[s].window[t].sa_done & slices[s].window[t].vlan_done &
    !slices[s].window[t].learn_sent &
    learn_needed(s, slices[s].window[t]) &
    slices[s].xbar_credit > 0
  ==>
  var r: request_t;
  begin
    r.kind := LEARN;
    r.tag := t;
    r.key := slices[s].window[t].sa_key;
    r.epoch := slices[s].window[t].epoch;
    r.stale := slices[s].window[t].stale;
    r.ahead := in_flight(s);
    slices[s].window[t].learn_sent := true;
    slices[s].xbar_credit := slices[s].xbar_credit - 1;
    xbar_push(xbar[s], r);
  end;
end;

-- vlan request
ruleset s: slice_t; t: tag_t do
  rule "send vlan request"
    slices[s].window[t].busy & !slices[s].window[t].vlan_sent &
    slices[s].vlan_credit > 0
  ==>
  begin
    slices[s].window[t].vlan_sent := true;
    slices[s].vlan_credit := slices[s].vlan_credit - 1;
    assert slices[s].vlan_queue_count < VLAN_QUEUE_DEPTH "vlan queue overflow";
    slices[s].vlan_queue[slices[s].vlan_queue_count] := t;
    slices[s].vlan_queue_count := slices[s].vlan_queue_count + 1;
  end;
end;

-- vlan stage reads the record, the blocking map and the epoch
ruleset s: slice_t do
  rule "vlan read"
    slices[s].vlan_queue_count > 0
  ==>
  var a: vlan_answer_t;
  begin
    a.tag := slices[s].vlan_queue[0];
    a.drop := blocked[s];
    a.epoch := 0;
    a.stale := false;
    for i: 0..VLAN_QUEUE_DEPTH-1 do
      if i + 1 < slices[s].vlan_queue_count then
        slices[s].vlan_queue[i] := slices[s].vlan_queue[i+1];
      else
        undefine slices[s].vlan_queue[i];
      endif;
    endfor;
    slices[s].vlan_queue_count := slices[s].vlan_queue_count - 1;
    assert slices[s].vlan_credit < VLAN_QUEUE_DEPTH "vlan credit overflow";
    slices[s].vlan_credit := slices[s].vlan_credit + 1;
    assert slices[s].vlan_answer_count < WINDOW "vlan answer overflow";
    slices[s].vlan_answers[slices[s].vlan_answer_count] := a;
    slices[s].vlan_answer_count := slices[s].vlan_answer_count + 1;
  end;
end;

ruleset s: slice_t do
  rule "vlan answer"
    slices[s].vlan_answer_count > 0
  ==>
  var a: vlan_answer_t;
  begin
    a := slices[s].vlan_answers[0];
    if !slices[s].window[a.tag].busy | !slices[s].window[a.tag].vlan_sent |
       slices[s].window[a.tag].vlan_done then
      error "unexpected vlan answer";
    endif;
    slices[s].window[a.tag].vlan_done := true;
    slices[s].window[a.tag].drop := a.drop;
    slices[s].window[a.tag].epoch := a.epoch;
    slices[s].window[a.tag].stale := a.stale;
    for i: 0..WINDOW-1 do
      if i + 1 < slices[s].vlan_answer_count then
        slices[s].vlan_answers[i] := slices[s].vlan_answers[i+1];
      else
        undefine slices[s].vlan_answers[i];
      endif;
    endfor;
    slices[s].vlan_answer_count := slices[s].vlan_answer_count - 1;
  end;
end;

-- crossbar to bank queue, near slice
ruleset s: slice_t do
  rule "crossbar forward"
    s != FAR_SLICE & xbar[s].count > 0 & bank_credit[s] > 0
  ==>
  begin
    bank_credit[s] := bank_credit[s] - 1;
    bank_push(bank_queue[s], xbar[s].slot[0]);
    xbar_pop(xbar[s]);
    assert slices[s].xbar_credit < XBAR_QUEUE_DEPTH "crossbar credit overflow";
    slices[s].xbar_credit := slices[s].xbar_credit + 1;
  end;
end;

-- link arbiter moves the far slice's request into the inbound queue
rule "link transfer"
  xbar[FAR_SLICE].count > 0 & link_credit > 0
==>
begin
  link_credit := link_credit - 1;
  assert inbound.count < XBAR_QUEUE_DEPTH "inbound queue overflow";
  inbound.slot[inbound.count] := xbar[FAR_SLICE].slot[0];
  inbound.count := inbound.count + 1;
  xbar_pop(xbar[FAR_SLICE]);
  assert slices[FAR_SLICE].xbar_credit < XBAR_QUEUE_DEPTH "crossbar credit overflow";
  slices[FAR_SLICE].xbar_credit := slices[FAR_SLICE].xbar_credit + 1;
end;

-- inbound queue to bank queue
-- the link side registers this pop before it counts the credit. the credit
-- is returned here at once, which allows every order that the register does.
rule "inbound forward"
  inbound.count > 0 & bank_credit[FAR_SLICE] > 0
==>
begin
  bank_credit[FAR_SLICE] := bank_credit[FAR_SLICE] - 1;
  bank_push(bank_queue[FAR_SLICE], inbound.slot[0]);
  xbar_pop(inbound);
  assert link_credit < XBAR_QUEUE_DEPTH "link credit overflow";
  link_credit := link_credit + 1;
end;

-- bank serves one queued request
ruleset s: slice_t do
  rule "bank request"
    bank_queue[s].count > 0
  ==>
  var r: request_t;
  var b: bucket_t;
  begin
    r := bank_queue[s].slot[0];
    bank_pop(bank_queue[s]);
    assert bank_credit[s] < BANK_QUEUE_DEPTH "bank credit overflow";
    bank_credit[s] := bank_credit[s] + 1;

    if r.ahead != 0 then
      error "request reached the bank ahead of an earlier one";
    endif;
    advance(s);

    if r.kind = LEARN then
      bank_learn(s, r);
    else
      if !slices[s].window[r.tag].busy | !slices[s].window[r.tag].sa_sent |
         slices[s].window[r.tag].sa_done then
        error "unexpected SA answer";
      endif;
      b := bucket_of(r.key);
      slices[s].window[r.tag].sa_done := true;
      slices[s].window[r.tag].sa_learnable := true;
      for w: way_t do
        if table[b][w].valid & table[b][w].key = r.key then
          slices[s].window[r.tag].sa_learnable :=
            !table[b][w].static & (table[b][w].port != s | !table[b][w].age);
        endif;
      endfor;
    endif;
  end;
end;

-- result leaves the window head when the queue manager is ready
ruleset s: slice_t do
  rule "result"
    slices[s].count > 0 &
    slices[s].window[slices[s].head].sa_done &
    slices[s].window[slices[s].head].vlan_done &
    (slices[s].window[slices[s].head].learn_sent |
     !learn_needed(s, slices[s].window[slices[s].head]))
  ==>
  begin
    clear_entry(slices[s].window[slices[s].head]);
    slices[s].head := (slices[s].head + 1) % WINDOW;
    slices[s].count := slices[s].count - 1;
  end;
end;

-- learns in flight by epoch, as the slices and the crossbar report them
function learn_epoch_seen(value: epoch_t): boolean;
begin
  for s: slice_t do
    for t: tag_t do
      if slices[s].window[t].busy & slices[s].window[t].vlan_done &
         !slices[s].window[t].learn_sent & slices[s].window[t].epoch = value then
        return true;
      endif;
    endfor;
    if REPORT_VLAN_ANSWERS then
      for i: 0..WINDOW-1 do
        if i < slices[s].vlan_answer_count then
          if slices[s].vlan_answers[i].epoch = value then
            return true;
          endif;
        endif;
      endfor;
    endif;
    for i: 0..XBAR_QUEUE_DEPTH-1 do
      if i < xbar[s].count then
        if xbar[s].slot[i].kind = LEARN & xbar[s].slot[i].epoch = value then
          return true;
        endif;
      endif;
    endfor;
    for i: 0..BANK_QUEUE_DEPTH-1 do
      if i < bank_queue[s].count then
        if bank_queue[s].slot[i].kind = LEARN & bank_queue[s].slot[i].epoch = value then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  if REPORT_INBOUND_LEARNS then
    for i: 0..XBAR_QUEUE_DEPTH-1 do
      if i < inbound.count then
        if inbound.slot[i].kind = LEARN & inbound.slot[i].epoch = value then
          return true;
        endif;
      endif;
    endfor;
  endif;
  return false;
end;

-- flush requests, all for the ring port
rule "mep loss"
  !blocked[RING_PORT] & !unblocked & flush_requests < FLUSH_REQUESTS
==>
var ports: ports_t;
begin
  blocked[RING_PORT] := true;
  for q: slice_t do
    ports[q] := (q = RING_PORT);
  endfor;
  request_flush(ports);
end;

rule "flush request"
  !pending[RING_PORT] & flush_requests < FLUSH_REQUESTS
==>
var ports: ports_t;
begin
  for q: slice_t do
    ports[q] := (q = RING_PORT);
  endfor;
  request_flush(ports);
end;

-- software clears the loss flag and unblocks
rule "software unblock"
  blocked[RING_PORT]
==>
begin
  blocked[RING_PORT] := false;
  unblocked := true;
end;

-- epoch rule: issue only when no learn carries the next epoch
rule "issue flush"
  any_port(pending) & !learn_epoch_seen(EPOCHS-1)
==>
begin
  for s: slice_t do
    for t: tag_t do
      if slices[s].window[t].busy & slices[s].window[t].vlan_done then
        slices[s].window[t].epoch := older(slices[s].window[t].epoch);
      endif;
    endfor;
    for i: 0..WINDOW-1 do
      if i < slices[s].vlan_answer_count then
        slices[s].vlan_answers[i].epoch := older(slices[s].vlan_answers[i].epoch);
      endif;
    endfor;
    for i: 0..XBAR_QUEUE_DEPTH-1 do
      if i < xbar[s].count then
        if xbar[s].slot[i].kind = LEARN then
          xbar[s].slot[i].epoch := older(xbar[s].slot[i].epoch);
        endif;
      endif;
    endfor;
    for i: 0..BANK_QUEUE_DEPTH-1 do
      if i < bank_queue[s].count then
        if bank_queue[s].slot[i].kind = LEARN then
          bank_queue[s].slot[i].epoch := older(bank_queue[s].slot[i].epoch);
        endif;
      endif;
    endfor;
  endfor;
  for i: 0..XBAR_QUEUE_DEPTH-1 do
    if i < inbound.count then
      if inbound.slot[i].kind = LEARN then
        inbound.slot[i].epoch := older(inbound.slot[i].epoch);
      endif;
    endif;
  endfor;
  if flush_busy then
    for p: slice_t do
      flush_mask[p] := flush_mask[p] | pending[p];
    endfor;
    sweep_end := sweep_position;
  else
    flush_busy := true;
      flush_mask := pending;
    sweep_position := 0;
    sweep_end := 0;
  endif;
  for p: slice_t do
    pending[p] := false;
  endfor;
end;

rule "flush step"
  flush_busy
==>
begin
  for w: way_t do
    if table[sweep_position][w].valid & !table[sweep_position][w].static &
       flush_mask[table[sweep_position][w].port] then
      invalidate(sweep_position, w);
    endif;
  endfor;
  sweep_position := (sweep_position + 1) % BUCKETS;
  if sweep_position = sweep_end then
    flush_busy := false;
    unblocked := false;
    for p: slice_t do
      flush_mask[p] := false;
    endfor;
    undefine sweep_position;
    undefine sweep_end;
  endif;
end;

-- data
invariant "one entry per key"
  forall b: bucket_t do forall v: way_t do forall w: way_t do
    v = w | !table[b][v].valid | !table[b][w].valid | table[b][v].key != table[b][w].key
  endforall endforall endforall;

invariant "static entry kept"
  table[0][0].valid & table[0][0].key = 0 & table[0][0].static & table[0][0].port = 0;

invariant "entry in its own bucket"
  forall b: bucket_t do forall w: way_t do
    !table[b][w].valid | bucket_of(table[b][w].key) = b
  endforall endforall;

invariant "no stale entry after the flush"
  flush_busy | any_port(pending) |
  forall b: bucket_t do forall w: way_t do
    !table[b][w].valid | !table[b][w].stale
  endforall endforall;

-- credits
invariant "crossbar credits conserved"
  forall s: slice_t do
    slices[s].xbar_credit + xbar[s].count = XBAR_QUEUE_DEPTH
  endforall;

invariant "bank credits conserved"
  forall s: slice_t do
    bank_credit[s] + bank_queue[s].count = BANK_QUEUE_DEPTH
  endforall;

invariant "link credits conserved"
  link_credit + inbound.count = XBAR_QUEUE_DEPTH;

-- deadlock
-- inputs are bounded, so a run ends drained. this rule keeps a drained
-- state from counting as stuck, and every other stuck state is a deadlock.
function drained(): boolean;
begin
  return forall s: slice_t do
    slices[s].count = 0 & xbar[s].count = 0 & bank_queue[s].count = 0
  endforall & inbound.count = 0 & !flush_busy & !any_port(pending);
end;

rule "drained"
  drained()
==>
begin
end;

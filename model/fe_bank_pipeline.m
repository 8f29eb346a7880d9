-- sizes
const
  SOURCES: 2;
  BUCKETS: 2;
  WAYS: 2;
  KEYS: 3;
  BANK_QUEUE_DEPTH: 1;
  EPOCHS: 4;

  -- inputs in a run
  REQUESTS: 2;
  TOTAL_REQUESTS: 3;
  FLUSH_REQUESTS: 2;
  AGING_STARTS: 1;
  ARRIVALS: 2 + 2*KEYS;

  -- set false to reproduce a counterexample
  HAZARD_STALL: true;
  COPY_WAITS_FOR_WRITE: true;

  -- set false to let a copy hit ride beside a step on its own bucket
  RIDER_AVOIDS_STEP_BUCKET: true;

type
  source_t: 0..SOURCES-1;
  bucket_t: 0..BUCKETS-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  epoch_t: 0..EPOCHS-1;
  ports_t: array [source_t] of boolean;
  kind_t: enum { LOOKUP, LEARN, FLUSH_STEP, AGING_STEP };

  way_entry_t: record
    valid: boolean;
    key: key_t;
    port: source_t;
    static: boolean;
    age: boolean;
  end;

  bucket_data_t: array [way_t] of way_entry_t;

  request_t: record
    kind: kind_t;
    key: key_t;
    epoch: epoch_t;
    stale: boolean;
  end;

  queue_t: record
    count: 0..BANK_QUEUE_DEPTH;
    slot: array [0..BANK_QUEUE_DEPTH-1] of request_t;
  end;

  -- one pipeline stage: read issued, captured, compared. a step can carry
  -- a copy hit beside it (the rider)
  stage_t: record
    busy: boolean;
    kind: kind_t;
    source: source_t;
    bucket: bucket_t;
    key: key_t;
    epoch: epoch_t;
    stale: boolean;
    refill: boolean;
    data: bucket_data_t;
    rider: boolean;
    rider_bucket: bucket_t;
  end;

  write_t: record
    busy: boolean;
    bucket: bucket_t;
    data: bucket_data_t;
  end;

var
  sram: array [bucket_t] of bucket_data_t;
  queue: array [source_t] of queue_t;
  credit: array [source_t] of 0..BANK_QUEUE_DEPTH;
  credit_return: array [source_t] of boolean;
  capture: stage_t;
  compare: stage_t;
  write: write_t;
  copy_valid: boolean;
  copy_bucket: bucket_t;
  copy_data: bucket_data_t;
  flushing: boolean;
  aging: boolean;
  flush_mask: ports_t;
  position: bucket_t;
  sweep_end: bucket_t;
  sweep_reads_done: boolean;
  requests: array [source_t] of 0..REQUESTS;
  total_requests: 0..TOTAL_REQUESTS;
  flush_requests: 0..FLUSH_REQUESTS;
  aging_starts: 0..AGING_STARTS;

  -- reference contents with every decided write applied, and the stale
  -- mark of entries learned from lookups made before a flush request
  golden: array [bucket_t] of bucket_data_t;
  stale: array [bucket_t] of array [way_t] of boolean;

-- key placement
function bucket_of(key: key_t): bucket_t;
begin
  if key = 2 then
    return 1;
  endif;
  return 0;
end;

function same_data(a: bucket_data_t; b: bucket_data_t): boolean;
begin
  for w: way_t do
    if a[w].valid != b[w].valid then
      return false;
    endif;
    if a[w].valid then
      if a[w].key != b[w].key | a[w].port != b[w].port |
         a[w].static != b[w].static | a[w].age != b[w].age then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure clear_way(var e: way_entry_t);
begin
  undefine e;
  e.valid := false;
end;

function is_rmw(kind: kind_t): boolean;
begin
  return kind != LOOKUP;
end;

-- a bucket has a read-modify-write between its read and its write
function write_in_flight(b: bucket_t): boolean;
begin
  if capture.busy then
    if is_rmw(capture.kind) & capture.bucket = b then
      return true;
    endif;
  endif;
  if compare.busy then
    if is_rmw(compare.kind) & compare.bucket = b then
      return true;
    endif;
  endif;
  if write.busy then
    if write.bucket = b then
      return true;
    endif;
  endif;
  return false;
end;

function learn_epoch_seen(value: epoch_t): boolean;
begin
  for s: source_t do
    for i: 0..BANK_QUEUE_DEPTH-1 do
      if i < queue[s].count then
        if queue[s].slot[i].kind = LEARN & queue[s].slot[i].epoch = value then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  if capture.busy then
    if capture.kind = LEARN & capture.epoch = value then
      return true;
    endif;
  endif;
  if compare.busy then
    if compare.kind = LEARN & compare.epoch = value then
      return true;
    endif;
  endif;
  return false;
end;

function sweep_in_flight(): boolean;
begin
  if capture.busy then
    if capture.kind = FLUSH_STEP | capture.kind = AGING_STEP then
      return true;
    endif;
  endif;
  if compare.busy then
    if compare.kind = FLUSH_STEP | compare.kind = AGING_STEP then
      return true;
    endif;
  endif;
  return false;
end;

function any_port(ports: ports_t): boolean;
begin
  return exists p: source_t do ports[p] endexists;
end;

procedure clear_stage(var st: stage_t);
begin
  undefine st;
  st.busy := false;
end;

-- learn decision on the compared data
procedure apply_learn(var d: bucket_data_t; source: source_t; key: key_t; var written: way_t; var changed: boolean);
var done: boolean;
begin
  done := false;
  changed := false;
  for w: way_t do
    if !done & d[w].valid & d[w].key = key then
      if !d[w].static & (d[w].port != source | !d[w].age) then
        d[w].port := source;
        d[w].age := true;
        written := w;
        changed := true;
      endif;
      done := true;
    endif;
  endfor;
  for w: way_t do
    if !done & !d[w].valid then
      d[w].valid := true;
      d[w].key := key;
      d[w].port := source;
      d[w].static := false;
      d[w].age := true;
      written := w;
      changed := true;
      done := true;
    endif;
  endfor;
  for w: way_t do
    if !done & !d[w].static & !d[w].age then
      d[w].key := key;
      d[w].port := source;
      d[w].age := true;
      written := w;
      changed := true;
      done := true;
    endif;
  endfor;
end;

-- compare stage: decide, check against the reference, queue the write
procedure do_compare();
var d: bucket_data_t;
var changed: boolean;
var written: way_t;
var b: bucket_t;
begin
  -- the rider compares against the copy as it stands now, ahead of the step
  if compare.rider then
    b := compare.rider_bucket;
    assert copy_valid & copy_bucket = b "rider found another bucket in the copy";
    assert same_data(copy_data, golden[b]) "rider missed an earlier write";
  endif;

  b := compare.bucket;
  d := compare.data;
  assert same_data(d, golden[b]) "read missed an earlier write";
  changed := false;
  undefine written;

  if compare.kind = LEARN then
    if compare.epoch = 0 then
      apply_learn(d, compare.source, compare.key, written, changed);
    endif;
  elsif compare.kind = FLUSH_STEP then
    for w: way_t do
      if d[w].valid & !d[w].static then
        if flush_mask[d[w].port] then
          clear_way(d[w]);
          stale[b][w] := false;
          changed := true;
        endif;
      endif;
    endfor;
  elsif compare.kind = AGING_STEP then
    for w: way_t do
      if d[w].valid & !d[w].static then
        if d[w].age then
          d[w].age := false;
        else
          clear_way(d[w]);
          stale[b][w] := false;
        endif;
        changed := true;
      endif;
    endfor;
  endif;

  if changed then
    golden[b] := d;
    if compare.kind = LEARN then
      stale[b][written] := compare.stale;
    endif;
    write.busy := true;
    write.bucket := b;
    write.data := d;
  endif;
end;

-- one request or sweep read into the pipeline
procedure issue_read(kind: kind_t; source: source_t; b: bucket_t; r: request_t; from_copy: boolean; refill: boolean; copied: bucket_data_t);
begin
  capture.busy := true;
  capture.kind := kind;
  capture.bucket := b;
  capture.refill := refill;
  capture.rider := false;

  -- a lookup's key and source only route its answer, which is not checked
  if kind = LEARN then
    capture.source := source;
    capture.key := r.key;
    capture.epoch := r.epoch;
    capture.stale := r.stale;
  endif;
  if from_copy then
    capture.data := copied;
  else
    capture.data := sram[b];
  endif;
end;

procedure pop(s: source_t);
begin
  for i: 0..BANK_QUEUE_DEPTH-1 do
    if i + 1 < queue[s].count then
      queue[s].slot[i] := queue[s].slot[i+1];
    else
      undefine queue[s].slot[i];
    endif;
  endfor;
  queue[s].count := queue[s].count - 1;
  credit_return[s] := true;
end;

function request_ready(s: source_t): boolean;
var b: bucket_t;
begin
  if queue[s].count = 0 then
    return false;
  endif;
  b := bucket_of(queue[s].slot[0].key);
  return !HAZARD_STALL | !write_in_flight(b);
end;

function lookup_ready(s: source_t): boolean;
begin
  if !request_ready(s) then
    return false;
  endif;
  return queue[s].slot[0].kind = LOOKUP;
end;

function copy_ready(s: source_t): boolean;
var b: bucket_t;
begin
  if queue[s].count = 0 | !copy_valid then
    return false;
  endif;
  if queue[s].slot[0].kind != LOOKUP then
    return false;
  endif;
  b := bucket_of(queue[s].slot[0].key);
  return copy_bucket = b & (!COPY_WAITS_FOR_WRITE | !write_in_flight(b));
end;

function refill_pending(): boolean;
begin
  if capture.busy then
    return capture.refill;
  endif;
  return false;
end;

-- a rider sees the copied bucket as the bank's arbiter does. a DA lookup
-- from the macro changes it at issue, before the data reaches the copy
function rider_ready(s: source_t): boolean;
var b: bucket_t;
begin
  if queue[s].count = 0 then
    return false;
  endif;
  if queue[s].slot[0].kind != LOOKUP then
    return false;
  endif;
  b := bucket_of(queue[s].slot[0].key);
  if refill_pending() then
    if capture.bucket != b then
      return false;
    endif;
  elsif !copy_valid then
    return false;
  elsif copy_bucket != b then
    return false;
  endif;
  if RIDER_AVOIDS_STEP_BUCKET & position = b then
    return false;
  endif;
  return !COPY_WAITS_FOR_WRITE | !write_in_flight(b);
end;

function sweep_ready(): boolean;
begin
  if !(flushing | aging) | sweep_reads_done then
    return false;
  endif;
  return !HAZARD_STALL | !write_in_flight(position);
end;

-- flush request at the top, already cleared by the epoch rule
procedure flush_issue(p: source_t);
begin
  for s: source_t do
    for i: 0..BANK_QUEUE_DEPTH-1 do
      if i < queue[s].count then
        if queue[s].slot[i].kind = LEARN then
          queue[s].slot[i].epoch := (queue[s].slot[i].epoch + 1) % EPOCHS;
          if s = p then
            queue[s].slot[i].stale := true;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  if capture.busy then
    if capture.kind = LEARN then
      capture.epoch := (capture.epoch + 1) % EPOCHS;
      if capture.source = p then
        capture.stale := true;
      endif;
    endif;
  endif;
  if compare.busy then
    if compare.kind = LEARN then
      compare.epoch := (compare.epoch + 1) % EPOCHS;
      if compare.source = p then
        compare.stale := true;
      endif;
    endif;
  endif;
  for b: bucket_t do
    for w: way_t do
      if golden[b][w].valid & !golden[b][w].static & golden[b][w].port = p then
        stale[b][w] := true;
      endif;
    endfor;
  endfor;

  if flushing then
    flush_mask[p] := true;
    sweep_end := position;
    sweep_reads_done := false;
  else
    flushing := true;
    aging := false;
    for q: source_t do
      flush_mask[q] := (q = p);
    endfor;
    position := 0;
    sweep_end := 0;
    sweep_reads_done := false;
  endif;
end;

startstate "after clear"
begin
  for b: bucket_t do
    for w: way_t do
      clear_way(sram[b][w]);
      stale[b][w] := false;
    endfor;
  endfor;

  -- key 0 installed static on source 0
  sram[0][0].valid := true;
  sram[0][0].key := 0;
  sram[0][0].port := 0;
  sram[0][0].static := true;
  sram[0][0].age := false;
  golden := sram;

  for s: source_t do
    undefine queue[s].slot;
    queue[s].count := 0;
    credit[s] := BANK_QUEUE_DEPTH;
    credit_return[s] := false;
    requests[s] := 0;
    flush_mask[s] := false;
  endfor;
  clear_stage(capture);
  clear_stage(compare);
  undefine write;
  write.busy := false;
  copy_valid := false;
  undefine copy_bucket;
  undefine copy_data;
  flushing := false;
  aging := false;
  undefine position;
  undefine sweep_end;
  sweep_reads_done := false;
  flush_requests := 0;
  aging_starts := 0;
  total_requests := 0;
end;

-- one rule firing is one clock cycle. the choice names what the arbiter
-- issues this cycle: 0 nothing, 1 and 2 the head of queue 0 or 1 read from
-- the macro (a lookup as a DA lookup), 3 and 4 the same heads answered from
-- the shared-read copy, 5 the sweep, 6 and 7 the sweep with the copy hit of
-- queue 0 or 1 beside it, 8 a lookup of queue 1 read from the macro as an
-- SA lookup. SA reads from queue 0 are left out to keep the run within five
-- minutes.
-- an arrival names the source and then a lookup of bucket 0 or 1, a current
-- learn of a key, or a learn read before the last flush, which needs a flush
-- first. the event is a flush of port 0 or 1 or an aging start.
ruleset choice: 0..8; arrival: 0..SOURCES*ARRIVALS; event: 0..3 do
  rule "cycle"
    (choice = 0 |
     (choice >= 1 & choice <= 2 & !write.busy & request_ready(choice - 1)) |
     (choice >= 3 & choice <= 4 & copy_ready(choice - 3)) |
     (choice = 5 & !write.busy & sweep_ready()) |
     (choice >= 6 & choice <= 7 & !write.busy & sweep_ready() & rider_ready(choice - 6)) |
     (choice = 8 & !write.busy & lookup_ready(1))) &
    (arrival = 0 |
     (credit[(arrival - 1) / ARRIVALS] > 0 &
      requests[(arrival - 1) / ARRIVALS] < REQUESTS & total_requests < TOTAL_REQUESTS &
      ((arrival - 1) % ARRIVALS < 2 + KEYS | flush_requests > 0))) &
    (event = 0 |
     (event <= 2 & flush_requests < FLUSH_REQUESTS & !learn_epoch_seen(EPOCHS-1)) |
     (event = 3 & !flushing & !aging & aging_starts < AGING_STARTS))
  ==>
  var s: source_t;
  var r: request_t;
  var b: bucket_t;
  var index: 0..ARRIVALS-1;
  var copied: bucket_data_t;
  begin
    -- the copy is read as it stood at the start of the cycle
    copied := copy_data;

    -- write stage, then the copy follows it
    if write.busy then
      sram[write.bucket] := write.data;
      if copy_valid & copy_bucket = write.bucket then
        copy_data := write.data;
      endif;
      undefine write;
      write.busy := false;
    endif;

    -- compare stage
    if compare.busy then
      do_compare();
    endif;

    -- capture stage; a DA lookup read from the macro refills the copy
    compare := capture;
    if refill_pending() then
      copy_valid := true;
      copy_bucket := capture.bucket;
      copy_data := capture.data;
    endif;
    if compare.busy then
      undefine compare.refill;
    endif;
    clear_stage(capture);

    -- credits freed last cycle reach the crossbar
    for q: source_t do
      if credit_return[q] then
        assert credit[q] < BANK_QUEUE_DEPTH "credit overflow";
        credit[q] := credit[q] + 1;
        credit_return[q] := false;
      endif;
    endfor;

    -- arbiter
    if (choice >= 1 & choice <= 4) | choice >= 8 then
      if choice <= 2 then
        s := choice - 1;
      elsif choice <= 4 then
        s := choice - 3;
      else
        s := 1;
      endif;
      r := queue[s].slot[0];
      issue_read(r.kind, s, bucket_of(r.key), r, choice >= 3 & choice <= 4, choice <= 2 & r.kind = LOOKUP, copied);
      pop(s);
    elsif choice >= 5 then
      if flushing then
        issue_read(FLUSH_STEP, 0, position, r, false, false, copied);
      else
        issue_read(AGING_STEP, 0, position, r, false, false, copied);
      endif;
      position := (position + 1) % BUCKETS;
      if flushing & position = sweep_end then
        sweep_reads_done := true;
      endif;
      if aging & position = 0 then
        sweep_reads_done := true;
      endif;

      -- rider
      if choice >= 6 then
        s := choice - 6;
        capture.rider := true;
        capture.rider_bucket := bucket_of(queue[s].slot[0].key);
        pop(s);
      endif;
    endif;

    -- arrival from the crossbar
    if arrival != 0 then
      s := (arrival - 1) / ARRIVALS;
      index := (arrival - 1) % ARRIVALS;
      undefine r;
      if index < 2 then
        r.kind := LOOKUP;
        r.key := index + 1;
      elsif index < 2 + KEYS then
        r.kind := LEARN;
        r.key := index - 2;
        r.epoch := 0;
        r.stale := false;
      else
        r.kind := LEARN;
        r.key := index - 2 - KEYS;
        r.epoch := 1;
        r.stale := true;
      endif;
      assert queue[s].count < BANK_QUEUE_DEPTH "queue overflow";
      queue[s].slot[queue[s].count] := r;
      queue[s].count := queue[s].count + 1;
      credit[s] := credit[s] - 1;
      requests[s] := requests[s] + 1;
      total_requests := total_requests + 1;
    endif;

    -- flush or aging request
    if event = 1 | event = 2 then
      flush_requests := flush_requests + 1;
      flush_issue(event - 1);
    elsif event = 3 then
      aging := true;
      aging_starts := aging_starts + 1;
      position := 0;
      sweep_reads_done := false;
    endif;

    -- the sweep ends when its last bucket has been written
    if (flushing | aging) & sweep_reads_done & !write.busy & !sweep_in_flight() then
      flushing := false;
      aging := false;
      for q: source_t do
        flush_mask[q] := false;
      endfor;
      undefine position;
      undefine sweep_end;
      sweep_reads_done := false;
    endif;
  end;
end;

-- data
invariant "macro matches the reference"
  forall b: bucket_t do
    write_in_flight(b) | same_data(sram[b], golden[b])
  endforall;

invariant "copy matches the reference"
  !copy_valid | write_in_flight(copy_bucket) | same_data(copy_data, golden[copy_bucket]);

invariant "one entry per key"
  forall b: bucket_t do forall v: way_t do forall w: way_t do
    v = w | !golden[b][v].valid | !golden[b][w].valid | golden[b][v].key != golden[b][w].key
  endforall endforall endforall;

invariant "static entry kept"
  golden[0][0].valid & golden[0][0].key = 0 & golden[0][0].static;

invariant "no stale entry after the flush"
  flushing |
  forall b: bucket_t do forall w: way_t do
    !golden[b][w].valid | !stale[b][w]
  endforall endforall;

-- credits
invariant "credits conserved"
  forall s: source_t do
    credit[s] + queue[s].count + (credit_return[s] ? 1 : 0) = BANK_QUEUE_DEPTH
  endforall;

-- deadlock
-- every stage empties within three cycles whatever the inputs, so the bank
-- cannot deadlock if each stalled request or sweep waits on a busy stage.
function pipeline_busy(): boolean;
begin
  return capture.busy | compare.busy | write.busy;
end;

invariant "a stalled request waits on a busy stage"
  forall s: source_t do
    queue[s].count = 0 | pipeline_busy() | request_ready(s) | copy_ready(s)
  endforall;

invariant "a stalled sweep waits on a busy stage"
  !(flushing | aging) | pipeline_busy() | (!sweep_reads_done & sweep_ready());

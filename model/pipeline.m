-- Dagupan-DIR bank pipeline and pending table, one step per core_clk cycle
--
-- One bank with one set of one way, two lines, three hosts and the smallest table at which requests collide
-- (two entries), with five requests in all. Response and snoop slots are taken as always free, and the
-- sharer field is a plain host mask, since the message model checks its format.

const
  HOSTS: 3;
  LINES: 2;
  ENTRIES: 2;
  QUEUE: 3;
  BUDGET: 5;

type
  host_t: 0..HOSTS-1;
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  op_t: enum { READ_SHARED, READ_OWN, EVICT };
  way_state_t: enum { WAY_INVALID, WAY_SHARED, WAY_OWNED };
  summary_t: enum { SUM_NONE, SUM_SHARED, SUM_OWNED };
  entry_state_t: enum { FREE, READ, FILL, WRITE, HELD, REPLAY };
  source_t: enum { FROM_QUEUE, FROM_SIDE };

  request_t: record
    host: host_t;
    line: line_t;
    op: op_t;
  end;

  way_t: record
    state: way_state_t;
    line: line_t;
    holder: array [host_t] of boolean;
  end;

  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    request: request_t;
    summary: summary_t;
    sent: boolean;
    pushed: boolean;
    older: array [entry_t] of boolean;
  end;

  queue_rec_t: record
    request: request_t;
    issued: boolean;
  end;

  stage_t: record
    valid: boolean;
    dropped: boolean;
    source: source_t;
    entry: entry_t;
    request: request_t;
    words: way_t;
    match: array [entry_t] of boolean;
  end;

var
  issued_requests: 0..BUDGET;

  -- bank
  sram: way_t;
  queue: array [0..QUEUE-1] of queue_rec_t;
  queue_count: 0..QUEUE;
  side: 0..ENTRIES;
  read_stage: stage_t;
  update_stage: stage_t;
  write_stage: stage_t;

  -- spine
  table: array [entry_t] of entry_rec_t;
  spare: 0..ENTRIES;
  memory_dir: array [line_t] of summary_t;

  -- reference and request tracking
  reference: way_t;
  pending: array [host_t] of boolean;
  request: array [host_t] of request_t;
  unserved: array [host_t] of boolean;
  ahead: array [host_t] of array [host_t] of boolean;


procedure clear_way(var w: way_t);
begin
  w.state := WAY_INVALID;
  undefine w.line;
  undefine w.holder;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function is_open(e: entry_t): boolean;
begin
  return table[e].state = READ | table[e].state = FILL | table[e].state = WRITE;
end;

procedure release(e: entry_t);
begin
  undefine table[e];
  table[e].state := FREE;
  for i: entry_t do
    if table[i].state != FREE then
      table[i].older[e] := false;
    end;
  end;
end;

procedure allocate(e: entry_t; s: entry_state_t; r: request_t);
begin
  for i: entry_t do
    table[e].older[i] := false;
    if table[i].state != FREE & i != e then
      table[i].older[e] := true;
    end;
  end;
  table[e].state := s;
  table[e].line := r.line;
  table[e].request := r;
  undefine table[e].summary;
  table[e].sent := false;
  table[e].pushed := false;
end;

-- directory function on a hit, with the sharer field as a mask
procedure apply_hit(var w: way_t; r: request_t);
begin
  switch r.op
  case READ_SHARED:
    w.state := WAY_SHARED;
    w.holder[r.host] := true;
  case READ_OWN:
    w.state := WAY_OWNED;
    for h: host_t do
      w.holder[h] := h = r.host;
    end;
  case EVICT:
    if w.state = WAY_SHARED | w.holder[r.host] then
      w.holder[r.host] := false;
    end;
    if forall h: host_t do !w.holder[h] end then
      clear_way(w);
    end;
  end;
end;

procedure apply_fill(var w: way_t; r: request_t; s: summary_t);
begin
  w.line := r.line;
  for h: host_t do
    w.holder[h] := (s != SUM_NONE & r.op = READ_SHARED) | h = r.host;
  end;
  if r.op = READ_SHARED then
    w.state := WAY_SHARED;
  else
    w.state := WAY_OWNED;
  end;
end;

procedure serve(r: request_t);
begin
  for g: host_t do
    assert !ahead[r.host][g] "same-line request served out of arrival order";
  end;
  for h: host_t do
    ahead[h][r.host] := false;
  end;
  unserved[r.host] := false;
  pending[r.host] := false;
  undefine request[r.host];
end;

function hit(w: way_t; l: line_t): boolean;
begin
  return w.state != WAY_INVALID & w.line = l;
end;

function queue_slot(h: host_t): 0..QUEUE;
begin
  for i := 0 to QUEUE-1 do
    if i < queue_count & queue[i].request.host = h then
      return i;
    end;
  end;
  return QUEUE;
end;

procedure remove_queue(k: 0..QUEUE-1);
begin
  for i := 0 to QUEUE-2 do
    if i >= k & i + 1 < queue_count then
      queue[i] := queue[i+1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;


startstate
begin
  issued_requests := 0;
  clear_way(sram);
  clear_way(reference);
  undefine queue;
  queue_count := 0;
  side := ENTRIES;
  clear_stage(read_stage);
  clear_stage(update_stage);
  clear_stage(write_stage);
  for e: entry_t do
    undefine table[e];
    table[e].state := FREE;
  end;
  spare := ENTRIES;
  for l: line_t do
    memory_dir[l] := SUM_NONE;
  end;
  for h: host_t do
    pending[h] := false;
    undefine request[h];
    unserved[h] := false;
    for g: host_t do
      ahead[h][g] := false;
    end;
  end;
end;


-- One clock cycle. The inputs are a request from the crossbar (host HOSTS for none) and a memory response for
-- one entry (ENTRIES for none).
ruleset a: 0..HOSTS; l: line_t; o: op_t; m: 0..ENTRIES do
  rule "cycle"
    (a = HOSTS & l = 0 & o = READ_SHARED
      | a < HOSTS & issued_requests < BUDGET & !pending[a] & queue_count < QUEUE)
    & (m = ENTRIES | (table[m].state = READ | table[m].state = WRITE) & table[m].sent)
  ==>
  var closing: 0..ENTRIES;
  var next_read: stage_t;
  var next_update: stage_t;
  var next_write: stage_t;
  var u: stage_t;
  var r: request_t;
  var words: way_t;
  var victim: way_t;
  var found_any: boolean;
  var found_open: boolean;
  var needs_entry: boolean;
  var suppressed: boolean;
  var pick: 0..QUEUE;
  var free_at_start: array [entry_t] of boolean;
  var oldest: 0..ENTRIES;
  var blocked: boolean;
  begin
    for e: entry_t do
      free_at_start[e] := table[e].state = FREE & e != spare;
    end;

    -- memory response: a write closes its entry in this cycle
    closing := ENTRIES;
    if m < ENTRIES & table[m].state = WRITE then
      closing := m;
    end;

    -- update stage, against the table after this cycle's closes
    clear_stage(next_write);
    suppressed := false;
    u := update_stage;
    if u.valid & !u.dropped then
      r := u.request;
      assert u.words = reference "lookup starts from a stale set";
      found_any := false;
      found_open := false;
      for e: entry_t do
        if u.match[e] & table[e].state != FREE & e != closing & (u.source = FROM_QUEUE | e != u.entry) then
          found_any := true;
          if is_open(e) then
            found_open := true;
          end;
        end;
      end;
      words := u.words;

      if u.source = FROM_QUEUE then
        needs_entry := found_any | (!hit(words, r.line) & r.op != EVICT);
        if needs_entry & spare = ENTRIES then
          suppressed := true;
        else
          if found_any then
            allocate(spare, HELD, r);
            spare := ENTRIES;
          elsif hit(words, r.line) then
            apply_hit(words, r);
            serve(r);
          elsif r.op = EVICT then
            serve(r);
          else
            allocate(spare, READ, r);
            spare := ENTRIES;
          end;
          remove_queue(queue_slot(r.host));
        end;

      elsif table[u.entry].state = REPLAY then
        if found_open then
          table[u.entry].state := HELD;
          table[u.entry].pushed := false;
        elsif hit(words, r.line) then
          apply_hit(words, r);
          serve(r);
          release(u.entry);
        elsif r.op = EVICT then
          serve(r);
          release(u.entry);
        else
          table[u.entry].state := READ;
          table[u.entry].sent := false;
          table[u.entry].pushed := false;
        end;

      else
        assert table[u.entry].state = FILL "side lookup of an entry that is neither fill nor replay";
        assert !hit(words, r.line) "fill of a line already in the way";
        victim := words;
        apply_fill(words, r, table[u.entry].summary);
        serve(r);
        if victim.state = WAY_INVALID then
          release(u.entry);
        else
          table[u.entry].state := WRITE;
          table[u.entry].line := victim.line;
          undefine table[u.entry].request;
          if victim.state = WAY_OWNED then
            table[u.entry].summary := SUM_OWNED;
          else
            table[u.entry].summary := SUM_SHARED;
          end;
          table[u.entry].sent := false;
          table[u.entry].pushed := false;
        end;
      end;

      if !suppressed then
        reference := words;
      end;
      next_write := u;
      next_write.dropped := suppressed;
      next_write.words := words;
    elsif u.valid then
      next_write := u;
    end;

    -- read stage: same-set bypass from the write stage unless its write was suppressed
    next_update := read_stage;
    if read_stage.valid then
      if write_stage.valid & !write_stage.dropped then
        next_update.words := write_stage.words;
      else
        next_update.words := sram;
      end;
    end;

    -- write stage
    if write_stage.valid & !write_stage.dropped then
      sram := write_stage.words;
    end;

    -- issue: never in the cycle after an issue nor three cycles after one
    clear_stage(next_read);
    if !read_stage.valid & !write_stage.valid then
      if side < ENTRIES then
        next_read.valid := true;
        next_read.dropped := false;
        next_read.source := FROM_SIDE;
        next_read.entry := side;
        next_read.request := table[side].request;
        side := ENTRIES;
      else
        pick := QUEUE;
        for i := QUEUE-1 to 0 by -1 do
          if i < queue_count & !queue[i].issued then
            pick := i;
          end;
        end;
        if pick < QUEUE then
          queue[pick].issued := true;
          next_read.valid := true;
          next_read.dropped := false;
          next_read.source := FROM_QUEUE;
          next_read.request := queue[pick].request;
          if suppressed then
            -- the younger queue lookup that issues beside a suppressed one is dropped, so both issue again in order
            next_read.dropped := true;
            queue[pick].issued := false;
          end;
        end;
      end;
    end;

    if suppressed then
      queue[queue_slot(u.request.host)].issued := false;
    end;
    update_stage := next_update;
    read_stage := next_read;
    write_stage := next_write;

    -- memory response
    if m < ENTRIES then
      if table[m].state = WRITE then
        release(m);
      else
        table[m].state := FILL;
        table[m].summary := memory_dir[table[m].line];
        table[m].pushed := false;
      end;
    end;

    -- compare in the read cycle against the table as it stands after this edge
    if read_stage.valid then
      for e: entry_t do
        read_stage.match[e] := table[e].state != FREE & table[e].line = read_stage.request.line;
      end;
    end;

    -- held entries replay once nothing open and nothing older of the line is left
    for e: entry_t do
      if table[e].state = HELD then
        blocked := false;
        for i: entry_t do
          if table[i].state != FREE & table[i].line = table[e].line
            & (is_open(i) | ((table[i].state = HELD | table[i].state = REPLAY) & table[i].older[e])) then
            blocked := true;
          end;
        end;
        if !blocked then
          table[e].state := REPLAY;
          table[e].pushed := false;
        end;
      end;
    end;

    -- side register: fills first, then replays, oldest first
    if side = ENTRIES then
      oldest := ENTRIES;
      for e: entry_t do
        if table[e].state = FILL & !table[e].pushed
          & (oldest = ENTRIES | table[oldest].state != FILL | table[e].older[oldest]) then
          oldest := e;
        end;
      end;
      for e: entry_t do
        if oldest = ENTRIES & table[e].state = REPLAY & !table[e].pushed then
          oldest := e;
        end;
      end;
      if oldest < ENTRIES then
        table[oldest].pushed := true;
        side := oldest;
      end;
    end;

    -- memory request, the oldest open operation not yet sent; the controller acts on it at once
    oldest := ENTRIES;
    for e: entry_t do
      if (table[e].state = READ | table[e].state = WRITE) & !table[e].sent
        & (oldest = ENTRIES | table[e].older[oldest]) then
        oldest := e;
      end;
    end;
    if oldest < ENTRIES then
      table[oldest].sent := true;
      if table[oldest].state = WRITE then
        memory_dir[table[oldest].line] := table[oldest].summary;
      end;
    end;

    -- spare refill from entries that were free at the start of the cycle
    if spare = ENTRIES then
      for e: entry_t do
        if spare = ENTRIES & free_at_start[e] & table[e].state = FREE then
          spare := e;
        end;
      end;
    end;

    -- crossbar push into the queue
    if a < HOSTS then
      r.host := a;
      r.line := l;
      r.op := o;
      for g: host_t do
        ahead[a][g] := unserved[g] & request[g].line = l;
      end;
      unserved[a] := true;
      pending[a] := true;
      request[a] := r;
      issued_requests := issued_requests + 1;
      assert queue_count < QUEUE "queue overflow";
      queue[queue_count].request := r;
      queue[queue_count].issued := false;
      queue_count := queue_count + 1;
    end;
  end;
end;


-- no lookup lost: every request waiting is in exactly one place
ruleset h: host_t do
  invariant "request kept once"
    pending[h] ->
      (queue_slot(h) < QUEUE ? 1 : 0)
      + (exists e: entry_t do table[e].state != FREE & table[e].state != WRITE & table[e].request.host = h end
         ? 1 : 0) = 1;
end;

-- no entry leaked: a held entry always waits on something of its line
ruleset e: entry_t do
  invariant "held entry has a reason"
    table[e].state = HELD ->
      exists i: entry_t do
        i != e & table[i].state != FREE & table[i].line = table[e].line
      end;
end;

ruleset h: host_t do
  liveness "request answered" !pending[h];
end;

liveness "table drains" forall e: entry_t do table[e].state = FREE | e = spare end;

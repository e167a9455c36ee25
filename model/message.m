-- Dagupan-DIR directory protocol at the message level
--
-- Three hosts share two lines that fall in one set of a bank with a single way, so every fill of one line
-- evicts the other and writes its summary to memory. Each lookup of the bank is one atomic step. The sharer
-- field holds two pointers instead of three, so that a third sharer overflows to the coarse vector with three
-- hosts. The hosts issue four requests in all, one at a time each. Parity errors, memory errors, the hosts
-- clean bit and the link credits (eight, more than the table can use) are left out.

const
  HOSTS: 3;
  LINES: 2;
  ENTRIES: 2;
  POINTERS: 2;
  QUEUE: 3;
  INBOX: 3;
  COARSE: 2;
  BUDGET: 4;

type
  host_t: 0..HOSTS-1;
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  op_t: enum { READ_SHARED, READ_OWN, EVICT };
  grant_t: enum { GRANT_SHARED, GRANT_OWN, GRANT_EVICT };
  snoop_t: enum { INVALIDATE, DOWNGRADE };
  cache_t: enum { I, S, M };
  way_state_t: enum { WAY_INVALID, WAY_SHARED, WAY_OWNED };
  summary_t: enum { SUM_NONE, SUM_SHARED, SUM_OWNED };
  entry_state_t: enum { FREE, READ, FILL, WRITE, HELD, REPLAY };
  message_t: enum { RESPONSE, SNOOP };

  request_t: record
    host: host_t;
    line: line_t;
    op: op_t;
  end;

  way_t: record
    state: way_state_t;
    line: line_t;
    count: 0..POINTERS;
    pointer: array [0..POINTERS-1] of host_t;
    coarse: array [0..COARSE-1] of boolean;
  end;

  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    request: request_t;
    summary: summary_t;
    sent: boolean;
    older: array [entry_t] of boolean;
  end;

  link_rec_t: record
    valid: boolean;
    write: boolean;
    line: line_t;
    summary: summary_t;
  end;

  inbox_rec_t: record
    kind: message_t;
    line: line_t;
    grant: grant_t;
    snoop: snoop_t;
    requester: host_t;
  end;

var
  issued: 0..BUDGET;

  -- bank
  way: way_t;
  queue: array [0..QUEUE-1] of request_t;
  queue_count: 0..QUEUE;
  table: array [entry_t] of entry_rec_t;

  -- memory controller
  memory_dir: array [line_t] of summary_t;
  link_response: array [entry_t] of link_rec_t;

  -- hosts and the transaction layer
  cache: array [host_t] of array [line_t] of cache_t;
  current: array [host_t] of array [line_t] of boolean;
  memory_current: array [line_t] of boolean;
  pending: array [host_t] of boolean;
  request: array [host_t] of request_t;
  acks: array [host_t] of 0..HOSTS-1;
  inbox: array [host_t] of array [0..INBOX-1] of inbox_rec_t;
  inbox_count: array [host_t] of 0..INBOX;

  -- same-line requests that arrived ahead of each request and are not yet served
  unserved: array [host_t] of boolean;
  ahead: array [host_t] of array [host_t] of boolean;

  -- same-line requests served earlier and not yet complete at their host
  earlier: array [host_t] of array [host_t] of boolean;


-- sharer field

function coarse_bit(h: host_t): 0..COARSE-1;
begin
  return h / 2;
end;

function covers(w: way_t; h: host_t): boolean;
begin
  if w.state = WAY_INVALID then
    return false;
  elsif w.count = 0 then
    return w.coarse[coarse_bit(h)];
  else
    for i := 0 to POINTERS-1 do
      if i < w.count & w.pointer[i] = h then
        return true;
      end;
    end;
    return false;
  end;
end;

procedure clear_way(var w: way_t);
begin
  w.state := WAY_INVALID;
  undefine w.line;
  w.count := 0;
  undefine w.pointer;
  undefine w.coarse;
end;

procedure set_owner(var w: way_t; l: line_t; h: host_t);
begin
  w.state := WAY_OWNED;
  w.line := l;
  w.count := 1;
  undefine w.pointer;
  w.pointer[0] := h;
  undefine w.coarse;
end;

procedure set_all_coarse(var w: way_t; l: line_t);
begin
  w.state := WAY_SHARED;
  w.line := l;
  w.count := 0;
  undefine w.pointer;
  for i := 0 to COARSE-1 do
    w.coarse[i] := true;
  end;
end;

-- pointers until they run out, then a coarse vector of every sharer
procedure add_sharer(var w: way_t; h: host_t);
begin
  if covers(w, h) then
    return;
  end;
  if w.count = 0 then
    w.coarse[coarse_bit(h)] := true;
  elsif w.count < POINTERS then
    w.pointer[w.count] := h;
    w.count := w.count + 1;
  else
    for i := 0 to COARSE-1 do
      w.coarse[i] := false;
    end;
    for i := 0 to POINTERS-1 do
      w.coarse[coarse_bit(w.pointer[i])] := true;
    end;
    w.coarse[coarse_bit(h)] := true;
    w.count := 0;
    undefine w.pointer;
  end;
end;

procedure remove_sharer(var w: way_t; h: host_t);
var kept: 0..POINTERS;
begin
  kept := 0;
  for i := 0 to POINTERS-1 do
    if i < w.count & w.pointer[i] != h then
      w.pointer[kept] := w.pointer[i];
      kept := kept + 1;
    end;
  end;
  for i := 0 to POINTERS-1 do
    if i >= kept then
      undefine w.pointer[i];
    end;
  end;
  if kept = 0 then
    clear_way(w);
  else
    w.count := kept;
  end;
end;


-- messages to hosts

procedure post(h: host_t; m: inbox_rec_t);
begin
  assert inbox_count[h] < INBOX "inbox overflow";
  inbox[h][inbox_count[h]] := m;
  inbox_count[h] := inbox_count[h] + 1;
end;

procedure send_snoop(target: host_t; l: line_t; s: snoop_t; requester: host_t);
var m: inbox_rec_t;
begin
  assert target != requester "snoop to the requester";
  m.kind := SNOOP;
  m.line := l;
  undefine m.grant;
  m.snoop := s;
  m.requester := requester;
  post(target, m);
  acks[requester] := acks[requester] + 1;
end;

procedure snoop_others(l: line_t; s: snoop_t; requester: host_t);
begin
  for h: host_t do
    if h != requester then
      send_snoop(h, l, s, requester);
    end;
  end;
end;

-- a request is served when its response is formed, so check arrival order here
procedure respond(r: request_t; g: grant_t);
var m: inbox_rec_t;
begin
  for g2: host_t do
    assert !ahead[r.host][g2] "same-line request served out of arrival order";
  end;
  for h: host_t do
    ahead[h][r.host] := false;
  end;
  unserved[r.host] := false;
  for g: host_t do
    earlier[r.host][g] := pending[g] & !unserved[g] & g != r.host & request[g].line = r.line;
  end;
  m.kind := RESPONSE;
  m.line := r.line;
  m.grant := g;
  undefine m.snoop;
  undefine m.requester;
  post(r.host, m);
end;


-- directory function on a hit
procedure apply_hit(r: request_t);
var owner: host_t;
begin
  switch r.op
  case READ_SHARED:
    if way.state = WAY_OWNED then
      owner := way.pointer[0];
      if owner = r.host then
        way.state := WAY_SHARED;
      else
        send_snoop(owner, r.line, DOWNGRADE, r.host);
        way.state := WAY_SHARED;
        way.pointer[1] := r.host;
        way.count := 2;
      end;
    else
      add_sharer(way, r.host);
    end;
    respond(r, GRANT_SHARED);

  case READ_OWN:
    if way.state = WAY_OWNED then
      if way.pointer[0] != r.host then
        send_snoop(way.pointer[0], r.line, INVALIDATE, r.host);
      end;
    else
      for h: host_t do
        if h != r.host & covers(way, h) then
          send_snoop(h, r.line, INVALIDATE, r.host);
        end;
      end;
    end;
    set_owner(way, r.line, r.host);
    respond(r, GRANT_OWN);

  case EVICT:
    if way.state = WAY_OWNED then
      if way.pointer[0] = r.host then
        clear_way(way);
      end;
    elsif way.count != 0 then
      remove_sharer(way, r.host);
    end;
    respond(r, GRANT_EVICT);
  end;
end;

-- install a filled line over the way; return the victim's summary
procedure apply_fill(r: request_t; s: summary_t);
begin
  if s = SUM_NONE then
    if r.op = READ_SHARED then
      way.state := WAY_SHARED;
      way.line := r.line;
      way.count := 1;
      undefine way.pointer;
      way.pointer[0] := r.host;
      undefine way.coarse;
    else
      set_owner(way, r.line, r.host);
    end;
  elsif r.op = READ_SHARED then
    set_all_coarse(way, r.line);
    if s = SUM_OWNED then
      snoop_others(r.line, DOWNGRADE, r.host);
    end;
  else
    set_owner(way, r.line, r.host);
    snoop_others(r.line, INVALIDATE, r.host);
  end;
  if r.op = READ_SHARED then
    respond(r, GRANT_SHARED);
  else
    respond(r, GRANT_OWN);
  end;
end;


-- pending table

function hit(l: line_t): boolean;
begin
  return way.state != WAY_INVALID & way.line = l;
end;

function is_open(e: entry_t): boolean;
begin
  return table[e].state = READ | table[e].state = FILL | table[e].state = WRITE;
end;

function any_on_line(l: line_t): boolean;
begin
  return exists e: entry_t do table[e].state != FREE & table[e].line = l end;
end;

function open_on_line(l: line_t): boolean;
begin
  return exists e: entry_t do is_open(e) & table[e].line = l end;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if table[e].state = FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

procedure allocate(e: entry_t; s: entry_state_t; r: request_t);
begin
  for i: entry_t do
    table[e].older[i] := false;
    if table[i].state != FREE then
      table[i].older[e] := true;
    end;
  end;
  table[e].state := s;
  table[e].line := r.line;
  table[e].request := r;
  undefine table[e].summary;
  table[e].sent := false;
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

-- a held entry replays once nothing open and nothing older of its line is in the table
procedure promote();
var blocked: boolean;
begin
  for e: entry_t do
    if table[e].state = HELD then
      blocked := open_on_line(table[e].line);
      for i: entry_t do
        if (table[i].state = HELD | table[i].state = REPLAY) & table[i].line = table[e].line & table[i].older[e] then
          blocked := true;
        end;
      end;
      if !blocked then
        table[e].state := REPLAY;
      end;
    end;
  end;
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;


-- host cache side

procedure write_back(h: host_t; l: line_t);
begin
  if cache[h][l] = M then
    memory_current[l] := current[h][l];
  end;
end;

procedure drop(h: host_t; l: line_t);
begin
  write_back(h, l);
  cache[h][l] := I;
  undefine current[h][l];
end;

procedure remove_inbox(h: host_t; k: 0..INBOX-1);
begin
  for i := 0 to INBOX-2 do
    if i >= k & i + 1 < inbox_count[h] then
      inbox[h][i] := inbox[h][i+1];
    end;
  end;
  inbox_count[h] := inbox_count[h] - 1;
  undefine inbox[h][inbox_count[h]];
end;

-- the transaction layer keeps the slice's order of messages to one host about one line
function first_of_line(h: host_t; k: 0..INBOX-1): boolean;
begin
  for i := 0 to INBOX-1 do
    if i < k & inbox[h][i].line = inbox[h][k].line then
      return false;
    end;
  end;
  return true;
end;


startstate
begin
  issued := 0;
  clear_way(way);
  undefine queue;
  queue_count := 0;
  for e: entry_t do
    undefine table[e];
    table[e].state := FREE;
    undefine link_response[e];
    link_response[e].valid := false;
  end;
  for l: line_t do
    memory_dir[l] := SUM_NONE;
    memory_current[l] := true;
  end;
  for h: host_t do
    for l: line_t do
      cache[h][l] := I;
      undefine current[h][l];
    end;
    pending[h] := false;
    undefine request[h];
    acks[h] := 0;
    undefine inbox[h];
    inbox_count[h] := 0;
    unserved[h] := false;
    for g: host_t do
      ahead[h][g] := false;
      earlier[h][g] := false;
    end;
  end;
end;


-- host issues a request
ruleset h: host_t; l: line_t; o: op_t do
  rule "host request"
    !pending[h] & issued < BUDGET
    & ((o = READ_SHARED & cache[h][l] = I)
      | (o = READ_OWN & cache[h][l] != M)
      | (o = EVICT & cache[h][l] != I))
  ==>
  var r: request_t;
  begin
    r.host := h;
    r.line := l;
    r.op := o;
    if o = EVICT then
      drop(h, l);
    end;
    for g: host_t do
      ahead[h][g] := unserved[g] & request[g].line = l;
    end;
    unserved[h] := true;
    pending[h] := true;
    request[h] := r;
    issued := issued + 1;
    assert queue_count < QUEUE "queue overflow";
    queue[queue_count] := r;
    queue_count := queue_count + 1;
  end;
end;

-- owner writes the line
ruleset h: host_t; l: line_t do
  rule "host write"
    cache[h][l] = M & memory_current[l]
  ==>
  begin
    for g: host_t do
      if g != h & cache[g][l] != I then
        current[g][l] := false;
      end;
    end;
    current[h][l] := true;
    memory_current[l] := false;
  end;
end;


-- bank lookup of the queue head
rule "queue lookup"
  queue_count > 0
  & (free_entry() < ENTRIES | (!any_on_line(queue[0].line) & (hit(queue[0].line) | queue[0].op = EVICT)))
==>
var r: request_t;
begin
  r := queue[0];
  pop_queue();
  if any_on_line(r.line) then
    allocate(free_entry(), HELD, r);
  elsif hit(r.line) then
    apply_hit(r);
  elsif r.op = EVICT then
    respond(r, GRANT_EVICT);
  else
    allocate(free_entry(), READ, r);
  end;
  promote();
end;

-- bank lookup of a replay; it never needs a new entry
ruleset e: entry_t do
  rule "replay lookup"
    table[e].state = REPLAY
  ==>
  var r: request_t;
  begin
    r := table[e].request;
    if open_on_line(r.line) then
      table[e].state := HELD;
    elsif hit(r.line) then
      apply_hit(r);
      release(e);
    elsif r.op = EVICT then
      respond(r, GRANT_EVICT);
      release(e);
    else
      table[e].state := READ;
      table[e].sent := false;
      undefine table[e].summary;
    end;
    promote();
  end;
end;

-- bank fill; the entry turns into the victim's summary write
ruleset e: entry_t do
  rule "fill"
    table[e].state = FILL
  ==>
  var r: request_t;
  var victim: way_t;
  begin
    r := table[e].request;
    assert !hit(r.line) "fill of a line already in the way";
    victim := way;
    apply_fill(r, table[e].summary);
    if victim.state = WAY_INVALID then
      release(e);
    else
      table[e].state := WRITE;
      table[e].line := victim.line;
      undefine table[e].request;
      if victim.state = WAY_OWNED then
        table[e].summary := SUM_OWNED;
      else
        table[e].summary := SUM_SHARED;
      end;
      table[e].sent := false;
    end;
    promote();
  end;
end;


-- memory link; the controller acts on a request when it is sent and answers in any order
ruleset e: entry_t do
  rule "send memory request"
    (table[e].state = READ | table[e].state = WRITE) & !table[e].sent
  ==>
  begin
    assert !link_response[e].valid "second memory request for one entry";
    link_response[e].valid := true;
    link_response[e].write := table[e].state = WRITE;
    link_response[e].line := table[e].line;
    if table[e].state = WRITE then
      memory_dir[table[e].line] := table[e].summary;
      undefine link_response[e].summary;
    else
      link_response[e].summary := memory_dir[table[e].line];
    end;
    table[e].sent := true;
  end;
end;

ruleset e: entry_t do
  rule "memory response"
    link_response[e].valid
  ==>
  begin
    if link_response[e].write then
      assert table[e].state = WRITE & table[e].sent "write response to an entry with no open write";
      release(e);
    else
      assert table[e].state = READ & table[e].sent "read response to an entry with no open read";
      table[e].state := FILL;
      table[e].summary := link_response[e].summary;
    end;
    undefine link_response[e];
    link_response[e].valid := false;
    promote();
  end;
end;


-- host takes a snoop
ruleset h: host_t; k: 0..INBOX-1 do
  rule "host snoop"
    k < inbox_count[h] & inbox[h][k].kind = SNOOP & first_of_line(h, k)
  ==>
  var m: inbox_rec_t;
  begin
    m := inbox[h][k];
    if m.snoop = INVALIDATE then
      drop(h, m.line);
    elsif cache[h][m.line] = M then
      write_back(h, m.line);
      cache[h][m.line] := S;
    end;
    assert acks[m.requester] > 0 "snoop answer with no snoop outstanding";
    acks[m.requester] := acks[m.requester] - 1;
    remove_inbox(h, k);
  end;
end;

-- A host completes its request once every snoop of it is answered and every earlier request of the line has
-- completed. Without the second condition a read-shared that needs no snoop completes while the downgrade of an
-- earlier read-shared is still on its way to the owner.
ruleset h: host_t; k: 0..INBOX-1 do
  rule "host response"
    k < inbox_count[h] & inbox[h][k].kind = RESPONSE & first_of_line(h, k) & acks[h] = 0
    & forall g: host_t do !earlier[h][g] end
  ==>
  var m: inbox_rec_t;
  begin
    m := inbox[h][k];
    assert pending[h] & request[h].line = m.line "response with no request";
    switch m.grant
    case GRANT_SHARED:
      assert request[h].op = READ_SHARED "shared grant to another opcode";
      assert memory_current[m.line] "host reads a stale value";
      cache[h][m.line] := S;
      current[h][m.line] := true;
    case GRANT_OWN:
      assert request[h].op = READ_OWN "own grant to another opcode";
      assert memory_current[m.line] "host reads a stale value";
      cache[h][m.line] := M;
      current[h][m.line] := true;
    case GRANT_EVICT:
      assert request[h].op = EVICT "evict grant to another opcode";
    end;
    pending[h] := false;
    undefine request[h];
    for g: host_t do
      earlier[g][h] := false;
    end;
    remove_inbox(h, k);
  end;
end;


-- ownership
ruleset l: line_t do
  invariant "single owner"
    forall h: host_t do
      cache[h][l] = M -> forall g: host_t do g = h | cache[g][l] = I end
    end;
end;

-- data
ruleset l: line_t do
  invariant "every copy holds the last write"
    forall h: host_t do cache[h][l] != I -> current[h][l] end;
end;

-- every request is answered
ruleset h: host_t do
  liveness "request answered" !pending[h];
end;

liveness "table drains" forall e: entry_t do table[e].state = FREE end;

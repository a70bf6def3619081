-- Grant loop, replay queue, credits, reservations and bank request queues, one rule per clock cycle

const
  -- make model also runs this file with ATOMICS true, for the final revision.
  -- Covers of atomics read !ATOMICS | ..., so the base run hits them at once.
  ATOMICS: false;
  BANK_COUNT: 2;
  LOAD_PORTS: 2;
  STORE_PORT: 2;
  LINE_COUNT: 3;
  LOCKED_LINE: 2;
  BANK_QUEUE_DEPTH: 2;
  FILL_BUFFERS: 2;
  OPEN_LIMIT: 3;
  REPLAY_ENTRIES: OPEN_LIMIT;
  TOKEN_LIMIT: OPEN_LIMIT;

type
  bank_t: 0..BANK_COUNT - 1;
  load_port_t: 0..LOAD_PORTS - 1;
  port_t: 0..STORE_PORT;
  line_t: 0..LINE_COUNT - 1;
  value_t: 0..1;
  credit_t: 0..BANK_QUEUE_DEPTH;
  entry_index_t: 0..BANK_QUEUE_DEPTH - 1;
  entry_count_t: 0..BANK_QUEUE_DEPTH;
  buffer_t: 0..FILL_BUFFERS - 1;
  replay_index_t: 0..REPLAY_ENTRIES - 1;
  replay_count_t: 0..REPLAY_ENTRIES;
  token_t: 0..TOKEN_LIMIT;

  -- Port register or replay queue entry. A load or an atomic carries the value
  -- it must return, and an atomic its operand (an add of 1 inverts the word).
  request_t: record
    port: port_t;
    bank: bank_t;
    line: line_t;
    value: value_t;
    atomic: boolean;
    operand: value_t;
  end;

  -- A store also keeps the value that it replaced, for loads accepted in its cycle.
  port_register_t: record
    valid: boolean;
    request: request_t;
    replaced: value_t;
  end;

  replay_queue_t: record
    count: replay_count_t;
    entry: array [replay_index_t] of request_t;
  end;

  slot_kind_t: enum { SLOT_EMPTY, SLOT_GRANT, SLOT_REPLAY, SLOT_VICTIM_READ, SLOT_FILL_WRITE };

  -- Bank pipeline register. Port STORE_PORT stands for the store.
  slot_t: record
    kind: slot_kind_t;
    line: line_t;
    member: array [port_t] of boolean;
    value: array [port_t] of value_t;
    atomic: boolean;
    operand: value_t;
    joins_entry: boolean;
    buffer: buffer_t;
  end;

  store_write_t: record
    valid: boolean;
    atomic: boolean;
    line: line_t;
    value: value_t;
  end;

  request_state_t: enum { REQUEST_ABSENT, REQUEST_WAITING, REQUEST_OFFERED, REQUEST_IN_FLIGHT };

  entry_t: record
    line: line_t;
    state: array [port_t] of request_state_t;
    value: array [port_t] of value_t;
    atomic: boolean;
    operand: value_t;
    owner: boolean;
    filled: boolean;
    buffer: buffer_t;
  end;

  bank_queue_t: record
    count: entry_count_t;
    entry: array [entry_index_t] of entry_t;
  end;

  buffer_state_t: enum { BUFFER_FREE, BUFFER_VICTIM_WAIT, BUFFER_VICTIM_RESERVED, BUFFER_READ_OPEN, BUFFER_FILL_WAIT, BUFFER_FILL_RESERVED };

  fill_buffer_t: record
    state: buffer_state_t;
    line: line_t;
    victim: line_t;
    data: value_t;
  end;

  reservation_t: record
    valid: boolean;
    buffer: buffer_t;
  end;

  -- One set per bank. Way 1 is locked and holds LOCKED_LINE in bank 0 only,
  -- so every miss replaces way 0. The data SRAM keeps a victim's line until
  -- the victim read.
  bank_state_t: record
    valid: boolean;
    tag: line_t;
    dirty: boolean;
    data: value_t;
    data_line: line_t;
    locked_data: value_t;
    queue: bank_queue_t;
    fill: array [buffer_t] of fill_buffer_t;
    rsv_next: reservation_t;
    rsv_now: reservation_t;
    t: slot_t;
    c: slot_t;
    d: slot_t;
    w: store_write_t;
    credit_return: 0..2;
    memory: array [line_t] of value_t;
  end;

  candidate_kind_t: enum { CANDIDATE_NONE, CANDIDATE_BANK_REPLAY, CANDIDATE_REPLAY_ENTRY, CANDIDATE_PORT_REGISTER };

  candidate_t: record
    kind: candidate_kind_t;
    bank: bank_t;
    line: line_t;
    value: value_t;
    atomic: boolean;
    operand: value_t;
    position: replay_index_t;
    age: 0..REPLAY_ENTRIES + STORE_PORT + 1;
  end;

var
  port_register: array [port_t] of port_register_t;
  replay_queue: replay_queue_t;
  credit: array [bank_t] of credit_t;
  two_slot_last: array [bank_t] of boolean;
  ignore_offer: array [bank_t] of boolean;
  bank: array [bank_t] of bank_state_t;

  reference: array [bank_t] of array [line_t] of value_t;
  loads_open: array [load_port_t] of token_t;
  stores_open: token_t;
  marked_write_accepted: boolean;

-- Helpers

function is_store(p: port_t): boolean;
begin
  return p = STORE_PORT;
end;

-- Stores and atomics write the word, and only two loads may pass each other.
function writes(r: request_t): boolean;
begin
  return is_store(r.port) | r.atomic;
end;

procedure clear_slot(var s: slot_t);
begin
  s.kind := SLOT_EMPTY;
  undefine s.line;
  for p: port_t do
    s.member[p] := false;
  end;
  undefine s.value;
  s.atomic := false;
  undefine s.operand;
  s.joins_entry := false;
  undefine s.buffer;
end;

function set_open(b: bank_t): boolean;
begin
  for i: entry_index_t do
    if i < bank[b].queue.count then
      if bank[b].queue.entry[i].owner then
        return true;
      end;
    end;
  end;
  return false;
end;

function entry_has(b: bank_t; i: entry_index_t; s: request_state_t): boolean;
begin
  for p: port_t do
    if bank[b].queue.entry[i].state[p] = s then
      return true;
    end;
  end;
  return false;
end;

function entry_empty(b: bank_t; i: entry_index_t): boolean;
begin
  for p: port_t do
    if bank[b].queue.entry[i].state[p] != REQUEST_ABSENT then
      return false;
    end;
  end;
  return true;
end;

function entry_ready(b: bank_t; i: entry_index_t): boolean;
begin
  alias e: bank[b].queue.entry[i] do
    if e.owner then
      return e.filled;
    end;
    if set_open(b) then
      return false;
    end;
    for j: entry_index_t do
      if j < i then
        if bank[b].queue.entry[j].line = e.line then
          return false;
        end;
      end;
    end;
    return true;
  end;
end;

function offered(b: bank_t): boolean;
begin
  for i: entry_index_t do
    if i < bank[b].queue.count then
      if entry_has(b, i, REQUEST_OFFERED) then
        return true;
      end;
    end;
  end;
  return false;
end;

function offer_port(b: bank_t): port_t;
begin
  for i: entry_index_t do
    if i < bank[b].queue.count then
      for p: port_t do
        if bank[b].queue.entry[i].state[p] = REQUEST_OFFERED then
          return p;
        end;
      end;
    end;
  end;
  error "no offer";
end;

function offer_entry(b: bank_t): entry_index_t;
begin
  for i: entry_index_t do
    if i < bank[b].queue.count then
      if entry_has(b, i, REQUEST_OFFERED) then
        return i;
      end;
    end;
  end;
  error "no offer";
end;

function free_buffer(b: bank_t): buffer_t;
begin
  for f: buffer_t do
    if bank[b].fill[f].state = BUFFER_FREE then
      return f;
    end;
  end;
  error "no free fill buffer";
end;

procedure clear_buffer(b: bank_t; f: buffer_t);
begin
  bank[b].fill[f].state := BUFFER_FREE;
  undefine bank[b].fill[f].line;
  undefine bank[b].fill[f].victim;
  undefine bank[b].fill[f].data;
end;

procedure retire(b: bank_t; i: entry_index_t);
begin
  for j: entry_index_t do
    if j >= i & j < BANK_QUEUE_DEPTH - 1 then
      bank[b].queue.entry[j] := bank[b].queue.entry[j + 1];
    end;
  end;
  undefine bank[b].queue.entry[BANK_QUEUE_DEPTH - 1];
  bank[b].queue.count := bank[b].queue.count - 1;
  bank[b].credit_return := bank[b].credit_return + 1;
end;

-- Miss handling in C: the set's one open miss picks way 0 as victim and clears it
procedure open_miss(b: bank_t; i: entry_index_t);
var
  f: buffer_t;
begin
  f := free_buffer(b);
  alias e: bank[b].queue.entry[i] do
    e.owner := true;
    e.filled := false;
    e.buffer := f;
  end;
  alias s: bank[b] do
    s.fill[f].line := s.queue.entry[i].line;
    if s.valid & s.dirty then
      cover "miss with a dirty victim" true;
      s.fill[f].state := BUFFER_VICTIM_WAIT;
      s.fill[f].victim := s.tag;
    else
      s.fill[f].state := BUFFER_READ_OPEN;
      undefine s.data;
      undefine s.data_line;
    end;
    s.valid := false;
    undefine s.tag;
    s.dirty := false;
  end;
end;

-- A request that goes to the bank request queue in C
procedure allocate(b: bank_t; var s: slot_t; follower: boolean);
var
  i: entry_index_t;
begin
  assert bank[b].queue.count < BANK_QUEUE_DEPTH "bank request queue overflow";
  i := bank[b].queue.count;
  bank[b].queue.count := bank[b].queue.count + 1;
  alias e: bank[b].queue.entry[i] do
    e.line := s.line;
    for p: port_t do
      if s.member[p] then
        e.state[p] := REQUEST_WAITING;
        e.value[p] := s.value[p];
      else
        e.state[p] := REQUEST_ABSENT;
        undefine e.value[p];
      end;
    end;
    e.atomic := s.atomic;
    if s.atomic then
      e.operand := s.operand;
    else
      undefine e.operand;
    end;
    e.owner := false;
    e.filled := false;
    undefine e.buffer;
  end;
  if !follower & !set_open(b) then
    open_miss(b, i);
  else
    cover "miss waits for the open miss of its set" !follower;
  end;
end;

-- Token counts for the loss and duplication checks

function load_tokens(p: load_port_t): token_t;
var
  n: token_t;
begin
  n := 0;
  if port_register[p].valid then
    n := n + 1;
  end;
  for k: replay_index_t do
    if k < replay_queue.count then
      if replay_queue.entry[k].port = p then
        n := n + 1;
      end;
    end;
  end;
  for b: bank_t do
    if bank[b].t.kind = SLOT_GRANT & bank[b].t.member[p] then
      n := n + 1;
    end;
    if bank[b].c.kind = SLOT_GRANT & bank[b].c.member[p] then
      n := n + 1;
    end;
    if bank[b].d.kind = SLOT_GRANT & bank[b].d.member[p] then
      n := n + 1;
    end;
    for i: entry_index_t do
      if i < bank[b].queue.count then
        if bank[b].queue.entry[i].state[p] != REQUEST_ABSENT then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function store_tokens(): token_t;
var
  n: token_t;
begin
  n := 0;
  if port_register[STORE_PORT].valid then
    n := n + 1;
  end;
  for k: replay_index_t do
    if k < replay_queue.count then
      if replay_queue.entry[k].port = STORE_PORT then
        n := n + 1;
      end;
    end;
  end;
  for b: bank_t do
    if bank[b].t.kind = SLOT_GRANT & bank[b].t.member[STORE_PORT] then
      n := n + 1;
    end;
    if bank[b].c.kind = SLOT_GRANT & bank[b].c.member[STORE_PORT] then
      n := n + 1;
    end;
    if bank[b].d.kind = SLOT_GRANT & bank[b].d.member[STORE_PORT] then
      n := n + 1;
    end;
    if bank[b].w.valid & !bank[b].w.atomic then
      n := n + 1;
    end;
    for i: entry_index_t do
      if i < bank[b].queue.count then
        if bank[b].queue.entry[i].state[STORE_PORT] != REQUEST_ABSENT then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function credits_held(b: bank_t): 0..BANK_QUEUE_DEPTH * 4;
var
  n: 0..BANK_QUEUE_DEPTH * 4;
begin
  n := credit[b] + bank[b].credit_return + bank[b].queue.count;
  if bank[b].t.kind = SLOT_GRANT then
    n := n + 1;
  end;
  if bank[b].c.kind = SLOT_GRANT then
    n := n + 1;
  end;
  return n;
end;

-- Grant loop (G) for this cycle, from the registered state

function older_conflict(b: bank_t; l: line_t; writer: boolean; position: replay_count_t; port_limit: port_t; check_ports: boolean): boolean;
begin
  for k: replay_index_t do
    if k < position & k < replay_queue.count then
      alias r: replay_queue.entry[k] do
        if r.bank = b & r.line = l & (writer | writes(r)) then
          return true;
        end;
      end;
    end;
  end;
  if check_ports then
    for q: port_t do
      if q < port_limit & port_register[q].valid then
        alias r: port_register[q].request do
          if r.bank = b & r.line = l & (writer | writes(r)) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function older_atomic(b: bank_t; l: line_t; position: replay_count_t): boolean;
begin
  for k: replay_index_t do
    if k < position & k < replay_queue.count then
      alias r: replay_queue.entry[k] do
        if r.bank = b & r.line = l & r.atomic then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- One clock cycle

procedure cycle();
var
  candidate: array [port_t] of candidate_t;
  eligible: array [port_t] of boolean;
  granted: array [port_t] of boolean;
  grant: array [bank_t] of slot_t;
  winner: array [bank_t] of port_t;
  has_winner: array [bank_t] of boolean;
  replay_grant: array [bank_t] of boolean;
  next_queue: replay_queue_t;
  matches: array [bank_t] of boolean;
  c_match: array [bank_t] of boolean;
  c_queued: boolean;
  responses: array [load_port_t] of 0..BANK_COUNT;
  p: port_t;
  i: entry_index_t;
  next_c: slot_t;
  f: buffer_t;
  hit: boolean;
  two_slot: boolean;
  writes_granted: 0..BANK_COUNT;
  atomic_replay_granted: boolean;
  returning: array [bank_t] of 0..2;
  store_writing: array [bank_t] of store_write_t;
begin
  for b: bank_t do
    returning[b] := bank[b].credit_return;
    store_writing[b] := bank[b].w;
  end;

  -- Port candidates: bank replay (lowest bank first), oldest replay entry, port register
  for q: port_t do
    candidate[q].kind := CANDIDATE_NONE;
    undefine candidate[q].bank;
    undefine candidate[q].line;
    undefine candidate[q].value;
    undefine candidate[q].atomic;
    undefine candidate[q].operand;
    undefine candidate[q].position;
    undefine candidate[q].age;
  end;
  for b: bank_t do
    if offered(b) & !ignore_offer[b] then
      p := offer_port(b);
      if candidate[p].kind = CANDIDATE_NONE then
        i := offer_entry(b);
        candidate[p].kind := CANDIDATE_BANK_REPLAY;
        candidate[p].bank := b;
        candidate[p].line := bank[b].queue.entry[i].line;
        candidate[p].value := bank[b].queue.entry[i].value[p];
        candidate[p].atomic := bank[b].queue.entry[i].atomic;
        if candidate[p].atomic then
          candidate[p].operand := bank[b].queue.entry[i].operand;
        else
          undefine candidate[p].operand;
        end;
        candidate[p].age := 0;
      else
        cover "two banks offer replays for one port" true;
      end;
    end;
  end;
  for k: replay_index_t do
    if k < replay_queue.count then
      p := replay_queue.entry[k].port;
      if candidate[p].kind = CANDIDATE_NONE then
        candidate[p].kind := CANDIDATE_REPLAY_ENTRY;
        candidate[p].bank := replay_queue.entry[k].bank;
        candidate[p].line := replay_queue.entry[k].line;
        candidate[p].value := replay_queue.entry[k].value;
        candidate[p].atomic := replay_queue.entry[k].atomic;
        if candidate[p].atomic then
          candidate[p].operand := replay_queue.entry[k].operand;
        else
          undefine candidate[p].operand;
        end;
        candidate[p].position := k;
        candidate[p].age := k + 1;
      end;
    end;
  end;
  for q: port_t do
    if candidate[q].kind = CANDIDATE_NONE & port_register[q].valid then
      candidate[q].kind := CANDIDATE_PORT_REGISTER;
      candidate[q].bank := port_register[q].request.bank;
      candidate[q].line := port_register[q].request.line;
      candidate[q].value := port_register[q].request.value;
      candidate[q].atomic := port_register[q].request.atomic;
      if candidate[q].atomic then
        candidate[q].operand := port_register[q].request.operand;
      else
        undefine candidate[q].operand;
      end;
      candidate[q].age := REPLAY_ENTRIES + 1 + q;
    end;
  end;

  -- Eligibility
  for q: port_t do
    eligible[q] := false;
    granted[q] := false;
    if candidate[q].kind != CANDIDATE_NONE then
      alias c: candidate[q] do
        -- A bank replay's two-slot bit comes from its queue entry.
        two_slot := is_store(q) | c.atomic;
        eligible[q] := !bank[c.bank].rsv_now.valid & !two_slot_last[c.bank];
        if c.kind != CANDIDATE_BANK_REPLAY then
          eligible[q] := eligible[q] & credit[c.bank] > 0;
        end;
        if two_slot then
          if eligible[q] & bank[c.bank].rsv_next.valid then
            cover "store held off by a reservation of the next slot" is_store(q);
            cover "atomic held off by a reservation of the next slot" !ATOMICS | c.atomic;
          end;
          eligible[q] := eligible[q] & !bank[c.bank].rsv_next.valid;
        end;
        if c.kind = CANDIDATE_REPLAY_ENTRY then
          cover "load in the replay queue waits for an older atomic to its word"
            !ATOMICS | (!two_slot & older_atomic(c.bank, c.line, c.position));
          eligible[q] := eligible[q] & !older_conflict(c.bank, c.line, two_slot, c.position, 0, false);
        end;
        if c.kind = CANDIDATE_PORT_REGISTER then
          if eligible[q] & is_store(q) & !older_conflict(c.bank, c.line, true, replay_queue.count, 0, false) then
            for o: port_t do
              if o < q & port_register[o].valid & candidate[o].kind != CANDIDATE_PORT_REGISTER then
                cover "store waits for a load in a port register whose port offers an older request"
                  port_register[o].request.bank = c.bank & port_register[o].request.line = c.line;
              end;
            end;
          end;
          cover "atomic in a port register waits for an older load to its word"
            !ATOMICS | (c.atomic & older_conflict(c.bank, c.line, true, replay_queue.count, q, true) &
                        !older_conflict(c.bank, c.line, false, replay_queue.count, q, true));
          eligible[q] := eligible[q] & !older_conflict(c.bank, c.line, two_slot, replay_queue.count, q, true);
        end;
      end;
    end;
  end;

  -- Bank arbitration, oldest eligible candidate, then load combining
  writes_granted := 0;
  atomic_replay_granted := false;
  for b: bank_t do
    has_winner[b] := false;
    undefine winner[b];
    for q: port_t do
      if eligible[q] & candidate[q].bank = b then
        if !has_winner[b] then
          has_winner[b] := true;
          winner[b] := q;
        elsif candidate[q].age < candidate[winner[b]].age then
          winner[b] := q;
        end;
      end;
    end;
    clear_slot(grant[b]);
    replay_grant[b] := false;
    if has_winner[b] then
      p := winner[b];
      granted[p] := true;
      if candidate[p].kind = CANDIDATE_BANK_REPLAY then
        replay_grant[b] := true;
        grant[b].kind := SLOT_REPLAY;
        cover "store replay granted for two slots" is_store(p);
        cover "atomic replay granted for two slots" !ATOMICS | candidate[p].atomic;
        atomic_replay_granted := atomic_replay_granted | candidate[p].atomic;
        cover "bank replay granted with no credit left" credit[b] = 0;
      else
        grant[b].kind := SLOT_GRANT;
        grant[b].line := candidate[p].line;
        grant[b].member[p] := true;
        grant[b].value[p] := candidate[p].value;
        grant[b].atomic := candidate[p].atomic;
        if candidate[p].atomic then
          grant[b].operand := candidate[p].operand;
        else
          undefine grant[b].operand;
        end;
        if is_store(p) | candidate[p].atomic then
          writes_granted := writes_granted + 1;
        end;
        if !is_store(p) & !candidate[p].atomic then
          for q: port_t do
            if q != p & eligible[q] & !is_store(q) & !candidate[q].atomic & candidate[q].kind != CANDIDATE_BANK_REPLAY &
               candidate[q].bank = b & candidate[q].line = candidate[p].line then
              granted[q] := true;
              grant[b].member[q] := true;
              grant[b].value[q] := candidate[q].value;
              cover "loads combined" true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Store data, mask and word reach each bank on its own request pins, so
  -- stores and atomics to different banks are granted in one cycle.
  cover "store and atomic granted to two banks in one cycle" !ATOMICS | writes_granted = 2;
  cover "atomic replay granted beside a store or atomic" !ATOMICS | (atomic_replay_granted & writes_granted = 1);

  -- Replay queue update: granted entries leave, losing port registers enter
  next_queue.count := 0;
  undefine next_queue.entry;
  for k: replay_index_t do
    if k < replay_queue.count then
      p := replay_queue.entry[k].port;
      if !(granted[p] & candidate[p].kind = CANDIDATE_REPLAY_ENTRY & candidate[p].position = k) then
        next_queue.entry[next_queue.count] := replay_queue.entry[k];
        next_queue.count := next_queue.count + 1;
      end;
    end;
  end;
  for q: port_t do
    if port_register[q].valid & !(granted[q] & candidate[q].kind = CANDIDATE_PORT_REGISTER) then
      assert next_queue.count < REPLAY_ENTRIES "replay queue overflow";
      next_queue.entry[next_queue.count] := port_register[q].request;
      next_queue.count := next_queue.count + 1;
    end;
  end;

  -- T-stage line match, from the registered queue and C stage
  for b: bank_t do
    matches[b] := false;
    c_match[b] := false;
    if bank[b].t.kind = SLOT_GRANT then
      for k: entry_index_t do
        if k < bank[b].queue.count then
          if bank[b].queue.entry[k].line = bank[b].t.line then
            matches[b] := true;
          end;
        end;
      end;
      if bank[b].c.kind = SLOT_GRANT | bank[b].c.kind = SLOT_REPLAY then
        c_match[b] := bank[b].c.line = bank[b].t.line;
      end;
    end;
  end;

  -- Bank stages, back to front
  for l: load_port_t do
    responses[l] := 0;
  end;
  for b: bank_t do
    alias s: bank[b] do
      -- D and the store write share the data SRAM port
      assert !(s.w.valid & s.d.kind != SLOT_EMPTY) "data SRAM accessed twice in one cycle";
      if s.w.valid then
        if s.w.line = LOCKED_LINE then
          s.locked_data := s.w.value;
        else
          assert s.data_line = s.w.line "store writes over another line";
          s.data := s.w.value;
        end;
        if !s.w.atomic then
          stores_open := stores_open - 1;
        end;
        s.w.valid := false;
        s.w.atomic := false;
        undefine s.w.line;
        undefine s.w.value;
      end;
      switch s.d.kind
      case SLOT_GRANT:
        if s.d.member[STORE_PORT] then
          s.w.valid := true;
          s.w.line := s.d.line;
          s.w.value := s.d.value[STORE_PORT];
        end;
        for l: load_port_t do
          if s.d.member[l] then
            if s.d.line = LOCKED_LINE then
              assert s.locked_data = s.d.value[l] "load returns a value other than the last store accepted before it";
            else
              assert s.data_line = s.d.line "load reads another line";
              assert s.data = s.d.value[l] "load returns a value other than the last store accepted before it";
            end;
            responses[l] := responses[l] + 1;
            assert responses[l] <= 1 "two responses for one port in one cycle";
            loads_open[l] := loads_open[l] - 1;

            -- The atomic's sum comes from the word read here, not from the
            -- value it expects, so a wrong order also corrupts the word.
            if s.d.atomic then
              s.w.valid := true;
              s.w.atomic := true;
              s.w.line := s.d.line;
              if s.d.line = LOCKED_LINE then
                s.w.value := (s.locked_data + s.d.operand) % 2;
              else
                s.w.value := (s.data + s.d.operand) % 2;
              end;
            end;
          end;
        end;
      case SLOT_VICTIM_READ:
        f := s.d.buffer;
        assert s.fill[f].state = BUFFER_VICTIM_RESERVED "victim read without its reservation";
        assert s.data_line = s.fill[f].victim "victim read finds another line";
        s.memory[s.fill[f].victim] := s.data;
        undefine s.data;
        undefine s.data_line;
        s.fill[f].state := BUFFER_READ_OPEN;
        undefine s.fill[f].victim;
      case SLOT_FILL_WRITE:
        f := s.d.buffer;
        assert s.fill[f].state = BUFFER_FILL_RESERVED "fill write without its reservation";
        assert isundefined(s.data_line) "fill writes over a line not yet read out";
        s.data := s.fill[f].data;
        s.data_line := s.fill[f].line;
        clear_buffer(b, f);
      end;
      clear_slot(s.d);

      -- C: tag compare, queue allocation, credit return
      c_queued := false;
      s.credit_return := 0;
      switch s.c.kind
      case SLOT_GRANT:
        hit := s.c.line = LOCKED_LINE | (s.valid & s.tag = s.c.line);
        if store_writing[b].valid & !hit then
          cover "miss picks the victim that a store writes in this cycle" s.valid & s.tag = store_writing[b].line;
          cover "miss picks the victim that an atomic writes in this cycle"
            !ATOMICS | (store_writing[b].atomic & s.valid & s.tag = store_writing[b].line);
        end;
        if s.c.joins_entry then
          cover "request joins the order of a queued request of its line" hit;
          allocate(b, s.c, true);
          c_queued := true;
        elsif hit then
          if (s.c.member[STORE_PORT] | s.c.atomic) & s.c.line != LOCKED_LINE then
            s.dirty := true;
          end;
          s.d := s.c;
          s.d.joins_entry := false;
          s.credit_return := 1;
        else
          allocate(b, s.c, false);
          c_queued := true;
        end;
      case SLOT_REPLAY:
        hit := s.c.line = LOCKED_LINE | (s.valid & s.tag = s.c.line);
        for k: entry_index_t do
          if k < s.queue.count then
            for q: port_t do
              if s.queue.entry[k].state[q] = REQUEST_IN_FLIGHT then
                i := k;
                p := q;
              end;
            end;
          end;
        end;
        if hit then
          s.queue.entry[i].state[p] := REQUEST_ABSENT;
          undefine s.queue.entry[i].value[p];
          if (is_store(p) | s.c.atomic) & s.c.line != LOCKED_LINE then
            s.dirty := true;
          end;
          s.d := s.c;
          s.d.kind := SLOT_GRANT;
          if entry_empty(b, i) then
            retire(b, i);
          end;
        else
          cover "replayed request misses again" true;
          assert !s.queue.entry[i].filled "replay misses after its fill was written";
          cover "request replays while its own entry holds the open miss" s.queue.entry[i].owner;
          s.queue.entry[i].state[p] := REQUEST_WAITING;
          if !set_open(b) then
            open_miss(b, i);
          end;
          c_queued := true;
        end;
      case SLOT_FILL_WRITE:
        f := s.c.buffer;
        assert !s.valid "fill writes a way that holds a line";
        s.valid := true;
        s.tag := s.fill[f].line;
        s.dirty := false;
        for k: entry_index_t do
          if k < s.queue.count then
            if s.queue.entry[k].owner & s.queue.entry[k].buffer = f then
              s.queue.entry[k].filled := true;
            end;
          end;
        end;
        s.d := s.c;
      case SLOT_VICTIM_READ:
        s.d := s.c;
      end;

      -- T: replays take their request from the queue
      clear_slot(next_c);
      switch s.t.kind
      case SLOT_GRANT:
        next_c := s.t;
        next_c.joins_entry := matches[b] | (c_match[b] & c_queued);
        cover "request in T matches the request in C" c_match[b] & c_queued;
      case SLOT_REPLAY:
        assert offered(b) "replay granted without an offer";
        i := offer_entry(b);
        p := offer_port(b);
        s.queue.entry[i].state[p] := REQUEST_IN_FLIGHT;
        next_c.kind := SLOT_REPLAY;
        next_c.line := s.queue.entry[i].line;
        next_c.member[p] := true;
        next_c.value[p] := s.queue.entry[i].value[p];
        next_c.atomic := s.queue.entry[i].atomic;
        if next_c.atomic then
          next_c.operand := s.queue.entry[i].operand;
        else
          undefine next_c.operand;
        end;
      else
        next_c := s.t;
      end;
      s.c := next_c;
    end;
  end;

  -- End of cycle in each bank: next offer, reservations, bank request register
  for b: bank_t do
    alias s: bank[b] do
      if !offered(b) then
        for k: entry_index_t do
          if !offered(b) & k < s.queue.count then
            if entry_ready(b, k) then
              for q: port_t do
                if !offered(b) & s.queue.entry[k].state[q] = REQUEST_WAITING then
                  s.queue.entry[k].state[q] := REQUEST_OFFERED;
                end;
              end;
            end;
          end;
        end;
      end;

      if s.rsv_now.valid then
        assert grant[b].kind = SLOT_EMPTY "grant in a reserved slot";
        f := s.rsv_now.buffer;
        clear_slot(s.t);
        if s.fill[f].state = BUFFER_VICTIM_RESERVED then
          s.t.kind := SLOT_VICTIM_READ;
        else
          s.t.kind := SLOT_FILL_WRITE;
        end;
        s.t.buffer := f;
      else
        s.t := grant[b];
      end;

      s.rsv_now := s.rsv_next;
      s.rsv_next.valid := false;
      undefine s.rsv_next.buffer;
      if !s.rsv_now.valid then
        for g: buffer_t do
          if !s.rsv_next.valid then
            if s.fill[g].state = BUFFER_VICTIM_WAIT then
              s.fill[g].state := BUFFER_VICTIM_RESERVED;
              s.rsv_next.valid := true;
              s.rsv_next.buffer := g;
            elsif s.fill[g].state = BUFFER_FILL_WAIT then
              s.fill[g].state := BUFFER_FILL_RESERVED;
              s.rsv_next.valid := true;
              s.rsv_next.buffer := g;
            end;
          end;
        end;
      end;

    end;
  end;

  -- Scheduler registers
  for b: bank_t do
    if grant[b].kind = SLOT_GRANT then
      assert credit[b] > 0 "grant without a credit";
      credit[b] := credit[b] - 1;
    end;
    assert credit[b] + returning[b] <= BANK_QUEUE_DEPTH "credit count above the queue depth";
    two_slot_last[b] := false;
    if has_winner[b] then
      two_slot_last[b] := is_store(winner[b]) | candidate[winner[b]].atomic;
    end;
    ignore_offer[b] := replay_grant[b];
  end;
  for b: bank_t do
    -- The bank's credit pulse of this cycle is usable from the next cycle.
    credit[b] := credit[b] + returning[b];
  end;
  replay_queue := next_queue;

  for q: port_t do
    port_register[q].valid := false;
    undefine port_register[q].request;
    undefine port_register[q].replaced;
  end;
end;

rule "clock cycle"
  true
==>
begin
  cycle();
end;

-- Inputs, registered at the next clock edge

function open_requests(): 0..3 * TOKEN_LIMIT;
begin
  return stores_open + loads_open[0] + loads_open[1];
end;

-- Bank 1 holds a single line and takes loads of port 0 only. It is there for
-- the cases in which one port has requests in two banks.
--
-- With atomics the run is cut down to keep it within its time limit. Atomics
-- come from port 0, to line 0 of either bank and to the locked line, and they
-- are the only requests that bank 1 and the locked line take. Only port 0
-- reaches line 1, and the store and port 1 reach line 0 alone. An atomic in
-- bank 1 can still be granted with the store in bank 0, and an atomic on the
-- locked line hits while a fill of line 0 or 1 holds a slot.
function reaches(q: port_t; b: bank_t; l: line_t; a: boolean): boolean;
begin
  if ATOMICS then
    if a & (q != 0 | l = 1) then
      return false;
    end;
    if b = 1 then
      return a & l = 0;
    end;
    return l = 0 | (l = 1 & q = 0) | (l = LOCKED_LINE & a);
  end;
  if b = 1 then
    return q = 0 & l = 0;
  end;
  return true;
end;

-- With atomics, requests of one cycle are accepted in port order, so that
-- each takes its value from the reference after the ports ahead of it.
function in_port_order(q: port_t): boolean;
begin
  if !ATOMICS then
    return true;
  end;
  for o: port_t do
    if o > q & port_register[o].valid then
      return false;
    end;
  end;
  return true;
end;

ruleset q: load_port_t; b: bank_t; l: line_t; a: boolean; d: value_t do
  rule "load or atomic accepted"
    !port_register[q].valid & open_requests() < OPEN_LIMIT & reaches(q, b, l, a) &
    (a -> ATOMICS) & (d = 1 -> a & !marked_write_accepted) & in_port_order(q)
  ==>
  begin
    alias r: port_register[q] do
      r.valid := true;
      r.request.port := q;
      r.request.bank := b;
      r.request.line := l;
      r.request.value := reference[b][l];
      r.request.atomic := a;
      if a then
        r.request.operand := d;
      else
        undefine r.request.operand;
      end;
      alias st: port_register[STORE_PORT] do
        if st.valid then
          if st.request.bank = b & st.request.line = l then
            r.request.value := st.replaced;
          end;
        end;
      end;
    end;
    if a & d = 1 then
      reference[b][l] := 1 - reference[b][l];
      marked_write_accepted := true;
    end;
    loads_open[q] := loads_open[q] + 1;
  end;
end;

-- Stores write 0 and atomics add 0, except one store or atomic in the run
-- that writes or adds 1. A load that returns data of the wrong store or atomic
-- then returns the wrong value in some run.
ruleset b: bank_t; l: line_t; d: value_t do
  rule "store accepted"
    !port_register[STORE_PORT].valid & open_requests() < OPEN_LIMIT & reaches(STORE_PORT, b, l, false) &
    (d = 1 -> !marked_write_accepted)
  ==>
  begin
    alias r: port_register[STORE_PORT] do
      r.valid := true;
      r.request.port := STORE_PORT;
      r.request.bank := b;
      r.request.line := l;
      r.request.value := d;
      r.request.atomic := false;
      undefine r.request.operand;
      r.replaced := reference[b][l];
    end;
    reference[b][l] := d;
    if d = 1 then
      marked_write_accepted := true;
    end;
    stores_open := stores_open + 1;
  end;
end;

-- L2 returns a fill at least one cycle after the read
ruleset b: bank_t; g: buffer_t do
  rule "fill arrives"
    bank[b].fill[g].state = BUFFER_READ_OPEN
  ==>
  begin
    bank[b].fill[g].state := BUFFER_FILL_WAIT;
    bank[b].fill[g].data := bank[b].memory[bank[b].fill[g].line];
  end;
end;

startstate "reset"
  begin
    for q: port_t do
      port_register[q].valid := false;
      undefine port_register[q].request;
      undefine port_register[q].replaced;
    end;
    replay_queue.count := 0;
    undefine replay_queue.entry;
    for b: bank_t do
      credit[b] := BANK_QUEUE_DEPTH;
      two_slot_last[b] := false;
      ignore_offer[b] := false;
      alias s: bank[b] do
        s.valid := false;
        undefine s.tag;
        s.dirty := false;
        undefine s.data;
        undefine s.data_line;
        if b = 0 then
          s.locked_data := 0;
        else
          undefine s.locked_data;
        end;
        s.queue.count := 0;
        undefine s.queue.entry;
        for g: buffer_t do
          clear_buffer(b, g);
        end;
        s.rsv_next.valid := false;
        undefine s.rsv_next.buffer;
        s.rsv_now.valid := false;
        undefine s.rsv_now.buffer;
        clear_slot(s.t);
        clear_slot(s.c);
        clear_slot(s.d);
        s.w.valid := false;
        s.w.atomic := false;
        undefine s.w.line;
        undefine s.w.value;
        s.credit_return := 0;
        for l: line_t do
          s.memory[l] := 0;
          reference[b][l] := 0;
        end;
      end;
    end;
    for l: load_port_t do
      loads_open[l] := 0;
    end;
    stores_open := 0;
    marked_write_accepted := false;
  end;

-- Properties

function owners(b: bank_t): entry_count_t;
var
  n: entry_count_t;
begin
  n := 0;
  for i: entry_index_t do
    if i < bank[b].queue.count then
      if bank[b].queue.entry[i].owner then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function buffer_owned(b: bank_t; g: buffer_t): boolean;
begin
  for i: entry_index_t do
    if i < bank[b].queue.count then
      if bank[b].queue.entry[i].owner & bank[b].queue.entry[i].buffer = g then
        return true;
      end;
    end;
  end;
  return false;
end;

function busy_buffers(b: bank_t): 0..FILL_BUFFERS;
var
  n: 0..FILL_BUFFERS;
begin
  n := 0;
  for g: buffer_t do
    if bank[b].fill[g].state != BUFFER_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function requests_in(b: bank_t; r: request_state_t): 0..BANK_QUEUE_DEPTH * (STORE_PORT + 1);
var
  n: 0..BANK_QUEUE_DEPTH * (STORE_PORT + 1);
begin
  n := 0;
  for i: entry_index_t do
    if i < bank[b].queue.count then
      for q: port_t do
        if bank[b].queue.entry[i].state[q] = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "scheduler credits plus credits in flight equal free queue entries"
  forall b: bank_t do
    credits_held(b) = BANK_QUEUE_DEPTH
  end;

invariant "one open miss and one fill buffer per set"
  forall b: bank_t do
    owners(b) <= 1 & busy_buffers(b) <= 1 &
    forall g: buffer_t do
      bank[b].fill[g].state != BUFFER_FREE -> buffer_owned(b, g)
    end
  end;

invariant "one offer and one replay in flight per bank"
  forall b: bank_t do
    requests_in(b, REQUEST_OFFERED) <= 1 & requests_in(b, REQUEST_IN_FLIGHT) <= 1
  end;

invariant "loads are neither lost nor duplicated"
  forall l: load_port_t do
    load_tokens(l) = loads_open[l]
  end;

invariant "stores are neither lost nor duplicated"
  store_tokens() = stores_open;

liveness "every request completes"
  stores_open = 0 &
  forall l: load_port_t do loads_open[l] = 0 end &
  forall b: bank_t do
    bank[b].queue.count = 0 & busy_buffers(b) = 0
  end;

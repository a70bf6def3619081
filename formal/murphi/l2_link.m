-- L2 link messages of one slice, with core reset of both ends

const
  LINE_COUNT: 2;
  L2_CREDITS: 2;
  FIFO_DEPTH: 2;
  BANK_QUEUE_DEPTH: 2;
  FAULT_LIMIT: 1;

type
  bank_t: scalarset(2);
  line_t: scalarset(LINE_COUNT);
  value_t: scalarset(2);
  credit_t: 0..L2_CREDITS;
  fault_t: 0..FAULT_LIMIT;

  request_t: record
    evict: boolean;
    bank: bank_t;
    line: line_t;
    data: value_t;
  end;

  bank_queue_t: record
    count: 0..BANK_QUEUE_DEPTH;
    entry: array [0..BANK_QUEUE_DEPTH - 1] of request_t;
  end;

  fifo_t: record
    count: 0..FIFO_DEPTH;
    entry: array [0..FIFO_DEPTH - 1] of request_t;
  end;

  l2_buffer_t: record
    count: 0..L2_CREDITS;
    entry: array [0..L2_CREDITS - 1] of request_t;
  end;

  -- Way 1 of the set is locked, so every miss replaces way 0.
  bank_state_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    data: value_t;
    busy: boolean;
    miss_line: line_t;
    miss_store: boolean;
    miss_data: value_t;
    queue: bank_queue_t;
  end;

  fill_t: record
    valid: boolean;
    line: line_t;
    data: value_t;
  end;

var
  bank: array [bank_t] of bank_state_t;
  fifo: fifo_t;
  credits: credit_t;
  outstanding: array [bank_t] of boolean;
  l1_reset: boolean;
  protocol_errors: fault_t;

  l2_reset: boolean;
  l2_buffer: l2_buffer_t;
  l2_memory: array [bank_t] of array [line_t] of value_t;
  l2_fill: array [bank_t] of fill_t;
  credits_returning: credit_t;

  reference: array [bank_t] of array [line_t] of value_t;
  faults: fault_t;

-- Queue helpers

procedure push_evict(b: bank_t; l: line_t; d: value_t);
begin
  assert bank[b].queue.count < BANK_QUEUE_DEPTH "bank request queue overflow";
  alias e: bank[b].queue.entry[bank[b].queue.count] do
    e.evict := true;
    e.bank := b;
    e.line := l;
    e.data := d;
  end;
  bank[b].queue.count := bank[b].queue.count + 1;
end;

procedure push_read(b: bank_t; l: line_t);
begin
  assert bank[b].queue.count < BANK_QUEUE_DEPTH "bank request queue overflow";
  alias e: bank[b].queue.entry[bank[b].queue.count] do
    e.evict := false;
    e.bank := b;
    e.line := l;
    undefine e.data;
  end;
  bank[b].queue.count := bank[b].queue.count + 1;
end;

procedure bank_pop(b: bank_t);
begin
  for i := 0 to BANK_QUEUE_DEPTH - 2 do
    bank[b].queue.entry[i] := bank[b].queue.entry[i + 1];
  end;
  undefine bank[b].queue.entry[BANK_QUEUE_DEPTH - 1];
  bank[b].queue.count := bank[b].queue.count - 1;
end;

procedure fifo_pop();
begin
  for i := 0 to FIFO_DEPTH - 2 do
    fifo.entry[i] := fifo.entry[i + 1];
  end;
  undefine fifo.entry[FIFO_DEPTH - 1];
  fifo.count := fifo.count - 1;
end;

procedure l2_buffer_pop();
begin
  for i := 0 to L2_CREDITS - 2 do
    l2_buffer.entry[i] := l2_buffer.entry[i + 1];
  end;
  undefine l2_buffer.entry[L2_CREDITS - 1];
  l2_buffer.count := l2_buffer.count - 1;
end;

-- An evict of line l of bank b that has not yet reached L2
function evict_behind(b: bank_t; l: line_t): boolean;
begin
  for i := 0 to BANK_QUEUE_DEPTH - 1 do
    if i < bank[b].queue.count then
      if bank[b].queue.entry[i].evict & bank[b].queue.entry[i].line = l then
        return true;
      end;
    end;
  end;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo.count then
      if fifo.entry[i].evict & fifo.entry[i].bank = b & fifo.entry[i].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Value that L2 will hold for the line once every evict in flight is written
function written_back(b: bank_t; l: line_t): value_t;
var
  result: value_t;
begin
  result := l2_memory[b][l];
  for i := 0 to L2_CREDITS - 1 do
    if i < l2_buffer.count then
      if l2_buffer.entry[i].evict & l2_buffer.entry[i].bank = b & l2_buffer.entry[i].line = l then
        result := l2_buffer.entry[i].data;
      end;
    end;
  end;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo.count then
      if fifo.entry[i].evict & fifo.entry[i].bank = b & fifo.entry[i].line = l then
        result := fifo.entry[i].data;
      end;
    end;
  end;
  for i := 0 to BANK_QUEUE_DEPTH - 1 do
    if i < bank[b].queue.count then
      if bank[b].queue.entry[i].evict & bank[b].queue.entry[i].line = l then
        result := bank[b].queue.entry[i].data;
      end;
    end;
  end;
  return result;
end;

function read_in_flight(b: bank_t): boolean;
begin
  for i := 0 to BANK_QUEUE_DEPTH - 1 do
    if i < bank[b].queue.count then
      if !bank[b].queue.entry[i].evict then
        return true;
      end;
    end;
  end;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo.count then
      if !fifo.entry[i].evict & fifo.entry[i].bank = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function read_at_l2(b: bank_t): boolean;
begin
  for i := 0 to L2_CREDITS - 1 do
    if i < l2_buffer.count then
      if !l2_buffer.entry[i].evict & l2_buffer.entry[i].bank = b then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_bank(b: bank_t);
begin
  bank[b].valid := false;
  undefine bank[b].line;
  bank[b].dirty := false;
  undefine bank[b].data;
  bank[b].busy := false;
  undefine bank[b].miss_line;
  bank[b].miss_store := false;
  undefine bank[b].miss_data;
  bank[b].queue.count := 0;
  undefine bank[b].queue.entry;
end;

-- Core access to the bank

procedure miss(b: bank_t; l: line_t);
begin
  alias s: bank[b] do
    s.busy := true;
    s.miss_line := l;
    if s.valid & s.dirty then
      push_evict(b, s.line, s.data);
    end;
    push_read(b, l);
    s.valid := false;
    undefine s.line;
    s.dirty := false;
    undefine s.data;
  end;
end;

ruleset b: bank_t; l: line_t do
  rule "load"
    !l1_reset & !bank[b].busy
  ==>
  begin
    if bank[b].valid & bank[b].line = l then
      assert bank[b].data = reference[b][l] "load hit returns stale data";
    else
      miss(b, l);
    end;
  end;
end;

ruleset b: bank_t; l: line_t; d: value_t do
  rule "store"
    !l1_reset & !bank[b].busy
  ==>
  begin
    if bank[b].valid & bank[b].line = l then
      bank[b].data := d;
      bank[b].dirty := true;
      reference[b][l] := d;
    else
      miss(b, l);
      bank[b].miss_store := true;
      bank[b].miss_data := d;
    end;
  end;
end;

-- Slice arbiter into the request FIFO of the top

ruleset b: bank_t do
  rule "slice arbiter takes a bank request"
    !l1_reset & bank[b].queue.count > 0 & fifo.count < FIFO_DEPTH
  ==>
  begin
    fifo.entry[fifo.count] := bank[b].queue.entry[0];
    fifo.count := fifo.count + 1;
    bank_pop(b);
  end;
end;

-- Request channel, one request per credit

rule "send request to L2"
  !l1_reset & fifo.count > 0 & credits > 0
==>
begin
  assert !l2_reset "request sent while L2 is in reset";
  assert l2_buffer.count < L2_CREDITS "L2 request buffer overflow";
  if !fifo.entry[0].evict then
    assert !outstanding[fifo.entry[0].bank] "second read on one fill buffer id";
    outstanding[fifo.entry[0].bank] := true;
  end;
  l2_buffer.entry[l2_buffer.count] := fifo.entry[0];
  l2_buffer.count := l2_buffer.count + 1;
  credits := credits - 1;
  fifo_pop();
end;

-- L2 performs requests in the order received

rule "L2 performs a request"
  !l2_reset & l2_buffer.count > 0
==>
begin
  alias r: l2_buffer.entry[0] do
    if r.evict then
      l2_memory[r.bank][r.line] := r.data;
    else
      assert !evict_behind(r.bank, r.line) "read reached L2 ahead of an evict of its line";
      assert !l2_fill[r.bank].valid "L2 holds two reads for one id";
      l2_fill[r.bank].valid := true;
      l2_fill[r.bank].line := r.line;
      l2_fill[r.bank].data := l2_memory[r.bank][r.line];
    end;
  end;
  l2_buffer_pop();
  credits_returning := credits_returning + 1;
end;

rule "L2 returns a credit"
  credits_returning > 0
==>
begin
  credits_returning := credits_returning - 1;
  if !l1_reset then
    assert credits < L2_CREDITS "credit pulse above L2_CREDITS";
    credits := credits + 1;
  end;
end;

ruleset b: bank_t do
  rule "L2 returns a fill"
    !l2_reset & l2_fill[b].valid
  ==>
  begin
    cover "fill with the other bank's fill also pending" exists o: bank_t do o != b & l2_fill[o].valid end;
    if !l1_reset then
      assert outstanding[b] "fill on an id without an outstanding read";
      outstanding[b] := false;
      alias s: bank[b] do
        assert s.busy & s.miss_line = l2_fill[b].line "fill does not match the open miss";
        assert l2_fill[b].data = reference[b][s.miss_line] "fill carries data other than the last written back";
        s.valid := true;
        s.line := s.miss_line;
        s.data := l2_fill[b].data;
        s.dirty := false;
        if s.miss_store then
          s.data := s.miss_data;
          s.dirty := true;
          reference[b][s.line] := s.miss_data;
        end;
        s.busy := false;
        undefine s.miss_line;
        s.miss_store := false;
        undefine s.miss_data;
      end;
    end;
    l2_fill[b].valid := false;
    undefine l2_fill[b].line;
    undefine l2_fill[b].data;
  end;
end;

-- Faulty L2: one fill on an idle id, or one credit too many

ruleset b: bank_t do
  rule "L2 sends a fill on an idle id"
    faults < FAULT_LIMIT & !l1_reset & !l2_reset & !outstanding[b]
  ==>
  begin
    faults := faults + 1;
    protocol_errors := protocol_errors + 1;
  end;
end;

rule "L2 sends an excess credit"
  faults < FAULT_LIMIT & !l1_reset & !l2_reset & credits = L2_CREDITS
==>
begin
  faults := faults + 1;
  protocol_errors := protocol_errors + 1;
end;

-- Core reset of both ends

rule "core reset"
  !l1_reset
==>
begin
  cover "core reset with a read open" exists b: bank_t do outstanding[b] end;
  cover "core reset with a fill pending at L2" exists b: bank_t do l2_fill[b].valid end;
  cover "core reset with an evict in flight" exists i: 0..L2_CREDITS - 1 do i < l2_buffer.count & l2_buffer.entry[i].evict end;
  l1_reset := true;
  for b: bank_t do
    clear_bank(b);
    outstanding[b] := false;
    l2_fill[b].valid := false;
    undefine l2_fill[b].line;
    undefine l2_fill[b].data;
  end;
  fifo.count := 0;
  undefine fifo.entry;
  credits := L2_CREDITS;
  l2_reset := true;
  l2_buffer.count := 0;
  undefine l2_buffer.entry;
  credits_returning := 0;

  -- Dirty lines and evicts not yet written are lost with the reset.
  reference := l2_memory;
end;

rule "L2 leaves reset"
  l2_reset
==>
begin
  l2_reset := false;
end;

-- L2 must take requests before the L1 end can send one.
rule "L1 leaves reset"
  l1_reset & !l2_reset
==>
begin
  l1_reset := false;
end;

-- Start

ruleset d: value_t do
  startstate "reset"
  begin
    for b: bank_t do
      clear_bank(b);
      outstanding[b] := false;
      l2_fill[b].valid := false;
      undefine l2_fill[b].line;
      undefine l2_fill[b].data;
      for l: line_t do
        l2_memory[b][l] := d;
      end;
    end;
    fifo.count := 0;
    undefine fifo.entry;
    credits := L2_CREDITS;
    l1_reset := false;
    protocol_errors := 0;
    l2_reset := false;
    l2_buffer.count := 0;
    undefine l2_buffer.entry;
    credits_returning := 0;
    reference := l2_memory;
    faults := 0;
  end;
end;

-- Properties

invariant "credits are conserved"
  credits + l2_buffer.count + credits_returning = L2_CREDITS;

invariant "each outstanding read is at L2 or has its fill pending"
  forall b: bank_t do
    outstanding[b] = (read_at_l2(b) | l2_fill[b].valid)
  end;

invariant "each open miss has its read in flight"
  forall b: bank_t do
    bank[b].busy = (read_in_flight(b) | outstanding[b])
  end;

invariant "cached line holds the current data"
  forall b: bank_t do
    bank[b].valid -> bank[b].data = reference[b][bank[b].line]
  end;

invariant "L2 holds the data last written back"
  forall b: bank_t do
    forall l: line_t do
      (bank[b].valid & bank[b].line = l & bank[b].dirty) | written_back(b, l) = reference[b][l]
    end
  end;

invariant "every protocol error is counted"
  protocol_errors = faults;

liveness "link drains"
  !l1_reset & !l2_reset & credits = L2_CREDITS & fifo.count = 0 &
  forall b: bank_t do !bank[b].busy & !l2_fill[b].valid end;

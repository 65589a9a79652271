-- ============================================================
-- partial_write.m   Partial-write message protocol of one slice
-- ============================================================

const
  WRITES  : 4;
  STRIPES : 3;
  INDEXES : 2;
  SLOTS   : 2;
  RESETS  : 1;

  -- The progress check takes most of the run time.
  CHECK_PROGRESS : true;

  -- Every switch is true in the checked model. make model also runs each
  -- switch false and expects an error.
  FENCE_DRAINS_RETURNS   : true;
  RETRY_AS_FULL          : true;
  RELEASE_AFTER_OLD_DATA : true;

type
  WriteId     : 0..WRITES-1;
  StripeId    : 0..STRIPES-1;
  IndexId     : 0..INDEXES-1;
  SlotId      : 0..SLOTS-1;
  Epoch       : 0..RESETS;
  Value       : 0..3;
  StripKind   : enum { DATA, PARITY };
  WriteKind   : enum { PARTIAL, FULL };
  WriteState  : enum { PENDING, QUEUED, TAKEN, DONE };
  CapsuleKind : enum { READ_DATA_REQ, READ_PARITY_REQ, WRITE_DATA, WRITE_PARITY };
  ReturnKind  : enum { OLD_DATA, OLD_PARITY, DATA_DONE, PARITY_DONE };
  ItemKind    : enum { HEADER, NEW_DATA };
  PortState   : enum { OPEN, HELD, DATA_DUE };

  Message : record
    present : boolean;
    value   : Value;
  end;

  Entry : record
    valid       : boolean;
    write       : WriteId;
    kind        : WriteKind;
    slot        : SlotId;
    wait_data   : boolean;
    wait_parity : boolean;
    new_in      : boolean;
    parity_sent : boolean;
    due         : 0..2;
  end;

  Slot : record
    busy : boolean;
    sum  : Value;
  end;

  QueueItem : record
    kind  : ItemKind;
    write : WriteId;
  end;

var
  -- write source and software
  state      : array [WriteId] of WriteState;
  kind       : array [WriteId] of WriteKind;
  port       : PortState;
  port_write : WriteId;
  enable     : boolean;
  resets     : Epoch;

  -- slice
  queue       : array [0..1] of QueueItem;
  queue_count : 0..2;
  table       : array [IndexId] of Entry;
  slots       : array [SlotId] of Slot;

  -- network, indexed by write and by the reset count at sending time
  capsules : array [WriteId] of array [Epoch] of array [CapsuleKind] of Message;
  returns  : array [WriteId] of array [Epoch] of array [ReturnKind] of Message;

  -- targets
  data_store   : array [StripeId] of Value;
  parity_store : array [StripeId] of Value;

  -- reads of the current instance that a target has executed
  old_read : array [WriteId] of array [StripKind] of boolean;

-- ============================================================
-- Fixed figures of the writes
-- ============================================================

-- W0 and W1 write stripe 0, W2 writes stripe 1 at the same table index,
-- and W3 writes stripe 2 at the other index.
function stripe_of(w : WriteId) : StripeId;
begin
  if w <= 1 then
    return 0;
  elsif w = 2 then
    return 1;
  else
    return 2;
  endif;
end;

function index_of(s : StripeId) : IndexId;
begin
  if s <= 1 then
    return 0;
  else
    return 1;
  endif;
end;

function new_value(w : WriteId) : Value;
begin
  return (w % 3) + 1;
end;

-- Multiply by the parity coefficient, the generator of GF(4).
function times_coef(x : Value) : Value;
begin
  if x = 0 then
    return 0;
  elsif x = 1 then
    return 2;
  elsif x = 2 then
    return 3;
  else
    return 1;
  endif;
end;

-- ============================================================
-- Functions and procedures
-- ============================================================

function capsules_empty() : boolean;
begin
  for w : WriteId do
    for e : Epoch do
      for k : CapsuleKind do
        if capsules[w][e][k].present then
          return false;
        endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

function returns_empty() : boolean;
begin
  for w : WriteId do
    for e : Epoch do
      for k : ReturnKind do
        if returns[w][e][k].present then
          return false;
        endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

function all_done() : boolean;
begin
  for w : WriteId do
    if state[w] != DONE then
      return false;
    endif;
  endfor;
  return true;
end;

-- Every write of the stripe is done and none of its messages is in flight.
function stripe_idle(s : StripeId) : boolean;
begin
  for w : WriteId do
    if stripe_of(w) = s then
      if state[w] != DONE then
        return false;
      endif;
      for e : Epoch do
        for k : CapsuleKind do
          if capsules[w][e][k].present then
            return false;
          endif;
        endfor;
        for k : ReturnKind do
          if returns[w][e][k].present then
            return false;
          endif;
        endfor;
      endfor;
    endif;
  endfor;
  return true;
end;

procedure send_capsule(w : WriteId; k : CapsuleKind; v : Value);
begin
  assert !capsules[w][resets][k].present "capsule sent twice";
  capsules[w][resets][k].present := true;
  capsules[w][resets][k].value := v;
end;

procedure send_request(w : WriteId; k : CapsuleKind);
begin
  assert !capsules[w][resets][k].present "capsule sent twice";
  capsules[w][resets][k].present := true;
end;

procedure send_return(w : WriteId; e : Epoch; k : ReturnKind; v : Value);
begin
  assert !returns[w][e][k].present "return sent twice";
  returns[w][e][k].present := true;
  returns[w][e][k].value := v;
end;

procedure send_completion(w : WriteId; e : Epoch; k : ReturnKind);
begin
  assert !returns[w][e][k].present "return sent twice";
  returns[w][e][k].present := true;
end;

procedure clear_entry(i : IndexId);
begin
  undefine table[i];
  table[i].valid := false;
end;

procedure free_slot(s : SlotId);
begin
  slots[s].busy := false;
  undefine slots[s].sum;
end;

procedure pop_queue();
begin
  if queue_count = 2 then
    queue[0] := queue[1];
  else
    undefine queue[0];
  endif;
  undefine queue[1];
  queue_count := queue_count - 1;
end;

procedure push_queue(k : ItemKind; w : WriteId);
begin
  queue[queue_count].kind := k;
  queue[queue_count].write := w;
  queue_count := queue_count + 1;
end;

-- The release pulse reopens the write port for the new data.
procedure release(w : WriteId);
begin
  assert port = HELD & port_write = w "release while the source holds no such write";
  port := DATA_DUE;
end;

-- ============================================================
-- Start state
-- ============================================================

startstate
begin
  for w : WriteId do
    state[w] := PENDING;
    kind[w] := PARTIAL;
    for k : StripKind do
      old_read[w][k] := false;
    endfor;
    for e : Epoch do
      for k : CapsuleKind do
        capsules[w][e][k].present := false;
        undefine capsules[w][e][k].value;
      endfor;
      for k : ReturnKind do
        returns[w][e][k].present := false;
        undefine returns[w][e][k].value;
      endfor;
    endfor;
  endfor;
  port := OPEN;
  undefine port_write;
  enable := true;
  resets := 0;
  undefine queue;
  queue_count := 0;
  for i : IndexId do
    clear_entry(i);
  endfor;
  for s : SlotId do
    free_slot(s);
  endfor;
  for s : StripeId do
    data_store[s] := 0;
    parity_store[s] := 0;
  endfor;
end;

-- ============================================================
-- Write source
-- ============================================================

ruleset w : WriteId do
  rule "source sends header"
    enable & state[w] = PENDING & port = OPEN & queue_count < 2
  ==>
  begin
    push_queue(HEADER, w);
    state[w] := QUEUED;
    port_write := w;
    if kind[w] = PARTIAL then
      port := HELD;
    else
      port := DATA_DUE;
    endif;
  end;
endruleset;

rule "source sends new data"
  port = DATA_DUE & queue_count < 2
==>
begin
  push_queue(NEW_DATA, port_write);
  port := OPEN;
  undefine port_write;
end;

-- ============================================================
-- Sequencer
-- ============================================================

-- A header that finds a valid entry at its index, with any tag, or no free
-- slot waits at the head of the write queue.
rule "sequencer takes header"
  queue_count > 0 & queue[0].kind = HEADER
  & !table[index_of(stripe_of(queue[0].write))].valid
  & exists s : SlotId do !slots[s].busy endexists
==>
var
  w    : WriteId;
  i    : IndexId;
  slot : SlotId;
begin
  w := queue[0].write;
  i := index_of(stripe_of(w));
  for s : SlotId do
    if !slots[s].busy then
      slot := s;
    endif;
  endfor;

  slots[slot].busy := true;
  slots[slot].sum := 0;
  table[i].valid := true;
  table[i].write := w;
  table[i].kind := kind[w];
  table[i].slot := slot;
  table[i].new_in := false;
  table[i].parity_sent := false;
  table[i].due := 2;
  state[w] := TAKEN;

  if kind[w] = PARTIAL then
    table[i].wait_data := true;
    table[i].wait_parity := true;
    send_request(w, READ_DATA_REQ);
    send_request(w, READ_PARITY_REQ);
    if !RELEASE_AFTER_OLD_DATA then
      release(w);
    endif;
  else
    table[i].wait_data := false;
    table[i].wait_parity := false;
  endif;
  pop_queue();
end;

rule "sequencer takes new data"
  queue_count > 0 & queue[0].kind = NEW_DATA
==>
var
  w : WriteId;
  i : IndexId;
begin
  w := queue[0].write;
  i := index_of(stripe_of(w));
  assert table[i].valid "new data without a live entry";
  assert table[i].write = w "new data for another write";
  assert !table[i].new_in "new data twice";
  if kind[w] = PARTIAL then
    assert old_read[w][DATA] "new data sent before the old data was read";
  endif;

  send_capsule(w, WRITE_DATA, new_value(w));
  slots[table[i].slot].sum := slots[table[i].slot].sum ^ times_coef(new_value(w));
  table[i].new_in := true;
  pop_queue();
end;

ruleset i : IndexId do
  rule "slot sends parity"
    table[i].valid
    & !table[i].parity_sent & table[i].new_in
    & !table[i].wait_data & !table[i].wait_parity
  ==>
  var
    w : WriteId;
  begin
    w := table[i].write;
    if table[i].kind = PARTIAL then
      assert old_read[w][PARITY] "new parity sent before the old parity was read";
    endif;
    send_capsule(w, WRITE_PARITY, slots[table[i].slot].sum);
    free_slot(table[i].slot);
    undefine table[i].slot;
    table[i].parity_sent := true;
  end;
endruleset;

-- ============================================================
-- Return port
-- ============================================================

-- Returns are matched by tag and stripe against a live entry. The slice
-- does not see the reset count under which a message was sent, and only
-- the assertions read it.
ruleset w : WriteId; e : Epoch; k : ReturnKind do
  rule "return port delivers"
    returns[w][e][k].present
  ==>
  var
    i     : IndexId;
    match : boolean;
    taken : boolean;
  begin
    i := index_of(stripe_of(w));
    match := table[i].valid;
    if match then
      match := table[i].write = w;
    endif;
    taken := false;

    switch k
    case OLD_DATA:
      if match then
        if table[i].kind = PARTIAL & table[i].wait_data then
          assert e = resets "return from before the reset taken: read data";
          slots[table[i].slot].sum := slots[table[i].slot].sum ^ times_coef(returns[w][e][k].value);
          table[i].wait_data := false;
          if RELEASE_AFTER_OLD_DATA then
            release(w);
          endif;
          taken := true;
        endif;
      endif;
    case OLD_PARITY:
      if match then
        if table[i].kind = PARTIAL & table[i].wait_parity then
          assert e = resets "return from before the reset taken: read parity";
          slots[table[i].slot].sum := slots[table[i].slot].sum ^ returns[w][e][k].value;
          table[i].wait_parity := false;
          taken := true;
        endif;
      endif;
    case DATA_DONE, PARITY_DONE:
      if match then
        assert e = resets "return from before the reset taken: completion";
        table[i].due := table[i].due - 1;
        if table[i].due = 0 then
          assert table[i].parity_sent "entry cleared before its parity left";
          state[w] := DONE;
          clear_entry(i);
        endif;
        taken := true;
      endif;
    endswitch;

    -- unmatched returns are dropped and counted in RETURN_DROPS
    cover "return from before a reset dropped" !taken & e != resets;
    returns[w][e][k].present := false;
    undefine returns[w][e][k].value;
  end;
endruleset;

-- ============================================================
-- Targets and transport
-- ============================================================

-- Any command in flight may execute next, so the network reorders and the
-- targets order no commands.
ruleset w : WriteId; e : Epoch; k : CapsuleKind do
  rule "target executes"
    capsules[w][e][k].present
  ==>
  var
    s : StripeId;
  begin
    s := stripe_of(w);
    switch k
    case READ_DATA_REQ:
      send_return(w, e, OLD_DATA, data_store[s]);
      if e = resets then
        old_read[w][DATA] := true;
      endif;
    case READ_PARITY_REQ:
      send_return(w, e, OLD_PARITY, parity_store[s]);
      if e = resets then
        old_read[w][PARITY] := true;
      endif;
    case WRITE_DATA:
      data_store[s] := capsules[w][e][k].value;
      send_completion(w, e, DATA_DONE);
    case WRITE_PARITY:
      parity_store[s] := capsules[w][e][k].value;
      send_completion(w, e, PARITY_DONE);
    endswitch;
    capsules[w][e][k].present := false;
    undefine capsules[w][e][k].value;
  end;

  rule "transport cancels command"
    !enable & capsules[w][e][k].present
  ==>
  begin
    capsules[w][e][k].present := false;
    undefine capsules[w][e][k].value;
  end;
endruleset;

-- ============================================================
-- Core reset and the ENABLE fence
-- ============================================================

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  enable := false;
  port := OPEN;
  undefine port_write;
  undefine queue;
  queue_count := 0;
  for i : IndexId do
    clear_entry(i);
  endfor;
  for s : SlotId do
    free_slot(s);
  endfor;

  -- Software retries every unfinished write.
  for w : WriteId do
    if state[w] = TAKEN & RETRY_AS_FULL then
      kind[w] := FULL;
    endif;
    if state[w] = QUEUED | state[w] = TAKEN then
      state[w] := PENDING;
    endif;
    for k : StripKind do
      old_read[w][k] := false;
    endfor;
  endfor;
end;

rule "software sets ENABLE"
  !enable & capsules_empty() & (returns_empty() | !FENCE_DRAINS_RETURNS)
==>
begin
  enable := true;
end;

rule "all writes done"
  all_done()
==>
begin
end;

-- ============================================================
-- Properties
-- ============================================================

invariant "one live entry per table index"
  forall w1 : WriteId do forall w2 : WriteId do
    (w1 != w2 & state[w1] = TAKEN & state[w2] = TAKEN)
    -> index_of(stripe_of(w1)) != index_of(stripe_of(w2))
  endforall endforall;

invariant "a live entry belongs to a taken write"
  forall i : IndexId do
    table[i].valid
    -> (state[table[i].write] = TAKEN & index_of(stripe_of(table[i].write)) = i)
  endforall;

invariant "a slot holds one write"
  forall s : SlotId do
    slots[s].busy
    = (exists i : IndexId do
         table[i].valid & !table[i].parity_sent & table[i].slot = s
       endexists)
  endforall
  & forall i1 : IndexId do forall i2 : IndexId do
      (i1 != i2 & table[i1].valid & table[i2].valid
       & !table[i1].parity_sent & !table[i2].parity_sent)
      -> table[i1].slot != table[i2].slot
    endforall endforall;

invariant "parity at the targets matches their data when idle"
  forall s : StripeId do
    stripe_idle(s) -> parity_store[s] = times_coef(data_store[s])
  endforall;

liveness "every write completes"
  all_done() | !CHECK_PROGRESS;

-- Situations that the run must reach

cover "header waits behind a live write to its stripe"
  queue_count > 0 & queue[0].kind = HEADER
  & table[index_of(stripe_of(queue[0].write))].valid
  & stripe_of(table[index_of(stripe_of(queue[0].write))].write) = stripe_of(queue[0].write);

cover "header waits behind another stripe at its index"
  queue_count > 0 & queue[0].kind = HEADER
  & table[index_of(stripe_of(queue[0].write))].valid
  & stripe_of(table[index_of(stripe_of(queue[0].write))].write) != stripe_of(queue[0].write);

cover "both slots busy"
  slots[0].busy & slots[1].busy;

cover "new data in before the old parity"
  exists i : IndexId do
    table[i].valid & table[i].new_in & table[i].wait_parity
  endexists;

cover "write capsule from before a reset in flight"
  exists w : WriteId do exists e : Epoch do
    e != resets & (capsules[w][e][WRITE_DATA].present | capsules[w][e][WRITE_PARITY].present)
  endexists endexists;

cover "retried write takes its entry"
  exists w : WriteId do kind[w] = FULL & state[w] = TAKEN endexists;

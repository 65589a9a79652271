-- ============================================================
-- table_pipeline.m   Hazard-table and parity-bank pipelines by cycle
-- ============================================================

const
  -- false checks the hazard table, true the parity banks
  BANK_PART : false;

  -- Every switch is true in the checked model. make model also runs each
  -- switch false and expects an error.
  EVEN_START   : true;
  TABLE_BYPASS : true;
  VALID_FLOPS  : true;
  JOIN_RULE    : true;
  WORD_GUARD   : true;

  -- hazard table
  WRITES   : 4;
  INDEXES  : 2;
  CAPSULES : 3;
  RESETS   : 2;

  -- parity banks, with 4 beats of 32 bytes a strip where the design has 128
  STRIP_BEATS : 4;
  STRIPS      : 3;
  BANK_WRITES : 3;

type
  Phase : 0..1;

  -- hazard table
  WriteId    : 0..WRITES-1;
  IndexId    : 0..INDEXES-1;
  TagId      : 0..2;
  Count      : 0..CAPSULES;
  Amount     : 1..CAPSULES;
  WriteState : enum { PENDING, LIVE, DONE };
  EventKind  : enum { HEADER, COMPLETION };

  -- tag holds stripe[31:10], write the command tag, count the
  -- completions still owed
  Entry : record
    valid : boolean;
    tag   : TagId;
    write : WriteId;
    count : Count;
  end;

  Event : record
    live   : boolean;
    kind   : EventKind;
    write  : WriteId;
    index  : IndexId;
    amount : Amount;
    entry  : Entry;
    writes : boolean;
    expect : Entry;
    hit    : boolean;
  end;

  -- parity banks
  SlotId     : 0..1;
  BankSide   : 0..1;
  Word       : 0..(STRIP_BEATS / 2) - 1;
  BeatNo     : 0..STRIP_BEATS;
  StripNo    : 0..STRIPS - 1;
  Mask       : 0..(2 << STRIPS) - 1;
  SlotState  : enum { FREE, FILLING, DRAINING };

  -- strip contexts of the write queue (0) and the return queue (1)
  Source     : 0..1;

  Beat : record
    live  : boolean;
    slot  : SlotId;
    side  : BankSide;
    word  : Word;
    strip : StripNo;
    first : boolean;
    data  : Mask;
  end;

  StripContext : record
    live  : boolean;
    slot  : SlotId;
    no    : StripNo;
    first : boolean;
    beat  : BeatNo;
  end;

  SlotRecord : record
    state   : SlotState;
    granted : 0..STRIPS;
    entered : 0..STRIPS;
    drain   : Word;
  end;

var
  phase      : Phase;
  just_reset : boolean;
  resets     : 0..RESETS;

  -- hazard table: valid flops, SRAM fields and pipeline
  valid : array [IndexId] of boolean;
  sram  : array [IndexId] of Entry;
  p1    : Event;
  p2    : Event;
  p3    : Event;

  -- table inputs: head of the write queue and of the return queue
  head_present : boolean;
  head_busy    : boolean;
  head_write   : WriteId;
  cmp_present  : boolean;
  cmp_write    : WriteId;
  cmp_amount   : Amount;

  -- table reference, updated when an event starts
  reference : array [IndexId] of Entry;
  state     : array [WriteId] of WriteState;
  due       : array [WriteId] of Count;
  stale     : array [WriteId] of Count;

  -- parity banks
  banks       : array [SlotId] of array [BankSide] of array [Word] of Mask;
  q1          : Beat;
  q2          : Beat;
  q3          : Beat;
  slots       : array [SlotId] of SlotRecord;
  strips      : array [Source] of StripContext;
  odd_due     : boolean;
  odd_source  : Source;
  writes_left : 0..BANK_WRITES;

-- ============================================================
-- Fixed figures
-- ============================================================

-- W0 and W1 write one stripe, W2 another stripe at the same index and
-- W3 a stripe at the other index. Tag 2 is held by no write.
function index_of(w : WriteId) : IndexId;
begin
  if w = 3 then
    return 1;
  else
    return 0;
  endif;
end;

function tag_of(w : WriteId) : TagId;
begin
  if w = 2 then
    return 1;
  else
    return 0;
  endif;
end;

function full_mask() : Mask;
begin
  return (1 << STRIPS) - 1;
end;

-- Bank words left by earlier slots or by power-up hold this bit.
function stale_mask() : Mask;
begin
  return 1 << STRIPS;
end;

-- ============================================================
-- Functions and procedures
-- ============================================================

procedure clear_event(var e : Event);
begin
  undefine e;
  e.live := false;
end;

procedure clear_beat(var b : Beat);
begin
  undefine b;
  b.live := false;
end;

procedure clear_entry(var e : Entry);
begin
  undefine e;
  e.valid := false;
end;

function same_entry(a : Entry; b : Entry) : boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.tag = b.tag & a.write = b.write & a.count = b.count;
end;

function table_idle() : boolean;
begin
  if p1.live | p2.live | p3.live | head_present | cmp_present then
    return false;
  endif;
  for w : WriteId do
    if state[w] != DONE | stale[w] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function no_stale() : boolean;
begin
  for w : WriteId do
    if stale[w] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- The slot's last contribution is in and no beat of it is in flight.
function slot_settled(s : SlotId) : boolean;
begin
  if slots[s].entered != STRIPS then
    return false;
  endif;
  if (q1.live & q1.slot = s) | (q2.live & q2.slot = s) | (q3.live & q3.slot = s) then
    return false;
  endif;
  return true;
end;

-- A strip may join the other source's strip when it uses another slot, or
-- when neither is the first contribution to the slot.
function may_join(c : Source; s : SlotId) : boolean;
begin
  if !JOIN_RULE | !strips[1 - c].live | strips[1 - c].slot != s then
    return true;
  endif;
  return slots[s].granted != 0 & !strips[1 - c].first;
end;

-- The next 512-bit beat of a source may not use the slot and word of the
-- beat that entered two cycles before, whose write-back is still due.
function word_free(c : Source; s : SlotId; x : Word) : boolean;
begin
  return !WORD_GUARD | !(q2.live & q2.slot = s & q2.word = x);
end;

procedure clear_strip(var c : StripContext);
begin
  undefine c;
  c.live := false;
end;

function banks_idle() : boolean;
begin
  return writes_left = 0
         & slots[0].state = FREE & slots[1].state = FREE
         & !q1.live & !q2.live & !q3.live;
end;

-- ============================================================
-- Start state, the first cycle after a core reset
-- ============================================================

procedure reset_table(garbage : 0..3);
begin
  for i : IndexId do
    if VALID_FLOPS then
      valid[i] := false;
    else
      -- valid bits kept in the SRAM come out of a reset with any value
      valid[i] := ((garbage >> i) & 1) = 1;
    endif;
    undefine sram[i];
    if valid[i] then
      sram[i].tag := 2;
      sram[i].write := 0;
      sram[i].count := 1;
    endif;
    clear_entry(reference[i]);
  endfor;
  clear_event(p1);
  clear_event(p2);
  clear_event(p3);
  head_present := false;
  head_busy := false;
  undefine head_write;
  cmp_present := false;
  undefine cmp_write;
  undefine cmp_amount;

  -- Completions owed to live writes may still arrive, and software
  -- retries the writes once they have.
  for w : WriteId do
    if state[w] = LIVE then
      stale[w] := due[w];
      state[w] := PENDING;
    endif;
    due[w] := 0;
  endfor;
end;

procedure reset_banks();
begin
  clear_beat(q1);
  clear_beat(q2);
  clear_beat(q3);
  for s : SlotId do
    slots[s].state := FREE;
    slots[s].granted := 0;
    slots[s].entered := 0;
    undefine slots[s].drain;
  endfor;
  for c : Source do
    clear_strip(strips[c]);
  endfor;
  odd_due := false;
  undefine odd_source;
end;

startstate
begin
  phase := 0;
  just_reset := true;
  resets := 0;
  for i : IndexId do
    undefine sram[i];
  endfor;
  for w : WriteId do
    state[w] := PENDING;
    due[w] := 0;
    stale[w] := 0;
  endfor;
  reset_table(0);

  for s : SlotId do
    for b : BankSide do
      for x : Word do
        banks[s][b][x] := stale_mask();
      endfor;
    endfor;
  endfor;
  writes_left := BANK_WRITES;
  reset_banks();

  if BANK_PART then
    for w : WriteId do
      state[w] := DONE;
    endfor;
  else
    writes_left := 0;
  endif;
end;

ruleset garbage : 0..3 do
  rule "core reset"
    resets < RESETS & (garbage = 0 | !VALID_FLOPS)
  ==>
  begin
    resets := resets + 1;
    phase := 0;
    just_reset := true;
    reset_table(garbage);
    reset_banks();
  end;
endruleset;

-- ============================================================
-- Hazard table inputs
-- ============================================================

-- Headers reach the table in any order, and only once every completion
-- owed from before a reset has arrived (the ENABLE fence).
ruleset w : WriteId do
  rule "header reaches the table"
    !BANK_PART & !head_present & state[w] = PENDING & no_stale()
  ==>
  begin
    head_present := true;
    head_busy := false;
    head_write := w;
  end;
endruleset;

-- A completion can only follow the write's capsules, so it never reaches the
-- table before the header's entry is written.
ruleset w : WriteId; amount : Amount do
  rule "completion reaches the table"
    !BANK_PART & !cmp_present
    & ((state[w] = LIVE & amount <= due[w] & !(head_present & head_write = w))
       | amount <= stale[w])
  ==>
  begin
    cmp_present := true;
    cmp_write := w;
    cmp_amount := amount;
  end;
endruleset;

-- ============================================================
-- Hazard table, one clock cycle
-- ============================================================

rule "table clock"
  !BANK_PART
==>
var
  start   : Event;
  i       : IndexId;
  w       : WriteId;
  reading : boolean;
  writing : boolean;
begin
  clear_event(start);

  -- stage 0: start an event, completions first
  if phase = 0 | !EVEN_START then
    if cmp_present then
      start.live := true;
      start.kind := COMPLETION;
      start.write := cmp_write;
      start.amount := cmp_amount;
      cmp_present := false;
      undefine cmp_write;
      undefine cmp_amount;
    elsif head_present & !head_busy then
      start.live := true;
      start.kind := HEADER;
      start.write := head_write;
      head_busy := true;
    endif;
  endif;

  if start.live then
    w := start.write;
    i := index_of(w);
    start.index := i;

    -- SRAM read, with the valid flop beside it
    start.entry := sram[i];
    start.entry.valid := valid[i];

    -- reference: the event takes effect at once
    if start.kind = HEADER then
      start.hit := reference[i].valid;
      if !start.hit then
        reference[i].valid := true;
        reference[i].tag := tag_of(w);
        reference[i].write := w;
        reference[i].count := CAPSULES;
        state[w] := LIVE;
        due[w] := CAPSULES;
      endif;
    else
      start.hit := reference[i].valid;
      if start.hit then
        start.hit := reference[i].tag = tag_of(w) & reference[i].write = w;
      endif;
      if start.hit then
        due[w] := due[w] - start.amount;
        if reference[i].count <= start.amount then
          clear_entry(reference[i]);
          state[w] := DONE;
        else
          reference[i].count := reference[i].count - start.amount;
        endif;
      else
        assert start.amount <= stale[w] "completion of a live write missed its entry";
        stale[w] := stale[w] - start.amount;
      endif;
    endif;
    start.expect := reference[i];
  endif;

  -- single-port SRAM
  reading := start.live;
  writing := p3.live & p3.writes;
  assert !(reading & writing) "hazard table read and written in one cycle";

  -- stage 1: bypass from the write stage
  if TABLE_BYPASS & p1.live & p3.live & p3.writes & p3.index = p1.index then
    p1.entry := p3.entry;
  endif;

  -- stage 2: decide
  if p2.live then
    w := p2.write;
    if p2.kind = HEADER then
      if p2.entry.valid then
        assert p2.hit "table disagrees with the reference: header waits";
        p2.writes := false;
        head_busy := false;
      else
        assert !p2.hit "table disagrees with the reference: header takes";
        p2.entry.valid := true;
        p2.entry.tag := tag_of(w);
        p2.entry.write := w;
        p2.entry.count := CAPSULES;
        p2.writes := true;
        head_present := false;
        head_busy := false;
        undefine head_write;
      endif;
    else
      p2.writes := p2.entry.valid;
      if p2.writes then
        p2.writes := p2.entry.tag = tag_of(w) & p2.entry.write = w;
      endif;
      assert p2.writes = p2.hit "table disagrees with the reference: completion match";
      if p2.writes then
        if p2.entry.count <= p2.amount then
          clear_entry(p2.entry);
        else
          p2.entry.count := p2.entry.count - p2.amount;
        endif;
      endif;
    endif;
    if p2.writes then
      assert same_entry(p2.entry, p2.expect) "table disagrees with the reference: entry";
    endif;
  endif;

  -- stage 3: write
  if writing then
    valid[p3.index] := p3.entry.valid;
    sram[p3.index] := p3.entry;
    undefine sram[p3.index].valid;
  endif;

  p3 := p2;
  p2 := p1;
  p1 := start;
  phase := 1 - phase;
  just_reset := false;
end;

-- ============================================================
-- Parity banks, one clock cycle
-- ============================================================

ruleset go : boolean; pick : SlotId; source : Source; drain_go : boolean do
  rule "bank clock"
    BANK_PART
  ==>
  var
    enter    : Beat;
    reads    : array [SlotId] of array [BankSide] of 0..3;
    draining : boolean;
    drained  : SlotId;
    c        : Source;
  begin
    clear_beat(enter);
    for s : SlotId do
      for b : BankSide do
        reads[s][b] := 0;
      endfor;
    endfor;

    -- slot allocation
    for s : SlotId do
      if slots[s].state = FREE & writes_left > 0 then
        slots[s].state := FILLING;
        slots[s].granted := 0;
        slots[s].entered := 0;
        writes_left := writes_left - 1;
      endif;
    endfor;

    -- input: a 512-bit beat enters as two 32-byte beats on consecutive
    -- cycles, and each beat comes from either source's strip
    if odd_due then
      enter.live := true;
      c := odd_source;
      odd_due := false;
    elsif go & (phase = 0 | !EVEN_START) then
      c := source;
      if !strips[c].live
         & slots[pick].state = FILLING & slots[pick].granted < STRIPS & may_join(c, pick) then
        strips[c].live := true;
        strips[c].slot := pick;
        strips[c].no := slots[pick].granted;
        strips[c].first := slots[pick].granted = 0;
        strips[c].beat := 0;
        slots[pick].granted := slots[pick].granted + 1;
      endif;
      if strips[c].live then
        if word_free(c, strips[c].slot, strips[c].beat / 2) then
          enter.live := true;
          odd_due := true;
          odd_source := c;
        endif;
      endif;
    endif;

    if enter.live then
      enter.slot := strips[c].slot;
      enter.side := strips[c].beat % 2;
      enter.word := strips[c].beat / 2;
      enter.strip := strips[c].no;
      enter.first := strips[c].first;
      strips[c].beat := strips[c].beat + 1;
      if strips[c].beat = STRIP_BEATS then
        slots[strips[c].slot].entered := slots[strips[c].slot].entered + 1;
        clear_strip(strips[c]);
      endif;

      -- stage 0: bank read; the first contribution ignores the data
      reads[enter.slot][enter.side] := reads[enter.slot][enter.side] + 1;
      if !enter.first then
        enter.data := banks[enter.slot][enter.side][enter.word];
      endif;
    endif;

    -- drain reads one word of both banks of a settled slot
    draining := false;
    if drain_go then
      for s : SlotId do
        if slots[s].state = DRAINING & !draining then
          draining := true;
          drained := s;
        endif;
      endfor;
    endif;
    if draining then
      for b : BankSide do
        reads[drained][b] := reads[drained][b] + 1;
        assert banks[drained][b][slots[drained].drain] = full_mask()
          "parity word lost a contribution";
      endfor;
      if slots[drained].drain = (STRIP_BEATS / 2) - 1 then
        slots[drained].state := FREE;
        undefine slots[drained].drain;
      else
        slots[drained].drain := slots[drained].drain + 1;
      endif;
    endif;

    -- single-port banks
    if q3.live then
      assert reads[q3.slot][q3.side] = 0 "parity bank read and written in one cycle";
    endif;
    for s : SlotId do
      for b : BankSide do
        assert reads[s][b] <= 1 "parity bank read twice in one cycle";
      endfor;
    endfor;

    -- stage 2: accumulate
    if q2.live then
      if q2.first then
        q2.data := 1 << q2.strip;
      else
        q2.data := q2.data ^ (1 << q2.strip);
      endif;
    endif;

    -- stage 3: write
    if q3.live then
      banks[q3.slot][q3.side][q3.word] := q3.data;
    endif;

    q3 := q2;
    q2 := q1;
    q1 := enter;

    for s : SlotId do
      if slots[s].state = FILLING & slot_settled(s) then
        slots[s].state := DRAINING;
        slots[s].drain := 0;
      endif;
    endfor;

    phase := 1 - phase;
    just_reset := false;
  end;
endruleset;

-- ============================================================
-- Properties
-- ============================================================

invariant "one live entry per table index"
  forall w1 : WriteId do forall w2 : WriteId do
    (w1 != w2 & state[w1] = LIVE & state[w2] = LIVE)
    -> index_of(w1) != index_of(w2)
  endforall endforall;

invariant "idle table agrees with the reference"
  (!p1.live & !p2.live & !p3.live)
  -> forall i : IndexId do
       valid[i] = reference[i].valid
       & (valid[i] -> (sram[i].tag = reference[i].tag
                       & sram[i].write = reference[i].write
                       & sram[i].count = reference[i].count))
     endforall;

liveness "every write completes"
  (!BANK_PART & table_idle()) | (BANK_PART & banks_idle());

-- Situations that each run must reach. A cover of the other part counts
-- as reached.

cover "table event in the first cycle after a reset"
  BANK_PART | (just_reset & (cmp_present | head_present));

cover "table bypass used"
  BANK_PART | (p1.live & p3.live & p3.writes & p3.index = p1.index);

cover "header waits on a live entry of its stripe"
  BANK_PART
  | (p2.live & p2.kind = HEADER & p2.entry.valid & p2.entry.tag = tag_of(p2.write));

cover "header waits on another stripe at its index"
  BANK_PART
  | (p2.live & p2.kind = HEADER & p2.entry.valid & p2.entry.tag != tag_of(p2.write));

cover "completion clears an entry"
  BANK_PART
  | (p2.live & p2.kind = COMPLETION & p2.entry.valid
     & p2.entry.tag = tag_of(p2.write) & p2.entry.write = p2.write
     & p2.entry.count <= p2.amount);

cover "completion from before a reset dropped"
  BANK_PART
  | (p2.live & p2.kind = COMPLETION & !p2.entry.valid & !p2.hit);

cover "drain while the other slot fills"
  !BANK_PART
  | exists s : SlotId do
      slots[s].state = DRAINING & q1.live & q1.slot != s
    endexists;

cover "both slots hold a write"
  !BANK_PART | (slots[0].state != FREE & slots[1].state != FREE);

cover "beat held back at an even cycle"
  !BANK_PART | ((strips[0].live | strips[1].live) & !odd_due & phase = 1);

cover "strip follows a strip of the same slot without a gap"
  !BANK_PART
  | (q1.live & q2.live & q1.slot = q2.slot & q1.strip != q2.strip);

cover "beats of two strips of one slot interleaved"
  !BANK_PART
  | (strips[0].live & strips[1].live & strips[0].slot = strips[1].slot);

cover "beats of two slots interleaved"
  !BANK_PART
  | (strips[0].live & strips[1].live & strips[0].slot != strips[1].slot);

cover "beat held back by the word guard"
  !BANK_PART
  | (phase = 0 & !odd_due & q2.live
     & exists c : Source do
         strips[c].live & strips[c].slot = q2.slot & strips[c].beat / 2 = q2.word
       endexists);

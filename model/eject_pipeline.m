-- CONSTANTS
const
  FLOWS: 2;
  K: 2;                      -- credits per flow
  DEPTH: 2;                  -- reorder buffer entries
  SEQS: 4;
  NONE: 2;                   -- no flow chosen

  NO_BYPASS: false;          -- variant without the in-order bypass

type
  Flow: 0..FLOWS-1;
  Choice: 0..FLOWS;
  Direction: 0..1;
  Position: 0..1;            -- 0 at the destination, 1 where the sources inject
  Seq: 0..SEQS-1;

  Slot: record
    valid: boolean;
    flow: Flow;
    seq: Seq;
    msg_valid: boolean;      -- switch message
    msg_flow: Flow;
    msg_m: Seq;
  end;

  Source: record
    dir: Direction;
    next_seq: Seq;
    credits: 0..K;
  end;

var
  ring: array [Direction] of array [Position] of Slot;
  sources: array [Flow] of Source;

  expected: array [Flow] of Seq;
  buffered: array [Flow] of array [Seq] of boolean;
  buffer_count: 0..DEPTH;
  free_two: boolean;         -- registered
  eject_valid: boolean;
  eject_flow: Flow;
  eject_seq: Seq;
  holder_valid: boolean;
  holder: Flow;
  m_known: boolean;
  m_value: Seq;

function distance(a: Seq; b: Seq): Seq;
begin
  return (b + SEQS - a) % SEQS;
end;

procedure clear_slot(var slot: Slot);
begin
  slot.valid := false;
  undefine slot.flow;
  undefine slot.seq;
end;

procedure clear_message(var slot: Slot);
begin
  slot.msg_valid := false;
  undefine slot.msg_flow;
  undefine slot.msg_m;
end;

procedure check_release();
begin
  if holder_valid & m_known then
    if expected[holder] = m_value then
      holder_valid := false;
      m_known := false;
      undefine holder;
      undefine m_value;
    endif;
  endif;
end;

procedure load_eject(f: Flow; q: Seq);
begin
  eject_valid := true;
  eject_flow := f;
  eject_seq := q;
  expected[f] := (expected[f] + 1) % SEQS;
  check_release();
end;

startstate
begin
  for d: Direction do
    for p: Position do
      clear_slot(ring[d][p]);
      clear_message(ring[d][p]);
    endfor;
  endfor;
  for f: Flow do
    sources[f].dir := f;
    sources[f].next_seq := 0;
    sources[f].credits := K;
    expected[f] := 0;
    for q: Seq do
      buffered[f][q] := false;
    endfor;
  endfor;
  buffer_count := 0;
  free_two := true;
  eject_valid := false;
  undefine eject_flow;
  undefine eject_seq;
  holder_valid := false;
  undefine holder;
  m_known := false;
  undefine m_value;
end;

-- ONE CLOCK CYCLE
ruleset ready: boolean; inject_cw: Choice; inject_ccw: Choice; grant: Choice do
  rule "cycle"
    (grant = NONE | !holder_valid)
  ==>
  var eject_free: boolean;
      loaded: boolean;
      taken: boolean;
      slot: Slot;
      pick: Choice;
  begin
    -- eject register drain
    if eject_valid & ready then
      sources[eject_flow].credits := sources[eject_flow].credits + 1;
      eject_valid := false;
      undefine eject_flow;
      undefine eject_seq;
    endif;
    eject_free := !eject_valid;
    loaded := false;

    -- switch messages first
    for d: Direction do
      if ring[d][0].msg_valid then
        assert holder_valid & holder = ring[d][0].msg_flow & !m_known "switch without grant";
        assert distance(expected[ring[d][0].msg_flow], ring[d][0].msg_m) <= K "switch arrives after flit m";
        m_known := true;
        m_value := ring[d][0].msg_m;
        clear_message(ring[d][0]);
        check_release();
      endif;
    endfor;

    -- take off or bounce
    for d: Direction do
      slot := ring[d][0];
      if slot.valid then
        assert distance(expected[slot.flow], slot.seq) < K "flit outside the credit window";
        taken := false;
        if free_two then
          assert buffer_count < DEPTH "reorder buffer overflow";
          if slot.seq = expected[slot.flow] & eject_free & !loaded & !NO_BYPASS then
            load_eject(slot.flow, slot.seq);
            loaded := true;
          else
            buffered[slot.flow][slot.seq] := true;
            buffer_count := buffer_count + 1;
          endif;
          taken := true;
        elsif slot.seq = expected[slot.flow] & eject_free & !loaded & !NO_BYPASS then
          load_eject(slot.flow, slot.seq);
          loaded := true;
          taken := true;
        endif;
        if taken then
          clear_slot(ring[d][0]);
        endif;
      endif;
    endfor;

    -- buffer to eject register
    if eject_free & !loaded then
      for f: Flow do
        if !loaded & buffered[f][expected[f]] then
          buffered[f][expected[f]] := false;
          buffer_count := buffer_count - 1;
          load_eject(f, expected[f]);
          loaded := true;
        endif;
      endfor;
    endif;
    free_two := DEPTH - buffer_count >= 2;

    -- grant: the switch message enters the new direction
    if grant != NONE then
      if !ring[1 - sources[grant].dir][1].msg_valid then
        holder_valid := true;
        holder := grant;
        m_known := false;
        sources[grant].dir := 1 - sources[grant].dir;
        ring[sources[grant].dir][1].msg_valid := true;
        ring[sources[grant].dir][1].msg_flow := grant;
        ring[sources[grant].dir][1].msg_m := sources[grant].next_seq;
      endif;
    endif;

    -- sources inject at position 1
    for d: Direction do
      pick := (d = 0) ? inject_cw : inject_ccw;
      if pick != NONE then
        if sources[pick].dir = d & sources[pick].credits > 0 & !ring[d][1].valid then
          ring[d][1].valid := true;
          ring[d][1].flow := pick;
          ring[d][1].seq := sources[pick].next_seq;
          sources[pick].next_seq := (sources[pick].next_seq + 1) % SEQS;
          sources[pick].credits := sources[pick].credits - 1;
        endif;
      endif;
    endfor;

    -- slots move one position
    for d: Direction do
      slot := ring[d][0];
      ring[d][0] := ring[d][1];
      ring[d][1] := slot;
    endfor;
  end;
endruleset;

-- PROPERTIES
invariant "buffer count matches"
  buffer_count = (buffered[0][0] ? 1 : 0) + (buffered[0][1] ? 1 : 0) + (buffered[0][2] ? 1 : 0) +
                 (buffered[0][3] ? 1 : 0) + (buffered[1][0] ? 1 : 0) + (buffered[1][1] ? 1 : 0) +
                 (buffered[1][2] ? 1 : 0) + (buffered[1][3] ? 1 : 0);

liveness "every flow drains"
  forall f: Flow do sources[f].credits = K endforall;

liveness "reversal credit returns"
  !holder_valid;

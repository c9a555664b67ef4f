-- CONSTANTS
const
  SOURCES: 2;
  K: 2;                      -- end-to-end credits per source
  DEPTH: 2;                  -- reorder buffer entries
  SEQS: 4;                   -- sequence numbers kept modulo SEQS
  LANE: 4;                   -- items one source can have on one direction
  BACK: 4;                   -- items on the way back to one source

  -- variants, all false in the protocol as specified
  SWITCH_OLD_WAY: false;     -- switch message sent in the old direction
  STAGE_EARLY: false;        -- flits staged the new way before the switch entered
  IDLE_REDIRECT: true;       -- an idle flow takes either direction at once
  RELEASE_PASSED: true;      -- a late switch returns the credit if expected has passed m

type
  Source: 0..SOURCES-1;
  Direction: 0..1;
  Seq: 0..SEQS-1;
  Credit: 0..K;
  LaneIndex: 0..LANE-1;
  BackIndex: 0..BACK-1;
  ForwardKind: enum { FLIT, REQUEST, SWITCH_MSG };
  BackKind: enum { GRANT, RETRY, CREDIT };

  ForwardItem: record
    kind: ForwardKind;
    seq: Seq;                -- flit sequence number, or m of a switch
  end;

  BackItem: record
    kind: BackKind;
  end;

  Lane: record
    count: 0..LANE;
    items: array [LaneIndex] of ForwardItem;
  end;

  BackLane: record
    count: 0..BACK;
    items: array [BackIndex] of BackItem;
  end;

  Flow: record
    dir: Direction;
    next_seq: Seq;
    credits: Credit;
    request_out: boolean;
    request_dir: Direction;
    switch_waiting: boolean;  -- switch message not yet on the ring
    switch_m: Seq;
  end;

var
  flows: array [Source] of Flow;
  lanes: array [Source] of array [Direction] of Lane;
  back: array [Source] of BackLane;

  expected: array [Source] of Seq;
  buffered: array [Source] of array [Seq] of boolean;
  buffer_count: 0..DEPTH;
  eject_valid: boolean;
  eject_src: Source;
  eject_seq: Seq;
  holder_valid: boolean;
  holder: Source;
  m_known: boolean;
  m_value: Seq;

-- LANES
procedure push(s: Source; d: Direction; k: ForwardKind; q: Seq);
begin
  assert lanes[s][d].count < LANE "lane overflow";
  lanes[s][d].items[lanes[s][d].count].kind := k;
  lanes[s][d].items[lanes[s][d].count].seq := q;
  lanes[s][d].count := lanes[s][d].count + 1;
end;

procedure pop(s: Source; d: Direction);
begin
  for i: LaneIndex do
    if i < lanes[s][d].count - 1 then
      lanes[s][d].items[i] := lanes[s][d].items[i + 1];
    endif;
  endfor;
  lanes[s][d].count := lanes[s][d].count - 1;
  undefine lanes[s][d].items[lanes[s][d].count];
end;

procedure send_back(s: Source; k: BackKind);
begin
  assert back[s].count < BACK "return lane overflow";
  back[s].items[back[s].count].kind := k;
  back[s].count := back[s].count + 1;
end;

procedure pop_back(s: Source);
begin
  for i: BackIndex do
    if i < back[s].count - 1 then
      back[s].items[i] := back[s].items[i + 1];
    endif;
  endfor;
  back[s].count := back[s].count - 1;
  undefine back[s].items[back[s].count];
end;

function distance(a: Seq; b: Seq): Seq;
begin
  return (b + SEQS - a) % SEQS;
end;

-- REVERSAL CREDIT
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

procedure load_eject(s: Source; q: Seq);
begin
  eject_valid := true;
  eject_src := s;
  eject_seq := q;
  expected[s] := (expected[s] + 1) % SEQS;
  check_release();
end;

-- COUNTS
function buffered_flits(): 0..SOURCES*SEQS;
var n: 0..SOURCES*SEQS;
begin
  n := 0;
  for s: Source do
    for q: Seq do
      if buffered[s][q] then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function ejecting(s: Source): 0..1;
begin
  if eject_valid then
    if eject_src = s then
      return 1;
    endif;
  endif;
  return 0;
end;

function returning_credits(s: Source): 0..BACK;
var n: 0..BACK;
begin
  n := 0;
  for i: BackIndex do
    if i < back[s].count then
      if back[s].items[i].kind = CREDIT then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- STARTSTATE
startstate
begin
  for s: Source do
    flows[s].dir := s;
    flows[s].next_seq := 0;
    flows[s].credits := K;
    flows[s].request_out := false;
    undefine flows[s].request_dir;
    flows[s].switch_waiting := false;
    undefine flows[s].switch_m;
    for d: Direction do
      lanes[s][d].count := 0;
      undefine lanes[s][d].items;
    endfor;
    back[s].count := 0;
    undefine back[s].items;
    expected[s] := 0;
    for q: Seq do
      buffered[s][q] := false;
    endfor;
  endfor;
  buffer_count := 0;
  eject_valid := false;
  undefine eject_src;
  undefine eject_seq;
  holder_valid := false;
  undefine holder;
  m_known := false;
  undefine m_value;
end;

ruleset s: Source do

  -- SOURCE
  rule "stage flit"
    flows[s].credits > 0 &
    (!flows[s].switch_waiting | STAGE_EARLY)
  ==>
  begin
    push(s, flows[s].dir, FLIT, flows[s].next_seq);
    flows[s].next_seq := (flows[s].next_seq + 1) % SEQS;
    flows[s].credits := flows[s].credits - 1;
  end;

  rule "switch message enters ring"
    flows[s].switch_waiting
  ==>
  begin
    if SWITCH_OLD_WAY then
      push(s, 1 - flows[s].dir, SWITCH_MSG, flows[s].switch_m);
    else
      push(s, flows[s].dir, SWITCH_MSG, flows[s].switch_m);
    endif;
    flows[s].switch_waiting := false;
    undefine flows[s].switch_m;
  end;

  rule "busy flow asks to reverse"
    flows[s].credits < K & !flows[s].request_out & !flows[s].switch_waiting
  ==>
  begin
    flows[s].request_out := true;
    flows[s].request_dir := flows[s].dir;
    push(s, flows[s].dir, REQUEST, 0);
  end;

  ruleset d: Direction do
    rule "idle flow takes the cheaper direction"
      IDLE_REDIRECT & flows[s].credits = K & !flows[s].request_out &
      !flows[s].switch_waiting & flows[s].dir != d
    ==>
    begin
      flows[s].dir := d;
    end;
  endruleset;

  rule "answer or credit arrives"
    back[s].count > 0
  ==>
  begin
    switch back[s].items[0].kind
    case GRANT:
      assert flows[s].request_out "grant without request";
      flows[s].request_out := false;
      flows[s].dir := 1 - flows[s].request_dir;
      undefine flows[s].request_dir;
      flows[s].switch_waiting := true;
      flows[s].switch_m := flows[s].next_seq;
    case RETRY:
      assert flows[s].request_out "retry without request";
      flows[s].request_out := false;
      undefine flows[s].request_dir;
    case CREDIT:
      assert flows[s].credits < K "credit above K";
      flows[s].credits := flows[s].credits + 1;
    endswitch;
    pop_back(s);
  end;

  -- DESTINATION
  ruleset d: Direction do
    rule "item arrives at destination"
      lanes[s][d].count > 0
    ==>
    var item: ForwardItem;
    begin
      item := lanes[s][d].items[0];
      switch item.kind
      case REQUEST:
        pop(s, d);
        if holder_valid then
          send_back(s, RETRY);
        else
          holder_valid := true;
          holder := s;
          m_known := false;
          send_back(s, GRANT);
        endif;
      case SWITCH_MSG:
        pop(s, d);
        assert holder_valid & holder = s & !m_known "switch without grant";
        -- A switch behind its flit m would hold the credit until the numbers wrap.
        assert RELEASE_PASSED | distance(expected[s], item.seq) <= K "switch arrives after flit m";
        m_known := true;
        m_value := item.seq;
        if RELEASE_PASSED & distance(item.seq, expected[s]) < SEQS / 2 then
          m_value := expected[s];
        endif;
        check_release();
      case FLIT:
        assert distance(expected[s], item.seq) < K "flit outside the credit window";
        assert !buffered[s][item.seq] "flit already buffered";
        if item.seq = expected[s] & !eject_valid then
          pop(s, d);
          load_eject(s, item.seq);
        elsif DEPTH - buffer_count >= 2 then
          pop(s, d);
          buffered[s][item.seq] := true;
          buffer_count := buffer_count + 1;
        else
          -- bounce: the flit comes back after one loop, behind what was sent after it
          pop(s, d);
          push(s, d, FLIT, item.seq);
        endif;
      endswitch;
    end;
  endruleset;

  rule "buffer to eject register"
    !eject_valid & buffered[s][expected[s]]
  ==>
  begin
    buffered[s][expected[s]] := false;
    buffer_count := buffer_count - 1;
    load_eject(s, expected[s]);
  end;

endruleset;

-- AGENT
rule "agent takes flit"
  eject_valid
==>
begin
  send_back(eject_src, CREDIT);
  eject_valid := false;
  undefine eject_src;
  undefine eject_seq;
end;

-- PROPERTIES
invariant "buffer count matches"
  buffer_count = buffered_flits();

invariant "no flit behind expected in the buffer"
  forall s: Source do forall q: Seq do
    buffered[s][q] -> distance(expected[s], q) < K
  endforall endforall;

invariant "credits cover flits in flight"
  forall s: Source do
    flows[s].credits + distance(expected[s], flows[s].next_seq) + ejecting(s) + returning_credits(s) = K
  endforall;

liveness "reversal credit returns"
  !holder_valid;

liveness "ring drains"
  forall s: Source do
    flows[s].credits = K & lanes[s][0].count = 0 & lanes[s][1].count = 0
  endforall;

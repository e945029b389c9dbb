-- ----------------------------------------------------------------------
-- ecs_pipeline.m  Cycle-level model of one port's pipelines
-- ----------------------------------------------------------------------

-- One rule is one edge of core_clk. Every register is computed from the
-- copy taken before the edge.

const
  TAGS        : 2;
  ENDPOINTS   : 2;
  SEQ_MOD     : 2;
  READ_SLOTS  : 2;
  QUEUE_DEPTH : 5;
  POINTERS    : 2;
  -- rspN_ready for the next cycle needs room for four more decisions
  RSP_ROOM    : 4;

  -- Responses to untracked tags may be sent in any cycle.
  STRAYS      : false;

  -- Without epoch ticks, entries are marked by FENCE only.
  TICKS       : true;

  -- A marked entry must be answered within this many cycles in which
  -- chkN_ready and bprL_ready are both high, 0 turns the count off.
  WAIT_LIMIT  : 0;

type
  Tag      : 0..TAGS-1;
  Endpoint : 0..ENDPOINTS-1;
  Seq      : 0..SEQ_MOD-1;
  ReadId   : 0..READ_SLOTS-1;
  Code     : enum { OK, CRC, SEQUENCE, ENDPOINT, TIMEOUT, FENCE, UNEXPECTED };
  Word     : array [Endpoint] of Seq;

  ReqStage : record
    valid    : boolean;
    tag      : Tag;
    endpoint : Endpoint;
    read     : ReadId;
  end;

  Contents : record
    endpoint : Endpoint;
    seq      : Seq;
    read     : ReadId;
  end;

  State : record
    live : boolean;
    age  : 0..3;
    mark : boolean;
  end;

  RspStage : record
    valid    : boolean;
    inject   : boolean;
    stray    : boolean;
    tag      : Tag;
    endpoint : Endpoint;
    seq      : Seq;
    crc_good : boolean;
    read     : ReadId;
    data     : Contents;
    data_bad : boolean;
  end;

  Answer : record
    code     : Code;
    has_read : boolean;
    read     : ReadId;
  end;

  Read : record
    used      : boolean;
    tag       : Tag;
    endpoint  : Endpoint;
    far_seq   : Seq;
    in_flight : boolean;
    held      : boolean;
    answered  : boolean;
    delivered : boolean;
    pointer   : boolean;
  end;

  Port : record
    r0, r1      : ReqStage;
    word        : Word;
    written     : boolean;
    rd_data     : Word;
    rd_bad      : boolean;
    rd_written  : boolean;
    rd_fwd      : boolean;
    fwd_data    : Word;
    contents    : array [Tag] of Contents;
    state       : array [Tag] of State;
    s0, s1      : RspStage;
    queue       : array [0..QUEUE_DEPTH-1] of Answer;
    queue_count : 0..QUEUE_DEPTH;
    ptrq        : array [0..POINTERS-1] of ReadId;
    ptrq_count  : 0..POINTERS;
    rsp_ready   : boolean;
    turn        : 0..3;
    last        : Tag;
    fence       : boolean;
    drain_seen  : boolean;
  end;

var
  p         : Port;
  far_count : array [Endpoint] of Seq;
  reads     : array [ReadId] of Read;
  wait      : array [Tag] of 0..WAIT_LIMIT;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

-- After a bad-CRC response the link layer holds the tag until the read
-- has been answered.
function tag_busy(t : Tag) : boolean;
begin
  for r : ReadId do
    if reads[r].used & reads[r].tag = t
       & (reads[r].in_flight | (reads[r].held & !reads[r].answered)) then
      return true;
    end;
  end;
  return false;
end;

function marks_pending(q : Port) : boolean;
begin
  for t : Tag do
    if q.state[t].live & q.state[t].mark then return true; end;
  end;
  return false;
end;

function any_live(q : Port) : boolean;
begin
  for t : Tag do
    if q.state[t].live then return true; end;
  end;
  return false;
end;

procedure release(r : ReadId);
begin
  if reads[r].used & reads[r].answered & !reads[r].in_flight
     & reads[r].delivered & !reads[r].pointer then
    undefine reads[r];
    reads[r].used := false;
  end;
end;

procedure idle_rsp(var s : RspStage);
begin
  undefine s;
  s.valid := false;
  s.stray := false;
end;

procedure idle_req(var s : ReqStage);
begin
  undefine s;
  s.valid := false;
end;

procedure answer(c : Code; to_read : boolean; r : ReadId);
begin
  assert p.queue_count < QUEUE_DEPTH "no header is dropped";
  p.queue[p.queue_count].code := c;
  p.queue[p.queue_count].has_read := to_read;
  if to_read then
    assert !reads[r].answered "each tracked read gets exactly one answer";
    reads[r].answered := true;
    p.queue[p.queue_count].read := r;
  else
    undefine p.queue[p.queue_count].read;
  end;
  p.queue_count := p.queue_count + 1;
end;

-- ----------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------

-- snoop: 0 none, else tag (snoop-1)/ENDPOINTS and endpoint (snoop-1)%ENDPOINTS
-- software: 0 idle, 1 set FENCE, 2 read DRAIN, 3 clear FENCE
procedure edge(snoop : 0..TAGS*ENDPOINTS; new_read : ReadId;
               respond : boolean; rsp_read : ReadId; crc_good : boolean;
               stray : boolean;
               chk_ready : boolean; bpr_ready : boolean; tick : boolean;
               software : 0..3);
var
  o          : Port;
  alloc      : boolean;
  alloc_tag  : Tag;
  retired    : array [Tag] of boolean;
  fence_rise : boolean;
  word_in    : Word;
  new_word   : Word;
  stamp      : Seq;
  e          : Endpoint;
  d          : Contents;
  c          : Code;
  a          : Answer;
  wrote      : boolean;
  injected   : boolean;
  pick       : Tag;
begin
  o := p;
  for t : Tag do retired[t] := false; end;
  fence_rise := software = 1 & !o.fence;
  alloc := o.r1.valid;
  if alloc then alloc_tag := o.r1.tag; else undefine alloc_tag; end;

  -- Request R2: sequence word, forward, stamp, write back
  wrote := false;
  if o.r1.valid then
    e := o.r1.endpoint;
    if o.rd_fwd then
      word_in := o.fwd_data;
    elsif !o.rd_written then
      for x : Endpoint do word_in[x] := 0; end;
    else
      assert !o.rd_bad "table read at the edge of a write to its word is used";
      word_in := o.rd_data;
    end;
    stamp := word_in[e];
    assert stamp = reads[o.r1.read].far_seq "stamped number equals the far end's";
    new_word := word_in;
    new_word[e] := (stamp + 1) % SEQ_MOD;
    if o.written then
      p.word[e] := new_word[e];
    else
      p.word := new_word;
    end;
    p.written := true;
    wrote := true;

    p.contents[o.r1.tag].endpoint := e;
    p.contents[o.r1.tag].seq      := stamp;
    p.contents[o.r1.tag].read     := o.r1.read;
  end;

  -- Request R1: table read of the word in R0
  if o.r0.valid then
    p.rd_data    := o.word;
    p.rd_bad     := wrote;
    p.rd_written := o.written;
    p.rd_fwd     := wrote;
    if wrote then p.fwd_data := new_word; else undefine p.fwd_data; end;
  else
    undefine p.rd_data;
    undefine p.rd_bad;
    undefine p.rd_written;
    p.rd_fwd := false;
    undefine p.fwd_data;
  end;
  p.r1 := o.r0;

  -- Request R0: snoop
  if snoop > 0 then
    p.r0.valid    := true;
    p.r0.tag      := (snoop - 1) / ENDPOINTS;
    p.r0.endpoint := (snoop - 1) % ENDPOINTS;
    p.r0.read     := new_read;
    reads[new_read].used      := true;
    reads[new_read].tag       := p.r0.tag;
    reads[new_read].endpoint  := p.r0.endpoint;
    reads[new_read].far_seq   := far_count[p.r0.endpoint];
    reads[new_read].in_flight := true;
    reads[new_read].held      := false;
    reads[new_read].answered  := false;
    reads[new_read].delivered := false;
    reads[new_read].pointer   := false;
    far_count[p.r0.endpoint] := (far_count[p.r0.endpoint] + 1) % SEQ_MOD;
  else
    idle_req(p.r0);
  end;

  -- Response S2: decision and retire
  if o.s1.valid then
    d := o.s1.data;
    if o.s1.stray then
      answer(UNEXPECTED, false, 0);
    elsif o.s1.inject then
      if !o.s1.data_bad & o.state[o.s1.tag].live & o.state[o.s1.tag].mark then
        answer(o.fence ? FENCE : TIMEOUT, true, d.read);
        retired[o.s1.tag] := true;
      end;
    elsif !o.s1.crc_good then
      if o.state[o.s1.tag].live then
        assert !o.s1.data_bad "table read at the edge of a write to its entry is used";
        if d.endpoint = o.s1.endpoint & d.seq = o.s1.seq then
          assert d.read = o.s1.read "no answer built from another read's entry";
          answer(CRC, true, d.read);
          retired[o.s1.tag] := true;
        end;
      end;
    elsif !o.state[o.s1.tag].live then
      answer(UNEXPECTED, false, o.s1.read);
    else
      assert !o.s1.data_bad "table read at the edge of a write to its entry is used";
      assert d.read = o.s1.read "no answer built from another read's entry";
      if d.endpoint != o.s1.endpoint then
        c := ENDPOINT;
      elsif d.seq != o.s1.seq then
        c := SEQUENCE;
      else
        c := OK;
      end;
      assert c = OK "a good response is never poisoned";
      answer(c, true, d.read);
      retired[o.s1.tag] := true;
    end;
  end;

  -- Response S1: table read of a response or an injected answer
  injected := false;
  if o.s0.stray then
    p.s1 := o.s0;
  elsif o.s0.valid then
    p.s1 := o.s0;
    p.s1.data := o.contents[o.s0.tag];
    p.s1.data_bad := alloc & alloc_tag = o.s0.tag;
  else
    idle_rsp(p.s1);
    -- Round robin from the tag above the one injected last
    if o.queue_count + 2 <= QUEUE_DEPTH then
      for step := 1 to TAGS do
        pick := (o.last + step) % TAGS;
        if !injected & o.state[pick].live & o.state[pick].mark
           & !(o.s1.valid & o.s1.inject & o.s1.tag = pick) then
          injected := true;
          p.s1.valid    := true;
          p.s1.inject   := true;
          p.s1.stray    := false;
          p.s1.tag      := pick;
          p.s1.data     := o.contents[pick];
          -- The entry is rewritten at this edge, so the answer is cancelled.
          p.s1.data_bad := alloc & alloc_tag = pick;
          p.last        := pick;
        end;
      end;
    end;
  end;

  -- Response S0: input register
  if stray & o.rsp_ready then
    idle_rsp(p.s0);
    p.s0.valid    := true;
    p.s0.inject   := false;
    p.s0.stray    := true;
  elsif respond & o.rsp_ready then
    p.s0.valid    := true;
    p.s0.inject   := false;
    p.s0.stray    := false;
    p.s0.tag      := reads[rsp_read].tag;
    p.s0.endpoint := reads[rsp_read].endpoint;
    p.s0.seq      := reads[rsp_read].far_seq;
    p.s0.crc_good := crc_good;
    p.s0.read     := rsp_read;
    undefine p.s0.data;
    undefine p.s0.data_bad;
    reads[rsp_read].in_flight := false;
    reads[rsp_read].held      := !crc_good;
  else
    idle_rsp(p.s0);
  end;

  -- Entry state: allocation wins over retire, retire over a mark
  for t : Tag do
    if alloc & alloc_tag = t then
      p.state[t].live := true;
      p.state[t].age  := 0;
      p.state[t].mark := o.fence | fence_rise;
    elsif retired[t] | !o.state[t].live then
      undefine p.state[t];
      p.state[t].live := false;
    else
      if tick then
        if o.state[t].age < 3 then
          p.state[t].age := o.state[t].age + 1;
        else
          p.state[t].mark := true;
        end;
      end;
      if fence_rise then
        p.state[t].mark := true;
      end;
    end;
    if !p.state[t].live then
      undefine p.contents[t];
    end;
  end;

  -- Wait of each marked entry
  for t : Tag do
    if WAIT_LIMIT = 0 | !(o.state[t].live & o.state[t].mark)
       | !(p.state[t].live & p.state[t].mark) | (alloc & alloc_tag = t) then
      wait[t] := 0;
    elsif chk_ready & bpr_ready & wait[t] < WAIT_LIMIT then
      wait[t] := wait[t] + 1;
    end;
  end;

  -- Output queue head and pointer queue
  if chk_ready & o.queue_count > 0 & (o.queue[0].code != FENCE | o.ptrq_count < POINTERS) then
    a := o.queue[0];
    for i := 0 to QUEUE_DEPTH-2 do
      if i + 1 < p.queue_count then p.queue[i] := p.queue[i+1]; end;
    end;
    p.queue_count := p.queue_count - 1;
    undefine p.queue[p.queue_count];
    if a.has_read then
      reads[a.read].delivered := true;
    end;
  else
    undefine a;
  end;

  if bpr_ready & o.ptrq_count > 0 then
    assert reads[o.ptrq[0]].delivered "pointer returned after its poison header";
    reads[o.ptrq[0]].pointer := false;
    release(o.ptrq[0]);
    for i := 0 to POINTERS-2 do
      if i + 1 < p.ptrq_count then p.ptrq[i] := p.ptrq[i+1]; end;
    end;
    p.ptrq_count := p.ptrq_count - 1;
    undefine p.ptrq[p.ptrq_count];
  end;

  if !isundefined(a.code) then
    if a.code = FENCE then
      p.ptrq[p.ptrq_count] := a.read;
      p.ptrq_count := p.ptrq_count + 1;
      reads[a.read].pointer := true;
    end;
    if a.has_read then release(a.read); end;
  end;

  -- rspN_ready and the injection turn
  p.rsp_ready := o.queue_count + RSP_ROOM <= QUEUE_DEPTH
                 & !(marks_pending(o) & o.turn = 3);
  p.turn := marks_pending(o) ? (o.turn + 1) % 4 : 0;

  -- Software
  switch software
  case 1:
    p.fence := true;
    p.drain_seen := false;
  case 2:
    if o.fence & !any_live(o) then p.drain_seen := true; end;
  case 3:
    p.fence := false;
    p.drain_seen := false;
  end;

  if respond then release(rsp_read); end;
end;

-- ----------------------------------------------------------------------
-- Inputs of one cycle
-- ----------------------------------------------------------------------

-- Ghost slots are taken lowest first, the slot count bounds the reads in existence.
function free_slot() : ReadId;
begin
  for r : ReadId do
    if !reads[r].used then return r; end;
  end;
  return 0;
end;

function snoop_ok(snoop : 0..TAGS*ENDPOINTS; accepted : boolean; rsp_read : ReadId;
                  crc_good : boolean) : boolean;
var t : Tag;
begin
  if snoop = 0 then return true; end;
  t := (snoop - 1) / ENDPOINTS;
  if reads[free_slot()].used then return false; end;
  -- The tag is free, or its response is accepted at this edge with a good CRC.
  return !tag_busy(t) | (accepted & crc_good & reads[rsp_read].tag = t);
end;

function response_ok(r : ReadId) : boolean;
begin
  return reads[r].used & reads[r].in_flight
         & !(p.r0.valid & p.r0.read = r) & p.rsp_ready;
end;

ruleset snoop : 0..TAGS*ENDPOINTS; chk : boolean; bpr : boolean;
        tick : boolean; sw : 0..3 do

  ruleset stray : boolean do
    rule "edge without response"
      snoop_ok(snoop, false, free_slot(), true) & (!stray | (STRAYS & p.rsp_ready))
      & (!tick | TICKS) & (sw != 2 | p.fence) & (sw != 3 | p.drain_seen) & (sw != 1 | !p.fence)
    ==>
    var nr : ReadId;
    begin
      nr := free_slot();
      edge(snoop, nr, false, nr, true, stray, chk, bpr, tick, sw);
    end;
  end;

  ruleset rr : ReadId; good : boolean do
    rule "edge with response"
      response_ok(rr) & snoop_ok(snoop, true, rr, good)
      & (!tick | TICKS) & (sw != 2 | p.fence) & (sw != 3 | p.drain_seen) & (sw != 1 | !p.fence)
    ==>
    var nr : ReadId;
    begin
      nr := free_slot();
      edge(snoop, nr, true, rr, good, false, chk, bpr, tick, sw);
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Reset state and properties
-- ----------------------------------------------------------------------

startstate
begin
  undefine p;
  idle_req(p.r0);
  idle_req(p.r1);
  p.written := false;
  p.rd_fwd := false;
  for t : Tag do
    p.state[t].live := false;
  end;
  idle_rsp(p.s0);
  idle_rsp(p.s1);
  p.queue_count := 0;
  p.ptrq_count := 0;
  p.rsp_ready := true;
  p.turn := 0;
  p.last := 0;
  p.fence := false;
  p.drain_seen := false;
  for e : Endpoint do far_count[e] := 0; end;
  for r : ReadId do
    undefine reads[r];
    reads[r].used := false;
  end;
  for t : Tag do wait[t] := 0; end;
end;

invariant "a live entry belongs to an unanswered read"
  forall t : Tag do
    p.state[t].live -> (reads[p.contents[t].read].used
                        & !reads[p.contents[t].read].answered
                        & reads[p.contents[t].read].tag = t)
  end;

invariant "a marked entry is answered in time"
  WAIT_LIMIT = 0 | forall t : Tag do wait[t] < WAIT_LIMIT end;

liveness "every read is answered"
  forall r : ReadId do reads[r].used -> reads[r].answered end;

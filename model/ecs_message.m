-- ----------------------------------------------------------------------
-- ecs_message.m  Message-level model of one checked port
-- ----------------------------------------------------------------------

const
  SEQ_MOD      : 2;
  READ_SLOTS   : 2;
  PIPE_DEPTH   : 3;
  QUEUE_DEPTH  : 2;
  POINTERS     : 2;

  -- A bad-CRC response can also carry a corrupted sequence, endpoint or
  -- tag field.
  GARBLED_FIELDS : false;

  -- The link layer frees the tag on any response, not only on a good CRC.
  -- This breaks the link layer's rule and is only set to show the failure.
  EARLY_FREE     : false;

type
  Tag      : 0..1;
  Endpoint : 0..1;
  Seq      : 0..SEQ_MOD-1;
  ReadId   : scalarset(READ_SLOTS);
  Code     : enum { OK, CRC, SEQUENCE, ENDPOINT, TIMEOUT, FENCE, UNEXPECTED };
  Kind     : enum { ALLOC, RESPONSE, INJECT };

  -- Far end answers: intact, bad CRC with intact or corrupted fields, and
  -- a good CRC on a wrong sequence, endpoint or both
  Fault    : enum { INTACT, BAD_CRC, BAD_CRC_SEQ, BAD_CRC_ENDPOINT, BAD_CRC_TAG,
                    WRONG_SEQ, WRONG_ENDPOINT, WRONG_BOTH };

  Event : record
    kind     : Kind;
    tag      : Tag;
    endpoint : Endpoint;
    seq      : Seq;
    crc_good : boolean;
    read     : ReadId;
    fault    : Fault;
  end;

  Entry : record
    live     : boolean;
    age      : 0..3;
    mark     : boolean;
    endpoint : Endpoint;
    seq      : Seq;
    read     : ReadId;
  end;

  Answer : record
    code     : Code;
    has_read : boolean;
    read     : ReadId;
  end;

  -- Ghost record of one tracked read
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

var
  transmit    : array [Endpoint] of Seq;
  far_count   : array [Endpoint] of Seq;
  pipe        : array [0..PIPE_DEPTH-1] of Event;
  pipe_count  : 0..PIPE_DEPTH;
  entry       : array [Tag] of Entry;
  queue       : array [0..QUEUE_DEPTH-1] of Answer;
  queue_count : 0..QUEUE_DEPTH;
  ptrq        : array [0..POINTERS-1] of ReadId;
  ptrq_count  : 0..POINTERS;
  fence       : boolean;
  drain_seen  : boolean;
  reads       : array [ReadId] of Read;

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

-- Sequence numbers are 32 bits wide and never wrap within the life of a
-- read, so a number still held by a read to the same endpoint is not
-- given out again. Without this, the short numbers of the model alias and
-- a garbled tag can match another live entry.
function seq_in_use(e : Endpoint; n : Seq) : boolean;
begin
  for r : ReadId do
    if reads[r].used & reads[r].endpoint = e & reads[r].far_seq = n then
      return true;
    end;
  end;
  return false;
end;

function expected_code(f : Fault) : Code;
begin
  switch f
  case INTACT:                     return OK;
  case WRONG_SEQ:                  return SEQUENCE;
  case WRONG_ENDPOINT, WRONG_BOTH: return ENDPOINT;
  else                             return CRC;
  end;
end;

function in_pipe(t : Tag) : boolean;
begin
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe_count & pipe[i].kind = INJECT & pipe[i].tag = t then
      return true;
    end;
  end;
  return false;
end;

-- Headers that will need a queue slot
function credit_free() : boolean;
var n : 0..PIPE_DEPTH+QUEUE_DEPTH;
begin
  n := queue_count;
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe_count & pipe[i].kind != ALLOC then
      n := n + 1;
    end;
  end;
  return n < QUEUE_DEPTH;
end;

function any_live() : boolean;
begin
  for t : Tag do
    if entry[t].live then return true; end;
  end;
  return false;
end;

procedure push(ev : Event);
begin
  assert pipe_count < PIPE_DEPTH "pipe bound of the model reached";
  pipe[pipe_count] := ev;
  pipe_count := pipe_count + 1;
end;

procedure release(r : ReadId);
begin
  if reads[r].used & reads[r].answered & !reads[r].in_flight
     & reads[r].delivered & !reads[r].pointer then
    undefine reads[r];
    reads[r].used := false;
  end;
end;

procedure retire(t : Tag);
begin
  undefine entry[t];
  entry[t].live := false;
end;

procedure answer(c : Code; to_read : boolean; r : ReadId);
begin
  assert queue_count < QUEUE_DEPTH "no header is dropped";
  queue[queue_count].code := c;
  queue[queue_count].has_read := to_read;
  if to_read then
    assert !reads[r].answered "each tracked read gets exactly one answer";
    reads[r].answered := true;
    queue[queue_count].read := r;
  else
    undefine queue[queue_count].read;
  end;
  queue_count := queue_count + 1;
end;

-- ----------------------------------------------------------------------
-- Link layer and far end
-- ----------------------------------------------------------------------

ruleset t : Tag; e : Endpoint; r : ReadId do
  rule "snoop read"
    !tag_busy(t) & !reads[r].used & !seq_in_use(e, far_count[e])
    & pipe_count < PIPE_DEPTH
  ==>
  var ev : Event;
  begin
    reads[r].used      := true;
    reads[r].tag       := t;
    reads[r].endpoint  := e;
    reads[r].far_seq   := far_count[e];
    reads[r].in_flight := true;
    reads[r].held      := false;
    reads[r].answered  := false;
    reads[r].delivered := false;
    reads[r].pointer   := false;
    far_count[e] := (far_count[e] + 1) % SEQ_MOD;

    ev.kind     := ALLOC;
    ev.tag      := t;
    ev.endpoint := e;
    ev.seq      := transmit[e];
    ev.crc_good := true;
    ev.read     := r;
    undefine ev.fault;
    push(ev);
    transmit[e] := (transmit[e] + 1) % SEQ_MOD;
  end;
end;

ruleset r : ReadId; f : Fault do
  rule "far end answers"
    reads[r].used & reads[r].in_flight & credit_free() & pipe_count < PIPE_DEPTH
    & (GARBLED_FIELDS | !(f = BAD_CRC_SEQ | f = BAD_CRC_ENDPOINT | f = BAD_CRC_TAG))
  ==>
  var ev : Event;
  begin
    ev.kind     := RESPONSE;
    ev.tag      := reads[r].tag;
    ev.endpoint := reads[r].endpoint;
    ev.seq      := reads[r].far_seq;
    ev.crc_good := f = INTACT | f = WRONG_SEQ | f = WRONG_ENDPOINT | f = WRONG_BOTH;
    ev.read     := r;
    ev.fault    := f;
    if f = BAD_CRC_SEQ | f = WRONG_SEQ | f = WRONG_BOTH then
      ev.seq := (ev.seq + 1) % SEQ_MOD;
    end;
    if f = BAD_CRC_ENDPOINT | f = WRONG_ENDPOINT | f = WRONG_BOTH then
      ev.endpoint := 1 - ev.endpoint;
    end;
    if f = BAD_CRC_TAG then
      ev.tag := 1 - ev.tag;
    end;
    push(ev);
    reads[r].in_flight := false;
    reads[r].held      := !ev.crc_good & !EARLY_FREE;
    release(r);
  end;
end;

-- ----------------------------------------------------------------------
-- Timer and software
-- ----------------------------------------------------------------------

rule "epoch tick"
  true
==>
begin
  for t : Tag do
    if entry[t].live then
      if entry[t].age < 3 then
        entry[t].age := entry[t].age + 1;
      else
        entry[t].mark := true;
      end;
    end;
  end;
end;

rule "set fence"
  !fence
==>
begin
  fence := true;
  drain_seen := false;
  for t : Tag do
    if entry[t].live then entry[t].mark := true; end;
  end;
end;

-- Software reads DRAIN and writes FENCE later, so new reads can arrive between.
rule "read drain"
  fence & !drain_seen & !any_live()
==>
begin
  drain_seen := true;
end;

rule "clear fence"
  fence & drain_seen
==>
begin
  fence := false;
  drain_seen := false;
end;

-- ----------------------------------------------------------------------
-- Slice
-- ----------------------------------------------------------------------

ruleset t : Tag do
  rule "inject answer"
    entry[t].live & entry[t].mark & !in_pipe(t) & credit_free()
    & pipe_count < PIPE_DEPTH
  ==>
  var ev : Event;
  begin
    undefine ev;
    ev.kind := INJECT;
    ev.tag  := t;
    push(ev);
  end;
end;

-- Allocations and decisions take effect in pipeline order.
rule "decide"
  pipe_count > 0
==>
var ev : Event;
    t  : Tag;
    c  : Code;
begin
  ev := pipe[0];
  for i := 0 to PIPE_DEPTH-2 do
    if i + 1 < pipe_count then pipe[i] := pipe[i+1]; end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
  t := ev.tag;

  switch ev.kind
  case ALLOC:
    assert !entry[t].live "allocation overwrites a live entry";
    assert ev.seq = reads[ev.read].far_seq "stamped number equals the far end's";
    entry[t].live     := true;
    entry[t].age      := 0;
    entry[t].mark     := fence;
    entry[t].endpoint := ev.endpoint;
    entry[t].seq      := ev.seq;
    entry[t].read     := ev.read;

  case RESPONSE:
    if !ev.crc_good then
      if entry[t].live & entry[t].endpoint = ev.endpoint & entry[t].seq = ev.seq then
        assert entry[t].read = ev.read "no answer built from another read's entry";
        answer(CRC, true, entry[t].read);
        retire(t);
      end;
    elsif !entry[t].live then
      answer(UNEXPECTED, false, ev.read);
    else
      assert entry[t].read = ev.read "no answer built from another read's entry";
      if entry[t].endpoint != ev.endpoint then
        c := ENDPOINT;
      elsif entry[t].seq != ev.seq then
        c := SEQUENCE;
      else
        c := OK;
      end;
      assert c = expected_code(ev.fault) "code follows the far end's fault";
      answer(c, true, entry[t].read);
      retire(t);
    end;

  case INJECT:
    if entry[t].live & entry[t].mark then
      answer(fence ? FENCE : TIMEOUT, true, entry[t].read);
      retire(t);
    end;
  end;
end;

rule "crossbar takes header"
  queue_count > 0 & (queue[0].code != FENCE | ptrq_count < POINTERS)
==>
var a : Answer;
begin
  a := queue[0];
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < queue_count then queue[i] := queue[i+1]; end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  if a.has_read then
    reads[a.read].delivered := true;
    if a.code = FENCE then
      ptrq[ptrq_count] := a.read;
      ptrq_count := ptrq_count + 1;
      reads[a.read].pointer := true;
    end;
    release(a.read);
  end;
end;

rule "north lane takes pointer"
  ptrq_count > 0
==>
var r : ReadId;
begin
  r := ptrq[0];
  assert reads[r].delivered "pointer returned after its poison header";
  for i := 0 to POINTERS-2 do
    if i + 1 < ptrq_count then ptrq[i] := ptrq[i+1]; end;
  end;
  ptrq_count := ptrq_count - 1;
  undefine ptrq[ptrq_count];
  reads[r].pointer := false;
  release(r);
end;

-- ----------------------------------------------------------------------
-- Reset state and properties
-- ----------------------------------------------------------------------

startstate
begin
  for e : Endpoint do
    transmit[e]  := 0;
    far_count[e] := 0;
  end;
  undefine pipe;
  pipe_count := 0;
  for t : Tag do
    retire(t);
  end;
  undefine queue;
  queue_count := 0;
  undefine ptrq;
  ptrq_count := 0;
  fence := false;
  drain_seen := false;
  for r : ReadId do
    undefine reads[r];
    reads[r].used := false;
  end;
end;

invariant "transmit number tracks the far end"
  forall e : Endpoint do transmit[e] = far_count[e] end;

invariant "a live entry belongs to an unanswered read"
  forall t : Tag do
    entry[t].live -> (reads[entry[t].read].used & !reads[entry[t].read].answered
                      & reads[entry[t].read].tag = t)
  end;

liveness "every read is answered"
  forall r : ReadId do reads[r].used -> reads[r].answered end;

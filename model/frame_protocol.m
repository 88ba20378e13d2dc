-- SIZES
const
  BUFFERS: 3;                 -- frame buffers
  HEIGHT: 2;                  -- stored lines per frame
  RING_DEPTH: 3;              -- staging ring items between stage writer and drain
  DRAIN_DEPTH: 3;             -- commits and frame ends on their way to the frame manager
  SEQ_TOP: 9;                 -- frame numbers are renumbered to their rank after every step

type
  Buf: 0..BUFFERS-1;
  BufOpt: 0..BUFFERS;         -- BUFFERS stands for none
  Seq: 0..SEQ_TOP;
  Lines: 0..HEIGHT;
  RingIndex: 0..RING_DEPTH-1;
  RingCount: 0..RING_DEPTH;
  DrainIndex: 0..DRAIN_DEPTH-1;
  DrainCount: 0..DRAIN_DEPTH;

  BufState: enum { EMPTY, FILLING, COMPLETE };
  WriterState: enum { W_IDLE, W_REQUEST, W_WRITE };
  RefillState: enum { F_IDLE, F_READ, F_FILL };
  ItemKind: enum { LINE, FRAME_END };
  ReplyKind: enum { GRANT, DROP };
  PlayKind: enum { PLAY, PLAY_FILL };

  Item: record
    kind: ItemKind;
    buf: Buf;
    seq: Seq;
  end;

  Frame: record                -- frame manager table, one entry per buffer
    state: BufState;
    open: boolean;             -- granted and not yet ended by the drain
    left: Lines;               -- lines still to be committed
    reading: boolean;          -- played and not yet released by the refill
    seq: Seq;                  -- ghost frame number
  end;

  Memory: record               -- ghost contents of a buffer in DRAM
    seq: Seq;
    lines: Lines;
  end;

-- STATE
var
  -- frame manager
  frame: array [Buf] of Frame;
  replay: BufOpt;
  newest: BufOpt;
  pending: boolean;
  busy: boolean;               -- a play, fill included, not yet answered by done

  -- stage writer
  writer: WriterState;
  writer_buf: Buf;
  writer_seq: Seq;
  writer_sent: Lines;

  -- staging ring and drain
  ring: array [RingIndex] of Item;
  ring_count: RingCount;
  drain: array [DrainIndex] of Item;
  drain_count: DrainCount;

  -- refill
  refill: RefillState;
  refill_buf: Buf;
  refill_seq: Seq;
  refill_read: Lines;

  -- single-slot channels
  request_full: boolean;       -- fm_sof_req
  reply_full: boolean;         -- fm_sof_grant or fm_sof_drop
  reply_kind: ReplyKind;
  reply_buf: Buf;
  reply_seq: Seq;
  boundary_full: boolean;      -- emu_boundary
  play_full: boolean;          -- fm_play
  play_kind: PlayKind;
  play_buf: Buf;
  play_seq: Seq;
  done_full: boolean;          -- fm_play_done

  -- ghost
  memory: array [Buf] of Memory;
  last_played: Seq;            -- undefined until a frame is played
  played_new: boolean;         -- the last choice played a frame newer than the one before
  granted: boolean;            -- the last request was granted

-- RENUMBERING
-- Frame numbers only matter by their order, so every live number is replaced by its rank.
function Live(s: Seq): boolean;
begin
  for b: Buf do
    if !isundefined(frame[b].seq) then
      if frame[b].seq = s then return true; endif;
    endif;
    if !isundefined(memory[b].seq) then
      if memory[b].seq = s then return true; endif;
    endif;
  endfor;
  for i: RingIndex do
    if i < ring_count then
      if ring[i].seq = s then return true; endif;
    endif;
  endfor;
  for i: DrainIndex do
    if i < drain_count then
      if drain[i].seq = s then return true; endif;
    endif;
  endfor;
  if writer = W_WRITE then
    if writer_seq = s then return true; endif;
  endif;
  if reply_full & reply_kind = GRANT then
    if reply_seq = s then return true; endif;
  endif;
  if play_full & play_kind = PLAY then
    if play_seq = s then return true; endif;
  endif;
  if refill = F_READ then
    if refill_seq = s then return true; endif;
  endif;
  if !isundefined(last_played) then
    if last_played = s then return true; endif;
  endif;
  return false;
end;

procedure Renumber();
var
  rank: array [Seq] of Seq;
  next: Seq;
begin
  next := 0;
  for s: Seq do
    if Live(s) then
      rank[s] := next;
      if next < SEQ_TOP then next := next + 1; endif;
    endif;
  endfor;

  for b: Buf do
    if !isundefined(frame[b].seq) then frame[b].seq := rank[frame[b].seq]; endif;
    if !isundefined(memory[b].seq) then memory[b].seq := rank[memory[b].seq]; endif;
  endfor;
  for i: RingIndex do
    if i < ring_count then ring[i].seq := rank[ring[i].seq]; endif;
  endfor;
  for i: DrainIndex do
    if i < drain_count then drain[i].seq := rank[drain[i].seq]; endif;
  endfor;
  if writer = W_WRITE then writer_seq := rank[writer_seq]; endif;
  if reply_full & reply_kind = GRANT then reply_seq := rank[reply_seq]; endif;
  if play_full & play_kind = PLAY then play_seq := rank[play_seq]; endif;
  if refill = F_READ then refill_seq := rank[refill_seq]; endif;
  if !isundefined(last_played) then last_played := rank[last_played]; endif;
end;

-- A new frame takes the number after every live one.
function NextSeq(): Seq;
var
  top: Seq;
begin
  top := 0;
  for s: Seq do
    if Live(s) then top := s + 1; endif;
  endfor;
  return top;
end;

-- QUEUES
procedure RingPush(kind: ItemKind; buf: Buf; seq: Seq);
begin
  ring[ring_count].kind := kind;
  ring[ring_count].buf := buf;
  ring[ring_count].seq := seq;
  ring_count := ring_count + 1;
end;

procedure RingPop();
begin
  for i: RingIndex do
    if i + 1 < ring_count then ring[i] := ring[i + 1]; endif;
  endfor;
  ring_count := ring_count - 1;
  undefine ring[ring_count];
end;

procedure DrainPush(kind: ItemKind; buf: Buf; seq: Seq);
begin
  drain[drain_count].kind := kind;
  drain[drain_count].buf := buf;
  drain[drain_count].seq := seq;
  drain_count := drain_count + 1;
end;

procedure DrainPop();
begin
  for i: DrainIndex do
    if i + 1 < drain_count then drain[i] := drain[i + 1]; endif;
  endfor;
  drain_count := drain_count - 1;
  undefine drain[drain_count];
end;

function InFlight(b: Buf): boolean;
begin
  return exists i: RingIndex do i < ring_count & ring[i].buf = b endexists
       | exists i: DrainIndex do i < drain_count & drain[i].buf = b endexists;
end;

-- FRAME MANAGER DECISIONS
function Free(b: Buf): boolean;
begin
  return replay != b & !frame[b].reading & !frame[b].open;
end;

procedure Grant();
var
  pick: BufOpt;
  seq: Seq;
begin
  pick := BUFFERS;
  for b: Buf do
    if pick = BUFFERS & Free(b) & newest != b then pick := b; endif;
  endfor;
  for b: Buf do
    if pick = BUFFERS & Free(b) then pick := b; endif;
  endfor;

  if pick = BUFFERS then
    reply_full := true;
    reply_kind := DROP;
    undefine reply_buf;
    undefine reply_seq;
    granted := false;
  else
    assert !InFlight(pick) "writer given a buffer whose frame is still being drained";
    assert !(refill = F_READ & refill_buf = pick) "writer given a buffer being replayed";
    seq := NextSeq();
    if newest = pick then newest := BUFFERS; endif;
    frame[pick].state := FILLING;
    frame[pick].open := true;
    frame[pick].left := HEIGHT;
    frame[pick].seq := seq;
    undefine memory[pick];
    reply_full := true;
    reply_kind := GRANT;
    reply_buf := pick;
    reply_seq := seq;
    granted := true;
  endif;
end;

procedure Choose();
var
  pick: BufOpt;
begin
  if newest != BUFFERS & newest != replay then
    pick := newest;
    played_new := true;
  else
    pick := replay;
    played_new := false;
  endif;

  play_full := true;
  if pick = BUFFERS then
    play_kind := PLAY_FILL;
    undefine play_buf;
    undefine play_seq;
  else
    assert frame[pick].state = COMPLETE "an unfinished frame is chosen";
    assert memory[pick].seq = frame[pick].seq & memory[pick].lines = HEIGHT "a frame is chosen whose lines are not all in DRAM";
    if !isundefined(last_played) then
      assert frame[pick].seq >= last_played "a frame older than the last one replayed is chosen";
    endif;
    last_played := frame[pick].seq;
    frame[pick].reading := true;
    play_kind := PLAY;
    play_buf := pick;
    play_seq := frame[pick].seq;
  endif;
  replay := pick;
  pending := false;
  busy := true;
end;

-- INITIAL STATE
startstate "reset"
begin
  for b: Buf do
    frame[b].state := EMPTY;
    frame[b].open := false;
    frame[b].left := 0;
    frame[b].reading := false;
    undefine frame[b].seq;
    undefine memory[b];
  endfor;
  replay := BUFFERS;
  newest := BUFFERS;
  pending := false;
  busy := false;

  writer := W_IDLE;
  undefine writer_buf;
  undefine writer_seq;
  undefine writer_sent;

  undefine ring;
  ring_count := 0;
  undefine drain;
  drain_count := 0;

  refill := F_IDLE;
  undefine refill_buf;
  undefine refill_seq;
  undefine refill_read;

  request_full := false;
  reply_full := false;
  undefine reply_kind;
  undefine reply_buf;
  undefine reply_seq;
  boundary_full := false;
  play_full := false;
  undefine play_kind;
  undefine play_buf;
  undefine play_seq;
  done_full := false;

  undefine last_played;
  played_new := false;
  granted := false;
end;

-- STAGE WRITER
-- A header closes the open frame, complete or not, with a frame end in the ring.
rule "writer header"
  writer != W_REQUEST & !request_full & (writer = W_IDLE | ring_count < RING_DEPTH)
==>
begin
  if writer = W_WRITE then
    RingPush(FRAME_END, writer_buf, writer_seq);
  endif;
  writer := W_REQUEST;
  undefine writer_buf;
  undefine writer_seq;
  undefine writer_sent;
  request_full := true;
  Renumber();
end;

rule "writer line"
  writer = W_WRITE & writer_sent < HEIGHT & ring_count < RING_DEPTH
==>
begin
  RingPush(LINE, writer_buf, writer_seq);
  writer_sent := writer_sent + 1;
end;

rule "writer takes reply"
  reply_full
==>
begin
  if writer != W_REQUEST then
    error "grant or drop while no request is held";
  endif;
  if reply_kind = GRANT then
    writer := W_WRITE;
    writer_buf := reply_buf;
    writer_seq := reply_seq;
    writer_sent := 0;
  else
    writer := W_IDLE;
  endif;
  reply_full := false;
  undefine reply_kind;
  undefine reply_buf;
  undefine reply_seq;
end;

-- DRAIN
-- A line is written to DRAM and committed by its B response, in ring order.
rule "drain line"
  ring_count > 0 & ring[0].kind = LINE & drain_count < DRAIN_DEPTH
==>
var
  b: Buf;
  s: Seq;
begin
  b := ring[0].buf;
  s := ring[0].seq;
  assert !(refill = F_READ & refill_buf = b) "a line is written into the buffer being replayed";
  if isundefined(frame[b].seq) then
    error "a line is written into a buffer that is not granted";
  endif;
  assert frame[b].seq = s "a line is written into a buffer given to another frame";
  if isundefined(memory[b].seq) then
    memory[b].seq := s;
    memory[b].lines := 1;
  else
    memory[b].lines := memory[b].lines + 1;
  endif;
  DrainPush(LINE, b, s);
  RingPop();
end;

rule "drain frame end"
  ring_count > 0 & ring[0].kind = FRAME_END & drain_count < DRAIN_DEPTH
==>
begin
  DrainPush(FRAME_END, ring[0].buf, ring[0].seq);
  RingPop();
end;

-- EMULATED BOUNDARY AND REPLAY RESET
rule "emulated boundary"
  !boundary_full
==>
begin
  boundary_full := true;
end;

-- The replay path reset releases the replayed buffer at once. The refill abandons its frame and still reports done.
rule "replay crossing reset"
  true
==>
begin
  replay := BUFFERS;
  pending := false;
  if refill != F_IDLE & !done_full then
    done_full := true;
    refill := F_IDLE;
    undefine refill_buf;
    undefine refill_seq;
    undefine refill_read;
  endif;
  Renumber();
end;

-- FRAME MANAGER
rule "manager takes request"
  request_full & !reply_full
==>
begin
  request_full := false;
  Grant();
  Renumber();
end;

rule "manager takes commit"
  drain_count > 0 & drain[0].kind = LINE
==>
var
  b: Buf;
begin
  b := drain[0].buf;
  if frame[b].state != FILLING then
    error "commit for a buffer that is not filling";
  endif;
  assert frame[b].seq = drain[0].seq "commit of an earlier frame counted against the buffer's new frame";
  frame[b].left := frame[b].left - 1;
  if frame[b].left = 0 then
    frame[b].state := COMPLETE;
    newest := b;
  endif;
  DrainPop();
  Renumber();
end;

rule "manager takes frame end"
  drain_count > 0 & drain[0].kind = FRAME_END
==>
var
  b: Buf;
begin
  b := drain[0].buf;
  if !frame[b].open then
    error "frame end for a buffer that is not open";
  endif;
  assert frame[b].seq = drain[0].seq "frame end of an earlier frame applied to the buffer's new frame";
  frame[b].open := false;
  if frame[b].state = FILLING then
    frame[b].state := EMPTY;
    frame[b].left := 0;
    undefine frame[b].seq;
    undefine memory[b];
  endif;
  DrainPop();
  Renumber();
end;

rule "manager takes boundary"
  boundary_full
==>
begin
  boundary_full := false;
  pending := true;
end;

rule "manager chooses"
  pending & !busy & !play_full
==>
begin
  Choose();
  Renumber();
end;

rule "manager takes done"
  done_full
==>
begin
  if !busy then
    error "done while no play is outstanding";
  endif;
  busy := false;
  for b: Buf do
    frame[b].reading := false;
  endfor;
  done_full := false;
end;

-- REFILL
rule "refill takes play"
  play_full
==>
begin
  if refill != F_IDLE then
    error "play while the refill is still reading";
  endif;
  if play_kind = PLAY then
    refill := F_READ;
    refill_buf := play_buf;
    refill_seq := play_seq;
    refill_read := 0;
  else
    refill := F_FILL;
  endif;
  play_full := false;
  undefine play_kind;
  undefine play_buf;
  undefine play_seq;
end;

rule "refill reads line"
  refill = F_READ & refill_read < HEIGHT
==>
begin
  assert memory[refill_buf].seq = refill_seq & memory[refill_buf].lines = HEIGHT "replayed frame changed while it is read";
  refill_read := refill_read + 1;
end;

rule "refill done"
  ((refill = F_READ & refill_read = HEIGHT) | refill = F_FILL) & !done_full
==>
begin
  done_full := true;
  refill := F_IDLE;
  undefine refill_buf;
  undefine refill_seq;
  undefine refill_read;
  Renumber();
end;

-- INVARIANTS
invariant "ownership: the buffer being replayed is not written"
  forall b: Buf do
    (refill = F_READ & refill_buf = b) ->
      (!(writer = W_WRITE & writer_buf = b & writer_sent < HEIGHT)
       & !exists i: RingIndex do i < ring_count & ring[i].kind = LINE & ring[i].buf = b endexists)
  endforall;

invariant "ownership: the replayed buffer is held"
  replay = BUFFERS | frame[replay].state = COMPLETE;

invariant "data: the frame being read is complete in DRAM"
  refill = F_READ -> (memory[refill_buf].seq = refill_seq & memory[refill_buf].lines = HEIGHT);

invariant "order: the newest complete buffer holds the newest complete frame"
  newest = BUFFERS | forall b: Buf do frame[b].state = COMPLETE -> frame[b].seq <= frame[newest].seq endforall;

liveness "a newer frame can always be replayed"
  played_new;

liveness "the writer can always be granted a buffer"
  granted;

-- SIZES
const
  BUFFERS: 3;                 -- frame buffers
  HEIGHT: 1;                  -- stored lines per frame, two in the message model
  RING_DEPTH: 2;              -- staging ring items between stage writer and drain
  WRITES_DEPTH: 2;            -- AXI writes waiting for their B response
  SEQ_TOP: 9;                 -- frame numbers are renumbered to their rank after every cycle

type
  Buf: 0..BUFFERS-1;
  BufOpt: 0..BUFFERS;         -- BUFFERS stands for none
  Seq: 0..SEQ_TOP;
  Lines: 0..HEIGHT;
  RingIndex: 0..RING_DEPTH-1;
  RingCount: 0..RING_DEPTH;
  WritesIndex: 0..WRITES_DEPTH-1;
  WritesCount: 0..WRITES_DEPTH;
  WriterAction: 0..2;         -- 0 idle, 1 line, 2 header

  WriterState: enum { W_IDLE, W_REQUEST, W_WRITE };
  RefillState: enum { F_IDLE, F_READ, F_FILL };
  ItemKind: enum { LINE, FRAME_END };

  Item: record
    kind: ItemKind;
    buf: Buf;
    seq: Seq;
  end;

  Memory: record
    seq: Seq;
    lines: Lines;
  end;

-- STATE
var
  -- frame manager registers
  writing: array [Buf] of boolean;     -- granted and not yet ended by the drain
  complete: array [Buf] of boolean;    -- every line committed
  reading: array [Buf] of boolean;     -- played and not yet released by the refill
  left: array [Buf] of Lines;          -- lines still to be committed
  replay: BufOpt;
  newest: BufOpt;
  pending: boolean;                    -- boundary waiting for the refill
  busy: boolean;                       -- a play, fill included, not yet answered by done
  grant_q: boolean;                    -- fm_sof_grant
  drop_q: boolean;                     -- fm_sof_drop
  grant_buf_q: Buf;                    -- fm_sof_buf
  play_q: boolean;                     -- fm_play
  play_fill_q: boolean;                -- fm_play_fill
  play_buf_q: Buf;                     -- fm_play_buf

  -- input flops of the neighbours
  request_q: boolean;                  -- fm_sof_req
  commit_q: boolean;                   -- fm_commit
  commit_buf_q: Buf;
  commit_seq_q: Seq;
  end_q: boolean;                      -- fm_frame_end
  end_buf_q: Buf;
  end_seq_q: Seq;
  boundary_q: boolean;                 -- emu_boundary
  done_q: boolean;                     -- fm_play_done
  xrst_q: boolean;                     -- replay_xrst

  -- stage writer
  writer: WriterState;
  writer_buf: Buf;
  writer_seq: Seq;
  writer_sent: Lines;

  -- staging ring and drain
  ring: array [RingIndex] of Item;
  ring_count: RingCount;
  writes: array [WritesIndex] of Item;
  writes_count: WritesCount;
  end_wait: boolean;
  end_wait_buf: Buf;
  end_wait_seq: Seq;

  -- refill
  refill: RefillState;
  refill_buf: Buf;
  refill_seq: Seq;

  -- ghost
  frame_seq: array [Buf] of Seq;
  memory: array [Buf] of Memory;
  last_played: Seq;

-- RENUMBERING
-- Frame numbers only matter by their order, so every live number is replaced by its rank.
procedure Mark(var used: array [Seq] of boolean);
begin
  for s: Seq do
    used[s] := false;
  endfor;
  for b: Buf do
    if !isundefined(frame_seq[b]) then used[frame_seq[b]] := true; endif;
    if !isundefined(memory[b].seq) then used[memory[b].seq] := true; endif;
  endfor;
  for i: RingIndex do
    if i < ring_count then used[ring[i].seq] := true; endif;
  endfor;
  for i: WritesIndex do
    if i < writes_count then used[writes[i].seq] := true; endif;
  endfor;
  if commit_q then used[commit_seq_q] := true; endif;
  if end_q then used[end_seq_q] := true; endif;
  if end_wait then used[end_wait_seq] := true; endif;
  if writer = W_WRITE then used[writer_seq] := true; endif;
  if refill = F_READ then used[refill_seq] := true; endif;
  if !isundefined(last_played) then used[last_played] := true; endif;
end;

procedure Renumber();
var
  used: array [Seq] of boolean;
  rank: array [Seq] of Seq;
  next: Seq;
begin
  Mark(used);
  next := 0;
  for s: Seq do
    if used[s] then
      rank[s] := next;
      if next < SEQ_TOP then next := next + 1; endif;
    endif;
  endfor;

  for b: Buf do
    if !isundefined(frame_seq[b]) then frame_seq[b] := rank[frame_seq[b]]; endif;
    if !isundefined(memory[b].seq) then memory[b].seq := rank[memory[b].seq]; endif;
  endfor;
  for i: RingIndex do
    if i < ring_count then ring[i].seq := rank[ring[i].seq]; endif;
  endfor;
  for i: WritesIndex do
    if i < writes_count then writes[i].seq := rank[writes[i].seq]; endif;
  endfor;
  if commit_q then commit_seq_q := rank[commit_seq_q]; endif;
  if end_q then end_seq_q := rank[end_seq_q]; endif;
  if end_wait then end_wait_seq := rank[end_wait_seq]; endif;
  if writer = W_WRITE then writer_seq := rank[writer_seq]; endif;
  if refill = F_READ then refill_seq := rank[refill_seq]; endif;
  if !isundefined(last_played) then last_played := rank[last_played]; endif;
end;

-- A new frame takes the number after every live one.
function NextSeq(): Seq;
var
  used: array [Seq] of boolean;
  top: Seq;
begin
  Mark(used);
  top := 0;
  for s: Seq do
    if used[s] then top := s + 1; endif;
  endfor;
  return top;
end;

-- Choices that would change nothing are left out of the rule guards.
function EndUseful(ack: boolean): boolean;
var
  count: WritesCount;
begin
  if !end_wait then return false; endif;
  count := 0;
  for i: WritesIndex do
    if i < writes_count then
      if writes[i].seq = end_wait_seq then count := count + 1; endif;
    endif;
  endfor;
  return count = 0 | (ack & count = 1);
end;

function PopUseful(ack: boolean; finish: boolean): boolean;
begin
  if ring_count = 0 then return false; endif;
  if ring[0].kind = LINE then
    return writes_count < WRITES_DEPTH | (ack & writes_count > 0);
  endif;
  return !end_wait | finish;
end;

function Traffic(b: Buf): boolean;
begin
  return exists i: RingIndex do i < ring_count & ring[i].buf = b endexists
       | exists i: WritesIndex do i < writes_count & writes[i].buf = b endexists
       | (commit_q & commit_buf_q = b)
       | (end_q & end_buf_q = b)
       | (end_wait & end_wait_buf = b);
end;

-- ONE CORE CYCLE
-- Every register takes its next value from the values of the current cycle.
procedure Cycle(action: WriterAction; drain_pop: boolean; drain_ack: boolean; drain_end: boolean;
                boundary: boolean; refill_step: boolean; xrst: boolean);
var
  choose: boolean;
  pick: BufOpt;
  try_grant: boolean;
  grant_pick: BufOpt;
  completing: BufOpt;
  new_seq: Seq;

  next_writing: array [Buf] of boolean;
  next_complete: array [Buf] of boolean;
  next_reading: array [Buf] of boolean;
  next_left: array [Buf] of Lines;
  next_replay: BufOpt;
  next_newest: BufOpt;
  next_pending: boolean;
  next_busy: boolean;

  next_request: boolean;
  next_commit: boolean;
  next_end: boolean;
  next_done: boolean;
  acked: boolean;
  ack_item: Item;
  item: Item;
  popped: boolean;
begin
  -- FRAME MANAGER
  choose := (boundary_q | pending) & !busy & !xrst_q;

  if newest != BUFFERS & newest != replay then
    pick := newest;
  else
    pick := replay;
  endif;

  -- A choice takes the cycle, and a request waits one cycle for it.
  try_grant := request_q & !grant_q & !drop_q & !choose;
  grant_pick := BUFFERS;
  for b: Buf do
    if grant_pick = BUFFERS & !writing[b] & !reading[b] & replay != b & newest != b then grant_pick := b; endif;
  endfor;
  for b: Buf do
    if grant_pick = BUFFERS & !writing[b] & !reading[b] & replay != b then grant_pick := b; endif;
  endfor;

  completing := BUFFERS;
  if commit_q then
    if !writing[commit_buf_q] | complete[commit_buf_q] then
      error "commit for a buffer that is not filling";
    endif;
    assert frame_seq[commit_buf_q] = commit_seq_q "commit of an earlier frame counted against the buffer's new frame";
    if left[commit_buf_q] = 1 then completing := commit_buf_q; endif;
  endif;
  if end_q then
    if !writing[end_buf_q] then
      error "frame end for a buffer that is not open";
    endif;
    assert frame_seq[end_buf_q] = end_seq_q "frame end of an earlier frame applied to the buffer's new frame";
  endif;
  if done_q & !busy then
    error "done while no play is outstanding";
  endif;

  for b: Buf do
    next_writing[b] := writing[b];
    next_complete[b] := complete[b];
    next_reading[b] := reading[b];
    next_left[b] := left[b];
    if end_q & end_buf_q = b then next_writing[b] := false; endif;
    if commit_q & commit_buf_q = b then next_left[b] := left[b] - 1; endif;
    if completing = b then next_complete[b] := true; endif;
    if done_q then next_reading[b] := false; endif;
    if choose & pick = b then next_reading[b] := true; endif;
    if try_grant & grant_pick = b then
      next_writing[b] := true;
      next_complete[b] := false;
      next_left[b] := HEIGHT;
    endif;
  endfor;

  next_replay := replay;
  if choose then next_replay := pick; endif;
  if xrst_q then next_replay := BUFFERS; endif;

  next_newest := newest;
  if try_grant & grant_pick != BUFFERS & grant_pick = newest then next_newest := BUFFERS; endif;
  if completing != BUFFERS then next_newest := completing; endif;

  next_pending := (pending | boundary_q) & !choose & !xrst_q;
  next_busy := choose | (busy & !done_q);

  -- ghost checks of the choice and the grant
  if choose & pick != BUFFERS then
    assert complete[pick] "an unfinished frame is chosen";
    assert memory[pick].seq = frame_seq[pick] & memory[pick].lines = HEIGHT "a frame is chosen whose lines are not all in DRAM";
    if !isundefined(last_played) then
      assert frame_seq[pick] >= last_played "a frame older than the last one replayed is chosen";
    endif;
    last_played := frame_seq[pick];
  endif;

  if try_grant & grant_pick != BUFFERS then
    new_seq := NextSeq();
    assert !Traffic(grant_pick) "writer given a buffer whose frame is still being drained";
    assert !(refill = F_READ & refill_buf = grant_pick) "writer given a buffer being replayed";
    frame_seq[grant_pick] := new_seq;
    undefine memory[grant_pick];
  endif;
  for b: Buf do
    if end_q & end_buf_q = b & !complete[b] & completing != b then
      undefine frame_seq[b];
      undefine memory[b];
    endif;
  endfor;

  -- STAGE WRITER
  next_request := request_q;
  if grant_q | drop_q then
    if writer != W_REQUEST then
      error "grant or drop while no request is held";
    endif;
    if grant_q then
      writer := W_WRITE;
      writer_buf := grant_buf_q;
      writer_seq := frame_seq[grant_buf_q];
      writer_sent := 0;
    else
      writer := W_IDLE;
      undefine writer_buf;
      undefine writer_seq;
      undefine writer_sent;
    endif;
    next_request := false;
  endif;

  -- DRAIN
  next_commit := false;
  next_end := false;
  acked := false;
  if drain_ack & writes_count > 0 then
    ack_item := writes[0];
    for i: WritesIndex do
      if i + 1 < writes_count then writes[i] := writes[i + 1]; endif;
    endfor;
    writes_count := writes_count - 1;
    undefine writes[writes_count];
    acked := true;
    next_commit := true;
  endif;

  -- The frame end may leave in the same cycle as the frame's last commit.
  if drain_end & end_wait & !exists i: WritesIndex do i < writes_count & writes[i].seq = end_wait_seq endexists then
    next_end := true;
    end_buf_q := end_wait_buf;
    end_seq_q := end_wait_seq;
    end_wait := false;
    undefine end_wait_buf;
    undefine end_wait_seq;
  endif;

  popped := false;
  if drain_pop & ring_count > 0 then
    item := ring[0];
    if item.kind = LINE & writes_count < WRITES_DEPTH then
      assert !(refill = F_READ & refill_buf = item.buf) "a line is written into the buffer being replayed";
      if isundefined(frame_seq[item.buf]) then
        error "a line is written into a buffer that is not granted";
      endif;
      assert frame_seq[item.buf] = item.seq "a line is written into a buffer given to another frame";
      if isundefined(memory[item.buf].seq) then
        memory[item.buf].seq := item.seq;
        memory[item.buf].lines := 1;
      else
        memory[item.buf].lines := memory[item.buf].lines + 1;
      endif;
      writes[writes_count] := item;
      writes_count := writes_count + 1;
      popped := true;
    elsif item.kind = FRAME_END & !end_wait then
      end_wait := true;
      end_wait_buf := item.buf;
      end_wait_seq := item.seq;
      popped := true;
    endif;
    if popped then
      for i: RingIndex do
        if i + 1 < ring_count then ring[i] := ring[i + 1]; endif;
      endfor;
      ring_count := ring_count - 1;
      undefine ring[ring_count];
    endif;
  endif;

  -- stage writer pushes after the drain pops, so a full ring frees a slot within the cycle
  if action = 1 & writer = W_WRITE & writer_sent < HEIGHT & ring_count < RING_DEPTH then
    ring[ring_count].kind := LINE;
    ring[ring_count].buf := writer_buf;
    ring[ring_count].seq := writer_seq;
    ring_count := ring_count + 1;
    writer_sent := writer_sent + 1;
  endif;
  if action = 2 & writer != W_REQUEST & (writer = W_IDLE | ring_count < RING_DEPTH) then
    if writer = W_WRITE then
      ring[ring_count].kind := FRAME_END;
      ring[ring_count].buf := writer_buf;
      ring[ring_count].seq := writer_seq;
      ring_count := ring_count + 1;
    endif;
    writer := W_REQUEST;
    undefine writer_buf;
    undefine writer_seq;
    undefine writer_sent;
    next_request := true;
  endif;

  -- REFILL
  next_done := false;
  if refill != F_IDLE & (xrst_q | refill_step) then
    if refill = F_READ & !xrst_q then
      assert memory[refill_buf].seq = refill_seq & memory[refill_buf].lines = HEIGHT "replayed frame changed while it is read";
    endif;
    next_done := true;
    refill := F_IDLE;
    undefine refill_buf;
    undefine refill_seq;
  endif;
  if play_q then
    if refill != F_IDLE then
      error "play while the refill is still reading";
    endif;
    if play_fill_q then
      refill := F_FILL;
    else
      refill := F_READ;
      refill_buf := play_buf_q;
      refill_seq := frame_seq[play_buf_q];
    endif;
  endif;

  -- REGISTER UPDATE
  writing := next_writing;
  complete := next_complete;
  reading := next_reading;
  left := next_left;
  replay := next_replay;
  newest := next_newest;
  pending := next_pending;
  busy := next_busy;

  grant_q := try_grant & grant_pick != BUFFERS;
  drop_q := try_grant & grant_pick = BUFFERS;
  if grant_q then grant_buf_q := grant_pick; else undefine grant_buf_q; endif;
  play_q := choose;
  play_fill_q := choose & pick = BUFFERS;
  if choose & pick != BUFFERS then play_buf_q := pick; else undefine play_buf_q; endif;

  request_q := next_request;
  commit_q := next_commit;
  if acked then
    commit_buf_q := ack_item.buf;
    commit_seq_q := ack_item.seq;
  else
    undefine commit_buf_q;
    undefine commit_seq_q;
  endif;
  end_q := next_end;
  if !end_q then
    undefine end_buf_q;
    undefine end_seq_q;
  endif;
  boundary_q := boundary;
  done_q := next_done;
  xrst_q := xrst;

  for b: Buf do
    if !writing[b] then left[b] := 0; endif;
  endfor;
  Renumber();
end;

-- INITIAL STATE
startstate "core reset"
begin
  for b: Buf do
    writing[b] := false;
    complete[b] := false;
    reading[b] := false;
    left[b] := 0;
    undefine frame_seq[b];
    undefine memory[b];
  endfor;
  replay := BUFFERS;
  newest := BUFFERS;
  pending := false;
  busy := false;
  grant_q := false;
  drop_q := false;
  undefine grant_buf_q;
  play_q := false;
  play_fill_q := false;
  undefine play_buf_q;

  request_q := false;
  commit_q := false;
  undefine commit_buf_q;
  undefine commit_seq_q;
  end_q := false;
  undefine end_buf_q;
  undefine end_seq_q;
  boundary_q := false;
  done_q := false;
  xrst_q := false;

  writer := W_IDLE;
  undefine writer_buf;
  undefine writer_seq;
  undefine writer_sent;
  undefine ring;
  ring_count := 0;
  undefine writes;
  writes_count := 0;
  end_wait := false;
  undefine end_wait_buf;
  undefine end_wait_seq;

  refill := F_IDLE;
  undefine refill_buf;
  undefine refill_seq;

  undefine last_played;
end;

-- CYCLE
ruleset action: WriterAction; drain_pop: boolean; drain_ack: boolean; drain_end: boolean;
        boundary: boolean; refill_step: boolean; xrst: boolean do
  rule "core cycle"
    (action != 1 | (writer = W_WRITE & writer_sent < HEIGHT & (ring_count < RING_DEPTH | drain_pop)))
    & (action != 2 | writer = W_IDLE | (writer = W_WRITE & (ring_count < RING_DEPTH | drain_pop)))
    & (!drain_ack | writes_count > 0)
    & (!drain_end | EndUseful(drain_ack))
    & (!drain_pop | PopUseful(drain_ack, drain_end))
    & (!refill_step | refill != F_IDLE)
  ==>
  begin
    Cycle(action, drain_pop, drain_ack, drain_end, boundary, refill_step, xrst);
  end;
endruleset;

-- INVARIANTS
invariant "ownership: the buffer being replayed is not written"
  forall b: Buf do
    (refill = F_READ & refill_buf = b) ->
      (!(writer = W_WRITE & writer_buf = b & writer_sent < HEIGHT)
       & !exists i: RingIndex do i < ring_count & ring[i].kind = LINE & ring[i].buf = b endexists)
  endforall;

invariant "ownership: the replayed buffer is held"
  replay = BUFFERS | (complete[replay] & !(grant_q & grant_buf_q = replay));

invariant "data: the frame being read is complete in DRAM"
  refill = F_READ -> (memory[refill_buf].seq = refill_seq & memory[refill_buf].lines = HEIGHT);

invariant "order: the newest complete buffer holds the newest complete frame"
  newest = BUFFERS | forall b: Buf do complete[b] -> frame_seq[b] <= frame_seq[newest] endforall;

liveness "the writer can always be given a buffer"
  writer = W_WRITE;

liveness "a frame can always be replayed"
  refill = F_READ;

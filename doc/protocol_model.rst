Frame buffer protocol model
===========================

The frame manager owns the three DRAM frame buffers. The stage writer asks for a buffer at every
live frame header, the drain reports each committed line and the end of each frame, the emulated
frame boundary asks for a replay choice, and the refill reports when it no longer needs the
buffer it was given. We checked this protocol in Murphi before writing ``vsb_frame_mgr``, and
the RTL follows the rules below.

Rules
-----

Each buffer has three flags and a line counter:

- *writing*: granted to the writer, frame end not yet reported by the drain.
- *complete*: every line of its frame committed (lines left reached zero).
- *reading*: played to the refill, ``fm_play_done`` not yet seen.

Two one-hot pointers complete the state: *replay* (the buffer held for a repeat, or none) and
*newest* (the newest complete buffer, or none). A *busy* flag is set from each ``fm_play``, fill
frames included, up to its ``fm_play_done``. A boundary that cannot be served yet is kept in a
*pending* flag.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Action
   * - ``fm_sof_req``
     - Every request is answered by one ``fm_sof_grant`` pulse. A buffer is free when it is not
       writing, not reading and not the replay buffer. We grant the lowest free buffer that is
       not the newest complete one, else the lowest free buffer (the newest complete frame is
       then overwritten and *newest* is cleared). With no free buffer ``fm_sof_drop`` is high
       with the grant. A grant loads the line counter with the header's height.
   * - ``fm_commit``
     - Counts against a buffer that is writing and not complete, and is ignored otherwise. The
       last line sets *complete* and makes the buffer the newest complete one
       (``st_frame_stored``).
   * - ``fm_frame_end``
     - Clears *writing*. A buffer that is not complete is then empty (``st_frame_broken``).
   * - ``emu_boundary``
     - If the refill is not busy and ``replay_xrst`` is low, we choose at once: the newest
       complete buffer if it is not the replay buffer (``st_frame_replayed``), else the replay
       buffer again (``st_repeat``), else a fill frame (``st_fill_frame``). Otherwise the
       boundary waits in *pending* and is served in the cycle after ``fm_play_done``. Boundaries
       that arrive while one is pending are merged with it, and the choice carries the newest
       boundary count (``fm_play_tag``).
   * - ``fm_play_done``
     - Clears *busy* and *reading*.
   * - ``replay_xrst``
     - Clears *replay* and *pending* and blocks the choice while high. A buffer that is reading
       stays protected until its ``fm_play_done``.

Each buffer keeps the header it was granted with, as far as the refill and the replay stream
use it. ``fm_play_hdr`` returns it in the layout of the line FIFO header, valid from the
``fm_play`` cycle to ``fm_play_done``. Its bit 4, ``hsub`` and ``vsub`` fields and the
bases of the other two buffers read as zero.

In one cycle the events apply together, with these priorities:

- A choice takes the cycle, and a request waits one cycle. Both may otherwise take the newest
  complete buffer, one as the replay buffer and one as the writer's.
- A commit and a frame end for the same buffer in one cycle act as commit first, so a frame
  whose last line and end arrive together is complete.
- A completion and a grant that overwrites the newest complete buffer in one cycle leave the
  completed buffer as the newest.
- A request is not considered in the cycle in which its ``fm_sof_grant`` is high, because the
  writer still holds it then.

Requirements on the neighbours
------------------------------

The rules are safe only if the other units behave as the models assume:

- The stage writer lowers ``fm_sof_req`` in the cycle after ``fm_sof_grant`` (it may raise it
  again for the next header from the following cycle on).
- The stage writer closes its open frame in the ring at every header or tagged first word, also
  when the new frame is dropped, at every break word and at a crossing reset of the line FIFO.
- The drain commits only whole lines, in ring order, and reports ``fm_frame_end`` after the
  last B response of the frame. ``fm_frame_end`` may come in the same cycle as the last commit.
- The refill gives one ``fm_play_done`` for every ``fm_play``, a fill frame and a frame
  abandoned at a crossing reset included. ``fm_play_hdr`` is sampled in the ``fm_play`` cycle.

Models
------

Both models have three buffers, a writer whose frames can end early (an overflow or a crossing
reset of the line FIFO looks the same to the frame manager), a staging ring, a drain with AXI
writes waiting for their B responses, the emulated boundary, the replay crossing reset and the
refill. Ghost state records which frame each buffer holds in DRAM and how many of its lines are
there. Frame numbers are renumbered by rank after every step, so the state space stays finite.
Idle fields are undefined.

``model/frame_protocol.m`` has the units exchange messages through queues, one step per
message. A message that its receiver does not expect in its current state is an error: a commit
for a buffer that is not filling, a frame end for a buffer that is not open, a done with no play
outstanding, a grant without a request, or a play while the refill is busy.

``model/frame_pipeline.m`` is one rule firing per core cycle. It holds every register of the
frame manager (the buffer table, both pointers, *busy*, *pending*, and the registered grant, drop
and play outputs) and the input flops of its neighbours, and applies every event of a cycle at
once with the priorities above. The environment chooses each cycle whether the writer sends a
line or a header, the drain pops the ring, returns a B response or reports a frame end, a
boundary comes, the refill finishes, and ``replay_xrst`` is high.

The invariants are the same in both:

- Ownership: no line is written into the buffer the refill is reading, no buffer is granted while
  the refill reads it or while its previous frame still has ring items, writes or a frame end on
  the way, and the replay buffer is always complete.
- Data: a chosen frame is complete in DRAM, and it does not change while the refill reads it.
- Order: a chosen frame is never older than the last one chosen, and *newest* holds the newest
  complete frame.
- Deadlock: from every state the writer can be granted a buffer and a frame can be replayed
  (liveness). The message model also requires that a frame newer than the last can always be
  replayed.

``make model`` runs both with rumur 2025.02.02 (Debian), the generated C compiled with
``-O2 -mcx16``, on two threads:

.. list-table::
   :header-rows: 1

   * - Model
     - Lines per frame
     - Ring, writes
     - States
     - Rules fired
     - Time
   * - frame_protocol
     - 2
     - 3, 3
     - 903,612
     - 4,820,838
     - 55 s
   * - frame_pipeline
     - 1
     - 2, 2
     - 441,376
     - 9,627,008
     - 198 s

The pipeline model had to be cut down to stay within five minutes. With two lines per frame it
explores more than 1.6 million states and runs past the limit before its liveness proof starts.
At one line per frame every commit completes its frame, so it does not show a commit that only
counts down in the same cycle as other events. That case is per-buffer logic with no
interaction, and the message model covers partial frames at two lines. The liveness goals of the
pipeline model are the weaker pair (the writer is granted again, a frame is read again), because
the ghost flags for a newer replay doubled its state space.

Neither model holds the header records, the status pulses or the outputs for the rate tracker,
since none of them feeds back into the protocol. The core reset is the initial state.

Findings and decisions
----------------------

- The grant rule as first written treated a complete buffer as free. The drain reports a
  frame's end only after the next frame appears in the ring, so a complete buffer could be
  granted while its old frame end was still on the way, which then emptied the new frame
  (counterexample 1). A buffer is now free only after its frame end, so *writing* stays set
  until then, whether the frame is complete or not.
- The choice and the grant read the same state. Without the one-cycle wait of the request the
  pipeline model gives the newest complete buffer to both (counterexample 2).
- The choice waits for the refill to answer the previous play. Only one buffer is then ever
  protected for the replay, and the writer always has two to choose from. A boundary that meets
  a busy refill is served late, which the pixel output sees as a missing header (it sends a fill
  frame). Fill frames are answered too, so a late ``fm_play_done`` of a fill frame can never
  release a buffer played after it.
- The newest-complete pointer replaces per-buffer sequence numbers. Commits arrive in ring
  order, so frames complete in live order, and the order invariant holds with the pointer alone.
- Completeness is judged by the committed line count, because a frame with every line committed
  has all its data.
- The fill projection of the rate tracker does not feed the frame manager. Only complete frames
  are chosen, and no complete frame can be overtaken by the replay.

Every invariant was seen to fail once on a deliberately broken copy of each model. The broken
copies are not kept. The deadlock copy of the pipeline model reports its liveness violation only
after six minutes, so it was run without the time limit.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Invariant
     - Change
     - Reported
   * - ownership
     - grant ignores the replay and reading buffers
     - the replayed buffer is not held
   * - data
     - choice takes the buffer being filled
     - an unfinished frame is chosen
   * - order
     - message model: choice takes the lowest complete buffer; pipeline model: completion keeps
       an older *newest*
     - a frame older than the last one is chosen; *newest* is not the newest frame
   * - deadlock
     - refill abandons its frame at the crossing reset without ``fm_play_done``
     - liveness violated (no frame is replayed again)
   * - ownership
     - grant takes complete buffers whose frame end is pending (first grant rule)
     - a buffer is granted while its frame is still being drained
   * - ownership
     - request also considered in a choice cycle
     - the replayed buffer is not held
   * - unexpected message
     - request also considered while ``fm_sof_grant`` is high
     - a grant or drop while no request is held

Counterexamples
---------------

Each one is a directed test of ``vsb_frame_mgr``, stated at its ports. Buffers are numbered as on
``fm_sof_buf``. Header heights are small so the test is short.

1. Frame end after completion, then a request (drain close race)

   - Reset. Request a frame A of height 2 and get buffer 0. Commit two lines on buffer 0, so
     ``st_frame_stored`` pulses. Do not send ``fm_frame_end`` for buffer 0 yet.
   - Request a frame B of height 2 and get buffer 1, then request a frame C and get buffer 2.
     Send no commits or frame ends for them.
   - Request a frame D.
   - Expected: ``fm_sof_grant`` with ``fm_sof_drop``. Buffer 0 must not be granted, because its
     frame end is still to come. Then send ``fm_frame_end`` for buffer 0 and pulse
     ``emu_boundary``: ``fm_play`` with ``fm_play_buf`` 0 and ``st_frame_replayed``, and
     ``fm_play_hdr`` carries A's header.
   - With the first grant rule, D got buffer 0, the late frame end emptied it, and D's commits
     were lost.

   At the top level the same race needs AXI B responses held back while two short frames (each
   broken by an overflow) follow a complete one.

2. Boundary and request in the same cycle

   - Reset. Request frame A of height 1, get buffer 0, commit its line and end it in the same
     cycle. Request frames B and C, which get buffers 1 and 2, and leave both open.
   - In one cycle raise ``fm_sof_req`` for frame D and pulse ``emu_boundary``.
   - Expected: in the next cycle ``fm_play`` with buffer 0 and ``st_frame_replayed``. One cycle
     later ``fm_sof_grant`` with ``fm_sof_drop`` for D, because the only buffer that is neither
     writing nor reading is now the replay buffer.
   - Without the wait, buffer 0 was granted to D and played in the same cycle.

3. Request still high in the grant cycle

   - Raise ``fm_sof_req`` in cycle t and keep it high in cycle t+1, when ``fm_sof_grant`` is
     high, then lower it.
   - Expected: one ``fm_sof_grant`` pulse (cycle t+1) and none in cycle t+2.

Crossing gate
-------------

``model/crossing_gate.m`` holds the two sides of one ``vsb_crossing_gate`` pair with the reset
synchronizer and the far-reset latch of each domain, flop for flop. Each clock edge is a rule that
loads every flop of its side from the values before the edge, so the model visits every ratio of
the two clocks and every stop. A reset can be asserted on either side at any time while no side
trails by three uncovered resets, and released at any time, with no minimum length. The start
state has both resets asserted and each toggle and owed flag at either value.

Two properties are checked:

- No side opens while the far side has cleared for fewer resets than it has, or while the far side
  is clearing and this side has seen every reset. This is the opening order of the pair check in
  ``tests/crossing_gate``.
- After the last release, once each clock has had an edge in each of 14 rounds, both sides are
  open. With 13 rounds the check fails.

About 2.4 million states are explored in a few seconds. The model fails both properties on release
1.3's gate, which exchanged busy levels, and fails the opening order on two changed gates: one
that answers during its clear, and one that opens on any answer that matches its toggle. The pair
check in ``tests/crossing_gate`` catches the second but not the first.

Quartz-VSB plan
===============

Quartz-VSB is the video speed bridge of the emulator interface chip. Live video arrives from the
link layer on vid_clk, at up to 300 MHz and eight 30-bit pixels a cycle. We subsample it, stage it
in ten SRAM banks and write it through a 256-bit AXI4 manager into three frame buffers in DRAM. On
the other side we read a complete frame back through the same banks and drive the emulator one
pixel per emu_clk, at 1 to 50 MHz, with blanking regenerated from configured timing. The emulator
configures the bridge with packets on its 16-bit command channel and reads registers back in
vertical blanking.

The block is flat (one level, ``quartz_vsb``) in ASAP7 with the platform's fakeram macros. It is
signed off at 1.0 GHz core_clk at SS (0.63 V, 100 C) in two modes, ``func`` and ``shift``, against
the specification's limits in ``signoff/quartz_vsb.limits.toml``. This plan is the specification
of the block. Ports, registers, packet and memory formats, and the outcome wherever two requests
meet, are given in ``interface.rst``.


Data path
---------

::

   west                     core_clk                                   north (fab_clk)
   vid_* -> ingest -> line FIFO ==> stage writer -> bank crossbar -> drain ==> AXI manager -> axi_*
            (vid)    4 x 128x64                     10 x 256x128     refill <==             <- axi_*
                     two-clock                            |
                                        replay reader -> replay FIFO ==> pixel output -> emu_pix_*
                                                          2 x 64x64      (emu_clk)         (east)
                                        emu_cmd_* -> command parser, registers (emu_clk)

Every pixel is stored in a 32-bit slot, pixel in bits 29:0 and two spare bits above it. A live
word is 256 bits (8 slots), a bank word 128 bits (4 slots). The spare bits of slot 0 carry the word
type through the staging path: pixel word, first word of a line, or break. Those of slot 1 mark the
first word of a frame in the line FIFO.

**Live side.** The ingest registers the video pins, keeps every pixel, every second or every
fourth pixel of a line and likewise of the lines of a frame, and packs the kept pixels eight to a
word. A stored line always has ``width_words = ceil(width_px / 8)`` words. At a live frame start that
applies a configuration set the stage writer does not yet hold, the ingest loads a frame header
register beside the line FIFO with everything the frame needs downstream: geometry, stride, the
three buffer bases, the replay blanking and the configuration generation. The first word of every
stored frame carries a frame tag in bit 30 of slot 1, and bit 31 of slot 1 is set as well when the
frame brings a new header. No header takes a line FIFO write, so frames sent back to back
take one write per stored word. The register stays as it is until the stage writer has taken it
and its acknowledge toggle has come back through a synchronizer. Until then a frame start applies
the register's set again in place of a newer set that stores frames. Words go into the line FIFO,
128 entries of 256 bits in four two-clock 128x64 macros with Gray pointers.

**Staging.** The stage writer reads the line FIFO and writes each word as two bank words into the
staging ring, which is rows 0 to 251 of every bank. Ring word i lies in bank i mod STAGE_BANKS, so
consecutive words go to consecutive banks. On a tagged first word it asks the frame manager for a
buffer, using the header it holds, which it first loads from the ingest's header register when the
tag says so. It passes what the drain needs (buffer, base, stride, width, height) through the ring
in order, with the tag bits cleared. The drain reads staged words in ring order, forms 256-bit beats and writes each 16-word (512 B)
segment of a line as one burst of at most 16 beats, ending at the next 512 B boundary or at the
line end. A burst starts once half of its beats (8 for a full burst) or the rest of the line are
staged, and its other beats follow as they are staged. A line is committed when the B response of its last burst
returns.

**Replay side.** At each emulated frame boundary the frame manager picks a frame (see below). The
refill reads its lines with AXI read bursts into the replay region, which is rows 252 to 255 of
every bank (40 bank words at ten banks), interleaved across the banks like the ring. It issues a
burst only when the region has room for all of its beats, counting the bursts still in flight, and
keeps at most two in flight. The replay reader
moves the region into the replay FIFO (64 entries of 128 bits in two two-clock 64x64 macros) as a
stream that starts with a header word for the frame, followed by each line. The header carries the
4-bit count of the boundary that the frame was chosen for, and the first word of each line carries
the low six bits of its line number in the spare bits of slots 1 to 3. The pixel output runs
the emulated timing without pause and sends one pixel per active emu_clk cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Clock
     - Job
   * - ``vsb_ingest``
     - vid
     - pin registers, horizontal and vertical subsampling, packing, frame header register, line
       FIFO write side, overflow detection
   * - ``vsb_line_fifo``
     - vid to core
     - 128 x 256 FIFO in four ``fakeregfile_128x64``
   * - ``vsb_stage_writer``
     - core
     - line FIFO to staging ring, buffer request per frame
   * - ``vsb_bank_xbar``
     - core
     - STAGE_BANKS ``fakeram_256x128`` behind four requesters, one arbiter slice per bank
   * - ``vsb_drain``
     - core
     - staged lines to write bursts, line commits, frame ends
   * - ``vsb_axi_mgr``
     - fab
     - AXI4 manager (AW, W, B, AR, R) and the core/fab crossing registers
   * - ``vsb_refill``
     - core
     - read bursts for the chosen frame into the replay region
   * - ``vsb_replay_reader``
     - core
     - replay region to the replay stream
   * - ``vsb_replay_fifo``
     - core to emu
     - 64 x 128 FIFO in two ``fakeregfile_64x64``
   * - ``vsb_pixel_out``
     - emu
     - emulated timing, pixels, fill, readback words
   * - ``vsb_cmd``
     - emu
     - packet parser, staged, pending and held configuration, registers, readback queue
   * - ``vsb_cfg_sync``
     - emu, vid, core
     - held set to the vid domain, status snapshot to the emu domain, core status counters
   * - ``vsb_frame_mgr``
     - core
     - buffer ownership and replay choice
   * - ``vsb_rate_tracker``
     - core
     - line periods and fill projection, with ``vsb_divider``

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper (``vsb_sram_*``,
``vsb_clk_gate``, ``vsb_clk_mux``, ``vsb_sync``, ``vsb_rst_sync``, ``vsb_xreset``,
``vsb_toggle_sync``, ``vsb_count_sync``, ``vsb_req_ack``, ``vsb_crossing_gate``).


Frame buffers and replay choice
-------------------------------

The frame manager keeps, for each of the three buffers, a state (EMPTY, FILLING or COMPLETE), a
sequence number, the count of committed lines and the frame header that the buffer was written
with. It also keeps R, the buffer being replayed (or none), and the newest complete buffer.

At a live frame start the stage writer is granted:

1. a buffer that is not R, not FILLING and not the newest complete one, or else
2. a buffer that is not R and not FILLING (the newest complete frame is then overwritten and its
   buffer becomes FILLING), or else
3. no buffer, and the frame is dropped up to the next header.

A FILLING buffer becomes COMPLETE when its committed-line count reaches the stored height. If its
frame ends first (a new header, a broken frame, or a crossing reset of the line FIFO), the buffer
becomes EMPTY and the frame counts as broken.

At each emulated frame boundary the frame manager replays the newest COMPLETE frame if it is newer
than R's frame. Otherwise it repeats R, and if nothing has been replayed since reset it sends a
fill frame. A frame is complete when every line has been committed by a B response before the
frame manager acts on the boundary. An unfinished frame is never chosen, so the refill only ever
reads committed lines and no line of a replayed frame can be missing. R stays reserved from one
choice to the next, so a repeat is always possible and the stage writer never gets R.

A boundary that finds the refill still reading is held until the last read returns, and
boundaries that arrive meanwhile are merged with it, so one choice serves them all and counts
once. The pixel output counts its boundaries and its active line starts in Gray code (4 and 13
bits), and both counts cross to the core through two-flop synchronizers. Each choice carries the
newest boundary count. The pixel output compares it with its own before it takes a header, so a
stream chosen too late for its frame is dropped and the frame is sent as fill.

The protocol models (``protocol_model.rst``) check these rules at the smallest size where requests
collide: the writer never writes R, only complete frames are replayed, a replayed frame is never
older than the previous one, and nothing deadlocks.


Rate tracker
------------

The rate tracker measures both line periods in core cycles and projects, at every boundary, where
the replay would overtake the frame being written. Because only complete frames are replayed, the
projection can only rule frames out and never admits one. It does not change the choice and is
reported in the status registers for the emulator's software.

- Live period per stored line, P_l: the core cycles between stored line starts (the live line
  period times the vertical factor), or the time since the last committed line if that is longer,
  plus a fixed 1,024 core cycles (64 units) for the drain's latency. The allowance keeps the
  projection early only while a line commits within that time of its last word.
- Emulated period, P_e: the shortest of the last four emulated line periods. A period of 2^20
  cycles or more is taken to contain a stop of emu_clk and is discarded, so a stop never makes the
  emulator look slower than it can run.
- Both counters saturate at 2^20 - 1 cycles. Note that an emulated line longer than 1.05 ms (at
  1 MHz, any line of more than about 1,000 cycles) is therefore never measured.
- Projection: the first stored line that the replay would reach before the writer commits it.
  At the boundary the writer has committed lines 0 to c - 1 and commits one more every P_l, and
  the replay reaches line y after y * P_e. Line y is missed when ``y * (P_l - P_e) > (c - 1) *
  P_l``, so the projection is ``floor((c - 1) * P_l / (P_l - P_e)) + 1``. It reads 0xFFFF when
  no frame is being written (the last frame granted a buffer has all its lines committed, or none
  has been granted since sys_rst_n), when P_l <= P_e, when no emulated period has been measured,
  or when the result would be 0xFFFF or more, and otherwise 0 when no line has been committed. The
  vertical blanking ahead of the first replayed line is left out, so the figure errs early by up
  to V_b * P_e / (P_l - P_e) lines. It only rules frames out, so the error is on the safe side.
- Periods enter the projection in units of 16 core cycles, the same units the status registers
  show.

The division is the restoring algorithm of *Division Discussion D 11.3* (the slides "Division
8-bit/4-bit = 4:4" and the generic divider "divg"), folded in time to one quotient bit per core
cycle. The dividend (a 13-bit line count times a 16-bit period) is held in 32 bits and the divisor
in 16. A quotient that cannot fit in 16 bits is found in the first step, which divides the upper
half of the dividend and yields quotient bit 16 (the overflow test of the slides, with equality
counted as an overflow, which the slides' wording leaves out). Like divg we keep the shifted
partial remainder one bit wider than the divisor (17 bits). The stage of the *Unsigned Pipelined
Divider core* (its description and the divpipe unit) keeps only as many remainder bits as the
divisor has, and so accepts divisors only up to half its range, which a saturated period would
overflow. The multiply (13 steps) and the 17 division steps take about 35 core cycles, far less
than a line.


Configuration
-------------

Packets on the command channel write a staged copy of the configuration at any time. A COMMIT
packet copies the staged copy into a separate pending set, replacing any pending set whole, so
later writes never change a committed value. When the transfer of the held set to the vid domain
has been acknowledged, the pending set becomes the held set with the next generation number (4
bits, wrapping) and its transfer starts.

Only the vid domain takes the held set. The ingest applies the newest set it holds at a live frame
start, and passes it to the stage writer in its header register when the set is new to the stage
writer. While that header is not yet taken, a newer set that stores frames waits. Nothing downstream
keeps configuration of its own. The frame manager keeps each buffer's header, the replay stream
carries it to the pixel output, and the pixel output switches geometry and blanking only with the first frame of a new generation. Every
frame is therefore written and replayed with one configuration. Fill frames take their timing from
the emu domain's copy of the held set.

After any reset that clears the configuration pair (vid_rst_n or emu_rst_n), the emu side sends
the held set again, and the ingest keeps its port closed until it has a set. A commit made
meanwhile stays pending until that transfer is acknowledged. The rules at the ports, including
which frame a commit lands in, are in ``interface.rst``.


Staging overflow
----------------

Live video cannot be stalled. At the first live word that cannot enter the line FIFO, the ingest
drops all input up to the next frame start and queues a break word right behind the last word it
kept. A line cut or a pad clash breaks a frame in the same way. On the break
word the stage writer ends the open frame with an end record, the drain pads any burst already
announced on AW with WSTRB = 0 beats, and the frame manager returns the buffer to EMPTY without
ever marking it complete. The break follows the words staged ahead of it, at most 2,786 bank words
at ten banks (the ring's 2,520, the line FIFO's 256 and its output registers, and the queue), so
the burst is closed within 2.8 us of the fabric taking W beats again, whatever the live input does
afterwards. Line markers lost with the dropped words therefore never join parts of different
lines, and a lost frame start never lets a frame run past the end of its buffer.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Period
     - Source
     - Relation and logic
   * - core_clk
     - 1.000 ns
     - chip PLL
     - reference: staging, crossbar, drain, refill, replay reader, frame manager, rate tracker
   * - fab_clk
     - 2.000 ns
     - chip PLL
     - synchronous, 2:1, rising edges aligned with core_clk: AXI manager
   * - vid_clk
     - 3.333 to 40 ns
     - link layer
     - asynchronous: ingest, line FIFO write side
   * - emu_clk
     - 20 ns to 1 us
     - emulator cable
     - asynchronous, stops without notice: pixel output, command unit, replay FIFO read side
   * - scan_clk
     - 10 ns
     - tester
     - every flop in ``shift``

Setup uncertainty is 3% of each period (30, 60, 100, 600 and 300 ps) and hold uncertainty 10 ps.
Each functional clock passes a ``vsb_clk_mux`` at its root, and ``test_mode`` selects scan_clk for
all four trees.

Data from core_clk to fab_clk and back crosses in one core period with no FIFO and no multicycle
path. The core side learns the fab phase from a fab_clk toggle flop sampled on core_clk, and
changes its crossing registers only in the core cycle that ends on a fab edge. The timer sees the
crossing as single-cycle paths of 1 ns in both directions.

The two asynchronous pairs (vid to core, core to emu) cross only through the two FIFOs, the
request and acknowledge pairs (``vsb_req_ack``), the ingest's header register with its acknowledge
toggle, event toggles (``vsb_toggle_sync``) and the pixel output's Gray counts of boundaries and
line starts (``vsb_count_sync``, ``vsb_sync``). The header register is a held word, which the
stage writer loads only with its frame's tagged word, after the line FIFO's write pointer has
crossed. Paths into a synchronizer's first stage or a held word are bounded to one core period, the
shortest of the four, so the bits of a Gray pointer arrive within one cycle of either clock. Only
their hold checks are dropped, each with a written reason, and there is no blanket false path.


Resets
------

There are three resets, active low: ``sys_rst_n`` (core_clk and fab_clk), ``vid_rst_n`` (vid_clk)
and ``emu_rst_n`` (emu_clk). Each is asserted asynchronously and released through a two-flop
``vsb_rst_sync`` in each domain it clears. Functional flops use the synchronized reset as a
synchronous reset, because the ASAP7 scan flop has no reset pin. Only the reset synchronizers, the
far-reset latches and the five AXI handshake outputs (axi_awvalid, axi_wvalid, axi_arvalid,
axi_bready, axi_rready) have an asynchronous clear. Every control flop is reset and wide data
registers are not. ``sys_rst_n`` must be asserted together with the fabric's reset (see
``integration.rst``).

**Crossing reset.** Each crossing (both FIFOs, the configuration pair, the two status pairs and
every event toggle) is cleared as one unit by the reset of either side, and no domain that keeps
running ever sees another domain's reset asynchronously. In each domain a ``vsb_xreset`` latches the far
reset in an asynchronous-set flop, so that a short pulse or a stopped local clock never loses it,
and passes it through a two-flop synchronizer before it clears anything or closes a port. The far
side therefore clears its half of the crossing at the third edge of its own clock after the reset
is asserted, or after its clock restarts.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Domain
     - Far-reset signals
     - Crossings cleared with them
   * - core and fab
     - x_vid, x_emu
     - line FIFO read side, replay FIFO write side, core status pair source, toggles and the
       boundary count from vid and emu
   * - vid
     - x_sys, x_emu
     - line FIFO write side, configuration pair destination, vid status pair source, toggles to
       core
   * - emu
     - x_sys, x_vid
     - replay FIFO read side, configuration pair source, both status pair destinations

A side of a crossing (``vsb_crossing_gate``) opens only when its own reset and its far-reset signal
are clear and the far side has answered a request that this side made after its last clear. Each
side keeps a request toggle, and answers the far toggle by sending back its synchronized copy,
which it updates only outside a clear. A clear owes a new toggle. The side makes it once the clear
has ended and its previous toggle is answered, and opens when the answer matches its toggle and no
toggle is owed. The far reset reaches a side through a latch and two flops, a path as long as the
far toggle's synchronizer, so a toggle made after a reset is answered only once the far side has
taken that reset and left its clear. With one toggle outstanding at a time, only an answer to a
toggle made after the last clear can open a side, and no sample that a stopped clock left in a
synchronizer can stand in for it. The toggles have no reset, because resetting one would make a
toggle that no answer follows, and they start at either value. The Murphi model
``model/crossing_gate.m`` takes the pair through every order of the two clocks' edges and the
resets, with either clock stopped anywhere. No side opens before the far side has cleared for
every reset that it has cleared for, and both sides are open 14 rounds (an edge of each clock)
after the last release. Without the exchange the near side would reopen on the far side's stale
pointers or toggles, which the far side only clears once its clock runs again.

After a crossing reset the stage writer discards words up to the next tagged first word of a frame, and
the pixel output sends fill pixels up to the next emulated frame.

Event toggles into the core domain pass only while the core side of the FIFO from their domain is
open (the line FIFO for live_line, the replay FIFO for emu_boundary and emu_line). From a far
reset until that FIFO reopens, the core side holds its copy of the toggle at 0, the toggle's reset
value. A stopped source returns its toggle to 0 only at its first edge after the restart, so that
step is never taken as an event. One toggle made after the source has cleared is passed when the
FIFO reopens, and a second one in the same window is lost.

A status source keeps its snapshot through its own reset and clears it at the edge at which its
side of the pair reopens, so the emu side never takes a word that is being cleared. The
configuration pair instead discards, through its settle, a word taken as the emu side enters
reset.

The ingest's header register rides on the line FIFO's crossing. While the ingest's side of the FIFO
is closed, it counts no header as sent or outstanding, and it follows the stage writer's acknowledge
toggle without acting on it. A toggle made before the reset therefore arrives while the side is
still closed and never releases a later header. The first frame stored after the side reopens, or
after the configuration pair is cleared, sends its header anew.

**A reset of one domain alone.**

- ``sys_rst_n`` clears the core and fab logic and forgets every frame buffer. The AXI valid and
  ready outputs fall at once. Both FIFOs and every core crossing are cleared on both sides. The
  ingest drops input up to the next live frame start. The pixel output keeps its timing and sends
  fill frames until a frame has been stored and chosen. Configuration is kept.
- ``vid_rst_n`` clears the ingest and the line FIFO on both sides. The stage writer ends the open
  frame as broken and waits for the next header, so the replay is not disturbed. The emu side
  sends the held set again, and the ingest takes no video until it has it.
- ``emu_rst_n`` clears the command unit, returns the staged, pending and held sets to their reset
  values with generation 0 (and sends that set to the vid domain), and clears the pixel output and
  the replay FIFO on both sides. The refill and the replay reader abandon their frame (R data of
  bursts in flight is still accepted and discarded), R is released, and a new choice is made at
  the next boundary. Since CTRL resets to 0, the ingest stops storing from the first live frame
  start after the reset set reaches it.

**Minimum length.** A reset must stay low until every domain it touches has cleared its logic and
its half of every crossing. The local domain clears at its first edge, since every control flop
takes the synchronous reset. The held set and the pixel output's frame timing load their reset
values as constants at that edge too, because a clock that restarts after a reset gets only the
two edges of its synchronizer in reset. A far domain clears at its third edge (latch and two synchronizer
flops), and the fourth edge covers the phase of the assertion. Each reset is therefore held low
for at least four periods of the slowest clock whose logic or crossing it clears, at that clock's
actual frequency, and for at least 16 core cycles. Each of the three resets has a crossing with
both vid_clk and emu_clk, so the same rule holds for all three:

``t_reset >= max(4 * T_emu, 4 * T_vid, 16 ns)``

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - emu_clk
     - vid_clk
     - Minimum length of each reset
   * - 50 MHz
     - 300 MHz
     - 80 ns
   * - 50 MHz
     - 25 MHz
     - 160 ns
   * - 1 MHz
     - any
     - 4 us

A system that does not know the emulator's clock holds every reset for 4 us. A reset asserted while
emu_clk or vid_clk is stopped is still taken by that domain when its clock restarts, and no side
of a shared crossing reopens before then.


Modes and test structures
-------------------------

The block has two modes. In ``func`` the four functional clocks run as above. In ``shift``,
``test_mode`` and ``scan_en`` are high, every clock mux selects scan_clk and the reset synchronizers
and far-reset latches are bypassed to the raw reset pins, so that scan controls every flop.

- Sixteen scan chains, balanced within 10%. The design has 10,036 flops and 76 spare flops, about
  632 a chain.
- Flops are swapped to ``SDFHx1`` by an odb script after the floorplan and stitched by placement
  after global placement. A chain that crosses clock trees gets a lockup latch at each crossing.
  No chain ends on a synchronizer's first stage.
- The stitch walks each clock's flops along horizontal bands south and north of the bank row and
  along vertical bands inside it, so that hops between the row's channels mostly run along its
  edges, where the lower layers are free. On the placement of signoff-5 this left 5 hops across a
  bank, against 31 for horizontal bands through the row.
- Once the clock tree is built, the chains are ordered again along its leaves, before any hold
  repair (Scan chains on the clock tree, below).
- Flops with an asynchronous clear (reset synchronizers, far-reset latches, AXI handshake outputs)
  have no scan twin. Each gets a scan mux in front of D.
- Clock gates are ``ICGx1`` behind ``vsb_clk_gate``, with SE driven by scan_en.
- Scan ports stand in the RTL with scan_out tied low and are listed as inserted in the sign-off
  configuration.
- The flow's SDC leaves scan_en and test_mode free, because OpenSTA passes no clock edge through an
  ICG whose SE is held at 1 and would leave gated registers without hold repair. The sign-off SDC
  of ``shift`` sets case values on the scan flops' SE pins and the scan mux selects and leaves the
  ICG SE pins free, so scan_clk reaches every flop and sign-off times every one of them. Our TT
  hold script fails on any unclocked register.


Scan chains on the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement stitches the chains before any clock tree exists, so two neighbours on a chain often hang
on leaves of different taps, whose arrivals differ by up to the tree's skew. In ``shift`` such a
step has only a scan flop's clock-to-output and a short wire against that skew, and it takes a
hold buffer. The tree stage therefore orders the chains again (``flow/scan_restitch.tcl``), after
the tree and its padding are built and before hold repair.

- The stitch's chains are read from its listing and traced through the netlist first. Each chain
  is a sequence of clock stretches with a lockup latch between two stretches. Every chain keeps its
  sequence of functional clocks, every stretch its length and every latch its place, its clock and
  its branch, so the chains stay exactly as balanced as the stitch left them and no clock crossing
  is added or moved.
- Each clock's flops are walked leaf by leaf. The walk starts with the flop that began the clock's
  old walk and ends with the flop that ended it, so the flops on both sides of each lockup latch
  stay as they were. The placement stitch already keeps a synchronizer's first stage off a latch's
  input. Leaves follow by nearest neighbour on the distance between leaf buffers, with 20 um added
  for a step to a leaf of another tap or clock gate, and the order is then shortened by 2-opt
  moves with both ends fixed. Inside a leaf the flops follow by nearest neighbour.
- A step with a bank between its ends is measured around the bank row, past its nearer edge,
  because M5 and M6 over the banks carry the straps and the data buses. The stage reports such
  steps before and after, one and one in respin-4.
- The stretches take their flops from their clock's walk in chain order, so two chains can share
  a leaf at a cut, which costs nothing, since no shift path joins two chains.
- No chain and no stretch before a latch ends on a synchronizer's first stage (``stage1`` and the
  far-reset latches ``u_*_x_*.held``). Such a flop changes places with the nearest flop before it
  in its stretch that is not one. Flops with an asynchronous reset shift through their scan mux
  as before.
- Every shift input moves to the output of its new predecessor, the chain's first input stays on
  the net of its scan_in port, and the pin that feeds scan_out moves to the new last flop. Buffers
  that fed only old shift inputs are removed, and slew and capacitance are repaired after it with
  the rest of the tree stage.
- The stage then traces every chain from scan_in to scan_out and fails on a chain that differs
  from the new listing, a scan flop on no chain or on two, chains more than 10% apart, a change of
  functional clock without a lockup latch, a latch clocked by another tree than the flop before it,
  a latch that is not alone on its ``clkbuf_lockup_N`` branch buffer, or a stretch ending on a
  synchronizer's first stage. The views stage runs the same check on the final layout before it
  writes the scan protocol from the listing.

The lockup latches keep the branch buffer that the tree stage gives each of them, and the balance
steps at global route and in the timing ECO still find them by that buffer's name. A latch is
transparent while its launching clock is low, so the step out of it onto the next tree has half a
scan_clk period of hold margin, whatever the order around it.

Spare cells
~~~~~~~~~~~

A late change to the logic should be possible in metal alone. Groups of spare cells are placed
after global placement and before the chains are stitched (``flow/spare_cells.tcl``). Each group
holds 4 NAND2x1, 4 NOR2x1, 2 AOI22x1, 2 OAI22x1, 4 AO22x1, 4 INVx2, 4 BUFx2, 4 SDFHx1 and one
TIELOx1, 3.84 um2 in all. ASAP7 has no two-input mux, so AO22 with an inverter stands in for one.

.. list-table::
   :header-rows: 1

   * - Region
     - Found from
     - Spare flops on
     - Groups
   * - north band
     - the AXI manager's registers (``u_axi_mgr.*``)
     - fab_clk
     - 4
   * - south band
     - command status and replay choice (``u_cfg_sync.*``, ``u_frame_mgr.*``, ``u_rate_tracker.*``)
     - core_clk
     - 4
   * - emulator side
     - pixel output and command parser (``u_pixel_out.*``, ``u_cmd.*``), which placement puts
       along the east half of the south band, below the ``emu_*`` pins
     - emu_clk
     - 3
   * - west strip
     - ingest (``u_ingest.*``)
     - vid_clk
     - 3
   * - bank row
     - bank request registers (``u_xbar.*``)
     - core_clk
     - 5

A region is the set of placed registers of its clock whose names match. Its groups stand at the
medians of equal slices of those registers, cut along the region's longer side, and the bank
groups stand 6 um south of the row at the median of their slice, clear of the channel mouths. The
19 groups take 72.9 um2, about 1% of the standard-cell area, with 76 spare flops.

- A spare gate has every input on its group's tie cell and its output open. Gates, ties and tie
  nets are set dont-touch once the supplies are connected, because global_connect skips a
  dont-touch cell, and no repair can then size or remove them.
- A spare flop takes D from the tie, CLK from its clock's root net, SE from scan_en and SI from the
  chains. It stays free of dont-touch, because the tree builder and the stitch edit its pins. It
  is therefore a sink of a leaf of its region's tree from the first run, on a chain like every
  flop, and counts in chain balance, skew and insertion.
- ``check_spares`` reads the placement stage's listing after every stage and fails if a spare cell
  was removed or has another master, if a spare gate lost dont-touch or its tie, or if a spare flop
  lost its tie, its clock or its chain.

A spare flop adds 0.6 fF to a leaf of 24 sinks, about 1 ps. The 76 flops switch their clock pins
only, which adds a few microwatts to the clock power at 1 GHz and 500 MHz.

Release 1.2's change, had it been the smallest patch, would have needed the two error pin flops
(fab_clk, north), the two pulse flops and two 16-bit saturating counters (core_clk, south), the 32
snapshot bits and 32 status-word bits behind their two clock gates, and one mux stage for 0x31 and
0x32 in front of the readback queue (16 AO22 and a decoder of about 8 gates, emu_clk, east). That is
100 flops and about 280 gates (Release 1.2 ECO plan, Cones, in commit f0073d0). The south band's
16 spare flops, with the 20 core_clk spare flops of the bank groups just south of the row, and
their gates would hold one counter and its pulse flop. The emulator groups' 72 gates would hold
the mux stage, with four AOI22 and inverters standing in for the AO22 beyond their twelve. The second counter, the snapshot and status bits, which hang on gated leaves
that no spare flop sits on, would still have needed new cells. The spares are sized for fixes of a
few gates and flops in each region, not for a new register.


Memories and sizing
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 24 28

   * - Macro
     - Count
     - Size (um)
     - Clocks
     - Use
   * - ``fakeram_256x128``
     - 10
     - 16.72 x 84.0
     - core_clk
     - staging ring and replay region
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - write vid_clk, read core_clk
     - line FIFO
   * - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - write core_clk, read emu_clk
     - replay FIFO

The macro views are typical only, so they carry a 10% derate at every corner, and every figure
below that rests on their timing is an estimate. The fakeregfile simulation models that the
platform ships have other ports than their views, so we write our own (``rtl/models``). The kit's
fakeram model ORs writes into the array, and our wrapper model is a plain RAM.

``STAGE_BANKS`` is the sizing parameter, 10 as planned. The requirement accepts 8 to 12. The
backpressure budget holds from 8 to 11 banks and the bank row fits the fixed outline from 8 to 10,
so this layout serves 8 to 10 (see below). At the first synthesis we count cells and keep the
value that comes nearest the planned 50,000 cells and 16 SRAMs.


Budgets
-------

Live rate
~~~~~~~~~

A live word is 8 slots of 32 bits, so at 300 MHz the bridge must stage 76.8 Gb/s (72 Gb/s of pixel
bits). Each live word is two bank words, which is 0.6 bank writes per core cycle. An 8K line of 7680
pixels is 960 words, or 3.2 us at 300 MHz.

AXI rate
~~~~~~~~

256 bits at 500 MHz give 128 Gb/s in each direction, 1.67 times the live rate. The drain reads one
bank word per core cycle, which is one W beat per fab cycle. A beat every fab cycle needs
axi_awready, axi_wready and axi_arready to act in the cycle they arrive. A registered ready would
let the manager learn of a transfer one cycle late, and the only legal pattern would then be a
beat every other cycle (64 Gb/s, below the live rate). The three ready inputs therefore drive the
load enables of a two-entry output skid directly, within ``2.0 - 0.8 - 0.06 = 1.14 ns``. They are
the only inputs not registered at the pin.

Bank load
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Requester (priority)
     - Bank accesses per core cycle
     - Note
   * - stage writer (1)
     - 0.6
     - 300 MHz, subsample 1
   * - drain (2)
     - 0.6 average, 1.0 in a burst
     - 1.67 times the live rate available
   * - refill (3)
     - 0.0125 average, 1.0 in a burst
     - 50 Mpixel/s at 4 pixels a bank word
   * - replay reader (4)
     - 0.0125 average
     - limited by the replay FIFO

At most four of the ten banks are asked for in one cycle, about 0.12 accesses per bank per cycle on
average. Because the ring is interleaved, the writer and the drain meet on a bank only for single
cycles, never for the length of a bank. A requester that loses holds its request, and since each of
the others moves to the next bank after every access, a request waits at most three cycles. The
bench reports the conflict counters per requester.

Backpressure
~~~~~~~~~~~~

Staging capacity is the ring (252 rows of STAGE_BANKS bank words) plus the line FIFO (128 x 256 =
32,768 bits). The drain starts a burst once 8 beats are staged, so at most 8 live words (2,048
bits) stand in the ring when a fabric stall starts. The time to fill the rest at 76.8 Gb/s is the
stall the bridge absorbs at full rate:

``t_absorb = (252 * STAGE_BANKS * 128 + 32768 - 2048) / 76.8 Gb/s``

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Banks
     - Ring and line FIFO less standing words (bits)
     - Absorbed
     - Required
     - Margin
   * - 8
     - 288,768
     - 3.76 us
     - 3.60 us
     - 160 ns
   * - 9
     - 321,024
     - 4.18 us
     - 4.05 us
     - 130 ns
   * - 10
     - 353,280
     - 4.60 us
     - 4.50 us
     - 100 ns
   * - 11
     - 385,536
     - 5.02 us
     - 5.00 us
     - 20 ns
   * - 12
     - 417,792
     - 5.44 us
     - 5.50 us
     - -60 ns

The required values interpolate the specification's 3.6 us at 8 banks, 4.5 us at 10 and 5.5 us at
12. The budget holds up to 11 banks. The two output registers of the line FIFO and the ingest's
three-word queue hold five more words, which we leave out as margin. The bench measures ``FIGURE absorbed_stall_ns``, from the start of a
long fabric stall at full live rate, at the worst phase of the burst cycle, to the first live word
that does not reach the frame buffer, and prints ``FIGURE staging_banks``.

Replay path
~~~~~~~~~~~

At 50 MHz the pixel output takes 50 Mpixel/s, or 1.6 Gb/s of slots. The replay FIFO holds 256 pixels
(5.12 us at 50 MHz). The replay region holds 40 bank words at ten banks and 32 at eight, room for
one 16-beat burst (32 bank words, 128 pixels), so the refill keeps one full burst in flight and
issues the next once no more than 8 (ten banks) or none (eight) of the previous burst's words remain
in the region. The buffers only delay an underrun, so over a line wider than them each burst must
arrive within the 2.56 us that 128 pixels last at 50 MHz. The path's own delay takes about 0.15 us
of that (16 beats at 2 ns, 32 bank words through the region into the replay FIFO, and the next
request through the fab crossing), so the fabric's read latency must stay below about 2.4 us at
50 MHz to avoid an underrun in mid-frame. At a frame start the first line must arrive within the
vertical blanking, which is 81.6 us with the reset timing (6 blanking lines of 680 cycles) at
50 MHz.

Late data are dropped where it costs least. The replay reader knows how many lines of the current
frame the pixel output has started, a few core cycles late. A line that has started before its
first word is written is skipped at one region word per core cycle, and once a later boundary has
passed, the rest of the stream is skipped the same way. Lines that become late inside the replay
FIFO are dropped by the pixel output at one word per emu_clk cycle, at most the FIFO's 64 words
and one line. A late word could be taken for a current one only after 64 lines or 16 boundaries,
and the reader's skipping keeps that from happening.

Throughput
~~~~~~~~~~

The sustained workload prints ``FIGURE live_words_per_cycle`` (live words that reach the frame
buffer over vid_clk cycles with a valid word, at 300 MHz) and ``FIGURE emu_pixels_per_cycle``
(pixels delivered over active emu_clk cycles, at 50 MHz). Both must be 1.0.

Ports
~~~~~

Port delays count from the mean clock arrival at the registers. Every port but the three AXI ready
inputs is registered next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 20 20

   * - Interface
     - Period
     - Outside the block
     - Inside the block
     - After uncertainty
   * - AXI inputs
     - 2.0 ns
     - 0.8 ns
     - 1.2 ns
     - 1.14 ns
   * - AXI outputs
     - 2.0 ns
     - 1.0 ns
     - 1.0 ns
     - 0.94 ns
   * - video inputs
     - 3.333 ns
     - 1.5 ns
     - 1.833 ns
     - 1.733 ns
   * - emulator inputs and outputs
     - 20 ns
     - 11 ns
     - 9.0 ns
     - 8.4 ns

The minimum input and output delays are 0 ps from the same reference. The sign-off helper takes
as reference the register whose clock arrival is nearest the mean at every corner, and chooses it
when the SDC is read, so every stage of our flow that repairs hold reads its SDC on the tree and
wire that it repairs: the repair after the tree on the padded tree's estimate, global route on the
tree's estimate, and the timing ECO after its SPEF, as sign-off does (``runs/respin-2.rst``).

Bank request path
~~~~~~~~~~~~~~~~~

Drain and refill issue back to back, so the arbiter slice drives address, enable and write data to
the macro in the request cycle. Requests come from flops, the slice sits in the bank's pin
channel, and the loser holds its request. The budget at SS (estimate, typical-only macro view):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - core period
     - 1000
   * - setup uncertainty
     - -30
   * - macro setup (50 ps, derated 10%)
     - -55
   * - request flop clock to Q (SDFHx1 at SS)
     - -85
   * - clock skew between request flop and macro
     - -40
   * - hold buffers, five at about 35 ps each at SS
     - -175
   * - 5% OCV on the data path
     - -30
   * - left for the request wire and the arbiter slice
     - 585

The macro needs 55 ps of hold at every corner, since its view has no fast corner. At FF the short
path (SDFHx1 clock to Q of about 38 ps, one AO gate and a short wire) arrives after about 50 ps
against 55 ps hold, 10 ps uncertainty and up to 20 ps of local skew, so it needs about 35 ps more.
That is two to three HB1xp67 at about 15 ps each at FF. The channel leaves room for five a pin,
and the slice must stay shallow enough to pay for them at SS. The read side has the macro's access
of 240 ps (218 ps derated by 10%), which leaves about 650 ps for the read multiplexer and the wire
to the drain or replay reader.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Every clock must meet 80 ps of skew and 350 ps of insertion, scan_clk in ``shift`` included, and
core_clk and fab_clk insertion must match within 40 ps. In ``shift`` scan_clk drives all four
trees, so the trees must line up with one another, not only within themselves.

We build the distribution ourselves (``flow/cts.tcl``) and leave no tree to the tree builder,
because its trees put the registers of the south-east corner behind one long trunk net and missed
both targets by 25 to 80 ps (``runs/cts-4.rst``). Every register is the same number of stages
below its clock pin, every net of the distribution is short and lightly loaded, and the small
differences that remain are padded out after.

- All four clock pins enter side by side at the south centre, where the four ``vsb_clk_mux``
  gates and the scan clock gate sit. scan_clk reaches the muxes through one AND gate with
  ``test_mode``.
- A root buffer beside each mux drives a trunk north to a centre buffer at the foot of the middle
  channel. The centre buffer drives a spine 3 um south of the bank row to one channel buffer at
  the foot of each of the five bank channels. Over the row, M6 carries the banks' data buses, and
  a spine along the row's middle was detoured there.
- Each channel buffer serves the registers whose centre lies nearest its channel, through one band
  buffer for each of the south band, the bank row and the north band, placed in the channel at
  the centre of that band's registers.
- A band buffer drives tap buffers (free registers, at most 8 leaves each) and clock gates. A gate
  with more than 4 leaves of registers is cloned on the same enables, one copy for each 4 leaves.
- A leaf buffer drives at most 24 registers of one tap or gate, placed at their centre.
- SRAM clock pins are taken off before the trees are built and each is driven by a BUFx16f beside
  the macro, fed from the band net of the nearest free register of its clock. Lockup latches are
  taken off the same way and each gets a BUFx8 of its own.
- Every tap, gate, SRAM buffer and latch buffer is then a branch. Branches are padded at their
  input with BUFx4 steps (about 22 ps at SS) toward the mean arrival of the latest branch of any
  of the four trees, so the trees share one insertion and scan_clk sees them as one tree.
- A sink is every clock pin on the distribution's nets, register and macro pins alike, and each
  is timed on the edge that it acts on. The timer lists no register-file clock pin among the
  registers, so those pins are taken from the macros' clock pins. A branch with no arrival stops
  the stage.

The SRAM clock pins land at the same target as every other branch, so the register files and the
banks sit inside the registers' window. A later pin costs hold buffers on the macro's inputs,
which need 55 ps of hold at every corner, and gives the write paths time. An earlier one does the
reverse, and left unpadded the eight register-file pins arrived about 100 ps early, which set the
skew of core_clk, vid_clk and scan_clk (124 to 142 ps). Skew has no room for an early pin, and
the read paths out of the register files keep their time: with the pins aligned by the ECO
(signoff-6) the line FIFO's read data had 525 ps of setup slack at SS and its write ports 347 ps.
The same run took the hold-buffer share from 7.78% to 8.17%. With the pins aligned at the tree,
and hold repaired against them at the tree and global-route stages, we expect about half a point
more than signoff-5 (estimate). The ECO of signoff-6 was too late a place for it, because hold
had already been repaired against the early arrivals and missed by 5.1 ps at FF.

A lockup latch opens at the falling edge, and a falling edge takes about 40 ps longer than a
rising one through the distribution at SS (the mux, the pads and each buffer stage). One latch on
a leaf of its flops therefore opened at 350.1 ps, the latest sink of scan_clk, while every flop
arrived by 347.6 ps. With a branch of its own, balanced on its falling edge, the latch lands in
the window with the flops and keeps the stage budget's margin.

Buffers are SLVT: BUFx24 for root and centre, BUFx16f for channel, band and SRAM buffers, BUFx12f
for taps, BUFx8 for leaves, with ICGx4 gates. The clock nets are routed on M4 to M6, because every
free M7 track lies beside a reserved track of the fabric bus.

The stage budget at SS, as late arrival with the 5% derate, is:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Budget (ps)
     - Net it drives
   * - clock port and mux
     - 30
     - to the root buffer beside it
   * - root buffer
     - 30
     - 85 um up the middle channel
   * - centre buffer
     - 45
     - spine of 165 um, up to 5 channel buffers
   * - channel buffer
     - 45
     - up to 3 band buffers in its channel
   * - band buffer
     - 40
     - taps and gates of one band, about 60 x 45 um
   * - tap buffer or clock gate
     - 50
     - up to 8 (tap) or 4 (gate) leaf buffers
   * - leaf buffer
     - 40
     - up to 24 clock pins
   * - total, functional clocks
     - 280
     -
   * - scan clock gate, in ``shift``
     - 25
     -
   * - total, scan_clk
     - 305
     -

That leaves about 45 ps for the routed wire and the derate's spread against the 350 ps limit.
Skew comes from the spread inside a branch (leaf placement and wire, 20 to 30 ps) and the pad
step (up to 22 ps), so about 50 ps against 80. We read skew as the spread of late arrivals at one
corner, with the derate on every sink alike. The 5% OCV between two registers is carried by the
setup and hold checks of sign-off, which remove the common path's pessimism. core_clk and fab_clk match by construction, since
both are padded to one branch. We judge each tree on global-route parasitics before detailed
routing. The global-route stage sets every branch's pads again on its wire before it repairs hold,
so that hold repair sees the arrivals of the routed layout. Routed wire still moves a few
branches, so the ECO stage sets every branch's pads once more on the extracted layout, taking
pads off late branches and adding them to early ones.

Our script measures skew and insertion per clock in both modes at every corner, with the core/fab
match.

Hold buffers
~~~~~~~~~~~~

Hold buffers must stay under 10% of standard-cell area, reported per clock pair and for ``shift``.
At about 7,500 um2 of cells that is about 750 um2, or some 7,400 buffers at release 1.2's average
of 0.102 um2. The plan first took the macro inputs as the main source, 1,380 bank pins and 476
line and replay FIFO pins, at three to five buffers a pin. Release 1.2 measured far less there,
413 buffers (42.1 um2) on every macro pin together, because the tree hangs each macro on a branch
of its own near its registers.

The core/fab crossing adds a few, since the light fab tree is matched to the heavy core tree within
40 ps. Scan chains that cross trees get lockup latches rather than buffers. The report lists
core/core, core/fab, fab/core, fab/fab, vid/vid, emu/emu, the macro pins by clock, and scan_clk in
``shift``. We read it after the tree, after global route and on the final layout.

Shift hold is repaired at the tree and global-route stages on their own wire. The ECO adds what
the extracted layout still needs, and its new cells are timed again on their routed wire before
the stage ends: a net over the slew or capacitance limit gets a buffer beside its driver and is
routed again.

Release 1.2 met the 10% with 8.44%, and 5.74% of it was for ``shift`` alone (4,249 of its 6,244
buffers, 433.7 of 637.3 um2). We sorted every shift endpoint of the respin's tree stage, built
with the placement's chain order (run respin-1), by the clock pins at the two ends of its chain
step, timed it at FF before repair, and counted the buffers on its path after repair
(``flow/hold_classes.tcl``). The tree stage repairs to a 10 ps margin.

.. list-table::
   :header-rows: 1

   * - Shift step
     - Endpoints
     - Under 0 ps
     - Under 10 ps
     - Worst (ps)
     - Buffers
     - um2
   * - both flops on one leaf
     - 4,631
     - 0
     - 0
     - 12.4
     - 0
     - 0.0
   * - two leaves of one tap or clock gate
     - 904
     - 0
     - 37
     - 5.9
     - 37
     - 3.8
   * - leaves of two taps of one tree
     - 4,482
     - 284
     - 3,449
     - -12.8
     - 3,475
     - 354.7
   * - into a lockup latch
     - 3
     - 0
     - 0
     - 16.9
     - 0
     - 0.0
   * - lockup latch to the next tree
     - 3
     - 0
     - 0
     - 5,040
     - 0
     - 0.0
   * - two trees without a latch
     - 0
     - 0
     - 0
     -
     - 0
     - 0.0
   * - scan_in port to the first flop
     - 16
     - 2
     - 6
     - -6.2
     - 7
     - 0.7
   * - last flop to scan_out port
     - 16
     - 0
     - 0
     - 44.8
     - 0
     - 0.0

The cause is the stitch order. 3,475 of the tree stage's 3,519 shift buffers sit on steps between
leaves of different taps, which make up 45% of the steps, while a step on one leaf never fell below
the margin. The lockup latches cost nothing, and so do the ports. The functional pairs that take
the most buffers are unrelated to the chains:

.. list-table::
   :header-rows: 1

   * - Pair, tree stage of respin-1
     - Endpoints under 0 ps
     - Worst (ps)
     - Buffers after repair
     - um2
   * - fab_clk to fab_clk
     - 263
     - -42.4
     - 429
     - 43.8
   * - vid_clk to the line FIFO macro inputs
     - 213
     - -26.6
     - 256
     - 26.1
   * - core_clk to the bank macro inputs
     - 91
     - -23.4
     - 174
     - 17.8
   * - core_clk to fab_clk
     - 3
     - -0.5
     - 286
     - 29.2
   * - fab_clk to core_clk
     - 2
     - -1.3
     - 38
     - 3.9

256 of the 263 fab_clk endpoints are the R data pin registers (``u_axi_mgr.r_data_pin``), which
take ``axi_rdata`` at its minimum input delay of 0 ps from the mean clock arrival through one input
buffer. The vid_clk macro endpoints are the line FIFO's write data. The core/fab pair fails little
before repair and takes most of its buffers for the 10 ps margin. These stay as they are in the
respin.

The respin restitches the chains on the tree (Scan chains on the clock tree). Its targets, measured
by the hold-share script on the final layout, are:

- ``shift`` hold buffers at most 2.0% of standard-cell area (5.74% in release 1.2)
- all hold buffers at most 5.5% (8.44%)
- no functional clock pair with more than 53.1 um2 of hold buffers, release 1.2's largest (fab_clk
  to fab_clk). The cap is an area, because the script's denominator shrinks with the recovery.

A miss of these targets stays in ``signoff/pending`` with its figure and cause. The
specification's 10% stays the limit.

SLVT
~~~~

SLVT cells stay at most 25% of cells. Synthesis maps to LVT and RVT only, and timing repair may add
SLVT where those cannot meet. We expect it on the bank request path, the AXI ready to skid enable
path, the core/fab crossing registers and the divider step. Our script counts SLVT over every
standard cell.

IR drop
~~~~~~~

The static check runs at the typical corner (0.7 V) with the workload's activity and feeds the block
at its M7 power pins, so 3% is 21 mV on each rail. The macros draw 10 x 3 + 4 x 1.5 + 2 x 0.8 =
37.6 mW. The densest load is the bank row, 3 mW over 1,404 um2 of macro, about 3.1 uA/um2. An M6
strap (0.288 um, 5.4 um pitch per net, about 1.3 ohm/um from the platform's RC) collects 5.4 um of
that width and is fed by an M7 pin every 10.752 um. Its drop between two pins is about
``j * r * L^2 / 8 = 16.5 uA/um * 1.3 ohm/um * (10.75 um)^2 / 8``, or 0.3 mV (estimate). The budget
is therefore left to the via stacks, the M5 straps and the rails, and the standard-cell power comes
from the workload run, so the IR figure is an estimate until that run exists.


Floorplan
---------

Outline
~~~~~~~

The core is a 1.5:1 rectangle with the long side north, sized for 52% starting utilization (cells,
taps and macros over the core area, flops counted at their scan twin's area). Its height and
width are whole numbers of 2.16 um (eight rows, or 40 sites). The M7 reservation is counted from
the die origin, so it needs no fit to the core. The die adds a 2.16 um margin on each side.

With about 7,000 um2 of cells (the pre-synthesis estimate) and 15,636.5 um2 of macros:

``core area = (7,000 + 15,636.5) / 0.52 = 43,532 um2``, so the core would be 257.472 x 170.64 um.
The first synthesis fixed the figure: with 6,287 um2 of cells (flops at the scan twin's area),
15,636.5 um2 of macros and about 220 um2 of taps, the floorplan script sizes the core at
252.72 x 168.48 um and the die at 257.04 x 172.80 um, 52.0% utilization (run place-6).

Bank row
~~~~~~~~

The bank row is the widest object, so its width is checked against the outline before anything
else is placed. The banks stand in mirrored pairs, each pair's pins facing a shared channel of 8 um
(7.992 um on the 0.054 um site grid), and the backs of neighbouring pairs abut. The room is the core
width less the west strip (16 um), the east strip (15 um) and a 1 um halo at each end. With the
fixed core of 252.72 um that is ``252.72 - 16 - 15 - 2 x 1.0 = 219.72 um`` at every bank count, so
this outline holds 8 to 10 banks.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Banks
     - Row width (um)
     - Room (um)
     - Spare (um)
   * - 8
     - 165.73
     - 219.72
     - 53.99
   * - 10
     - 207.16
     - 219.72
     - 12.56
   * - 11
     - 231.87
     - 219.72
     - does not fit
   * - 12
     - 248.59
     - 219.72
     - does not fit

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Region
     - Place (core coordinates)
     - Contents
   * - West strip
     - x 0 to 16 um
     - ingest logic next to the ``vid_*`` pins
   * - Bank row
     - middle band, y about 43 to 127 um
     - ten banks in five mirrored pairs, each channel holding the arbiter slices and hold buffers
       of its two banks
   * - North band
     - above the bank row
     - drain, refill and AXI manager under the ``axi_*`` pins, W data over the drain in the west
       half and R data over the refill in the east half, core/fab crossing flops side by side
   * - South band
     - below the bank row, about 43 um
     - The line FIFO macros stand at the west end in two mirrored pairs, with the ingest's write
       side and the stage writer in their channels. The replay FIFO macros stand at the east end
       with their pins facing east. The rate tracker, frame manager, configuration capture, reset
       synchronizers, clock muxes and clock entry are at the centre.
   * - East strip
     - last 15 um
     - pixel output and command logic next to the ``emu_*`` pins

Macros keep N, FN, FS or S orientation on the manufacturing grid. Soft blockages 4 um deep keep
general logic out of the mouths of the bank and FIFO channels, where the pin wires leave.

Pins
~~~~

- North (M5): the AXI write channel over the west half, the read channel over the east half.
- West (M4): ``vid_*`` along the edge.
- East (M4): ``emu_*`` on the lower half of the edge, near the replay FIFO.
- South (M5): vid_clk, core_clk, fab_clk and emu_clk side by side at the centre beside their
  muxes, scan_in, scan_en, test_mode, scan_clk and sys_rst_n west of them, scan_out east of them,
  vid_rst_n at the west end and emu_rst_n at the east end.

Pins sit on routing tracks, and buses keep their bit order along the edge.

M7 reservation and power pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Routing uses M1 to M7. Every third M7 track (vertical, at x = 0.016 + 0.192 k um from the die
origin) is kept free over the whole block for the chip's fabric bus, 1,339 tracks over the
257.04 um die. During our own routing a blockage one wire wide sits on each reserved track, so our wires
can still use the two tracks between. The LEF abstract obstructs M7 only where the block has wires,
so every reserved track is open from edge to edge for the top, and a script checks that on the
routed layout and on the abstract.

The power grid has M1 and M2 rails, M5 and M6 straps at 5.4 um pitch as in the platform's grid, and
denser M5 straps over the macros to reach their M4 supply bars. The block's supply pins are M7
straps of the minimum width (0.032 um, the only width that fits between two reserved tracks) on the
first free track after a reserved one. VDD pins repeat every 10.752 um and VSS pins lie half a pitch
from them, about 24 of each. Each pin crosses every M6 strap of its net and connects to it, and the
top drops its grid onto them.


Verification
------------

The testbench is self-checking against the reference model and is limited to twelve runs of under
40 seconds together. Each run is selected by its ``+test`` argument:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - workload
     - 300 MHz live, 50 MHz emulator, subsample 1, axi_wready high every cycle, the two throughput
       figures and the conflict counters
   * - stall
     - long fabric stall at the worst burst phase, ``absorbed_stall_ns`` and ``staging_banks``,
       then overflow recovery with the broken frame never replayed
   * - subsample
     - factors 1, 2 and 4 in each direction, vertical 4 with a fast emulator, ready inputs toggling
       at random
   * - emu_stop
     - emu_clk stopping and restarting at random points, including the last line before a
       boundary, no pixel lost or doubled
   * - config
     - commits at every phase against the live frame start and the emulated boundary, two commits
       while one is pending, multi-word registers across a frame boundary
   * - readback
     - reads inside and outside vertical blanking, queue overflow, bad packets
   * - reset_alone
     - each reset alone in mid-traffic, with the far clock running and stopped, an access in the
       first cycle after each reset, vid_rst_n between a commit and the next frame start
   * - reset_min
     - every reset at its minimum length, alone and together, from a random start state
   * - reset_transfer
     - resets at minimum length in each cycle of the held-set, line FIFO and replay FIFO transfers
   * - axi_reset
     - sys_rst_n with the subordinate's reset in mid-burst, no handshake while it is low, correct
       frames after it
   * - dropout
     - live link stopping mid-frame, slow live with emu_clk rising from 1 to 50 MHz, an unfinished
       frame never chosen
   * - slow_clocks
     - vid_clk at 25 MHz and emu_clk at 1 MHz, a 4 us sys_rst_n, the emulated period and the
       projection read back

Driving both AXI error counters to 0xFFFF takes 65,535 error responses, more than the twelve
runs' time allows, so ``+test=error_saturation`` is an extra bench run of the sign-off
configuration.

The bench cannot reach the divider alone, so ``tests/divider`` checks it against integer division
at 4, 6 and 16 bits, exhaustively at the small widths and at both ends of the range at 16 bits.

To keep the runs short, the bench runs the active lines of the fill frame that follows emu_rst_n
with emu_clk at 20 GHz and the other clocks paused, and its blanking at 1 GHz. Both are outside the
emulator's 1 to 50 MHz range, so the fill frame after a reset is checked for content and timing in
cycles only, not at a legal emu_clk rate.

Our own scripts cover the scan shift simulation through every chain, a four-state Icarus run in
which no control output is unknown after reset, TT hold in both modes, the hold-buffer and SLVT
shares with the respin's hold-buffer targets, utilization, skew and insertion per clock, the open
M7 tracks, the floorplan and scan rules that CI holds the placed design to, the spare cells after
every stage, and the chains after the restitch and in the views.

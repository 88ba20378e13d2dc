Quartz-VSB interface
====================

The bridge has five interfaces: the AXI4 manager on the north edge, live video on the west edge,
the emulator's pixel bus and command channel on the east edge, and clocks, resets and scan on the
south edge. Every signal is active high unless its name ends in ``_n``. A transfer happens at a
rising edge of the port's clock. The clocks, reset lengths and budgets are given in ``plan.rst``.


Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - 1.0 GHz core clock from the chip PLL
   * - fab_clk
     - in
     - 1
     -
     - 500 MHz fabric clock, rising edges aligned with core_clk
   * - vid_clk
     - in
     - 1
     -
     - live video clock, 25 to 300 MHz
   * - emu_clk
     - in
     - 1
     -
     - emulator clock, 1 to 50 MHz, may stop at any time
   * - scan_clk
     - in
     - 1
     -
     - 100 MHz scan shift clock
   * - sys_rst_n
     - in
     - 1
     - async
     - reset of the core_clk and fab_clk logic
   * - vid_rst_n
     - in
     - 1
     - async
     - reset of the vid_clk logic
   * - emu_rst_n
     - in
     - 1
     - async
     - reset of the emu_clk logic
   * - test_mode
     - in
     - 1
     - static
     - 1 selects scan_clk for every tree and bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - scan_clk
     - 1 shifts the scan chains and enables every clock gate
   * - scan_in
     - in
     - 16
     - scan_clk
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - scan chain outputs (tied low in the RTL, connected by scan insertion)

AXI4 write
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - axi_awvalid
     - out
     - 1
     - fab_clk
     - write address valid
   * - axi_awready
     - in
     - 1
     - fab_clk
     - write address ready
   * - axi_awid
     - out
     - 4
     - fab_clk
     - constant 0
   * - axi_awaddr
     - out
     - 40
     - fab_clk
     - burst start address, bits 8:0 always 0
   * - axi_awlen
     - out
     - 8
     - fab_clk
     - beats less one, 0 to 15
   * - axi_awsize
     - out
     - 3
     - fab_clk
     - constant 3'd5 (32 bytes)
   * - axi_awburst
     - out
     - 2
     - fab_clk
     - constant 2'b01 (INCR)
   * - axi_awcache
     - out
     - 4
     - fab_clk
     - constant 4'b0011 (normal, non-cacheable, bufferable)
   * - axi_awprot
     - out
     - 3
     - fab_clk
     - constant 3'b000
   * - axi_wvalid
     - out
     - 1
     - fab_clk
     - write data valid
   * - axi_wready
     - in
     - 1
     - fab_clk
     - write data ready
   * - axi_wdata
     - out
     - 256
     - fab_clk
     - eight pixel slots, slot i in bits 32i+31:32i
   * - axi_wstrb
     - out
     - 32
     - fab_clk
     - all ones for data, all zeros for a pad beat of a broken frame
   * - axi_wlast
     - out
     - 1
     - fab_clk
     - last beat of a burst
   * - axi_bvalid
     - in
     - 1
     - fab_clk
     - write response valid
   * - axi_bready
     - out
     - 1
     - fab_clk
     - high whenever the fab logic is out of reset
   * - axi_bid
     - in
     - 4
     - fab_clk
     - ignored
   * - axi_bresp
     - in
     - 2
     - fab_clk
     - bit 1 set counts in WRITE_ERRORS, bit 0 ignored

AXI4 read
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - axi_arvalid
     - out
     - 1
     - fab_clk
     - read address valid
   * - axi_arready
     - in
     - 1
     - fab_clk
     - read address ready
   * - axi_arid
     - out
     - 4
     - fab_clk
     - constant 0
   * - axi_araddr
     - out
     - 40
     - fab_clk
     - burst start address, bits 8:0 always 0
   * - axi_arlen
     - out
     - 8
     - fab_clk
     - beats less one, 0 to 15
   * - axi_arsize
     - out
     - 3
     - fab_clk
     - constant 3'd5
   * - axi_arburst
     - out
     - 2
     - fab_clk
     - constant 2'b01
   * - axi_arcache
     - out
     - 4
     - fab_clk
     - constant 4'b0011
   * - axi_arprot
     - out
     - 3
     - fab_clk
     - constant 3'b000
   * - axi_rvalid
     - in
     - 1
     - fab_clk
     - read data valid
   * - axi_rready
     - out
     - 1
     - fab_clk
     - read data ready, low while the four-beat buffer behind it may fill
   * - axi_rid
     - in
     - 4
     - fab_clk
     - ignored
   * - axi_rdata
     - in
     - 256
     - fab_clk
     - eight pixel slots
   * - axi_rresp
     - in
     - 2
     - fab_clk
     - bit 1 set counts in READ_ERRORS, bit 0 ignored
   * - axi_rlast
     - in
     - 1
     - fab_clk
     - last beat of a burst

Live video
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - vid_valid
     - in
     - 1
     - vid_clk
     - the word on vid_data is valid
   * - vid_sof
     - in
     - 1
     - vid_clk
     - the word starts a frame (and its first line)
   * - vid_sol
     - in
     - 1
     - vid_clk
     - the word starts a line
   * - vid_eol
     - in
     - 1
     - vid_clk
     - the word ends a line
   * - vid_data
     - in
     - 240
     - vid_clk
     - eight pixels, pixel k of the word in bits 30k+29:30k, pixel 0 first on the line

Emulator
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - emu_pix_data
     - out
     - 30
     - emu_clk
     - pixel when emu_pix_de is high, readback word when emu_rb_valid is high
   * - emu_pix_de
     - out
     - 1
     - emu_clk
     - active pixel
   * - emu_pix_hsync
     - out
     - 1
     - emu_clk
     - horizontal sync, active high
   * - emu_pix_vsync
     - out
     - 1
     - emu_clk
     - vertical sync, active high
   * - emu_rb_valid
     - out
     - 1
     - emu_clk
     - emu_pix_data carries a readback word
   * - emu_cmd_valid
     - in
     - 1
     - emu_clk
     - emu_cmd_data carries a command word
   * - emu_cmd_data
     - in
     - 16
     - emu_clk
     - command word

Every output is driven from a flop next to its pin, except the constant AXI fields. Every input is
captured in a flop next to its pin, except axi_awready, axi_wready and axi_arready, which act in
the cycle they arrive.


Live video
----------

A word is taken when vid_valid is high. vid_sof, vid_sol and vid_eol are read only with vid_valid.
There is no backpressure, and gaps with vid_valid low are allowed anywhere.

- A frame starts at a word with vid_sof, which also starts line 0, and any other line starts at a
  word with vid_sol. Every line, line 0 included, ends at a word with vid_eol, which may also be the
  word that starts it.
- Live pixel p of line l is kept when p mod h = 0 and l mod v = 0, with h and v the horizontal
  and vertical factors (1, 2 or 4). The stored frame has ``width_px = LIVE_WIDTH >> hsub`` pixels
  by ``height = LIVE_HEIGHT >> vsub`` lines (rounded down), packed eight to a word.
- Pixels past the stored width of a line are dropped. A line that ends early is completed with
  zero pixels. Its padding words follow at one per vid_clk cycle, and a line start that arrives
  before they are done breaks the frame.
- A line start without a vid_eol for the previous, still unfilled line breaks the frame. A line is
  filled once all its width_px stored pixels have arrived. It needs no vid_eol, and its last word
  is written when the live word that holds its last stored pixel arrives.
- Lines past the stored height are dropped. A frame that is followed by the next vid_sof before
  all its lines are stored is never completed.
- A frame is stored only if, at its vid_sof, the ingest holds a configuration set with CTRL[0]
  set and its side of the line FIFO is open, and if the frame manager then grants it a buffer.
  Otherwise the whole frame is ignored.

One live word per vid_clk cycle is stored sustained, also with frames sent back to back without an
idle cycle. A frame header passes beside the line FIFO, so a frame takes one line FIFO write per
stored word and none more.

When a word finds no room (line FIFO and the ingest's queue full), the ingest drops input up to
the next vid_sof and the frame is broken. A broken frame is never completed or replayed, the next
frame is stored normally, and the dropped words (after subsampling) are counted. A burst already
announced on AW is closed with pad beats within 2.8 us of the fabric taking W beats again,
whatever the live input does afterwards.


AXI4 manager
------------

Every transfer uses ID 0, size 32 bytes and INCR bursts. Every burst starts on a 512 B boundary
and has 1 to 16 beats, so no burst crosses a 512 B boundary and none crosses 4 KiB.

- **Writes.** Line L of a frame is written as bursts over its 16-word segments in order. Segment s
  starts at ``line_address + 512 * s`` and has ``min(16, width_words - 16 * s)`` beats. W beats
  carry full strobes, except the pad beats (WSTRB = 0) that close a burst already announced when
  its frame breaks. The pad beats follow the last word staged before the break. A burst is
  announced only once its first word is staged, so its first beat always carries data, and a
  frame that breaks where a burst ends takes no pad beat. W bursts follow the order of AW, and W
  beats may be offered before their AW is accepted, as AXI4 allows.
- **Reads.** The refill reads the lines of the chosen frame with the same segments, in order. At
  most two read bursts are outstanding. The refill issues its first read burst within 400 core_clk
  cycles of the choice.
- **Ordering.** With a single ID the fabric returns B responses and R bursts in request order. A
  line is committed when the B response of its last burst returns, which means that every earlier
  burst of the line, and of the frame, is complete too. BID and RID are not checked. A line is
  committed at its last B response whatever its BRESP, and read data is used as returned whatever
  its RRESP. B responses and R beats with bit 1 of BRESP or RRESP set (SLVERR or DECERR) are
  counted in WRITE_ERRORS and READ_ERRORS, and the responses are otherwise treated as OKAY.
- **Handshakes.** The ready inputs act in the cycle they arrive, so a beat transfers in every fab
  cycle in which valid and ready are both high. axi_bready is high whenever the fab logic is out of
  reset. axi_rready falls while the four-beat buffer behind it may fill.
- **Idle payloads.** axi_awaddr, axi_awlen, axi_wdata, axi_araddr and axi_arlen come from
  registers without a reset. A payload changes only at a fab_clk edge after which its valid is
  high. While the valid is low it therefore holds the last request offered on its channel, and it
  is unknown until the first one. The one exception is the first fab_clk edge after sys_rst_n
  falls, at which a payload can still take a request that was queued behind the one on the pins.
  From the second edge of the reset on the payloads hold, through the release and until the next
  request. axi_wstrb and axi_wlast are 0 whenever axi_wvalid is low, in reset too, and the
  constant fields do not change.

DRAM layout
~~~~~~~~~~~

The three frame buffers lie at BASE0, BASE1 and BASE2 (bits 39:12, 4 KiB aligned) with a common
line stride of ``STRIDE * 512`` bytes.

- Line L of buffer b starts at ``base_b + L * STRIDE * 512``.
- Word w of the line is at ``+ 32 * w``, for w from 0 to ``width_words - 1``, with
  ``width_words = ceil(width_px / 8)``.
- Stored pixel p of the line is slot ``p mod 8`` of word ``p / 8``, at byte ``4 * p`` of the line,
  in bits 29:0 of the slot.
- Slots past width_px in a line's last word hold zero pixels. Bits 31:30 of every slot carry no
  pixel data (slot 0 holds the staging path's word type) and readers must ignore them.
- Nothing else is written. The rest of each line's stride is never written or read, and frame
  headers stay inside the block.

For example, a 1920x1080 live frame stored with subsample 1 is 240 words (7,680 B) a line. It needs
STRIDE >= 15 and buffers at least 8,294,400 B apart. An 8K frame at subsample 1 needs STRIDE >= 60
and 132,710,400 B a buffer. The block does not check that the stride covers a line or that the
buffers do not overlap. Settings that break either rule write over other lines.


Emulator pixel bus
------------------

The pixel output runs the emulated timing without pause while emu_clk runs. A line is width_px
active cycles with emu_pix_de high, then h_front cycles, h_sync cycles with emu_pix_hsync high,
and h_back cycles. A frame is height active lines, then v_front lines, v_sync lines with
emu_pix_vsync high for the whole line, and v_back lines. hsync keeps its timing in the vertical
blanking lines.

- A replayed frame takes width_px, height and all six blanking values from the configuration it
  was written with. A fill frame takes them from the emu domain's held set at the moment it starts
  (the end of the previous frame's last blanking line).
- The header of the next frame is taken during vertical blanking. With the refill idle at the
  boundary, the chosen frame's header reaches the pixel output within 300 core_clk and 6 emu_clk
  cycles of the boundary's edge (Where requests meet), whichever ends later. Each header carries
  the boundary that it was chosen for, and only the header chosen for the boundary that ended the
  previous frame is taken. A frame whose header has not arrived by the end of the previous frame's
  last blanking line becomes a fill frame and counts one underrun. A stream that comes too late
  for its frame is dropped when it arrives.
- A fill pixel is 30'h0 with emu_pix_de high. A fill frame sends fill pixels on every active line.
- A replayed frame's pixels are sent in order, each exactly once. If a pixel is due and its data
  has not arrived, the rest of that line is sent as fill and one underrun is counted. A line whose
  first pixel was sent as fill is never shown, and its data are dropped when they arrive. Every
  later line shows its own pixels when they have arrived, and fill otherwise. An R beat reaches
  the pixel output within 200 core_clk and 4 emu_clk cycles, whichever ends later.
- emu_pix_data is meaningful only while emu_pix_de or emu_rb_valid is high.
- The end of the last active line of a frame is the emulated frame boundary at which the next
  frame is chosen.

Readback words
~~~~~~~~~~~~~~

A readback word is sent with emu_rb_valid high and emu_pix_de low, in any cycle of a vertical
blanking line (v_front, v_sync or v_back), one per cycle, oldest first. Its format is
``emu_pix_data = {6'b0, address[7:0], data[15:0]}``. Readback never moves a sync edge or an
active pixel.


Command channel
---------------

A command word is taken when emu_cmd_valid is high. There is no backpressure, and words are
handled in order, one per cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Opcode (bits 15:12)
     - Packet
     - Action
   * - 1
     - WRITE
     - bits 7:0 address, followed by one data word (the next valid word, whatever its content),
       written to the staged copy
   * - 2
     - COMMIT
     - copies the staged copy into the pending set, replacing any pending set
   * - 3
     - READ
     - bits 7:0 address, queues one readback word with the register's value at this moment
   * - others
     - ignored
     - counted as a bad packet

Bits 11:8 of a header, and bits 7:0 of a COMMIT, are ignored. A WRITE to an address that has no
writable register changes nothing and counts as a bad packet. A READ of an address without a
register returns 0.


Registers
---------

Configuration registers are 16 bits wide. A WRITE changes the staged copy and a READ returns the
staged copy. Unused bits read as 0. Writes are adjusted as they are stored: a subsample code of 3
is stored as 2, LIVE_WIDTH above 7680 is stored as 7680 and LIVE_HEIGHT above 4320 as 4320.
LIVE_WIDTH and LIVE_HEIGHT must give a width_px and height of at least 1, and every blanking value
must be at least 1.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Address
     - Name
     - Reset
     - Meaning
   * - 0x00
     - CTRL
     - 0x0000
     - [0] store live video, [2:1] horizontal subsample code, [4:3] vertical subsample code
       (0 by 1, 1 by 2, 2 by 4)
   * - 0x01
     - LIVE_WIDTH
     - 640
     - live pixels per line before subsampling, at most 7680
   * - 0x02
     - LIVE_HEIGHT
     - 480
     - live lines per frame before subsampling, at most 4320
   * - 0x03
     - STRIDE
     - 5
     - [11:0] line stride in 512 B units
   * - 0x04, 0x05
     - BASE0_LO, BASE0_HI
     - 0x0000, 0x000
     - buffer 0 address bits 27:12 and [11:0] bits 39:28
   * - 0x06, 0x07
     - BASE1_LO, BASE1_HI
     - 0x0200, 0x000
     - buffer 1 address
   * - 0x08, 0x09
     - BASE2_LO, BASE2_HI
     - 0x0400, 0x000
     - buffer 2 address
   * - 0x10
     - H_FRONT
     - 16
     - [11:0] horizontal front porch, emu_clk cycles
   * - 0x11
     - H_SYNC
     - 8
     - [11:0] horizontal sync, emu_clk cycles
   * - 0x12
     - H_BACK
     - 16
     - [11:0] horizontal back porch, emu_clk cycles
   * - 0x13
     - V_FRONT
     - 2
     - [11:0] vertical front porch, lines
   * - 0x14
     - V_SYNC
     - 2
     - [11:0] vertical sync, lines
   * - 0x15
     - V_BACK
     - 2
     - [11:0] vertical back porch, lines

The reset bases lie 2 MiB apart, which holds the reset geometry (480 lines at a 2,560 B stride,
1,228,800 B) in each buffer.

Status registers are read only. Counters are 16 bits and saturate at 0xFFFF. The core and vid
counters reach the emu domain as snapshots, refreshed continuously, so a READ returns values a few
emu_clk cycles old (Status snapshots below gives the exact timing of the core values). Every
status value reads 0 after the reset of its own domain or of the emu domain, until the first
snapshot arrives. Once the reset that clears a counter (column Cleared by below) has ended, a READ
returns only what was counted after that reset and never a value from before it, apart from the
READs that First access after a reset names.

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 54

   * - Address
     - Name
     - Cleared by
     - Meaning
   * - 0x20
     - GEN
     - emu_rst_n
     - [3:0] held generation, [7:4] generation the ingest applied at its last live frame start,
       [8] a commit is pending. GEN[7:4] is not cleared by emu_rst_n. After the first vid snapshot
       it shows the last live frame start's generation, which is one from before the reset until a
       frame start applies the reset set.
   * - 0x21
     - FRAMES_STORED
     - sys_rst_n
     - frames that became complete
   * - 0x22
     - FRAMES_REPLAYED
     - sys_rst_n
     - boundaries at which a new frame was chosen
   * - 0x23
     - REPEATS
     - sys_rst_n
     - boundaries at which the last frame was repeated
   * - 0x24
     - FILL_FRAMES
     - sys_rst_n
     - boundaries with nothing to replay
   * - 0x25
     - BROKEN_FRAMES
     - sys_rst_n
     - frames that ended incomplete
   * - 0x26
     - DROPPED_WORDS
     - vid_rst_n
     - stored-format live words lost to an overflow or a closed line FIFO, up to the next frame
       start
   * - 0x27
     - UNDERRUNS
     - emu_rst_n
     - lines cut short and fill frames sent for a missing header
   * - 0x28
     - BAD_PACKETS
     - emu_rst_n
     - unknown opcodes and writes to addresses without a writable register
   * - 0x29 to 0x2C
     - CONFLICTS_0 to 3
     - sys_rst_n
     - bank requests not granted in their cycle: stage writer, drain, refill, replay reader
   * - 0x2D
     - LIVE_PERIOD
     - sys_rst_n
     - live period per stored line P_l, in units of 16 core cycles
   * - 0x2E
     - EMU_PERIOD
     - sys_rst_n
     - emulated line period P_e, in units of 16 core cycles
   * - 0x2F
     - PROJECTION
     - sys_rst_n
     - first stored line the replay would reach before its commit, 0xFFFF for never
   * - 0x30
     - RB_DROPPED
     - emu_rst_n
     - readback words dropped from a full queue
   * - 0x31
     - WRITE_ERRORS
     - sys_rst_n
     - B responses accepted with BRESP[1] set (SLVERR or DECERR)
   * - 0x32
     - READ_ERRORS
     - sys_rst_n
     - R beats accepted with RRESP[1] set (SLVERR or DECERR)
   * - 0x3F
     - INFO
     - constant
     - [3:0] STAGE_BANKS, [15:8] version 2

The stage writer has the top bank priority, so CONFLICTS_0 reads 0. LIVE_PERIOD and EMU_PERIOD
are bits 19:4 of the 20-bit period counters, so their 16 bits cover the whole counted range of
1.05 ms. The projection and both periods are defined in ``plan.rst`` (Rate tracker).

Status snapshots
~~~~~~~~~~~~~~~~

The core_clk status values (FRAMES_STORED to BROKEN_FRAMES, CONFLICTS_0 to 3, LIVE_PERIOD,
EMU_PERIOD, PROJECTION, WRITE_ERRORS and READ_ERRORS) cross to the emu domain together as one status word. The core side
takes a new word as soon as the previous one has arrived, so words arrive at a fixed pitch of
emu_clk edges, counted from the release of sys_rst_n or emu_rst_n. Edges are rising edges. The
timing below holds while core_clk and emu_clk run within the ranges of the Quartz-VSB plan
(Clocks), because the core side then finishes its part of each transfer within one emu_clk cycle.
It assumes emu_clk running through the release and the other reset inactive. An emu_clk stop
later only delays the next edge.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Event
     - Instant
   * - first word after sys_rst_n
     - arrives at the eighth emu_clk edge after sys_rst_n rises and is read from the ninth
   * - first word after emu_rst_n
     - arrives at the seventh emu_clk edge after emu_rst_n rises and is read from the eighth
   * - later words
     - arrive at every third emu_clk edge after the first (the 11th, 14th and so on after
       sys_rst_n, the 10th, 13th and so on after emu_rst_n) and are read from the edge at which
       they arrive
   * - a word is taken
     - at the third core_clk edge after the emu_clk edge at which the previous word arrived, so it
       holds every count change made at or before the second of those core_clk edges, and none
       made later
   * - READ
     - returns the newest word that can be read at the emu_clk edge that takes its command word
   * - FRAMES_STORED rises
     - at the fifth core_clk edge after the fab_clk edge that accepts the B response of the
       frame's last burst
   * - WRITE_ERRORS or READ_ERRORS rises
     - at the third core_clk edge after the fab_clk edge that accepts the B response or R beat
       with the error. A B response and an R beat with errors in one fab_clk cycle count in both
       registers at the same edge

A READ therefore returns counts taken between three and five emu_clk cycles before the edge that
takes its command word, less two to three core cycles. After sys_rst_n the first word is the
cleared one, so the core status reads 0 until the second word arrives. After emu_rst_n the first
word is the one taken after the last arrival before the reset, and it can be older than the reset.
An emu_clk edge within the setup window of a core_clk edge may be counted from the next core_clk
edge.

The first word arrives one edge after the emu side of the pair opens, which is four edges after
that side's clear ends. After emu_rst_n the clear ends with the emu_clk reset synchronizer at the
second edge, and after sys_rst_n it ends with the far-reset latch and its two flops at the third,
so the first word comes one edge later after sys_rst_n.


Configuration commit
--------------------

The configuration passes through four copies: staged (written by WRITE), pending (written whole by
COMMIT), held (emu domain, with a generation) and the ingest's copy (vid domain).

- A COMMIT copies the staged copy into the pending set. A second COMMIT before the pending set has
  moved replaces it whole, and the earlier commit is never applied. WRITEs after a COMMIT never
  change the pending set.
- The pending set moves to the held set, with the next generation, when the previous held set's
  transfer to the vid domain has been acknowledged. Its transfer then starts.
- The ingest applies one set at each live frame start, and the frame carries it to DRAM, to the
  frame manager and back out through the pixel bus. A frame is written and replayed with one set.
  The pixel bus switches width, height and blanking at the first active line of the first
  replayed frame that was written with the new set.
- A commit lands in the first live frame start that applies the new set. A COMMIT reaches the
  ingest within 12 emu_clk and 20 vid_clk cycles, or twice that while an earlier transfer is in
  flight. The ingest holds a set about four vid_clk cycles after it arrives, so that a capture
  torn by a reset of the emu side is cancelled first, and a frame start inside that window may get
  either the old or the new set. A frame start applies the newest set that the ingest holds,
  except while a header is outstanding.
- The first stored frame of a set, and the first stored frame after any reset, passes the set's
  header to the stage writer. The header is outstanding until the stage writer has taken it with
  that frame's first word, which it does once the words ahead of that word in the line FIFO are
  staged, and for about three vid_clk cycles more. Meanwhile a frame start applies the outstanding
  header's set again in place of a newer set with CTRL[0] set. A newer set with CTRL[0] clear is
  applied at once.
- A generation that is replaced before any frame start applies it is never seen in a frame.
  GEN[7:4] shows which generation the last frame start applied.
- A fill frame takes the held set that is in force when it starts.

After vid_rst_n or emu_rst_n the emu side sends the held set to the vid domain again. A pending
commit waits until that transfer is acknowledged, and the ingest stores nothing until it has a
set. emu_rst_n also returns every copy to the reset values with generation 0.


Readback
--------

A READ captures the register's value when the packet is handled and queues the word. The queue
holds four words. A READ that finds it full drops the oldest word and counts it in RB_DROPPED.
The value a READ captures does not count its own drop. The drop is counted at the emu_clk edge
that handles the dropping READ, so a READ in the next cycle includes it. A word that leaves in the
cycle of a READ makes room for it, so nothing is dropped then.
Queued words leave one per cycle in vertical blanking, oldest first, so with the reset timing (six
blanking lines) the whole queue leaves in the first four cycles of a blanking period. Readback
never delays or displaces a pixel, and a READ made during active lines waits for the next vertical
blanking.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - one staging bank in one cycle
     - stage writer, drain, refill, replay reader
     - Fixed priority stage writer > drain > refill > replay reader. The loser holds its request
       (bank, row, write enable, data) unchanged and is granted within three cycles.
   * - one staging ring word
     - stage writer writes, drain reads
     - Never in the same cycle. The drain reads a word only after the cycle in which its write
       was granted, and the writer reuses a word only after the drain's read of it was granted,
       so a word is always written before it is read and read before it is written again.
   * - one replay region word
     - refill writes, replay reader reads
     - The same rule as the ring. The region and the ring use different rows, so they share banks
       but never words.
   * - one frame buffer
     - stage writer, refill
     - The writer is never granted the buffer being replayed, and the refill only reads complete
       frames, so a buffer is never written and read at once.
   * - AXI write and read channels
     - drain, refill
     - Independent channels. A write to a buffer and a read from another may interleave in any
       order.
   * - B and R responses
     - fabric
     - In request order (single ID). A line is committed on the B of its last burst.
   * - a frame completing and a boundary
     - drain commit, emulated boundary
     - The frame is chosen if it is complete when the frame manager acts on the boundary. A frame
       counts as complete for the choice within five core_clk cycles of the fab_clk edge that
       accepts its last B. The boundary's edge is the emu_clk edge that puts the last h_back cycle
       of the last active line on the pins, one edge before the emulator samples it. The frame
       manager acts three to four core cycles after it, and a frame that completes inside that
       window may or may not be chosen. If the refill of the frame being replayed still has reads
       to issue or to receive (a fabric read stall, for example), the boundary is held and acted on
       in the cycle after the last of them returns, so a frame that completes in the meantime can
       be chosen. Boundaries that end while one is held are merged with it into one choice when
       the reads return, counted once, and that choice is shown after the newest of them. Frames
       that start before it arrives are fill frames.
   * - a buffer grant and a boundary in one cycle
     - stage writer, frame manager
     - Either order gives the same rule: the granted buffer is never the one chosen for replay.
   * - COMMIT and a live frame start
     - command channel, ingest
     - See Configuration commit. The frame gets the old or the new set, never a mix.
   * - COMMIT and a pending commit
     - command channel
     - The later commit replaces the pending one whole.
   * - WRITE and READ of one register
     - command channel
     - Handled in packet order. A READ after a WRITE returns the written (staged) value.
   * - readback and pixels
     - command unit, pixel output
     - Pixels and syncs always keep their timing. Readback words use vertical blanking only.
   * - READ and a full queue
     - command channel
     - The oldest queued word is dropped and counted.


emu_clk stop
------------

emu_clk may stop for any length of time at any point. While it is stopped the emulator outputs
hold their last values and no command word can be taken. The core keeps storing live frames, the
buffer being replayed stays reserved, and the refill fills the replay region and FIFO and then
waits. When emu_clk restarts the pixel output continues with the next pixel, so no pixel is lost
or doubled. An emulated line that contains a stop longer than 2^20 core cycles is left out of the
emulated period.


Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset. The minimum length of each reset
is given in ``plan.rst``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 21 21

   * - Reset
     - AXI
     - Live video
     - Pixel bus
     - Command channel
   * - sys_rst_n
     - axi_awvalid, axi_wvalid, axi_arvalid, axi_bready and axi_rready fall at the assertion.
       Bursts in flight are abandoned, and the fabric must be reset with us. WRITE_ERRORS and
       READ_ERRORS restart from 0, and an error accepted before the assertion is not counted
       after the release.
     - The ingest drops input up to the next vid_sof after its side of the line FIFO reopens.
     - Timing continues. Fill frames are sent until a frame has been stored and chosen. A
       boundary that falls while sys_rst_n is low, or is held when it is asserted, may be lost or
       acted on after the release, and then counts once. The first frame that starts after the
       assertion counts one underrun for a missing header when its boundary was acted on before
       the assertion or lost with it.
     - Unaffected. Core status reads 0 until the next snapshot.
   * - vid_rst_n
     - Unaffected. The frame being written ends as broken, and an announced burst is closed with
       pad beats.
     - Ignored while low. Storing resumes at the first vid_sof after the ingest has its set
       again.
     - Unaffected.
     - Unaffected. A pending commit waits for the resend.
   * - emu_rst_n
     - Unaffected. R beats of read bursts in flight are accepted and discarded.
     - Storing goes on until the reset set (CTRL[0] = 0) reaches the ingest, and stops at the next
       vid_sof after that.
     - Every output is 0 from the first emu_clk edge after the assertion, and keeps its value
       while emu_clk is stopped. Afterwards a fill frame starts at once with its first active
       line, and fill frames follow until a frame is chosen.
     - Ignored while low. All registers return to their reset values.

First access after a reset:

- Command words are ignored up to and including the second emu_clk edge after emu_rst_n rises and
  are taken from the fourth edge on. A word at the third edge may or may not be taken, because
  the release passes a synchronizer.
- The AXI manager offers no transfer until the fab logic is out of reset, two fab_clk edges after
  sys_rst_n rises at the earliest.
- Live video is stored from the first vid_sof that arrives once the ingest's side of the line FIFO
  is open and the held set has arrived again. Both wait for the far sides of their crossings, so
  with emu_clk stopped after vid_rst_n no frame is stored until emu_clk runs again. The ingest's
  side opens within 12 emu_clk, 16 vid_clk and 64 core_clk cycles of the last release.
- A crossing whose far clock was stopped through the reset stays closed until that clock runs
  again and the far side has cleared. After sys_rst_n the pixel output may send up to six more
  pixels of the interrupted line (four when emu_clk was stopped through the reset), and then sends
  fill to the end of the frame.
- After sys_rst_n or vid_rst_n with emu_clk stopped, a READ of a core or vid status register whose
  command word is taken at the first or second emu_clk edge after the restart can return the value
  from before the reset. From the third edge on it returns 0 until the next snapshot.

Changes from release 1.1
------------------------

Release 1.2 is release 1.1 with one functional change, made as an ECO on the routed layout.

- WRITE_ERRORS (0x31) and READ_ERRORS (0x32) count B responses and R beats with BRESP[1] or
  RRESP[1] set. In release 1.1 both addresses read 0 and BRESP and RRESP were not read.
- INFO (0x3F) bits 15:8 read 2 (1 in release 1.1).

Every other port, register, packet, reset behaviour and timing is as in release 1.1.

Release 1.3 is a new layout of release 1.2's function, with the same ports and pins. Nothing that
this specification describes changes, and only the scan chains' order does, which the scan chain
listing of the views gives.

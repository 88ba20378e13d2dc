Quartz-VSB integration notes
============================

Quartz-VSB is a flat hard block of 257.04 x 172.80 um in ASAP7, routed on M1 to M7, with 16 SRAM
macros and about 45,000 placed cells. Its AXI4 pins face the fabric router on the north edge, live
video enters on the west edge, the emulator's pixel bus and command channel leave on the east edge
toward the pad ring, and clocks, resets and scan enter on the south edge. The chip's fabric bus
crosses over the block on reserved M7 tracks.

The block is handed off as release 1.3, a new layout from synthesis to GDS with the scan chains
ordered on the clock tree and spare cells for metal-only changes. Its function is release 1.2's
with thirteen defects at the ports mended (Changes at the ports, below). Its ports, pin shapes, pin
order and outline are those of release 1.2, which the sign-off configuration holds against a DEF
of release 1.2's pins, so the top keeps its floorplan and swaps the views. Figures are from run
signoff-12, the release run of release 1.3, unless they name another run.


Changes at the ports
--------------------

Release 1.3 keeps every port, register and packet of release 1.2. The interface specification
states the rules that these mends make true:

- A reset of the vid or emu domain taken while its clock is stopped reopens every crossing once
  the clock restarts, loads the reset configuration and timing, and shows the core no boundary,
  line or live line that never happened.
- A status word is never taken while its source clears it, and RB_DROPPED counts a drop at the
  edge of the dropping READ.
- A replayed line whose first pixel was sent as fill is never shown later, and each frame shows
  the choice of the boundary that ended the frame before it, or fill. Boundaries held by a read
  stall are merged into one choice.
- Every crossing reopens after any reset once both clocks run, with either clock stopped anywhere
  in the exchange that follows the reset.
- Frames sent back to back without an idle cycle are all stored, also those that apply a new
  configuration set, a filled line needs no vid_eol at subsample 2 and 4, a line 0 of one word is
  padded, and the burst of a broken frame is closed within 2.8 us of the fabric taking W beats
  again.
- A new set that stores frames is applied once the stage writer has taken the header of the set
  before it, so during a fabric stall that holds the line FIFO, frames keep the older set.


Placement
---------

- The block is placed in N orientation only, because its pin sides follow the data flow. The LEF
  abstract gives no symmetry.
- The reserved M7 tracks lie at x = 0.016 + 0.192 k um from the block's origin. The origin must
  sit on the chip's M7 track grid (a multiple of 0.064 um in x), with the three-track phase that
  puts the fabric bus on the reserved tracks.
- In y the origin sits on the standard-cell row grid (0.27 um).


Pins
----

Signal pins sit on routing tracks at the die edge, and buses keep their bit order along the edge.
Every port but the three AXI ready inputs is registered next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Layer
     - Pins
   * - North
     - M5
     - ``axi_*``, 696 pins, the write channel over the west half and the read channel over the
       east half
   * - West
     - M4
     - ``vid_data[239:0]``, ``vid_valid``, ``vid_sof``, ``vid_sol``, ``vid_eol``
   * - East
     - M4
     - ``emu_pix_*``, ``emu_rb_valid``, ``emu_cmd_*`` on the lower half, near the replay FIFO
   * - South
     - M5
     - the clocks, resets and scan ports, with ``vid_clk``, ``core_clk``, ``fab_clk`` and
       ``emu_clk`` side by side at the centre, ``scan_in[15:0]``, ``scan_en``, ``test_mode``,
       ``scan_clk`` and ``sys_rst_n`` west of them, ``scan_out[15:0]`` east of them,
       ``vid_rst_n`` toward the west end and ``emu_rst_n`` toward the east end

The LEF abstract gives the exact place of every pin. The supply pins VDD
and VSS are M7 straps over the whole block (see Power). The views check holds every signal pin of
the abstract and every GDS label to the edges and layers of this table and to the routed database.


M7 reservation and routing over the block
-----------------------------------------

One M7 track in three is reserved for the chip's fabric bus over the whole block. Our own routing
keeps off these tracks. The abstract obstructs M1 to M6 whole and M7 only under our own wires, so
every reserved track is open from the south edge to the north edge. The other two tracks of every
three carry our M7 signal wires and our supply pins.

- The top may route on every reserved M7 track over the block, and on M8 and above anywhere.
- The top must not route on M1 to M6 over the block.
- The M7 obstructions are the exact shapes of our wires, not bloated, so the top's router keeps
  its own spacing to them.
- There are 1,339 reserved tracks over the die width. ``flow/reserved_tracks.py`` fails the
  finishing stage, the abstract stage and the views check if any of them is blocked.


Power
-----

The supply pins are VDD and VSS straps on M7, 0.032 um wide (the only width that fits between two
reserved tracks), each on the first free track after a reserved one. VDD pins repeat every
10.752 um across the block and VSS pins lie half a pitch (5.376 um) from them, about 24 of each.
Each runs the height of the core and connects to every M6 strap of its net below it.

The top drops its grid onto these pins. A minimum-width M7 wire has about 12.5 ohm/um, and over the
bank row each pin feeds a 10.752 um wide column of about 3.1 uA/um2, about 33 uA per um of pin. The
drop along a pin between two connections d apart is then about ``5.2e-5 * d^2`` volts, 1.3 mV at
5 um and 5.2 mV at 10 um (estimate, from the macros' power alone). We recommend a connection to
every pin at least every 5 um along its length.

Our 3% IR limit (21 mV at the typical 0.7 V) is counted from our pins down, with the block fed over
the whole length of every pin. In signoff-11 the static drop was 0.30% on the worse rail (2.08 mV),
about a tenth of the budget (estimate, see Estimates). The drop along our pins and in the top's grid is the top's share of the chip's budget, because the two add.

For the chip's own IR analysis the macros draw 3 mW per 256x128, 1.5 mW per 128x64 and 0.8 mW per
64x64, 37.6 mW in all. The standard-cell power comes from the workload's activity. The whole block
drew 41.1 mW in signoff-12 (estimate, macro power as specified).


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - At our pin
     - What the top must provide
   * - core_clk
     - 1.0 GHz
     - from the PLL, balanced with fab_clk at our pins
   * - fab_clk
     - 500 MHz
     - from the same PLL, rising edges aligned with every other core_clk edge at our pins
   * - vid_clk
     - 25 to 300 MHz
     - recovered link clock, asynchronous, no balance needed
   * - emu_clk
     - 1 to 50 MHz
     - from the cable through the pads, asynchronous
   * - scan_clk
     - 100 MHz
     - from the tester, used only in shift

Each functional clock enters through a clock mux at the root of its tree, near the south centre.
emu_clk may stop at any time and without notice. Every high and low phase must still last at least
10 ns, so no runt pulse reaches our pin.

**core_clk and fab_clk.** Data between the two crosses in one core period with no FIFO and no
multicycle path. The top must therefore balance the pair at our ports, so that the arrival at our
core_clk pin plus our core_clk mean insertion equals the arrival at our fab_clk pin plus our fab_clk
mean insertion, at every corner. Any mismatch that the top leaves at our pins comes straight out of
the 1 ns crossing paths. Inside the block the two means were 10.8 ps apart at SS, 12.7 ps at TT
and 13.6 ps at FF in signoff-12, fab_clk the later. The clock insertion report of the views gives, for each corner, which
of the two clocks must arrive first and by how much.

**Insertion to balance against.** ``quartz_vsb_clock_insertion.rpt`` lists every clock in func and
scan_clk in shift, at SS, TT and FF. It is measured in the same session as each Liberty view, from
our clock pin to every register and macro clock pin, on the extracted layout, with our 5% late
derate and without our port driver, as the timing model sees the pin. For each clock it gives the
first, last and mean arrival. The top balances core_clk and fab_clk on the means and allows for the
spread between first and last (core_clk 252.4 to 293.4 ps, mean 275.2 ps, and fab_clk 266.5 to
298.8 ps, mean 285.7 ps, at SS, so fab_clk must reach its pin 10.5 ps before core_clk).

The Liberty views also carry the insertion. ``write_timing_model`` writes a
``min_clock_tree_path`` and a ``max_clock_tree_path`` arc on each clock pin, for the rising and the
falling source edge. OpenROAD's ``clock_tree_synthesis`` reads them as the insertion of a macro's
clock pin unless ``-no_insertion_delay`` is given, so a top built with OpenROAD sees them without
further work. The maximum is the arrival at our latest sink without the 5% late derate (the report
shows both), and the views give no mean. The top must therefore take the core/fab balance from the
report and not from the Liberty arcs.

As built in signoff-12, measured by ``tests/clock_tree.tcl`` (extracted, 5% late derate, with our
BUFx4 port driver counted, lockup latches and macro clock pins included):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS first to last (mean), ps
     - FF first to last (mean), ps
   * - core_clk
     - 258.9 to 299.7 (281.6)
     - 172.1 to 222.9 (192.5)
   * - fab_clk
     - 273.3 to 305.4 (292.5)
     - 180.2 to 218.8 (206.1)
   * - vid_clk
     - 261.5 to 300.1 (280.1)
     - 172.7 to 205.6 (189.9)
   * - emu_clk
     - 260.4 to 285.6 (274.6)
     - 174.2 to 192.4 (184.7)
   * - scan_clk (shift)
     - 279.4 to 331.6 (301.9)
     - 184.6 to 238.1 (205.0)

The SRAM clock pins and the lockup latches lie inside these windows. The top must allow for the
figures above.


Resets
------

All three resets are active low and asynchronous at our pins, and their assertion reaches every
asynchronous clear inside within one core period. They must be free of glitches.

- ``sys_rst_n`` must be asserted together with the fabric's reset, as AXI4 expects of both ends of
  an interface. Our AXI valid and ready outputs fall asynchronously when it is asserted, so no
  handshake completes after that, and bursts in flight are abandoned. A fabric that is not reset
  with us would keep half-finished bursts and put every later W burst out of step. We release
  sys_rst_n no earlier than the fabric's reset. The manager offers its first transfer two fab_clk
  edges after the release at the earliest.
- ``vid_rst_n`` and ``emu_rst_n`` may be asserted at any time, alone or together, in mid-traffic.
  The block handles each crossing itself.
- A reset asserted while emu_clk or vid_clk is stopped is kept, and that side clears when its clock
  runs again.

Each reset must stay low for at least four periods of emu_clk and of vid_clk, at their actual
frequencies, and at least 16 ns:

.. list-table::
   :header-rows: 1

   * - emu_clk
     - vid_clk
     - Shortest reset
   * - 50 MHz
     - 300 MHz
     - 80 ns
   * - 50 MHz
     - 25 MHz
     - 160 ns
   * - 1 MHz
     - any
     - 4 us

A reset controller that does not know the emulator's clock holds every reset for 4 us.


Port budgets
------------

Port delays count from the mean clock arrival at our registers, with a BUFx4_ASAP7_75t_R driving
every input and the loads below on the outputs. The block met every budget at SS, TT and FF in both
modes in respin-4 (worst setup slack +20.8 ps on core_clk at SS, worst hold slack +6.3 ps at FF).
In signoff-12 every path meets, with +11.7 ps of setup at SS and +4.7 ps of hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, max
     - Outside the block, min
     - Load
   * - AXI inputs
     - fab_clk
     - 0.8 ns
     - 0
     - none
   * - AXI outputs
     - fab_clk
     - 1.0 ns
     - 0
     - 10 fF
   * - video inputs
     - vid_clk
     - 1.5 ns
     - 0
     - none
   * - emulator inputs and outputs
     - emu_clk
     - 11 ns
     - 0
     - 20 fF
   * - every pin in shift
     - scan_clk
     - 2.0 ns
     - 0
     - as in func, 10 fF on scan_out

axi_awready, axi_wready and axi_arready drive the load enables of our two-entry output skids
directly, so the top must deliver them within the 0.8 ns above.


Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, shifted by scan_clk. Every flop is on a
chain, the 76 spare flops too, and chains cross the clock trees through three lockup latches, so
the tester sees one clean scan_clk domain. The chains hold 632 flops each, 10,112 in all. They are
ordered along the clock leaves once the trees are built, so their order differs from release 1.2's
and the views' chain listing gives it.

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Capture
     - Functional
   * - test_mode
     - 1
     - 1
     - 0
   * - scan_en
     - 1
     - 0
     - 0
   * - sys_rst_n, vid_rst_n, emu_rst_n
     - 1
     - 1
     - from the system
   * - scan_clk
     - clock
     - clock
     - unused

- test_mode = 1 selects scan_clk for all four functional trees and bypasses the reset
  synchronizers, and it stays static through a test.
- scan_en = 1 shifts and enables every clock gate.
- The tester holds all three resets high while shifting and in capture.
- Every scan flop has only an inverting output, so a chain of odd length returns its data
  inverted.
- In functional operation test_mode and scan_en must be held at 0, and the scan inputs tied low.
- Only func and shift are timed. Capture runs at the shift clock and is not timed.

``quartz_vsb_scan_protocol.txt`` states the protocol with the length and polarity of each chain.
``flow/views.tcl`` writes it after tracing every chain through the netlist from its scan_in port to
its scan_out port and holding the trace to the stitch's chain file, so it cannot disagree with the
netlist.


Hand-off views
--------------

``make views`` builds every view from the routed database of ``make finish`` into
``build/quartz_vsb/views/`` (or ``RESULTS/views/`` with ``RESULTS=``). Each Liberty view is written
in an OpenROAD session of its own, and only stages whose inputs changed run again. The folder is
filled afresh on every run, and the last step checks it.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``quartz_vsb.gds``
     - final layout with fill, top cell ``quartz_vsb``, pin labels on M4, M5 and M7. The
       fakeram and fakeregfile macros ship no layout and stay black boxes, so the top merges
       their layouts.
   * - ``quartz_vsb.lef``
     - outline, signal pins on their edges, VDD and VSS as M7 straps, M1 to M6 obstructed whole,
       M7 obstructed only under our own wires
   * - ``quartz_vsb_func_ss.lib``, ``_tt``, ``_ff``
     - timing model in func at each corner, without our port drivers, with the insertion of every
       clock on its pin and VDD and VSS as power and ground pins
   * - ``quartz_vsb_shift_ss.lib``, ``_tt``, ``_ff``
     - timing model in shift at each corner, with the scan ports and every other pin timed against
       scan_clk
   * - ``quartz_vsb.v``
     - final netlist with scan chains, clock trees and hold buffers
   * - ``quartz_vsb.spef``
     - parasitics of the routed block
   * - ``quartz_vsb_func.sdc``, ``quartz_vsb_shift.sdc``
     - our constraints of each mode, for the top to read (see below)
   * - ``quartz_vsb_clock_insertion.rpt``
     - first, last and mean insertion of every clock at SS, TT and FF in both modes
   * - ``quartz_vsb_scan_chains.txt``
     - order of every chain and its lockup latches
   * - ``quartz_vsb_scan_protocol.txt``
     - test_mode, scan_en, resets and clocks in each mode, and each chain's length and polarity
   * - ``quartz_vsb_hold_buffers.rpt``
     - hold buffers per clock pair and for scan shift against the standard-cell area, from
       ``tests/hold_share.tcl``. ``make signoff`` writes it again with its own run of the script.

**Constraints for the top.** Each SDC file of the views is one mode's sign-off constraints with
every file that it sources taken in, so it reads on its own. The port delays of our SDC count from
the mean clock arrival, which the sign-off helper finds in each session. In the views each of them
names instead the register whose clock arrival was nearest the mean at SS. The clocks are
propagated, because our trees are built. The files keep the block's exceptions with their reasons:

- the resets bounded to one core period, with no hold or removal check
- every path into a synchronizer's first stage or a held word bounded to one core period, with no
  hold check
- in func, scan data into SI pins and scan_out bounded to one core period, with hold checked in
  shift
- in shift, case analysis on the scan flops' SE pins and the scan mux selects, with the clock
  gates' SE pins left free

The top times shift the same way, because the timer passes no clock edge through a clock gate
whose SE is held at 1 and would leave every gated register untimed. The driver and loads in the
files are our budget assumptions, and the top replaces them with its own. Our flow's constraints
(``constraints/quartz_vsb_flow.sdc``) build and repair both modes at once and are not part of the
views.

**Views check.** The last step of ``make views`` runs ``tests/views_check.py``, which reads the
views and the routed database and fails when they disagree:

- the same ports with the same directions in the database, the LEF, each Liberty view, the netlist,
  the SPEF and the GDS labels, and VDD and VSS as supply pins
- the LEF's size, and each pin's edge and layer, as in the database and as planned, the supply
  straps as the database's M7 pins, and the obstructions as above
- the reserved M7 tracks open in the LEF and in the GDS
- the clock insertion of each Liberty view as the report gives it, and the scan ports of the shift
  views timed against scan_clk
- each SDC file free of outside files and read alone by OpenSTA against the netlist without a
  warning
- the scan protocol as the chain file gives it, and every chain element present in the netlist

A missing file, an unparsed line or a tool that cannot run fails the check.
``bash tests/views_check_bad.sh`` spoils copies of the views (a port dropped from a Liberty view
and one flipped in another, a pin moved to the wrong edge of the LEF, a reserved track blocked, an
unknown LEF statement and a missing SDC file) and passes only if the check fails on each. Set
``VIEWS`` and ``DB`` to check another build.


Spare cells
-----------

Nineteen groups of spare cells stand in five regions for a later metal-only change. Spare gates
have every input on their group's TIELOx1 and their outputs open, and are dont-touch. Spare flops
(SDFHx1) take D from the tie and hang on a clock leaf of their region's clock, on a scan chain
like every flop. Every spare cell's name begins with ``spare_`` and the region, for example
``spare_north_2_ao22x1_1``, and all of them are LVT.

.. list-table::
   :header-rows: 1

   * - Region
     - Clock of its flops
     - Groups
     - Cells
     - Area (um2)
   * - ``north``, under the AXI manager
     - fab_clk
     - 4
     - 116
     - 15.3
   * - ``south``, configuration status and replay choice
     - core_clk
     - 4
     - 116
     - 15.3
   * - ``east``, pixel output and command parser, in the east half of the south band
     - emu_clk
     - 3
     - 87
     - 11.5
   * - ``west``, ingest
     - vid_clk
     - 3
     - 87
     - 11.5
   * - ``banks``, 6 um south of the bank row, one group for each channel
     - core_clk
     - 5
     - 145
     - 19.2

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - NAND2x1, NOR2x1
     - 76 each
     - 6.6 each
   * - AOI22x1, OAI22x1
     - 38 each
     - 5.5 each
   * - AO22x1
     - 76
     - 10.0
   * - INVx2, BUFx2
     - 76 each
     - 4.4 and 5.5
   * - SDFHx1
     - 76
     - 27.7
   * - TIELOx1
     - 19
     - 0.8
   * - total
     - 551
     - 72.9

A change that takes a spare gate lists it in ``4_spare_cells_used.txt`` beside the listing, so
that the spare check then holds it to its master alone.


Estimates
---------

The SRAM macros have typical views only, used at every corner with a 10% derate. The following
rest on them and are estimates:

- every path into or out of a macro, and with them the setup and hold slack of the block
- the 55 ps macro hold at every corner, which sets most of the hold buffers and their share in
  the hold-buffer report
- the power and IR drop figures, which take the macros' power from the specification

The Liberty arcs at our ports do not pass a macro, because every port is registered next to its
pin or, for the three AXI ready inputs, drives the skid registers. The clock insertion to a macro's
clock pin counts only our own tree.

Quartz-VSB integration notes
============================

Quartz-VSB is a flat hard block of 257.04 x 172.8 um, routed on M1 to M7. Its AXI4 pins face the
fabric router on the north edge, live video enters on the west edge, the emulator's pixel bus and
command channel leave on the east edge toward the pad ring, and clocks, resets and scan enter on
the south edge. The chip's fabric bus crosses over the block on M7. The LEF abstract gives the
outline and pins.


Placement
---------

- The block is placed in N orientation only, since its pin sides follow the data flow.
- The block's reserved M7 tracks lie at x = 0.016 + 0.192 k um from its origin. The origin must sit
  on the chip's M7 track grid (a multiple of 0.064 um in x), with the three-track phase that puts
  the fabric bus on the reserved tracks.
- In y the origin sits on the standard-cell row grid (0.27 um).


Clocks
------

Each functional clock enters through a clock mux at the root of its tree, near the south centre.
The trees were planned for one insertion target of about 300 ps from the pin, with at most 40 ps
of skew in each. As built (run signoff-2, extracted, with the 5% late derate, lockup latches and
macro clock pins included) they reach their sinks as follows, so the top must allow for the later
figures:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS first to last (mean), ps
     - FF first to last (mean), ps
   * - core_clk
     - 293 to 404 (321)
     - 196 to 301 (219)
   * - fab_clk
     - 311 to 350 (327)
     - 206 to 225 (219)
   * - vid_clk
     - 364 to 430 (381)
     - 240 to 278 (253)
   * - emu_clk
     - 375 to 405 (388)
     - 246 to 267 (256)
   * - scan_clk (shift)
     - 314 to 425 (348)
     - 209 to 314 (232)

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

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
     - from the cable through the pads, asynchronous. It may stop at any time, but every high and
       low phase must last at least 10 ns, so no runt pulse reaches the pin.
   * - scan_clk
     - 100 MHz
     - from the tester, used only in shift

Data between core_clk and fab_clk crosses in one core period with no FIFO and no multicycle path.
Inside the block the means of the two trees match within 40 ps (6 ps apart at SS). The top balances the pair at our
ports, so that the arrival at our core_clk pin plus our core insertion matches the arrival at our
fab_clk pin plus our fab insertion. The Liberty view carries our insertion for each clock pin, and
any mismatch that the top leaves at our pins comes straight out of the 1 ns crossing paths.


Resets
------

All three resets are active low and asynchronous at our pins, and their assertion reaches every
asynchronous clear inside within one core period. They must be free of glitches.

- ``sys_rst_n`` must be asserted together with the fabric's reset, as AXI4 expects of both ends
  of an interface. Our AXI valid and ready outputs fall asynchronously when it is asserted, so no
  handshake completes after that, and bursts in flight are abandoned. A fabric that is not reset
  with us would keep half-finished bursts and put every later W burst out of step. We release
  sys_rst_n no earlier than the fabric's reset. The manager offers its first transfer two fab_clk
  edges after the release at the earliest.
- ``vid_rst_n`` and ``emu_rst_n`` may be asserted at any time, alone or together, in mid-traffic.
  The block handles each crossing itself.
- Each reset must stay low for at least four periods of emu_clk and of vid_clk, at their actual
  frequencies, and at least 16 ns. A reset controller that does not know the emulator's clock holds
  every reset for 4 us.
- A reset asserted while emu_clk or vid_clk is stopped is kept, and that side clears when its clock
  runs again.
- During scan shift and capture the tester holds all three resets high. The reset synchronizers are
  bypassed to the raw pins in test mode, and the AXI handshake flops keep their asynchronous clear.


Power and the M7 reservation
----------------------------

One M7 track in three is reserved for the chip's fabric bus over the whole block. Our own routing
keeps off these tracks, and the LEF abstract obstructs M7 only where the block has wires, so every
reserved track is open from the south edge to the north edge. The other two tracks of every three
carry our signal wires and our supply pins.

The supply pins are VDD and VSS straps on M7, 0.032 um wide (the only width that fits between two
reserved tracks), each on the first free track after a reserved one. VDD pins repeat every
10.752 um across the block and VSS pins lie half a pitch (5.376 um) from them, about 24 of each,
each running the full height of the block. Every pin connects to every M6 strap of its net below
it.

The top drops its grid onto these pins. A minimum-width M7 wire has about 12.5 ohm/um, and over the
bank row each pin feeds a 10.752 um wide column of about 3.1 uA/um2, about 33 uA per um of pin. The
drop along a pin between two connections d apart is then about ``5.2e-5 * d^2`` volts, 1.3 mV at
5 um and 5.2 mV at 10 um (estimate, from the macros' power alone). We recommend a connection to
every pin at least every 5 um along its length. Our 3% IR limit is counted from our pins down,
with the block fed over the whole pin. The drop along our pins and in the top's grid is the top's
share of the chip's budget, because the two add.

For the chip's own IR analysis the macros draw 3 mW per 256x128, 1.5 mW per 128x64 and 0.8 mW per
64x64, 37.6 mW in all. The standard-cell power comes from the workload's activity.


Scan
----

- Sixteen chains, balanced within 10%, on scan_in[15:0] and scan_out[15:0], shifted by scan_clk.
  Every flop is on a chain. The chains and their order come with the netlist.
- test_mode = 1 selects scan_clk for all four functional trees and bypasses the reset
  synchronizers, and it stays static through a test.
- scan_en = 1 shifts and enables every clock gate. scan_en = 0 with test_mode = 1 is capture.
- Chains cross the clock trees through lockup latches, so the tester sees one clean scan_clk
  domain.
- In functional operation test_mode and scan_en must be held at 0.


Hand-off views
--------------

The Makefile builds every view from the routed database of a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - final layout with fill
   * - LEF abstract
     - outline, pins (signal pins on M4 and M5 at the edges, supply pins on M7), M1 to M6
       obstructed, M7 obstructed only under our own wires
   * - Liberty
     - timing model of the block in ``func`` at SS, TT and FF, each corner written in a session of
       its own and without our port drivers. No shift view is written, so the top times shift on
       the netlist and SPEF.
   * - netlist
     - final Verilog netlist with scan chains, clock trees and hold buffers
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - sign-off constraints for func and for shift, arranged by clock and interface
   * - hold-buffer report
     - hold buffers per clock pair and for shift, with their share of standard-cell area, written
       by ``make signoff``
   * - scan chains
     - the order of every chain and its lockup latches

The SDC for shift sets case values on the scan flops' SE pins and on the scan mux selects, and
leaves the clock gates' SE pins free. At the top, shift must be timed the same way, because the
timer passes no clock edge through a clock gate whose SE is held at 1 and would leave every gated
register untimed.

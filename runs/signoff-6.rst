Sign-off 6: SRAM clock pins padded in the ECO, not kept
=======================================================

signoff-5 left two causes: eight SRAM clock pins (the write clocks of the register files and the
replay FIFO's read clocks) that the timer lists as no register clock pin, so that no balance
padded them and they arrived about 100 ps before the registers, and a hold cell of the ECO on a
long scan net at 457 ps of slew. Commit b25fa4a (with baad209) read those pins' arrivals at the pin
in the ECO's branch balance, and repaired slew once more on placement estimates after the hold
repair.

The run reused the stages of signoff-5 through ``6_final``, copied with their hashes into a
checkout of the change, where ``make signoff`` found every one of them up to date. The ECO routed
and wrote its database, then stopped in its report on a reused variable name (baad209). We
finished ``7_final`` from that database by hand and judged it with the sign-off command's layout
and timing checks alone (``--only electrical,slack,clocks,drc,lvs,equiv,crossings,placement,
routing``, of which DRC, clocks and routing had not ended when the figures were read) and with our
own scripts:

.. code-block:: text

   ECO: 155 clock branches toward 293.3 ps at ss, 2 pads removed, 184 added
   FAIL  electrical   slew/func/SS: 16 pins over; worst sw_wdata[54]$_DFF_P_/SI 0.4584 ns
   FAIL  slack        hold/func/FF: -0.002102 ns, line_wr_data[96]$_DFF_P_/QN to
                      u_line_fifo.g_lane[1].u_sram.u_macro/wdata_in[32]; 2 endpoints
                      hold/shift/FF: -0.005091 ns; 3 endpoints
   PASS  crossings, equiv, placement, lvs
   PASS  clock_tree in func and shift at SS, TT and FF; tt_hold; hold_share; cell_shares

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - signoff-6
   * - clock skew at SS, worst clock
     - 142.4 ps (scan_clk)
     - 52.3 ps (scan_clk)
   * - clock insertion at SS, worst clock
     - 350.1 ps (scan_clk)
     - 349.0 ps (scan_clk)
   * - hold WNS at FF
     - +1.4 ps
     - -5.1 ps
   * - slew misses at SS
     - 2 pins
     - 16 pins
   * - hold buffers
     - 7.78 %
     - 8.17 %

Padding the SRAM pins met every clock target, and the SRAM clocks now arrive with their
registers, about 100 ps later than before, so the paths into the line FIFO's write ports need that
much more hold delay. The ECO's hold repair, which judges its new nets without wire, left them up to
5.1 ps short once extracted. The slew repair after it did not reach the hold cell's net, whose
estimate lies under the limit, and its new buffers added 14 slew misses. The flow went back to the
ECO of signoff-5 (commit 0daf9fd). The next ECO should keep the SRAM pin balance, give the hold
repair a larger margin on the SRAM write ports, and fix the hold cell's net by its extracted slew,
for example by taking a stronger delay cell, rather than by a second repair on estimates.

A second try (signoff-7)
------------------------

Commit 07369f9, on a branch of its own, kept the SRAM pin balance, dropped the repair on
estimates, gave every hold cell with loads over 40 um away a BUFx4 to drive the wire, and raised
the ECO's hold margin from 8 to 14 ps. It ran in the same way from the stages of signoff-5, with
``make finish`` this time, and was judged by ``--only electrical,slack`` and our own scripts:

.. code-block:: text

   ECO: 0 hold cells given a buffer for their wire
   PASS  slack        45 of 45 items passed (setup +11.6 ps, hold +4.6 ps)
   FAIL  electrical   slew/func/SS: 18 pins over; worst sw_wdata[54]$_DFF_P_/SI 0.4595 ns
                      slew/func/TT: 2 pins over; worst _63912_/A1 0.3242 ns
   PASS  clock_tree in func and shift at SS, TT and FF (skew at most 50.6 ps, insertion 349.0 ps)
   FAIL  hold_share   10.76 % of the standard-cell area (8.01 % for shift)

Hold and the clock targets were met, but 14 ps of margin took the hold cells past 10% of the cell
area, and the new rule found no hold cell with far loads, so the HB4xp67 behind ``sw_wdata[54]``
must sit near its load with the long wire on its input side, or be placed far from where the
check looked. That net's route was not read. Neither try was kept; the flow stays at the ECO of
signoff-5.

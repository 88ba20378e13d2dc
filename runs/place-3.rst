Placement 3: carry trees and a balanced ABC script
==================================================

With the replay reader and refill fixes of placement 1 (commit 5ed43f0), synthesis was changed in
two ways before this run:

- Carries map to Yosys's Kogge-Stone prefix tree. The default ripple chain, which ABC does not
  restructure, left the divider's trial subtraction 98 ps short on its own.
- ABC runs SOP balancing ahead of the mapper with a 700 ps target (the period less clock to
  output, setup, uncertainty, derate and about 130 ps of placed wire). The deepest cone in ABC fell
  from 889 to 775 ps for 5% more area.

.. code-block:: text

   clock        WNS (ps)     TNS (ps) violations
   core_clk       -70.40      -4654.7         91
   vid_clk        -68.42        -68.4          1
   standard cells          40213 (taps aside)
   utilization             52.4 %

Two groups remain. The replay FIFO's open flag still reaches the replay reader's counters
(-70 ps, 17 endpoints). Bank 9's write request flop was pulled about 100 um towards the stage
writer, and ``repair_design`` then drove its 140 select loads through a chain of six buffers
(840 ps, 74 endpoints)::

   u_xbar.g_bank[9].u_slice.sw_req/QN    82.8
   place4681/Y (BUFx2)  fanout 19       182.9
   ...
   place4676/Y (BUFx5)  fanout 57       891.4
   u_xbar.g_bank[9].u_sram.u_macro/wd_in[0]   982.6   arrival, -62.6 slack

The flow ran no ``repair_timing`` at placement. A trial that loaded this database and ran
``repair_timing -setup`` with a 10 ps margin and detailed placement cleared every core_clk path
(worst +17.4 ps on the replay reader, +23 ps on bank 9's write data). The
one path left was the vid_clk scan-in path, because the flow SDC timed scan-in paths between the
asynchronous functional clocks.

Fix for the next run: ``repair_timing`` after ``repair_design`` in the placement step, and the
flow SDC bounds paths from the functional clocks into SI by the core period, as the sign-off
func SDC does, leaving scan_clk's own checks on every SI pin.

A fence that held each bank's request registers in its pin channel was also tried on this RTL.
It made core_clk WNS -307 ps with 49 ns of TNS, because the requesters' other logic stayed
outside, and it was taken out.

Placement 6: setup repair at placement and a complete scan chain
================================================================

This run (commit 5311b49, ``make ci-flow``, 8 threads) is the first to meet placed timing on
every clock. It made two changes to the flow of placement 3:

- ``repair_timing -setup`` with a 10 ps margin follows ``repair_design``. It rebuilt bank 9's
  write-select net, which ``repair_design`` had left as a chain of six buffers, and the replay
  reader's flush fanout.
- The 19 flops with an asynchronous clear or set (reset synchronizers, far-reset latches, AXI
  handshake outputs) each get an AO22 scan mux ahead of D and join the chains. The flow SDC
  bounds paths from the functional clocks into scan data by the core period, as the func SDC
  does, which removed the vid_clk scan-in path of placement 3.

.. code-block:: text

   clock        WNS (ps)     TNS (ps) violations
   core_clk        11.47          0.0          0
   fab_clk        427.55          0.0          0
   vid_clk       1448.45          0.0          0
   emu_clk       8100.35          0.0          0
   scan_clk      4414.05          0.0          0

   standard cells          40169 (taps aside)
   standard cell area      6687.5 um2 (taps included)
   utilization             52.4 %
   SLVT share              0.0 %

   chain   flops  lockups  clocks
   0..7    619-620     0   core_clk
   8         619       1   core_clk fab_clk
   10        620       1   fab_clk vid_clk
   13        620       1   vid_clk emu_clk
   total    9916       3

   RUDY bins off macros 88534
   above 80%            1.62 %
   above 100%           0.21 %
   worst bin            138.7 %

.. image:: place-6.png

The hot bins lie along the west edge, beside the 244 ``vid_*`` pins, and at the mouths of the
bank channels (``place-6-rudy.png``). A scratch run with 4 threads, before the flow SDC
bounded the scan muxes' B1 paths, gave the same timing figures.

Not checked in this run: hold (no clock tree yet), global routing, and the FF corner. The placed
database still holds at ideal clocks only, so the clock stage will move these figures.

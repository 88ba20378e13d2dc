Tree and global route 6: every clock sink in the balance
========================================================

signoff-5 left the eight register-file clock pins unpadded, because the arrivals that the branch
balance reads came from ``all_registers -clock_pins``, which does not list them. Their branches
got a mean of -1 and were skipped. This series of partial runs moved the fix to the tree stage and
the global-route stage, gave the lockup latches branches of their own, and changed the stitch.
Each ran at 8 threads from the synthesis, floorplan and scan stages of signoff-5, whose hashes
matched.

The branch list fails first
---------------------------

Commit ab5b09b made a branch without an arrival an error and ran the tree stage on signoff-5's
placement:

.. code-block:: text

   CTS: branch clkbuf_macro_0 of vid_clk has no clock arrival
   CTS: branch clkbuf_macro_2 of vid_clk has no clock arrival
   CTS: branch clkbuf_macro_4 of vid_clk has no clock arrival
   CTS: branch clkbuf_macro_6 of vid_clk has no clock arrival
   CTS: branch clkbuf_macro_8 of core_clk has no clock arrival
   CTS: branch clkbuf_macro_10 of core_clk has no clock arrival
   Error: cts.tcl, 565 6 clock branches have no arrival to balance

Sinks by query
--------------

Commit 9a24d20 takes every register clock pin and every macro clock pin (from the macros' own
clock pins), each on its active edge, and takes the three lockup latches off their flops' leaves
onto branches of their own. With the new stitch (below) the tree stage padded 158 branches with
262 pads and repaired hold with 5,045 buffers. On estimated wire after repair:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - signoff-5 tree stage
     - this run
   * - scan_clk skew over every sink
     - not measured (8 pins unpadded)
     - 35.8 ps (273.1 to 308.9 ps)
   * - core_clk skew
     - 
     - 34.7 ps
   * - hold buffers
     - 4,970
     - 5,045 (7.02%)

``tests/hold_share.tcl`` on that database, now with macro inputs counted apart: scan shift 5.27%,
vid_clk to its macro pins 0.35%, core_clk to its macro pins 0.16%, every other pair at most 0.37%.
The macro pins' share, 0.51 points, is the estimate of ``doc/plan.rst`` (about half a point).
The latches' falling edges landed at 257.4, 282.4 and 274.3 ps against clock means of 264.9, 261.9
and 264.0 ps. The fab_clk latch is the latest fab_clk sink by 12 ps, because the tree stage
counts its four pads at the nominal 22 ps, while each takes about 25.4 ps on a falling edge.

Scan hops
---------

The long hop of signoff-5 ran from ``u_xbar.g_bank[9].u_slice.g_half[1].rr_select`` at x = 127 um
in the middle channel to ``sw_wdata[54]`` at x = 87 um in the next channel west, both at y = 100
um inside the bank row: 42 um across banks 3 and 4, where M1 to M4 are blocked. The horizontal
bands of the stitch walk the bank row from channel to channel. The stitch now walks the row in
vertical bands and alternates direction by occupied band. On signoff-5's global placement:

.. list-table::
   :header-rows: 1

   * - Hops
     - bands through the row
     - columns in the row
   * - crossing a bank
     - 31 (1,769 um)
     - 5 (251 um)
   * - over 20 um
     - 92
     - 74
   * - total length
     - 20,767 um
     - 19,619 um

Global route
------------

The balance on global-route wire failed twice before it ran:

.. code-block:: text

   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)      (balance before -start_incremental, 9a24d20)
   [ERROR EST-0104] inconsistent parasitics state      (repair_design after a second incremental route, 9a6a50c)

The third try (4621f3a) ran, but its balance rounded toward a target taken with the nominal step
and added 148 pads, so that scan_clk's latest arrival rose from 344.1 to 374.5 ps and fab_clk's
from 300.2 to 353.4 ps. Commit 8f53b63 reads each pad chain's delay from its arrivals, never puts
the target after the latest branch as it is, and adds a pad only where it fits below the target
within a quarter step. On the tree stage's database it then took 6 pads off branches above the
target and added none. That version was not run through global route before the release run.

The ECO on its routed wire
--------------------------

The new post-route check ran on signoff-5's final layout in a copy of the ECO script that skipped
the repairs. Its first round found the net of signoff-5's slew miss:

.. code-block:: text

   ECO: round 0 on extracted wire, 1 nets over the slew or capacitance limit
   ECO: net12944 over a limit at SS, driven by hold12964/Y

The incremental detailed route that followed, with only the new buffer's nets unrouted, reported
2,095 ``checkConnectivity break`` lines and ended in a segmentation fault, so each round now
routes the whole block again, as the ECO's main route does.

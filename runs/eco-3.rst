ECO 3: the timing ECO again on signoff-11's routed layout
=========================================================

Signoff-11 lost setup and scan_clk insertion in its timing ECO (``signoff-11.rst``). ECO-3 ran the
ECO of 1c1091d on signoff-11's routed layout (``6_final`` of 59f3601, the same database), at 6
threads, and then the finishing stage and the project's own scripts on the result. It is a trial
of the flow alone: its RTL is 59f3601's, so it is not a candidate for sign-off, and the sign-off
command was not run on it.

Changes tried
-------------

- After the last electrical round, the final extracted layout is repaired for setup by threshold
  swaps alone (``repair_timing -sequence vt_swap -match_cell_footprint``, 10 ps margin). A swap
  keeps the footprint and the pins, so no wire changes. The swaps are written to
  ``6_eco_swaps.txt`` and made by the finishing stage, because extraction has dropped the router's
  patches from the database in memory.
- Clock nets that the ECO did not touch keep their wires through the ECO's block routes.

.. code-block:: text

   ECO: round 0 on extracted wire, 3 nets over the slew or capacitance limit
   ECO: round 1 on extracted wire, 0 nets over the slew or capacitance limit
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
          0* | ... |  -67.832 | ... | u_drain.low1\[13\]$_DFF
   ECO: 2 threshold swaps, setup 15.6 ps, hold 7.0 ps on the final extracted wire
   CLOCK TREE FAIL: shift SS scan_clk insertion 352.0 ps over 350 ps

The two swaps are the inverter and the BUFx2 of signoff-11's worst path (``_60515_`` and
``place5517``, RVT to SLVT). The first detailed route kept every untouched clock wire without a
DRT-1231 stop.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-11
     - eco-3
   * - block routes in the ECO
     - 4
     - 2
   * - ECO time
     - 6,837 s at 8 threads
     - 3,954 s at 6 threads
   * - setup at SS, final layout
     - -70.7 ps
     - +15.6 ps
   * - hold, final layout
     - +2.9 ps
     - +7.0 ps
   * - scan_clk insertion at SS
     - 353.5 ps
     - 352.0 ps (limit 350)
   * - scan_clk skew at SS
     - not recorded
     - 34.1 ps

The other clock tree checks, TT hold in both modes, the hold share (3.40%) and scan enable passed.
Cell shares did not run, because the trial's folder held no ``3_scan.odb``.

Insertion
---------

Before the ECO, scan_clk spans 274.5 to 349.5 ps at SS (skew 75.0 ps). The ECO's balance added 131
pads toward a target of 321.3 ps, which is the latest branch's mean, and pads go on a branch while
its mean stays below the target. A branch whose mean is early can still hold a late sink, and the
latest sink after the ECO is such a one (``u_xbar.g_bank[6].u_slice.g_half[0].rr_select``, 352.0
ps). Keeping the clock wires took 1.5 ps off signoff-11's figure but does not reach the limit.
From 4d73980 the balance adds no pad that takes a branch's latest sink past the latest sink of its
clock. On the same layout it then adds 44 pads instead of 131. That was not routed here. It is
first seen in the release run that follows.

Runs
====

Every run that decided something, in order. Timing is at SS with 5% OCV (10% on the macros),
the flow SDC and ideal clocks; hold is not judged before the clock tree. Routing demand is the
share of RUDY bins off the macros above 100% of capacity, since no global route has been run at
placement. Area is standard cells and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - Hold
     - Demand over 100%
     - DRC
     - Cell area (um2)
   * - place-1
     - a371528
     - detailed placement
     - -169.8
     - -3,159.6
     - not run
     - 0.23%
     - not run
     - 6,460
   * - place-2
     - a371528, floorplan edit
     - detailed placement
     - -138.1
     - -2,440.1
     - not run
     - not kept
     - not run
     - 6,459
   * - place-3
     - 5ed43f0, synthesis changes
     - detailed placement
     - -70.4
     - -4,654.7
     - not run
     - 0.23%
     - not run
     - 6,690
   * - place-4
     - place-3 with bank request fences
     - detailed placement
     - -307.1
     - -49,288.6
     - not run
     - not kept
     - not run
     - 6,930
   * - place-5
     - working tree during the scan mux edit
     - failed in scan stitching
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-6
     - 5311b49
     - detailed placement
     - +11.5
     - 0.0
     - not run
     - 0.21%
     - not run
     - 6,688

Records: ``place-1.rst``, ``place-3.rst``, ``place-6.rst`` and ``cts-1.rst`` (clock-tree trials
in a scratch folder, not yet a stage of ``make``). place-2 changed only the floorplan
margin and is covered by place-3. place-4 is described in ``place-3.rst``. place-5 stopped with
``u_core_x_vid.held has no scan input`` because the stitch script was read while it was being
changed; the same inputs passed in place-6.

Runs
====

Every run that decided something, in order. Timing is at SS with 5% OCV (10% on the macros).
Through placement the clocks are ideal and hold is not judged. From the clock tree on the clocks are
propagated and hold is at FF, on estimated parasitics after the tree, global-route parasitics after
global routing and extracted parasitics after detailed routing. The routing column gives the share
of RUDY bins off the macros above 100% of capacity at placement, and the global router's overflow
after that. Area is standard cells and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - Hold
     - Demand or overflow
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
   * - place-7
     - b168b53, again at 5ceb5c2
     - detailed placement
     - +16.2
     - 0.0
     - not run
     - 0.22%
     - not run
     - 6,687
   * - cts-1
     - scratch, placement 3
     - clock tree
     - -118.4
     - -2,646.2
     - -45.4
     - 
     - not run
     - 
   * - cts-2 (trials A to C)
     - scratch, 5311b49
     - clock tree, before repair
     - 
     - 
     - not run
     - 
     - not run
     - 
   * - cts-3
     - 5350bb3, again at 5ceb5c2
     - clock tree and repair
     - +10.5
     - 0.0
     - +8.3
     - 
     - not run
     - 7,642
   * - route-1
     - 5350bb3, again at 5ceb5c2
     - global route and repair
     - +16.1
     - 0.0
     - +0.9
     - 0
     - not run
     - 
   * - cts-4 (trials F, G)
     - scratch, on 5ceb5c2
     - global route, stopped in repair
     - -113.3, -766.9
     - -7,413.6, -50,891.5
     - -16.1, -11.4
     - 0
     - not run
     - 
   * - signoff-1
     - 5ceb5c2, judged at cc37a92
     - detailed route, fill, GDS, whole sign-off
     - -71.7
     - -974.3
     - -7.7
     - 0
     - 0
     - 7,479
   * - signoff-2
     - 9e861bc
     - ECO, fill, GDS, whole sign-off
     - +6.8
     - 0.0
     - +3.5
     - 0
     - 0
     - 7,508
   * - signoff-3
     - b570078
     - ECO with long nets split, whole sign-off
     - +0.8
     - 0.0
     - +3.7
     - 0
     - 0
     - 7,513
   * - signoff-4
     - dfa7ce4
     - ECO with a harder slew pass, not kept
     - -66.8
     - -264.3
     - +3.2
     - 0
     - 0
     - 
   * - cts-5 (trials v1 to v4)
     - scratch, on 9e9170f
     - clock tree, then global route of v4 before repair
     - +2.7, -178.8
     - 0.0, -9,405.5
     - +7.9, -125.4
     - 
     - not run
     - 
   * - route-2
     - 165ed71
     - global route and repair
     - +16.0
     - 0.0
     - +10.0
     - 0
     - not run
     - 
   * - signoff-5
     - 165ed71 to b6f6133 (release run)
     - ECO with branch pads and full detailed route, whole sign-off
     - +15.5
     - 0.0
     - +1.4
     - 0
     - 0
     - 7,217
   * - signoff-6
     - b25fa4a, baad209 (ECO only), not kept
     - ECO, finished by hand, partial sign-off
     - +15.7
     - 0.0
     - -5.1
     - 0
     - not run
     - 
   * - signoff-7
     - 07369f9 (ECO only, a branch), not kept
     - ECO, partial sign-off
     - +11.6
     - 0.0
     - +4.6
     - 0
     - not run
     - 
   * - cts-6 (trials)
     - ab5b09b to 4621f3a
     - clock tree, then global route and repair
     - +4.7, +15.6
     - 0.0, 0.0
     - +9.9, +7.1
     - 0
     - not run
     - 
   * - signoff-8
     - 8f53b63 (clean run)
     - whole sign-off
     - +24.8
     - 0.0
     - +6.9
     - 0
     - not judged (patches lost)
     - 7,256
   * - signoff-9
     - 9bf9b4e (clean run, release 1.1)
     - whole sign-off, SIGNOFF PASS
     - +24.8
     - 0.0
     - +6.9
     - 0
     - 0
     - 7,256
   * - eco-1
     - 77fb999 (ECO on release 1.1 rebuilt at 8780728)
     - ECO and finishing, sign-off FAIL (netlist names)
     - +17.7 (flow)
     - 0.0
     - +8.0 (flow)
     - 0
     - 0
     - 7,333
   * - eco-2
     - 5b9b1dc (same base)
     - ECO sign-off, SIGNOFF PASS on its configuration
     - +17.7
     - 0.0
     - +8.0
     - 0
     - 0
     - 7,333
   * - signoff-10
     - 140a2f3 (clean run, release 1.2)
     - whole sign-off of both layouts, SIGNOFF PASS on both
     - +17.7
     - 0.0
     - +8.0
     - 0
     - 0
     - 7,333
   * - respin-1
     - f0073d0 with its ECO patches applied to rtl/, tb/ and model/
     - clock tree and repair
     - +5.1 (flow)
     - 0.0
     - +1.3 (flow)
     - not run
     - not run
     - 7,223
   * - respin-2
     - working tree before 12b7d46, with the restitch and spare cells
     - clock tree and repair
     - +5.4 (flow)
     - 0.0
     - +5.3 (flow)
     - not run
     - not run
     - 6,999

   * - respin-3
     - 12b7d46, then 8f13e57 from the timing ECO (clean build)
     - sign-off, stopped on FAIL (equiv, workload on the final netlist)
     - +12.0
     - 0.0
     - +0.5
     - 0
     - not run
     - 7,046
   * - respin-4
     - 8beddbe, from the tree stage on respin-3's build
     - whole sign-off, SIGNOFF PASS with --record, hold-buffer pair cap missed
     - +20.8
     - 0.0
     - +6.3
     - 0
     - 0
     - 7,058
   * - respin-5
     - 9c68f24
     - global route, stopped after the branch balance
     - +5.5 (tree)
     - 0.0
     - +5.3 (tree)
     - not reached
     - not run
     - not kept
   * - signoff-11
     - 59f3601, clean clone, sign-off on 381ed10
     - whole sign-off, SIGNOFF FAIL on setup, scan_clk insertion over
     - -70.7
     - -974.5
     - +2.9
     - 0
     - 0
     - 7,116
   * - eco-3
     - signoff-11's routed layout, ECO of 1c1091d
     - timing ECO and finish, own scripts
     - +15.6
     - 0.0
     - +7.0
     - not measured
     - 0
     - not measured
   * - signoff-12
     - 3bfb59d clean clone, flow from 72ab264, sign-off on 7d71d8c
     - whole sign-off, SIGNOFF PASS; hold pair target missed
     - +11.7
     - 0.0
     - +4.7
     - 0
     - 0
     - 7,056

Records: ``place-1.rst``, ``place-3.rst``, ``place-6.rst``, ``cts-1.rst``, ``cts-2.rst`` (trials A
to C and the tree stage of ``make``, cts-3), ``route-1.rst``, ``cts-4.rst``, ``signoff-1.rst``,
``signoff-2.rst``, ``signoff-3.rst``, ``signoff-4.rst``, ``cts-5.rst`` (its trials and
route-2), ``signoff-5.rst``, ``signoff-6.rst`` (with signoff-7), ``cts-6.rst``,
``signoff-8.rst``, ``signoff-9.rst``, ``eco-1.rst``, ``eco-2.rst``, ``signoff-10.rst``, ``respin-1.rst`` and
``respin-2.rst``, ``respin-3.rst``, ``respin-4.rst``, ``respin-5.rst``, ``signoff-11.rst``, ``eco-3.rst`` and ``signoff-12.rst``. place-2 changed only the floorplan
margin and is covered by place-3. place-4 is described in ``place-3.rst``. place-5 stopped with
``u_core_x_vid.held has no scan input`` because the stitch script was read while it was being
changed; the same inputs passed in place-6. place-7 is the netlist of the last RTL change. Rerun on
a new machine at 5ceb5c2, every stage through global routing gave the same figures as before, at the
same thread count. cts-1 and cts-2 report the tree before timing repair. In cts-4 the two figures
are trials F and G. signoff-4 was timed by our own extracted report alone. In cts-5 the two figures
are trial v4 after the tree's repair and at global route before repair. In cts-6 the two figures
are the tree stage of its last placement and the global route of 4621f3a, whose balance was then
replaced.

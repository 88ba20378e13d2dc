Sign-off 8: clean run of 8f53b63, every figure met but the GDS's patches
=========================================================================

``make signoff`` ran from a clean checkout of commit 8f53b63 with an empty build folder, at 8
threads, start to finish with no change pulled in. It is the first run with every clock sink in
the balance, the lockup latches on branches of their own, the balance at global route, the stitch
in columns through the bank row and the ECO's check on extracted wire.

.. code-block:: text

   BALANCE: 158 clock branches toward 304.9 ps at ss, 2 pads removed, 84 added      (global route)
   BALANCE: 158 clock branches toward 287.1 ps at ss, 19 pads removed, 8 added      (ECO)
   [INFO RSZ-0032] Inserted 380 hold buffers.                                       (ECO)
   ECO: round 0 on extracted wire, 0 nets over the slew or capacitance limit
   FAIL  drc          rule/V1.M2.EN.2: 17550 ... stock blocks have none
   FAIL  routing      rules/Min_Area/M2: 15570 ...
                      note: no wire has a patch: extract_parasitics drops them, so write the
                      database and the DEF before it
   FAIL  lvs          gds/wires: 18 wires, vias or pins of the database are missing from the GDS
   SIGNOFF FAIL quartz_vsb (not signed off): 25 passed; failed: routing, drc, lvs

The three failures have one cause. The ECO's new check extracts the routed layout in the ECO's
own session, and extraction drops the detailed router's patches from the database, which the ECO
then wrote. ``7_final.def`` held 2,392 patch rectangles, against 80,547 in signoff-5. Commit
9bf9b4e writes the ECO's database before each extraction, as the finishing stage already does.

Everything else passed, the mutants and record checks included, and so did every project script:
the clock tree script in both modes at SS, TT and FF, the TT hold script, the hold-buffer and cell
shares, the scan enable and scan shift scripts, and the views check.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - signoff-8
   * - setup WNS at SS, ``func``
     - +15.5 ps
     - +24.8 ps, u_refill.line_left[9] to u_refill.reserved[5]
   * - hold WNS at FF, ``func``
     - +1.4 ps
     - +7.3 ps, u_axi_mgr.u_w_skid.cross_data[114] to u_axi_mgr.u_w_skid.skid1[114]
   * - setup WNS at SS, ``shift``
     - 
     - +4,409.9 ps, scan_lockup_13_0 to u_cfg_sync.core_status_q[164]/SI
   * - hold WNS at FF, ``shift``
     - +2.2 ps
     - +6.9 ps, u_drain.line_left[6] to u_axi_mgr.u_w_skid.cross_data[36]/SI
   * - clock skew at SS, worst clock (our script)
     - 142.4 ps (scan_clk)
     - 35.4 ps (scan_clk)
   * - clock insertion at SS, worst clock (our script)
     - 350.1 ps (scan_clk)
     - 319.0 ps (scan_clk)
   * - slew at SS
     - 2 pins over, worst 457 ps
     - 0 pins over, worst 317.8 ps (_34575_/B)
   * - hold buffers
     - 7.78% (5,671)
     - 8.42% (6,169)
   * - hold buffers after the tree and after global route
     - 
     - 7.02% and 7.94%
   * - mutants, all modules and control
     - 25 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - cell area, placed cells, utilization
     - 7,217 um2, 47,773, 54.19%
     - 7,256 um2, 48,185, 54.28%
   * - SLVT share
     - 2.33%
     - 2.22%

The hold-buffer report after global route gives 0.21% for core_clk to its macro pins and 0.35% for
vid_clk to its macro pins (the line FIFO's write ports), 0.56 points in all, against the plan's
estimate of about half a point. Scan shift takes 5.65% after global route and 5.74% at the end.

Why the ECO meets shift hold
----------------------------

In signoff-5 the ECO added 156 pads to the clock branches on extracted wire, after hold had been
repaired at global route against other arrivals, and then inserted 548 hold buffers. Here the
branches were balanced at global route before its hold repair (744 buffers there), the ECO moved
only 27 pads, and it inserted 380 hold buffers, 89 of them on scan paths by the difference of the
shift share between global route and the end. The rest follows the step from global-route to
extracted parasitics, which the ECO exists to repair. Its new cells were then timed on their
routed wire, and none was over a limit.

The lockup latches
------------------

scan_lockup_10_0 opened at 350.1 ps in signoff-5 because a falling edge takes about 40 ps longer
than a rising one through its path (the mux by 11 ps, each BUFx4 pad by about 3 ps), and it sat on
the leaf of its flops, which were balanced on their rising edges. On a branch of its own, balanced
on its falling edge, the latest scan_clk sink at SS is now a flop, at 319.0 ps.

Not checked: the run's views were not read beyond the views check. The DRC and routing figures of
this run say nothing about the layout that a run with patches gives.

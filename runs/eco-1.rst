ECO 1: first functional ECO on release 1.1's layout
===================================================

Release 1.1's database was first rebuilt on this machine from a clean build folder at commit
8780728, whose flow is that of 9bf9b4e. Its final report gave the figures of signoff-9 to the
last digit (core_clk setup +24.79 ps at SS, scan_clk hold +6.90 ps at FF, scan_clk insertion
319.0 ps). ``make eco`` at commit 77fb999 then ran the ECO stage on it, at 8 threads, in 2,634 s.

.. code-block:: text

   ECO: 100 new registers, 914 cone cells and port buffers, 1012 new nets
   ECO: 530 cells of the old cones removed
   SCAN: chains of 621 to 635 flops (2.3%)
   ECO: 1080 new or resized cells, 0 of them from release 1.1
   [ERROR DRT-1231] Pin u_cfg_sync.core_counts\[53\]$_SDFFE_PN0P_/SE does not have access point
   ECO: no access point on u_cfg_sync.core_counts\[53\]$_SDFFE_PN0P_, its nets are routed again
   ECO: round 0 on extracted wire, 1 nets over the slew or capacitance limit, setup -5.7 ps, hold 3.1 ps
   ECO: setup -5.7 ps against 0.0 ps in release 1.1, repaired by buffering
   ECO: round 1 on extracted wire, 0 nets over the slew or capacitance limit, setup 17.7 ps, hold 8.0 ps
   DRC violations          0

The incremental detailed route met DRT-1231 once, on an old counter flop beside the new counters,
and passed on the second attempt with that flop's nets routed again. 1,768 nets were routed again
in all. On the first extraction a hold buffer's net was over the slew limit and one new path, from
the core status snapshot to a new bit of the emu-side status word, was 5.7 ps short of its 1 ns
bound. Both were mended in one round. The project's own scripts passed on this layout: clock
skew at most 35.3 ps and insertion at most 319.0 ps in both modes and every corner, core/fab means
1.5 ps apart at SS, TT hold +15.7 ps (``func``) and +14.1 ps (``shift``), hold buffers 8.44%,
SLVT 2.20%, and all 10,017 scan flops on scan_en.

The sign-off command then failed (SIGNOFF FAIL, 19 passed). The two input buffers that the ECO gave
``axi_bresp[1]`` and ``axi_rresp[1]`` had nets of their own names, which Yosys rejects in the
written netlist:

.. code-block:: text

   ERROR: Cannot add cell `\eco_input_axi_bresp_1' because a signal with the same name was already created

That stopped every check that reads the netlist (gatesim, equiv, rtl, structure, crossings,
frozen, power, ir), left the two nets without parasitics, and left the goals without their
figures. The scan shift simulation failed to compile for the same reason. Timing, electrical,
routing, DRC and LVS passed. The buffers' nets now take a suffix, and the ECO was run again
(eco-2). The record check had no row of the ECO's configuration yet.

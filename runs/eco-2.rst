ECO 2: the release 1.2 ECO, SIGNOFF PASS on its configuration
=============================================================

``make eco`` ran again at commit 5b9b1dc on the same rebuilt release 1.1 database as eco-1, at 8
threads, in 2,954 s for the ECO stage. The only change from eco-1 is the suffix on the nets of the
two new input buffers, so every line of the stage's log, the removed cells and the chains equal
eco-1's. The sign-off command then ran on the ECO's configuration with ``--record``, after the
frozen table had been written again without its fill entry (the frozen check does not count fill,
and failed on ``FILLER*`` as a name that matched no change):

.. code-block:: text

   SIGNOFF PASS quartz_vsb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - eco-2
   * - cells added
     - at most 1,600
     - 1,090 (100 registers, 912 cone cells, 2 input buffers, 75 hold buffers, 1 drive buffer)
   * - cells removed
     - at most 1,000
     - 530
   * - cells resized, cells moved
     - 0
     - 0 and 0
   * - nets routed again
     - at most 3,000
     - 2,565

.. list-table::
   :header-rows: 1

   * - Path
     - signoff-9 (release 1.1)
     - eco-2
   * - worst setup, ``func`` at SS
     - +24.8 ps, u_refill.line_left[9] to u_refill.reserved[5]
     - +17.7 ps, u_core_rst_sync.stage2 to u_cfg_sync.core_counts[25]
   * - worst hold, ``func`` at FF
     - +7.3 ps, u_axi_mgr.u_w_skid.cross_data[114] to skid1[114]
     - +8.2 ps, u_drain.high0[0] to u_axi_mgr.u_w_skid.cross_data[128]
   * - worst setup, ``shift`` at SS
     - +4,409.9 ps, scan_lockup_13_0 to u_cfg_sync.core_status_q[164]/SI
     - +4,409.4 ps, the same path
   * - worst hold, ``shift`` at FF
     - +6.9 ps, u_drain.line_left[6] to cross_data[36]/SI
     - +8.0 ps, u_ingest.g_slot[0].pixel_by1[6] to u_ingest.g_pair[2].pair_q[7]

The worst setup path is now an old one. The core reset synchronizer's second stage also feeds the
copy of its test mux that the new counters' cones carry, so its net gained a load and was routed
again, and the reset path to an old status counter lost 7 ps. It still meets with 17.7 ps. The
flow's own report gave the same 17.7 ps before sign-off. The ECO's hold repair keeps an 8 ps
margin in the flow's view. Before routing it found 83 endpoints below it, release 1.1's few paths
under 8 ps among them, and added 66 delay cells, and on the extracted wire it added 9 more, so
both hold minima rose.

The project's scripts on this layout:

.. code-block:: text

   CLOCK TREE PASS: func SS, skew at most 35.3 ps, insertion at most 300.7 ps, core_clk and fab_clk means 1.5 ps apart
   CLOCK TREE PASS: shift SS, skew at most 35.3 ps, insertion at most 319.0 ps
   CLOCK TREE PASS: shift FF, skew at most 41.6 ps, insertion at most 222.6 ps
   TT HOLD func: worst hold slack 15.7 ps, total negative 0.0 ps, 0 endpoints below zero
   TT HOLD shift: worst hold slack 14.1 ps, total negative 0.0 ps, 0 endpoints below zero
   HOLD SHARE PASS: 8.44 % in total, every pair and shift under 10 %
   CELL SHARES PASS: SLVT 2.20 %, utilization 54.46 % (starting 52.15 %)
   SCAN ENABLE PASS: all 10017 scan flops take SE from scan_en through buffers
   SCAN SHIFT PASS: 16 chains of 621 to 635 flops, 10036 flops in all
   FOUR STATE PASS (on the patched RTL)
   VIEWS CHECK PASS: the views agree with each other and with the layout

Every clock tree run passed in both modes at SS, TT and FF. The chains went from 621 flops each to
621 to 635 (2.3%), with no lockup latch added. Of the 100 new registers, the clock leaves took at
most eight each. The ECO's hold buffers raised the share from 8.42% to 8.44%. The static drop
(0.30%, 2.1 mV) and the power (41.1 mW, estimates) are those of release 1.1. The picture
``eco-2-cells.png`` marks the ECO's cells, and ``eco-2.png`` is the routed layout.

Not run: the own scripts' bad-input checks (the clock tree and views checks), which do not depend
on the layout, and release 1.1's configuration on the rebuilt database. This run is not a release
run: the build was made step by step, with the stage fixed between eco-1 and eco-2, and release
1.1's database came from a build of 8780728, whose flow equals 9bf9b4e's.

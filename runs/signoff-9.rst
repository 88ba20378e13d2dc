Sign-off 9: release 1.1, SIGNOFF PASS
=====================================

``make signoff`` ran from a clean checkout of commit 9bf9b4e with an empty build folder, at 8
threads, start to finish with no change pulled in (16:25 to 18:32, exit status 0). Commit 9bf9b4e differs
from signoff-8's 8f53b63 only in the ECO, which now writes its database before each extraction.

.. code-block:: text

   BALANCE: 158 clock branches toward 287.1 ps at ss, 19 pads removed, 8 added      (ECO)
   ECO: round 0 on extracted wire, 0 nets over the slew or capacitance limit
   DRC violations          0
   PASS  lvs          7 of 7 items passed, 354 s
   PASS  routing      5 of 5 items passed, 590 s
   PASS  drc          3 of 3 items passed, 1234 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS quartz_vsb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``7_final.def`` holds 79,599 patch rectangles (2,392 in signoff-8). Every other figure of the sign-off
command and of our scripts equals signoff-8's to the last digit, as the stages before the ECO's
write are the same, so the tables of ``signoff-8.rst`` hold for this run too. Every project script
passed: the clock tree script in both modes at SS, TT and FF, the TT hold script, the hold-buffer
and cell shares, scan enable, the scan shift through all 16 chains of the final netlist, the
four-state reset run, the views check, and the clock tree and views scripts on bad inputs.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - From and to
   * - worst setup, ``func`` at SS
     - +24.8 ps
     - u_refill.line_left[9] to u_refill.reserved[5]
   * - worst hold, ``func`` at FF
     - +7.3 ps
     - u_axi_mgr.u_w_skid.cross_data[114] to u_axi_mgr.u_w_skid.skid1[114]
   * - worst setup, ``shift`` at SS
     - +4,409.9 ps
     - scan_lockup_13_0 to u_cfg_sync.core_status_q[164]/SI
   * - worst hold, ``shift`` at FF
     - +6.9 ps
     - u_drain.line_left[6] to u_axi_mgr.u_w_skid.cross_data[36]/SI

The lock check is not applicable in a checkout without the lock's folder beside it. The DRC deck
ran on 94 of the die's 468 windows, as it does by default, and 36,030 markers fall in the 15 rules
that stock blocks break too.

The release bars
----------------

``signoff run signoff/quartz_vsb.toml --release`` then ran on the same build, from that checkout
moved forward to the release commit 15bd8c8, whose pending list is empty:

.. code-block:: text

   SIGNOFF PASS quartz_vsb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` from a fresh clone of 15bd8c8, with an empty HOME) passed 21 of 21 in about 21
minutes.

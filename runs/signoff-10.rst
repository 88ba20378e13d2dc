Sign-off 10: release 1.2, SIGNOFF PASS on both configurations
=============================================================

``make signoff`` ran from a clean checkout of commit 140a2f3 with an empty build folder, at 8
threads, start to finish with no change pulled in (03:16 to 07:14, exit status 0). It rebuilt
release 1.1's layout, made the ECO on it, wrote the views of both layouts, and ran the sign-off
command on both configurations side by side and the project's scripts on both layouts. Commit
140a2f3 differs from eco-2's 5b9b1dc only in documents, run records, a comment in the ECO script
and the frozen table written without fill, as eco-2 signed it off.

.. code-block:: text

   8_eco: done in 2175 s
   ECO: 100 new registers, 914 cone cells and port buffers, 1012 new nets
   ECO: 530 cells of the old cones removed
   [ERROR DRT-1231] Pin u_cfg_sync.core_counts\[53\]$_SDFFE_PN0P_/SE does not have access point
   ECO: no access point on u_cfg_sync.core_counts\[53\]$_SDFFE_PN0P_, its nets are routed again
   ECO: round 1 on extracted wire, 0 nets over the slew or capacitance limit, setup 17.7 ps, hold 8.0 ps
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS quartz_vsb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS quartz_vsb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every stage's report of release 1.1's rebuild equals that of the rebuild made for eco-1 except
for run times, and its final netlist is the same file. The ECO's reports, removed cells, chains
and final netlist equal eco-2's, and every figure in the ECO configuration's report equals eco-2's
(``eco-2.rst``) except the bench's simulation time. The figures of our scripts that ``eco-2.rst``
quotes came out the same. The record check passed on both configurations against the figures
recorded from signoff-9 and eco-2. The route retry after DRT-1231 ran as in eco-2.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 layout
     - ECO layout
   * - worst setup, ``func`` at SS
     - +24.8 ps
     - +17.7 ps
   * - worst hold, ``func`` at FF
     - +7.3 ps
     - +8.2 ps
   * - worst hold, ``shift`` at FF
     - +6.9 ps
     - +8.0 ps
   * - cells added, removed, resized, moved
     - not applicable
     - 1,090, 530, 0, 0
   * - nets routed again
     - not applicable
     - 2,565
   * - chains
     - 621 flops each
     - 621 to 635 flops
   * - hold-buffer share
     - 8.42%
     - 8.44%

The project's scripts passed on both layouts. On each they ran the clock tree script in both modes
at SS, TT and FF, the TT hold script, the hold-buffer and cell shares, scan enable, the scan shift
through all 16 chains, the four-state reset run (on the patched RTL for the ECO) and the views
check, and the clock tree and views scripts were seen to fail on their bad inputs:

.. code-block:: text

   own checks on build/quartz_vsb/7_final.odb: 0 failed
   own checks on build/quartz_vsb_eco/7_final.odb: 0 failed
   CLOCK TREE PASS: func SS, skew at most 35.3 ps, insertion at most 300.7 ps, core_clk and fab_clk means 1.5 ps apart   (ECO)
   CLOCK TREE PASS: shift FF, skew at most 41.6 ps, insertion at most 222.6 ps   (ECO)
   TT HOLD func: worst hold slack 15.7 ps, total negative 0.0 ps, 0 endpoints below zero   (ECO)
   TT HOLD shift: worst hold slack 14.1 ps, total negative 0.0 ps, 0 endpoints below zero   (ECO)
   HOLD SHARE PASS: 8.44 % in total, every pair and shift under 10 %   (ECO)
   SCAN SHIFT PASS: 16 chains of 621 to 621 flops, 9936 flops in all
   SCAN SHIFT PASS: 16 chains of 621 to 635 flops, 10036 flops in all
   FOUR STATE PASS
   FOUR STATE PASS
   VIEWS CHECK PASS: the views agree with each other and with the layout

The lock check is not applicable in a checkout without the lock's folder beside it, the kit has no
antenna rules, and neither configuration lists faults. The saturation run
(``+test=error_saturation``) is an extra bench, which the sign-off command counts for coverage and
mutants but not at ``--release``. Both gave the same coverage (99.2% of lines, 98.0% of branches)
and mutants (27 of 30, and 20 of 20 in control) with it and without it.

The release bars
----------------

``signoff run --release`` then ran on both configurations on the same build, from that checkout
moved forward to the release commit's integration notes, its empty pending list and its README
but for the lines that record this run. Every figure of both reports equals that of the ``make signoff``
run except the bench's simulation time:

.. code-block:: text

   SIGNOFF PASS quartz_vsb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS quartz_vsb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

CI (``.ci/run`` from a fresh clone of 140a2f3, the commit that the run built, with an empty HOME)
passed 22 of 22 in 1,686 s. The release commit adds only this record, the README, the integration
notes, the runs table and the emptied pending list.

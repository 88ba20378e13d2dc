Signoff 12: release 1.3 with every port mend, setup and insertion met
=====================================================================

Signoff-12 was ``make signoff`` at 10 threads from a clean clone with an empty build folder. Its RTL
has the thirteen mends at the ports, among them the crossing gate's request and answer toggles and
the frame header register beside the line FIFO. Its flow has the timing ECO of eco-3 and the clock
balance that never raises a clock's latest sink. The clone started at 3bfb59d. Two faults stopped
the first tree stage, and their fixes were pulled in before the flow ran again (below), so synthesis
ran at 3bfb59d and every later stage at 72ab264. Synthesis has the same inputs at both. From the
floorplan to the views the flow took 1 h 20 min, 20 min of it in the timing ECO, and the whole
``make signoff`` after the restart 1 h 44 min.

The sign-off command in ``make signoff`` failed the bench, and with it coverage, mutants and the
gate-level runs, on two of the twelve runs (below). The bench was then corrected, and the command
ran again with ``--record`` on the same build from 7d71d8c, whose RTL and flow are those of 72ab264.

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 345 s
         fail pending/setup/func/SS: nothing fails under the pending row quartz_vsb:slack:setup/func/SS: remove the row
   figures: setup_slack_ns=0.01166 hold_slack_ns=0.004744 cell_area_um2=7056.3 power_mw=41.101
   PASS clock_tree_shift_SS: CLOCK TREE PASS: shift SS, skew at most 52.2 ps, insertion at most 331.6 ps
   HOLD SHARE FAIL: target missed, largest pair (core_clk -> fab_clk) 59.60 um2 over 53.1 um2

The ``--record`` run on the same build:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 187 s
   PASS  bench        19 of 19 items passed, 301 s
   PASS  slack        45 of 45 items passed, 479 s
   PASS  ir           2 of 2 items passed, 1362 s
   PASS  mutants      2 of 2 items passed, 1481 s
         note: survivor 29 (all): rtl/vsb_clk_mux.v:9: u_core_clk_mux.test_mode stuck at 0 ...
         note: survivor 98 (control): rtl/vsb_req_ack.v:61: u_cfg_sync.u_core_status.src_open stuck at 1 ...
   PASS  gatesim      24 of 24 items passed, 1539 s
   SIGNOFF PASS quartz_vsb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Last, ``make signoff`` ran again in the same clone at f529ebd, whose RTL and flow are 72ab264's.
Every stage was up to date, so it ran the command and the project's scripts on the same layout:
SIGNOFF PASS with 29 checks (record among them, against the figures of the ``--record`` run), and
every project script passed but the hold share.

.. code-block:: text

   SIGNOFF PASS quartz_vsb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   FAIL hold_share: exit 1, HOLD SHARE FAIL: target missed, largest pair (core_clk -> fab_clk) 59.60 um2 over 53.1 um2

Faults on the way
-----------------

- The tree stage saw the header crossing (``header_hold`` on vid_clk into the stage writer's
  header registers on core_clk) at -260 ps of setup. The constraints found those registers from the
  header clock gate, and the tree stage clones a gate with more registers than its leaves take, so
  most of the 213 registers sat behind copies that the constraints missed. The exceptions now also
  follow the copies (e0ae8f5). With them the tree stage ended at +6.3 ps.
- The same stage's ``repair_design`` resized a spare flop (``spare_north_2_sdfhx1_2``) for the slew
  of its scan net, and the spare check stopped the stage. The unused spare flops are now
  dont-touch while ``repair_design`` runs (72ab264).
- The new gate opens the status pair one emu_clk edge later after sys_rst_n than before, so the
  first core status word arrives at the eighth edge, not the seventh. The readback and reset_alone
  runs held the old instant and failed on the RTL and both netlists. The interface specification
  and the bench were corrected (d873d33, aa1425a).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-11
     - signoff-12
   * - cells at synthesis
     - 40,834
     - 39,348
   * - setup at SS, ``func``
     - -70.7 ps (28 endpoints)
     - +11.7 ps
   * - hold, sign-off command
     - +2.9 ps
     - +4.7 ps
   * - setup before the ECO, routed
     - -51.4 ps
     - -33.9 ps
   * - block routes in the ECO
     - 4
     - 1
   * - scan_clk insertion at SS
     - 353.5 ps
     - 331.6 ps (limit 350)
   * - clock skew, worst mode and corner
     - 53.3 ps (FF)
     - 53.4 ps (``shift``, FF)
   * - core/fab means apart, SS, TT, FF
     - 6.3, 4.0, 3.0 ps
     - 10.8, 12.7, 13.6 ps (limit 40)
   * - hold buffers, all and ``shift``
     - 3.40%, 0.20%
     - 3.54%, 0.20%
   * - largest functional hold pair (target 53.1 um2)
     - 52.4 um2 (fab_clk to fab_clk)
     - 59.6 um2 (core_clk to fab_clk), missed
   * - cell area (goal at most 7,200 um2)
     - 7,115.7 um2
     - 7,056.3 um2
   * - power (goal at most 41.15 mW)
     - 41.121 mW
     - 41.101 mW
   * - SLVT share
     - 2.69%
     - 2.40%
   * - wire length
     - 518,970 um
     - 489,590 um

The ECO found 45 nets over the slew limit on the routed wire (35 drivers made stronger, 31 split
buffers), added 52 branch pads and its repairs, and routed the block once. Its extracted layout had
no net over a limit, so no drive-buffer round followed, and setup was met on the final wire (+11.7
ps), so no threshold swap was made. The ECO measured hold at -0.3 ps over all corners on its own
extraction. The finishing stage's extraction gives +2.5 ps at FF and the sign-off command +4.7 ps.

Hold-buffer pair
----------------

The respin's target for the largest functional pair is missed. The fab_clk tree came out later than
core_clk's at every corner (means 10.8 to 13.6 ps apart, against 3.0 to 6.3 ps in signoff-11),
within the 40 ps match of the plan, and the core to fab paths need that much more hold delay: 584
buffers, 59.6 um2. fab_clk to fab_clk is at 53.3 um2. The total and ``shift`` shares are well
inside their targets. The pair target needs the two trees' means brought together again before the
hold repair, which was not tried here. The miss stands in ``signoff/pending``.

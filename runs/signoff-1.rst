Sign-off 1: detailed route, finish and the first whole sign-off run
===================================================================

The stages of ``make`` at commit 5ceb5c2 (8 threads) took the placed design through the tree,
global and detailed routing, fill, extraction and GDS, and ``signoff run signoff/quartz_vsb.toml``
(8 cores, 1,373 s) then judged the layout at commit cc37a92, whose design and flow are the same.

Detailed routing
----------------

The router took 3,505 s and 23 GB and ended clean:

.. code-block:: text

   iteration       0       1      2    3    4    5    6
   violations  18957    2790   1996   81    7    7    0

   wire length signal      487579 um
   wire length clock       27117 um
   M2 87360, M3 134405, M4 101424, M5 53084, M6 132627, M7 5796 um

The finishing stage found every one of the 1,339 reserved M7 tracks open in the GDS.

Timing after extraction
-----------------------

Our own report after extraction matched the sign-off command's slack to the picosecond:

.. code-block:: text

   group         setup WNS    setup TNS  failing     hold WNS     hold TNS  failing
   core_clk          -71.73       -974.3       39        -7.74        -38.7       13
   emu_clk         8085.99          0.0        0        -1.94         -1.9        1
   scan_clk        4339.74          0.0        0        -7.74        -45.4       14

   clock      corner    pins   first ps    last ps    mean ps    skew ps
   core_clk   ss        5153      291.6      402.8      319.9      111.2
   fab_clk    ss        1270      310.9      335.3      326.6       24.4
   vid_clk    ss        1849      365.6      397.6      380.0       31.9
   emu_clk    ss        1663      374.6      404.6      388.1       30.0
   scan_clk   ss        9935      312.3      423.5      346.8      111.2

The worst setup path runs from the drain's bank select (``u_xbar.g_bank[2].u_slice.dr_sel``)
through its fanout buffers to the drain's beat registers. A BUFx2 drives 26 fF at 213 ps of slew
and an OR4x1 drives 28.5 fF at 370 ps, and the capture clock behind the drain's clock gate arrives
59 ps before the launch clock. The hold misses are bank write-data inputs at FF, by up to 8 ps.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL quartz_vsb (not signed off): 25 passed; failed: crossings, slack, electrical, record

   fail reset/sys_rst_n: sys_rst_n to u_fab_rst_sync.stage1: stage 1 of 2 (u_fab_rst_sync.stage1)
        must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_10_0,
        u_fab_rst_sync.stage2
   fail slew/func/SS: 208 pins over; worst u_emu_rst_sync.stage2$_DFF_PN0_/SETN 16.02 ns (at most 0.32)
   fail setup/func/SS: -0.071732 ns (at least 0), u_xbar.g_bank[2].u_slice.dr_sel$_SDFF_PN0_/QN to
        u_drain.high1[50]$_DFF_P_/D; 39 of 21691 endpoints miss, by 0.9743 ns in all
   fail hold/func/FF: -0.007743 ns (at least 0), rf_wdata[106]$_DFF_P_/QN to
        u_xbar.g_bank[9].u_sram.u_macro/wd_in[106]; 13 of 11362 endpoints miss
   error run: runs/signoff.csv has no row for quartz_vsb: run once with --record, and commit it

Everything else passed: DRC (0 violations, with 36,616 markers in the 14 rules that stock blocks
break too), LVS, routing, equivalence, the RTL match, the gate-level bench on the synthesized and
final netlists from four starts each, port skew, clock slew (24.7 ps at TT), power (41.2 mW on the
workload at TT, 40.8 mW of it the macros' stated power) and static IR drop (0.25% on VDD, 0.30% on
VSS).

Causes and fixes
----------------

- Crossings: the scan stitch keeps a synchronizer's first stage off the end of a chain, but chain
  10 ended its fab_clk stretch on ``u_fab_rst_sync.stage1``, right before a lockup latch, whose D
  is a real data input. The ECO stage swaps such a first stage with the flop ahead of it.
- Slew: one TIEHIx1 drives 417 pins (the unused SETN pins of the reset flops) and one TIELOx1
  58, over some 600 um of wire each. The floorplan's ``repair_tie_fanout`` was given the bare port
  name (``get_full_name`` of a Liberty port returns ``H``), matched nothing, and said nothing. The
  ECO stage gives every load its own tie. The floorplan call must get the library path when the
  flow is next rebuilt from the floorplan.
- Setup, hold and the remaining slews: the ECO stage repairs on the extracted parasitics and
  routes the touched nets again.
- Record: the next whole run is made with ``--record``.

Not judged by this run: the project's own scripts (clock tree, hold share, cell shares, TT hold,
scan shift on the final netlist), which run after the ECO.

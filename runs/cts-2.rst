Clock tree 2: faster trees, and what sets their depth
=====================================================

Three trees were built by ``flow/cts.tcl`` on the placed database of commit 5311b49 (the same
netlist as placement 6), each in its own folder with 4 threads, to find what sets the insertion
delay. Figures are late arrivals at SS with the 5% derate, in ps, from the report written before
and after the branch balance and padding.

.. code-block:: text

   trial  clock buffers  gates   core mean  core last  core skew  scan_clk last  scan_clk skew
   A      LVT            ICGx1       375.5      428.6       82.3          472.0          179.5
   B      SLVT           ICGx1       325.2      389.5       95.3          432.1          172.7
   C      SLVT           ICGx4       308.4      364.9       95.3          407.5          159.3

   after balance and padding
   A      LVT            ICGx1       378.2      420.8       75.2          464.3           75.8
   C      SLVT           ICGx4       310.2      361.0       92.0          403.7           92.0

The capture clock path of the latest register in trial A shows where the time goes:

.. code-block:: text

   Delay   Time   Description
    22.2   24.5 ^ _53053_/Y (AO21x2_ASAP7_75t_L)               clock mux
    26.2   50.7 ^ core_clk_root5897/Y (BUFx12_ASAP7_75t_L)
    43.3   94.0 ^ delaybuf_9_core_clk/Y (BUFx12_ASAP7_75t_L)   builder's delay buffer
    28.5  122.5 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
   ...     five trunk levels of about 30 ps each
    90.0  361.0 ^ clkbuf_leaf_9_core_clk_root_regs/Y (BUFx8_ASAP7_75t_L)

The builder delays the free registers (delay buffer and an extra level) to match the registers
behind clock gates, so the gated branches set the depth of each tree. SLVT clock buffers took
50 ps off every tree, and gates upsized to ICGx4 in the clock flavour a further 17 ps off
core_clk.

Two causes remained in trial C:

- Under core_clk the free registers alone spread from 269 to 361 ps by leaf buffer, while every
  gated branch stayed within 300 to 323 ps. The branch balance moved gated branches and macros
  but not the leaves of the free trees.
- scan_clk reached every tree about 40 ps after the functional clocks. It enters through one
  AND gate with test_mode (AND2x2 in RVT), which drives all four muxes.

The stage now balances the free leaves as branches too, and upsizes the scan clock gate to
AND2x6 in the clock flavour. The port buffers at the vid_clk and emu_clk pins, each over 100 um
from its mux, were already in trial C.

Not checked in these trials: timing repair and hold (trial A's hold repair was stopped, trial C's
script was changed under it and stopped at its reports), and the FF corner beyond the table.

Clock tree 3, the stage of ``make`` at commit 5350bb3
-----------------------------------------------------

The stage with both changes first balanced the free leaves by moving late ones up a level. On the
placed database of commit b168b53 that raised 228 leaves, and core_clk skew at SS went from 136 ps
before the balance to 153 ps after it, and to 169 ps once globally routed, where core_clk setup
missed by 120 ps (TNS -4,836 ps, 182 endpoints). That run was stopped before its repair ended.
Late leaves now stay in place, and early branches are delayed toward each clock's 75th
percentile. The stage (8 threads, 1,023 s) then gave, after timing repair:

.. code-block:: text

   clock      corner    pins   first ps    last ps    mean ps    skew ps
   core_clk   ss        5153      305.7      365.9      320.3       60.2
   fab_clk    ss        1270      329.5      357.3      344.9       27.7
   vid_clk    ss        1849      384.2      408.9      395.4       24.7
   emu_clk    ss        1663      390.6      416.4      401.8       25.8
   scan_clk   ss        9935      327.0      387.2      352.5       60.2
   core_clk   ff        5153      201.0      261.6      213.6       60.6
   scan_clk   ff        9935      214.1      274.7      231.5       60.6

   group         setup WNS    setup TNS  failing     hold WNS     hold TNS  failing
   core_clk          10.47          0.0        0         8.30          0.0        0
   fab_clk          471.30          0.0        0        15.11          0.0        0
   scan_clk        4287.37          0.0        0         3.93          0.0        0

   hold buffers            6319, 644.9 um2, 8.44 % of cell area

Skew now meets 80 ps on every clock at SS and FF, and the core/fab means differ by 25 ps. The
insertion limit of 350 ps is still missed, by 16 ps on core_clk, 37 ps on scan_clk, and 59 and
66 ps on vid_clk and emu_clk. Those two trees are padded to meet scan_clk at the common centre,
and in ``func`` their ports add about 45 ps of wire from the pins at the ends of the south edge.
Moving those two pins to the south centre beside the muxes would remove that wire, at the cost of
a new floorplan and placement. These figures use placement parasitics with the 5% late derate.

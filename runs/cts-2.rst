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

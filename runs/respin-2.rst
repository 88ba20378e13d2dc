Respin 2: chains ordered on the tree and spare cells, through the tree stage
===========================================================================

Respin 2 ran the working tree that added the spare cells and the restitch to respin-1's flow,
from synthesis through the tree stage at 8 threads. Its first tree stage stopped right after the
restitch:

.. code-block:: text

   SPARE: 551 spare cells as placed
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 661 EST-0104

The restitch destroys the buffers that fed only old shift inputs, and the placement estimate of
their nets was still loaded. The tree stage now estimates parasitics again after the restitch, and
the second attempt ran through.

.. code-block:: text

   SPARE: region north, 938 fab_clk registers over 235.5 x 21.7 um, 4 groups
   SPARE: region south, 1271 core_clk registers over 132.5 x 33.6 um, 4 groups
   SPARE: region east, 871 emu_clk registers over 138.5 x 17.9 um, 3 groups
   SPARE: region west, 1077 vid_clk registers over 97.3 x 57.6 um, 3 groups
   SPARE: region banks, 83 core_clk registers over 98.6 x 99.3 um, 5 groups
   SPARE: 551 spare cells in 19 groups, 72.9 um2
   SCAN: 16 chains of 632 to 633 flops traced, 10112 scan flops, 3 lockup latches

   steps between flops                 placement   restitch
   on one clock leaf                        4684       9615
   leaves of one tap or gate                 889        332
   leaves of other taps                     4520        146
   through a lockup latch                      3          3

   hold buffers            1970, 201.1 um2, 2.79 % of cell area

The restitch took 7 s. The tree stage's shift buffers fell from respin-1's 3,519 to 100.

.. code-block:: text

   class                            endpoints   failing  worst (ps)  repaired   buffers   area um2
   one leaf                              9615         0        10.6         0         0        0.0
   one tap or gate, two leaves            332         0         6.0        18        18        1.8
   one tree, two taps                     146        16       -10.2        77        77        7.9
   into a lockup latch                      3         0        17.2         0         0        0.0
   lockup latch to the next tree            3         0      5011.0         0         0        0.0
   scan_in port                            16         4       -13.5         5         5        0.5
   scan_out port                           16         0        67.1         0         0        0.0
   total                                10131                             100       100       10.2

Two functional pairs grew, though nothing changed on their paths. The hold-share script on the
tree stage's database gave fab_clk to fab_clk 520 buffers (53.1 um2, respin-1 429 and 43.8 um2)
and vid_clk to vid_clk 397 (40.5 um2, respin-1 234 and 23.9 um2). The worst of them is an input
port path:

.. code-block:: text

   Startpoint: axi_rdata[100] (input port clocked by fab_clk)
   Endpoint: u_axi_mgr.r_data_pin[100]$_DFF_P_
   ...
         14.3    0.4  149.9 ^ axi_wdata[104]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                 0.0  149.9 v input external delay
   ...
         14.8    0.7  188.3 ^ u_axi_mgr.r_data_pin[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -40.8   slack (VIOLATED)

The input delay counts from a register on a gated branch that arrives 28 ps before the fab_clk
mean at FF. The sign-off helper picks that register, nearest the mean at every corner, when the
SDC is read, and the tree stage read its SDC right after building the tree and before padding
its branches, so the choice was made on a tree that padding then changed. The global-route stage
read its SDC before any wire was estimated, the timing ECO before its SPEF, and our TT hold script
before its SPEF too. Sign-off reads the SDC on the extracted layout, so port hold was repaired
against another reference than the one that sign-off times.

The repair after the tree now runs in a session of its own (``flow/cts_repair.tcl``) that reads the
padded tree and its estimated wire before the SDC. The global-route stage estimates the tree's
wire before its SDC, and the timing ECO and the TT hold script read the SPEF before the SDC and
again after it. The new repair session, run on respin-2's tree stage database:

.. code-block:: text

   hold buffers            1826, 186.4 um2, 2.59 % of cell area
   fab_clk -> fab_clk                      443       45.2     0.63
   vid_clk -> vid_clk                      330       33.7     0.47
   scan shift                              101       10.3     0.14

Nothing after the tree stage was run. Respin 3 is the full build with both changes.

Respin 1: release 1.2's function through the tree stage, chains as placement stitched them
==========================================================================================

The respin's first run built release 1.2's RTL (release 1.1's with its ECO patches applied) from
synthesis through the clock tree stage with release 1.2's flow unchanged, at 8 threads. It was the
diagnosis for the hold-buffer recovery, so nothing of the flow was changed before it. The shift
endpoints of its tree stage were then sorted by class with ``flow/hold_classes.tcl``, on the tree
before repair (``5_cts_tree.odb``) and after it (``5_cts.odb``).

.. code-block:: text

   5_cts: done in 427 s
   hold buffers            4951, 505.3 um2, 6.79 % of cell area
   scan_clk   ss       10061      269.8      307.3      281.5       37.5
   scan_clk   ff       10061      170.4      201.9      186.2       31.4
   HOLD SHARE: 4951 hold buffers, 505.3 um2 of 7442.5 um2 standard-cell area
   scan shift                             3520      359.3     4.83

The hold-share script on the tree stage's database puts 3,520 of the 4,951 buffers (4.83% of the
cell area) in ``shift``. The class table shows where they sit. The repair works to a 10 ps margin
at FF.

.. code-block:: text

   class                          endpoints     < 0    < 10   worst ps  repaired  buffers  area um2
   one leaf                            4631       0       0       12.4         0        0       0.0
   one tap or gate, two leaves          904       0      37        5.9        37       37       3.8
   one tree, two taps                  4482     284    3449      -12.8      3475     3475     354.7
   into a lockup latch                    3       0       0       16.9         0        0       0.0
   lockup latch to the next tree          3       0       0     5040.0         0        0       0.0
   two trees, no latch                    0       0       0       none         0        0       0.0
   scan_in port                          16       2       6       -6.2         7        7       0.7
   scan_out port                         16       0       0       44.8         0        0       0.0
   total                              10055                                 3519     3519     359.1

A step between two flops on one leaf never fell below the margin, and a step between leaves of
two taps almost always did. Such steps are 45% of the chains' steps, because the stitch walks
bands of the placement before any tree exists. The lockup latches and the chain ends cost nothing.
The cause is the chain order, and the fix is to order the chains along the leaves once the tree is
built, before hold repair.

The functional pairs that take most of the rest are not on the chains. 256 of the 263 fab_clk
endpoints under 0 ps are the R data pin registers, which take ``axi_rdata`` at its 0 ps minimum
input delay through one input buffer, and the vid_clk ones are the line FIFO's write data pins.

.. code-block:: text

   pair                                 < 0   worst ps    (tree stage)     buffers      um2    (after repair)
   vid_clk -> vid_clk macro pins        213      -26.6                         256     26.1
   core_clk -> core_clk macro pins       91      -23.4                         174     17.8
   fab_clk -> fab_clk                   263      -42.4                         429     43.8
   core_clk -> fab_clk                    3       -0.5                         286     29.2
   fab_clk -> core_clk                    2       -1.3                          38      3.9

Nothing after the tree stage was run. The class table goes into the plan (Hold buffers) with the
restitch that follows from it.

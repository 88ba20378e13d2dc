Clock tree 1: first trees from the placed database
==================================================

The clock-tree script (``flow/cts.tcl``) was run several times on the placed database of
placement 3 in a scratch folder, with clock wires estimated on M5 and the SRAM clock pins on the
register trees. It is not yet part of ``make``. The latest tree, before padding:

.. code-block:: text

   clock      corner    pins   first ps    last ps    mean ps    skew ps
   core_clk   ss        5153      336.7      435.2      379.1       98.5
   fab_clk    ss        1270      345.1      385.9      366.6       40.7
   vid_clk    ss        1849      329.3      391.1      370.7       61.9
   emu_clk    ss        1663      324.5      361.2      345.2       36.7
   scan_clk   ss        9935      292.7      475.5      385.5      182.9

   group         setup WNS    setup TNS  failing     hold WNS     hold TNS  failing
   core_clk        -118.37      -2646.2       94       -45.37     -10231.5      779
   fab_clk          369.22          0.0        0       -57.98     -12509.9      536
   scan_clk        4298.23          0.0        0       -73.35     -46494.2     3171

Against the specification's 350 ps of insertion and 80 ps of skew, core_clk is 29 ps over in
mean insertion and 19 ps over in skew at SS, and scan_clk, which drives all four trees in shift,
is 103 ps over in skew. The core tree with 5,153 sinks spread over the whole outline is the
deepest. A padded variant brought core_clk skew to 94 ps but raised every mean to 384 to 420 ps.

Not yet done: a tree that meets the common insertion target, timing repair after the tree, hold
repair and its buffer share, global and detailed routing. The placed database of placement 6
(with the scan muxes) has not been through this script yet.

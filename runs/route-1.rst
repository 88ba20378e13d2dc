Route 1: global route of the balanced tree
==========================================

Global routing of the clock-tree database of commit 5350bb3 (``make route``, 8 threads), with the
reserved M7 tracks held by routing obstructions and the layer adjustments of
``flow/settings_route.mk``. The router met every layer without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              846918        175504           20.72%             0 /  0 /  0
   M3             1085050        225384           20.77%             0 /  0 /  0
   M4              856474        148319           17.32%             0 /  0 /  0
   M5              991602         96095            9.69%             0 /  0 /  0
   M6              934228        229724           24.59%             0 /  0 /  0
   M7              371108         10106            2.72%             0 /  0 /  0
   Total          5085380        885132           17.41%             0 /  0 /  0

With global-route parasitics in place of the placement estimate, core_clk setup read -55.9 ps
(119 endpoints) and hold at FF -41.4 ps (1,069 endpoints). The repair after global routing then
gave:

.. code-block:: text

   group         setup WNS    setup TNS  failing     hold WNS     hold TNS  failing
   core_clk          16.11          0.0        0         0.89          0.0        0
   fab_clk          433.16          0.0        0        17.49          0.0        0
   vid_clk         1311.37          0.0        0        10.01          0.0        0
   emu_clk         8071.80          0.0        0        10.26          0.0        0
   scan_clk        4308.44          0.0        0         0.89          0.0        0

   cells added by repair   39 setup, 473 hold

The clock trees read later on global-route wires than on the M5 estimate of the tree stage. The
core_clk skew at SS went from 60 to 98 ps, and the latest core_clk register from 366 to 424 ps:

.. code-block:: text

   clock      corner    pins   first ps    last ps    mean ps    skew ps
   core_clk   ss        5153      325.4      423.7      344.2       98.3
   fab_clk    ss        1270      336.7      369.6      358.1       32.9
   vid_clk    ss        1849      395.3      426.3      409.5       30.9
   emu_clk    ss        1663      390.7      418.9      403.4       28.1
   scan_clk   ss        9935      347.0      445.3      371.6       98.3

The tree stage balances on an estimate of clock wires on M5 alone, while the router takes the
clock nets on M4 to M7. The balance is therefore not held after routing. Balancing again on
global-route parasitics, before the repair, is the next change to the tree.

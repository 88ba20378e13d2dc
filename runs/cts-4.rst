Clock tree 4: clock pins at the centre, balance on routed wires, clock layers from M5
=====================================================================================

Two trials on top of commit 5ceb5c2, each in a scratch worktree with its own build folder and 8
threads, taken as far as global routing. Neither was adopted, and the scripts of both stay out of
the repository. Figures are late arrivals at SS with the 5% derate, in ps.

- Trial F moved vid_clk and emu_clk from the ends of the south edge to the centre, beside
  core_clk, fab_clk and the four clock muxes, and balanced the clock branches a second time on
  global-route parasitics, before the repair (delay buffers only, two passes).
- Trial G was trial F with the clock nets routed on M5 to M7 instead of M4 to M7
  (``MIN_CLK_ROUTING_LAYER``). Its placement and tree were the same as trial F's.

The new pin positions gave a new placement, with core_clk at -17.9 ps (one endpoint) against
+16.2 ps in the stage of ``make``. After the tree stage:

.. code-block:: text

   run          core first  core last  core skew   vid mean   emu mean   scan last   hold buffers
   make (cts-3)     305.7      365.9       60.2      395.4      401.8       387.2   6319, 8.44 %
   trial F          296.7      387.8       91.1      356.4      358.0       410.0   7112, 9.54 %

Moving the two pins took about 40 ps off the vid and emu trees, as expected from the port wire.
The core tree of the new placement came out with 91 ps of skew, and hold buffers rose to 9.54% of
cell area, close to the 10% limit.

At global route, before the repair:

.. code-block:: text

   run                      core first  core last  core skew  scan last  scan skew  core setup WNS
   make (route-1)               308.5      408.9      100.5      430.6      100.5        -55.9
   trial F                      297.5      420.5      123.0      443.0      123.0        -83.8
   trial F, after balance       316.1      428.5      112.5      451.1      112.5       -113.3
   trial G                      297.9      394.0       96.2      426.8      106.6       -273.3
   trial G, after balance       301.0      394.5       93.6      417.4       94.1       -766.9

Both trials then stopped in the repair after global routing:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 95 EST-0104

``repair_design`` fails when it follows the incremental global routes of the balance passes.

What the trials showed:

- In every run the latest core_clk registers sit in the south-east corner, around the replay FIFO
  (x 200 to 240 um, y 0 to 70 um). In the database of route-1 they arrive at 410 to 424 ps, where
  the rest of the tree lies between 325 and 381 ps. Their level-4 trunk net feeds 26 leaf buffers
  over 116 um through a repeater of the builder, and the leaf stage alone takes 107 ps.
- Balancing again on routed wires only raises the early branches, so it cannot help a late tail,
  and it cost setup slack in both trials.
- Clock wires on M5 to M7 took about 25 ps off the latest core registers, since M6 has 40% less
  resistance than M4. Core setup, though, fell to -273 ps before repair and to -767 ps after the
  balance. The paths behind that were not read before the trial was stopped.

The next tree change must shorten the south-east trunk net itself, and must be judged on
global-route parasitics, because the placement estimate misses that tail by about 60 ps. The pin
move is worth taking with it. The M5 layer change waits until the setup loss is explained.

Clock tree 5: a distribution of our own
=======================================

The tree builder's trees missed skew and insertion in every earlier run (cts-2 to cts-4), and the
cause was its topology: the latest core_clk registers sat behind one long trunk net. We replaced
it with a distribution built by ``flow/cts.tcl`` from buffers placed by query, described in the
plan's clocking section, and developed it on one placement: commit 9e9170f's floorplan (all four
clock pins at the south centre) with the RTL before the bank slice's select copies, in scratch
folders with 4 to 8 threads. Figures are late arrivals at SS with the 5% derate, in ps, and the
tree trials report the tree before timing repair.

Tree trials on estimated parasitics
-----------------------------------

.. code-block:: text

   trial  structure                                 latest branch  core last  core skew  scan last  scan skew
   v1     5 stages, column buffer per half channel          313.0      324.3       27.7      354.7       40.0
   v2     v1 with gates cloned at 4 leaves                  330.6          -          -      362.7       39.7
   v3     6 stages, channel and band buffers                308.7      324.7       40.8      346.6       40.8
   v4     v3, clones placed by their registers              272.1      286.9       33.0      308.8       33.0

What each step showed:

- v1: a clock gate with 252 registers drove eleven leaf buffers, 34 fF at 100 ps slew, and its
  stage took 83 ps. Those gates were the latest branches of every tree.
- v2: cloning cut the gate stage to 25 ps, but the column nets (a buffer at the row's middle for
  each half channel) carried up to 19 loads and 51 fF over 80 um, and the wire to their far loads
  took up to 76 ps.
- v3: a channel buffer feeding one band buffer each for the south band, the bank row and the north
  band keeps every net short. Clones still joined the channel of their original gate, so the AXI
  read-entry clones at x 221 um hung on the band of the channel at x 128 um.
- v4: each clone joins the channel and band of its own registers. With repair after the tree the
  trial met setup (+2.7 ps) and hold, with 4,674 hold buffers, 6.50% of cell area, against 8.44%
  to 9.54% with the tree builder (cts-3, cts-4).

Global route
------------

Tree v4 on global-route parasitics fell apart:

.. code-block:: text

   clock      corner  first ps   last ps   mean ps   skew ps
   core_clk   ss         265.5     453.5     382.5     188.1
   scan_clk   ss         278.5     476.1     358.4     197.5

   5   78.1   21.0   45.4  102.9 ^ core_clk_centre/Y (BUFx24_ASAP7_75t_SL)
   3   31.1   47.9  197.6  300.5 ^ core_clk_channel_1/Y (BUFx16f_ASAP7_75t_SL)

The spine along the bank row's middle, estimated at about 40 fF, routed at 78 fF. Its guides run
from the middle channel down through M5 and M6 hops at four different heights, and through M3 and
M4 in a channel, because M6 over the row carries the banks' data buses. The stage into each
channel buffer took up to 198 ps.

Two trees of the same structure were then built with the spine 3 um south and 3 um north of the
row, and routed globally with the clock nets on M4 to M6 (design review R23):

.. code-block:: text

   spine             core first  core last  core skew  scan last  scan skew
   row middle (v4)        265.5      453.5      188.1      476.1      197.5
   south of the row       258.2      315.2       56.9      337.8       64.1
   north of the row       320.6      357.0       36.4      390.0       53.2

The north spine is long from the muxes, so every tree is 60 to 80 ps later. We took the south
spine (commit 165ed71). The netlist with the select copies, built by ``make`` with the spine at
the row's middle (commit eb3fc1c), read 355.0 ps and 80.4 ps of skew on core_clk at global route
before repair, with setup at -257.6 ps, and was stopped there.

The tree of ``make`` at commit 165ed71 (south spine, the netlist with the select copies) through
the tree stage and global routing, 8 threads:

.. code-block:: text

   stage                          core last  core skew  scan last  scan skew  setup WNS  hold WNS
   tree, estimated, after repair      287.7       34.6      308.0       35.9       +4.5     +9.4
   global route, before repair        365.3      101.6      386.0      101.8     -260.4    -46.5
   global route, after repair         320.4       55.1      341.1       63.0      +16.0    +10.0

   hold buffers after the tree   4,970, 6.93% of cell area
   global route overflow         0

Before repair the latest core_clk registers (the stage writer's write data, on a clone of its data
gate) sat behind a band buffer whose feed up the channel at x 87 um took 90.5 ps, against about
36 ps estimated. The repair after global routing moves cells and routes their nets again, and the
clock nets came out shorter: skew fell to 55 ps and every clock met 350 ps of insertion at SS,
scan_clk with 9 ps to spare. That margin is small, because the routed tail is not yet balanced
on routed wire. Detailed routing started from this database.

Detailed routing and extraction (``6_final`` of the release run) moved a few branches again:

.. code-block:: text

   stage                          core last  core skew  scan last  scan skew  setup WNS  hold WNS
   routed and extracted               332.4       84.0      352.3       84.8      +17.4     -14.3

The latest registers were again those of the stage writer's data gate clone, behind the band
buffer of the bank row at x 87 um, whose input stage took 65 ps, and the earliest were two free
taps of the south band at 248 ps. The ECO stage now sets every branch's pads on the extracted
layout (commit 0e2b8e5). Run alone on this database with its SPEF, before the ECO's repair, it
removed 2 pads, added 156 and gave core_clk 265.3 to 318.1 ps (52.8 ps of skew) and scan_clk
285.2 to 338.0 ps at SS.

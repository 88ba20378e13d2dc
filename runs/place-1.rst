Placement 1: first full-size placement
======================================

The first run of the flow on the whole RTL (commit a371528, 10 banks, 8 threads) reached
detailed placement with the floorplan of the plan. Synthesis gave 36,379 cells, 9,910 flops and
5,291 um2 of cells, so the block is about 36,000 cells against the planned 50,000. More banks
would add about 450 cells each and break the count of 16 SRAMs, so ``STAGE_BANKS`` stays at 10.

Placed timing at SS (5% OCV, 10% on the macros, ideal clocks, placement parasitics):

.. code-block:: text

   clock        WNS (ps)     TNS (ps) violations
   core_clk      -169.83      -3159.6         64
   vid_clk        -48.41        -48.4          1

The worst core_clk paths all ended in the replay reader::

   Startpoint: u_replay_reader.send_words[1]
   Endpoint:   u_replay_reader.line_count[12]
   ... OR5x1 OR3x1 OR3x1 OR3x1 OR3x1 OR2x2 XNOR2x2 AND2x2    1111.2   data arrival time
                                                             -169.8   slack (VIOLATED)

Cause: a less-than against the line's word count fed the consume strobe, which fed an equality
against ``ring_words - 1`` computed in the same cycle, and then the enable of a 13-bit increment.
A second group ran from the replay FIFO's open flag, with its wide fanout, into the refill's
region-count adder.

Fix: the replay reader keeps the last word indices as registers and a running flag in place of
the less-than, so both tests are equalities. The refill's count takes the request before the
flush term. The vid_clk path is a scan-in path from a lockup latch on fab_clk, left for the
constraints (see placement 3).

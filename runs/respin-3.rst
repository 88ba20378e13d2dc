Respin 3: the whole respin, failed at equivalence
=================================================

Respin 3 was ``make signoff`` at 8 threads from a clean clone of commit 12b7d46 with an empty build
folder. It stopped first in the timing ECO, on a rule that release 1.2's flow kept for its ties:

.. code-block:: text

   Error: eco.tcl, 86 tie spare_east_1_tie still drives more than one pin

A spare group's tie holds every spare input of its group, so the rule now leaves out the spare
ties (commit 8f13e57), and ``make signoff`` went on from the ECO with the earlier stages up to date.
The layout then came out with every target of the respin met, and every project script passed on
it, but the sign-off command found the logic changed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 291 s
         fail macros: 20 of 2262 macro inputs differ from the synthesised netlist:
         u_xbar.g_bank[9].u_sram.u_macro/wd_in[20], u_xbar.g_bank[9].u_sram.u_macro/wd_in[25], ...
   ERROR power        0 of 1 items passed, 412 s
         error run: the workload test=workload fails on the final netlist: BENCH FAIL emulated
         frame 1 line 0 pixel 4 is 02280004 (frame 138 line 0 pixel 4), expected 00280004

Bits 20 and 25 of every bank's write data were wrong. The restitch moves the pin that feeds each
scan_out port to the chain's new last flop, and it walked back from the port through every buffer
in front of it. Two chains ended on flops whose output reached scan_out through a repair buffer
that also drove the write data of all ten banks, so that buffer's input went to the new last flop
and the banks took its value. The sign-off run was stopped there, with DRC still running.

The restitch now moves back from the port only through buffers whose output drives nothing else,
checks that each feed it moves reaches its port alone, and fails if any input pin other than the
shift inputs and those feeds has changed net (commit 8beddbe). Run with the old walk on respin-3's
placement, the new check stops the tree stage:

.. code-block:: text

   Error: cts.tcl, 653 the pin wire6628/A that feeds scan_out[4] also drives logic

Respin 4 runs the whole flow again from the tree stage.

What the run showed before the stop, on its final layout:

.. code-block:: text

   HOLD SHARE: 2172 hold buffers, 221.7 um2 of 7266.2 um2 standard-cell area
   core_clk -> fab_clk                     450       45.9     0.63
   fab_clk -> fab_clk                      443       45.2     0.62
   scan shift                              131       13.4     0.18
   total                                  2172      221.7     3.05
   CLOCK TREE PASS: func SS, skew at most 39.8 ps, insertion at most 294.7 ps, core_clk and fab_clk means 0.2 ps apart
   CLOCK TREE PASS: shift FF, skew at most 42.7 ps, insertion at most 218.9 ps
   SCAN SHIFT PASS: 16 chains of 632 to 632 flops, 10112 flops in all
   PASS  slack        45 of 45 items passed, 244 s

The scan shift simulation passed because the chains themselves were right. Only the logic behind
the two buffers had changed, which neither our shift run nor the four-state run looks at.

Sign-off 4: a harder slew pass in the ECO, not kept
===================================================

The ECO stage of commit dfa7ce4 made the driver of every split net one size stronger, tightened
the slew limit by 10% for its own check and ran the check twice:

.. code-block:: text

   ECO: 117 nets over the slew limit less 10% in two passes, 117 drivers made stronger,
        97 split buffers
   ECO: 1 scan swaps, 709 new, resized or moved cells (15 moved), 875 nets routed again
   DRC violations          0
   ECO time                2315 s

After extraction our own report read:

.. code-block:: text

   group         setup WNS    setup TNS  failing     hold WNS     hold TNS  failing
   core_clk         -66.84       -264.3        4         3.19          0.0        0

The four failing endpoints are the drain's beat registers of bit 69, behind the read select of
bank 9. A split buffer now sits in that select's fanout tree, after three placement buffers:

.. code-block:: text

   25   37.8  136.4  100.5  570.5 ^ place4668/Y (BUFx5_ASAP7_75t_R)
   36   40.5  117.9   81.7  652.2 ^ place4667/Y (BUFx6f_ASAP7_75t_R)
    3   34.0  190.1  117.1  769.3 ^ place4666/Y (BUFx3_ASAP7_75t_R)
    3   27.1   80.7  138.4  907.7 ^ eco_split_0_5113522/Y (BUFx5_ASAP7_75t_L)

The setup repair that follows judged the new nets without their wire and did not see the loss.
The sign-off command was not run on this layout. The ECO went back to the version of signoff-3,
whose layout misses only 12 slews at SS and meets timing. The read-select trees of the banks need
their slew repair with the timing of the paths through them in view, which this ECO does not have.

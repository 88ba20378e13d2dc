Sign-off 3: long nets split in the ECO
======================================

The ECO stage of commit b570078 took the slew violators from the timer's own check on the
extracted layout of signoff-1 before ``repair_design``, and then repaired as before:

.. code-block:: text

   ECO: 61 nets over the slew limit, 47 drivers made stronger, 62 split buffers
   ECO: 1 scan swaps, 622 new, resized or moved cells (4 moved), 748 nets routed again
   DRC violations          0
   ECO time                1932 s

After extraction setup was met by 0.8 ps and hold at FF by 3.7 ps. ``signoff run --record``
(8 cores, 1,564 s, beside the next ECO) gave:

.. code-block:: text

   SIGNOFF FAIL quartz_vsb (not signed off): 27 passed; failed: electrical

   fail slew/func/SS: 12 pins over; worst eco_split_013471/A 0.3421 ns (at most 0.32),
        place3440/A 0.3269 ns (at most 0.32)

The slews at TT and FF now pass, and 12 pins at SS remain, from 49. The worst is the input of a
split buffer at the far end of the wire from the original driver, which now drives only the split
buffers but over the same distance. Ten more lie between 321 and 324 ps on nets that met the limit
before and whose loads the pass made heavier with stronger cells.

The next ECO makes the driver of every split net one size stronger as well, tightens the limit by
10% for its own check, because the new nets carry no extracted wire until the finishing stage, and
runs the check twice, so that a net made heavier by the first pass is caught by the second. On the
layout of signoff-1 that gave 117 nets, 117 stronger drivers and 97 split buffers.

Sign-off 2: the first ECO on the extracted layout
=================================================

The ECO stage (``flow/eco.tcl``, commit 9e861bc) read the filled and extracted layout of
signoff-1, and the finishing stage then filled, extracted and streamed the patched layout as
``7_final``. ``signoff run signoff/quartz_vsb.toml --record`` (8 cores, 1,351 s) judged it.

What the ECO did:

.. code-block:: text

   ECO: u_fab_rst_sync.stage1$_DFF_PN0_ moved ahead of u_fab_rst_sync.stage2$_DFF_PN0_,
        before scan_lockup_10_0
   [INFO RSZ-0042] Inserted 417 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 58 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0038] Inserted 26 buffers in 25 nets.
   [INFO RSZ-0051] Resized 14 instances: 0 up, 0 up match, 0 down, 14 VT
   [INFO RSZ-0032] Inserted 57 hold buffers.

   scan swaps              1
   changed cells           572 (0 moved)
   nets routed again       677
   DRC violations          0
   ECO time                1924 s

The router's first pass over the patched layout left 2,483 violations, and three more passes
cleared them. After extraction:

.. code-block:: text

   group         setup WNS    setup TNS  failing     hold WNS     hold TNS  failing
   before ECO        -71.73       -974.3       39        -7.74        -38.7       13
   after ECO          +6.75          0.0        0        +3.51          0.0        0

Verdict:

.. code-block:: text

   SIGNOFF FAIL quartz_vsb (not signed off): 27 passed; failed: electrical

   fail slew/func/SS: 49 pins over; worst _48964_/A1 0.4345 ns (at most 0.32), _55120_/A1 0.433 ns
        (at most 0.32)

Crossings and slack now pass in both modes at every corner. The remaining slews sit on eight nets.
Six are long nets of 18 to 35 loads, where the driver's own slew is 93 to 141 ps and the wire
takes the far loads to 325 to 435 ps. Two are OR4x1 cells that drive a long wire at 321 and 331 ps.
``repair_design`` warned ``EST-0027 no estimated parasitics. Using wire load models`` and left all
of them, because it judges the nets without their extracted wire. Its 26 buffers also made two of
the nets worse (``_48964_/A1`` from 337 to 435 ps).

The next ECO takes the slew violators from the timer's own check on the extracted layout, before
``repair_design``: a driver over the limit itself takes the next stronger cell, and the loads of a
long net are parted into groups at most 40 um across, each behind a BUFx4 at its centre. On the
layout of signoff-1 that gave 61 nets, 47 stronger drivers and 62 split buffers.

The own scripts on this layout (run one by one, not through ``make signoff``): TT hold met in both
modes (18.5 ps in func, 7.5 ps in shift), hold buffers 9.05% of cell area, SLVT 3.58% of cells,
every scan flop's SE on scan_en, the scan shift simulation through all 16 chains and the
four-state run passed. The clock tree script failed in both modes at every corner, as before the
ECO: core_clk skew 110.8 ps at SS, insertion up to 430 ps (vid_clk, at a lockup latch).

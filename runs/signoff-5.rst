Sign-off 5: the release run
===========================

The run started from a clean checkout of commit 165ed71 with an empty build folder, with
``make signoff`` on 8 threads. Synthesis through the finishing stage ran once (``6_route`` took
1,535 s, against 3,505 s in route-1). The ECO stage then failed four times on faults of
``flow/eco.tcl`` alone. Each fix was committed, pulled into the same checkout, and ``make signoff``
went on from the ECO stage, so every earlier stage kept its result:

.. code-block:: text

   commit   ECO stage stopped with
   500d37c  can't read "logic_vt" (set by the tie repair that 9e9170f took out)
   0203014  DRT-1231, Pin cfg_valid$_SDFFE_PP0P_/SI does not have access point
   6fe2944  DRT-1231 on u_pixel_out.next_timing\[50\]$_DFF_P_/SI, name not matched with its escapes
   9a0dc45  DRT-1231 on three SI pins in three attempts, each after 10 to 12 minutes
   b6f6133  (ECO passed; crossings and equivalence could not read the netlist:
             core_clk_root named both a cell and a net)

Commit 0e2b8e5, between them, added the clock branch balance on extracted wire (cts-5). At
b6f6133 the ECO renames the root buffers, keeps the global route guides and routes the whole block
again in detail (1,611 s in all, 0 DRC violations).

Figures
-------

The sign-off command (8 jobs, beside a second run with ``--record``) gave:

.. code-block:: text

   SIGNOFF FAIL quartz_vsb (not signed off): 25 passed; failed: electrical, record; open: mutants

   fail slew/func/SS: 2 pins over; worst sw_wdata[54]$_DFF_P_/SI 0.457 ns (at most 0.32),
        hold12964/Y 0.4552 ns (at most 0.32)
   fail excepted_endpoints: 20544, recorded as 21176 (within 0.02)

The record check compared the figures with those of signoff-3, and the run with ``--record``
wrote the new ones into ``runs/signoff.csv``, after which only electrical failed. The project's own
scripts gave:

.. code-block:: text

   FAIL clock_tree_func_SS: core_clk skew 124.4 ps over 80 ps
   FAIL clock_tree_shift_SS: scan_clk skew 142.4 ps over 80 ps, insertion 350.1 ps over 350 ps
   PASS tt_hold_func, tt_hold_shift   (worst 9.4 ps and 14.2 ps)
   PASS hold_share    7.78 % in total, 5.77 % for shift, at most 0.55 % for a clock pair
   PASS cell_shares   SLVT 2.33 %, utilization 54.19 % (starting 52.15 %)
   PASS scan_enable, scan_shift, four_state, and the bad inputs of clock_tree and the views check

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-5
   * - setup WNS, SS
     - +0.8 ps
     - +15.5 ps
   * - hold WNS, FF
     - +3.7 ps
     - +1.4 ps
   * - slew misses at SS
     - 12 pins, worst 342 ps
     - 2 pins, worst 457 ps
   * - core_clk skew at SS, registers alone
     - 110.8 ps
     - 41.8 ps
   * - core_clk insertion at SS
     - 404 ps
     - 322.1 ps
   * - scan_clk insertion at SS
     - 425 ps
     - 350.1 ps (a lockup latch; flops 347.6)
   * - hold buffers
     - 9.05 %
     - 7.78 %
   * - cell area
     - 7,512.5 um2
     - 7,217.1 um2
   * - IR drop, worst rail
     - 0.30 %
     - 0.30 %

Across the registers alone every clock met 80 ps of skew at every corner (core_clk 41.8 ps,
vid_clk 41.8, emu_clk 28.2 and fab_clk 45.9 at SS). The skew misses come from eight SRAM clock
pins: the write clocks of the line FIFO's and the replay FIFO's register files and the replay
FIFO's read clocks. The timer lists none of them among the register clock pins that the tree
stage and the ECO balance, so their buffers were never padded and they arrive about 100 ps before
the registers (187.1 ps at the line FIFO's wclk against 278.8 ps for the first vid_clk register).

What failed or went unchecked
-----------------------------

- electrical: two pins of one net at SS. The ECO's hold repair put an HB4xp67 on a long scan net
  to ``sw_wdata[54]``, whose wire it could not see, and nothing checked the net again.
- clock tree skew on core_clk, vid_clk and scan_clk, from the eight SRAM clock pins above.
- scan_clk insertion at SS, 0.1 ps over at the falling edge of lockup latch
  ``scan_lockup_10_0``; every flop is within 347.6 ps.
- mutants: 25 of 30, as listed in ``signoff/pending``.
- The own scripts ran on this layout. The ``lock`` check had no lock to compare in the clean
  checkout and reads as not applicable; ``signoff lock`` passes in the project's own checkout.

Commit a6ff346 (branch eco-fix, then main) pads the SRAM pins from their own arrivals in the ECO
and repairs slew once more after the hold repair. It is judged by signoff-6.

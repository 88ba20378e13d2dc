Signoff 11: release 1.3 with the port mends, setup missed after the timing ECO
=============================================================================

Signoff-11 was ``make signoff`` at 8 threads from a clean clone of commit 59f3601 with an empty
build folder: release 1.3's RTL with the eleven defects at the ports mended, and global route in
two sessions (respin-5). The flow took 3 h 20 min, 1 h 57 min of it in the timing ECO. The sign-off
command ran once more with ``--record`` from a clean clone of 381ed10, whose RTL and flow are those
of 59f3601 and whose bench has the two steps that let the twelve runs catch the mends' mutants.
The command that ``make signoff`` started was stopped for that run, so the figures below are from
the ``--record`` run and from the project's scripts of ``make signoff``.

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 425 s
         fail setup/func/SS: -0.070688 ns (at least 0), u_xbar.g_bank[9].u_slice.g_half[0].dr_select$_DFF_P_/QN
         to u_drain.low1[13]$_DFF_P_/D; 28 of 22394 endpoints miss, by 0.9745 ns in all
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF FAIL quartz_vsb (not signed off): 28 passed; failed: slack
   CLOCK TREE FAIL: shift SS scan_clk insertion 353.5 ps over 350 ps
   HOLD TARGET: largest pair (fab_clk -> fab_clk) 52.36 um2, target 53.1 um2

Every other check of the command passed, among them equiv, gatesim, crossings, frozen, DRC, LVS,
IR and power, and so did every other project script: the clock tree in five of six mode and corner
pairs, TT hold, the hold share with the respin's targets, cell shares, scan enable, the scan shift
through every chain of the final netlist, the four-state run and the fourteen bench cases.

Cause
-----

Setup was met at global route (+15.4 ps) and lost in the timing ECO. The routed layout came to the
ECO at -51.4 ps. The ECO repaired setup and hold on the extracted wire, and then its rounds of drive
buffers found 5, 1 and 1 nets over the slew limit on the wire that each new route gave. Each round
destroys every wire and routes the whole block again (47,326 nets), because routing only the
touched nets stopped with DRT-1231 in earlier runs. The repair therefore never saw the final wire,
and three routes of the clock nets moved core_clk's latest sink at SS from 329.7 to 332.9 ps and
scan_clk's from 349.5 to 353.5 ps. The worst path runs from a bank slice's drain select through a
BUFx2 repair buffer at 239 ps of slew into the drain's read mux.

The next run needs a timing repair after the last electrical round, or a first round that also
buffers nets within a margin of the slew limit so that one route suffices. Neither was tried here.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - respin-4 (release 1.3's first RTL)
     - signoff-11
   * - cells at synthesis
     - 39,813
     - 40,834
   * - setup at SS, ``func``
     - +20.8 ps
     - -70.7 ps (28 endpoints)
   * - hold at FF
     - +6.3 ps
     - +2.9 ps
   * - scan_clk insertion at SS
     - 324.7 ps
     - 353.5 ps (limit 350)
   * - fab_clk to fab_clk hold buffers
     - 53.38 um2 (cap 53.1)
     - 52.36 um2
   * - hold buffers, all and ``shift``
     - 3.05%, 0.18%
     - 3.40%, 0.20%
   * - cell area (goal at most 7,200 um2)
     - 7,058.4 um2
     - 7,115.7 um2
   * - power (goal at most 41.15 mW)
     - 41.098 mW
     - 41.121 mW
   * - static IR drop, worse rail
     - 0.30%
     - 0.30% (VSS, 2.08 mV)
   * - wire length
     - 515,161 um
     - 518,970 um

Port cases
----------

The thirteen new bench runs were run on the RTL of 9d46140 with this bench, and each failed:

.. code-block:: text

   BENCH FAIL 8 of 16 vid_rst_n pulses with vid_clk stopped left live video unstored after the restart
   BENCH FAIL the fill frame after emu_rst_n with emu_clk stopped does not have the reset geometry and blanking
   BENCH FAIL FRAMES_REPLAYED, REPEATS and FILL_FRAMES do not count one choice for every emulated boundary
   BENCH FAIL EMU_PERIOD after emu_rst_n with emu_clk stopped is not the shortest of the last four emulated lines
   BENCH FAIL LIVE_PERIOD after vid_rst_n with vid_clk stopped does not follow the time since the last committed line
   BENCH FAIL emulated frame 3 line 19 pixel 0 is 00a42400 (frame 41 line 9 pixel 0), expected 00a44c00
   BENCH FAIL emulated frame 2 line 2 pixel 0 is 00940400 (frame 37 line 1 pixel 0), expected 00940800
   BENCH FAIL emulated frame 7 shows a refill other than the first one started after its boundary at 149531.3 ns (refill 4 from 162511.3 ns)
   BENCH FAIL readback of register 30 gave 0001, expected 0002 under mask ffff
   BENCH FAIL 2 of 8 frames sent back to back were not stored
   BENCH FAIL an announced write burst is still open 20 us after the stall ended, at 0x000208f600 with 14 of 16 beats (frame 4 wrote 1982 words)
   BENCH FAIL 4 of 4 widths broke the frame at a filled line without vid_eol
   BENCH FAIL frame 2 wrote 0x0001800020 outside its buffer 0 or with wrong pixels (line 1 pixel 0)

On this run's RTL all fourteen extra runs passed in ``make signoff``. Coverage was 99.3% of lines
and 98.1% of branches, and 27 of 30 mutants over all modules and 20 of 20 in control logic were
caught. With the extra runs left out, as a release run counts them, a run of coverage and mutants
on 64a5739 caught 27 of 30 and 19 of 20 (the pixel output's boundary tag compare is caught only by
held_boundary).

What was not run: the sign-off command with ``--release``, because the setup miss would fail it.

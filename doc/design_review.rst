Quartz-VSB design review
========================

The plan was reviewed twice before design work, by reading it against the requirements,
recomputing its budgets and working concrete cases through it. The clock distribution, which we
later changed from the tree builder's trees to a structure of our own, was reviewed once more in
the same way (R18 to R23), and the release 1.2 ECO, with its specification change and plan, before
it was built (E1 to E7). The release 1.3 respin, which orders the chains on the clock tree and adds
spare cells, was reviewed before its build, once with the work order (S1 to S5) and once, by a
reviewer who had no part in it, against the requirements and the plan alone (S6 to S11). Each row
below is a fault that held, with its failing case, the fix now in the plan, and the run or check
that covers it. Bench runs are named by their ``+test`` argument. Rows E1 to E7 name files of
release 1.2's ECO, which stay in its commit (f0073d0).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With axi_wready captured in a pin flop, the manager learns of a transfer one cycle late, so
       the only legal pattern is a W beat every other cycle. That is 64 Gb/s against 76.8 Gb/s of
       live data, and the ring overflows after about 27.5 us with no stall.
     - high
     - The three ready inputs drive the load enables of a two-entry output skid directly, within
       1.14 ns. They are the only unregistered inputs.
     - bench runs workload (live_words_per_cycle 1.0) and subsample (ready inputs random and
       toggling), with the bench's AXI protocol assertions in every run
   * - R2
     - vid_rst_n alone clears the line FIFO write pointer while the read pointer stays at 200, so
       the core stages 56 stale words. emu_rst_n alone leaves about 400 stale pixels in the replay
       path, and a request pair reset on one side raises a phantom request.
     - high
     - Every crossing is cleared as one unit by either side's reset, and both ports stay closed
       until both sides are out. The stage writer then discards to the next frame start and the
       pixel output sends fill to the next emulated frame.
     - bench runs reset_alone, reset_min and reset_transfer
   * - R3
     - sys_rst_n falls 0.3 ns after a fab edge with awvalid and rready high. Scan flops have no
       reset pin, so the fabric completes an AW and an R beat, and every later W burst is one
       burst off.
     - high
     - The five AXI valid and ready outputs are cleared asynchronously by sys_rst_n, which must be
       asserted with the fabric's reset.
     - bench run axi_reset, with an assertion that no handshake completes while sys_rst_n is low
   * - R4
     - A change from 1920x1080 to 3840x2160 lands at the emulated boundary before the next live
       frame start, so a frame written at 240 words a line is replayed at 480. A 40-bit base
       written as three words can be taken half old and half new.
     - high
     - Configuration is committed as a whole set with a generation, applied only at a live frame
       start and carried with the frame to the replay.
     - bench run config
   * - R5
     - emu_clk stops for 10 ms before a boundary, so the measured emulated period is 10 ms and a
       frame with 50 lines written is chosen, underrunning from line 165. A dropped link or an
       unscaled live period with vertical subsample 4 has the same effect, and a saturated period
       overflows the reference divider.
     - high
     - Periods are measured per stored line, a stop is discarded, and the divider keeps a 21-bit
       remainder. Since R12 the projection no longer admits a frame at all.
     - bench runs emu_stop, dropout, subsample and slow_clocks; ``tests/divider`` checks the
       divider at both ends of its range and rejects one with an N-bit remainder; ``make model``
   * - R6
     - Banks filled in order put the drain right behind the writer in one bank, which is asked for
       1.2 accesses a cycle. The line FIFO overflows within one 8K line, or the absorbed stall
       drops to 4.35 us.
     - high
     - Consecutive ring words go to consecutive banks. The replay region is the top four rows of
       every bank.
     - bench run workload (no lost word, conflict counters read back and bounded)
   * - R7
     - The budget assumed an empty ring. A drain that gathers 32 beats before issuing holds up to
       32 words when a stall starts, giving 4.48 us against 4.5 us.
     - medium
     - Bursts of at most 16 beats, started at 8 staged beats, and the budget counts 8 standing
       words: 4.60 us at 10 banks.
     - bench run stall (absorbed_stall_ns 4,613 at staging_banks 10)
   * - R8
     - In shift scan_clk drives all four trees. Core sinks at 270 to 350 ps and fab sinks at 230 to
       310 ps give 120 ps of skew, and the vid and emu trees had no target.
     - high
     - All four trees are built to one 300 ps target with at most 40 ps of skew each.
     - skew and insertion script (``tests/clock_tree.tcl``), both modes, every corner, every
       clock, seen to fail on a bad input. Met in signoff-9: skew at most 41.6 ps and insertion at
       most 319.0 ps, over every register, latch and SRAM clock pin
   * - R9
     - Obstructions on the reserved M7 tracks in the abstract leave the fabric bus no track, and
       with M6 and M7 full the top feeds power only at the edges, dropping about 16% at the centre
       (estimate).
     - high
     - Our routing keeps off the reserved tracks by blockages, the abstract obstructs M7 only
       under our wires, and the supply pins are narrow M7 straps between reserved tracks.
     - reserved-track script, seen to fail once: all 1,339 tracks open in the GDS and in the
       abstract (runs signoff-1 and signoff-2); IR check of sign-off: 0.30% on VSS
   * - R10
     - Five pairs of 16.72 + 8 + 16.72 um make 207.2 um against 207 um between the strips, before
       any halo.
     - medium
     - The line FIFO macros move to the south band, the strips narrow, pair backs abut, and the
       row is checked against the outline first (12.56 um spare at 10 banks).
     - floorplan script (bank row checked before placement), CI floorplan check, run place-6
   * - R11
     - A flow that reads a shift SDC with scan_en held at 1 sees every gated register unclocked,
       so they get no hold repair, and a TT hold script reports them as unclocked, not failing.
     - medium
     - The flow's SDC leaves scan_en and test_mode free. The TT hold script fails on any
       unclocked register.
     - TT hold script (``tests/tt_hold.tcl``) in CI, seen to fail on such an SDC
       (``tests/tt_hold_scan_en_held.sh``)
   * - R12
     - Live 1080p subsampled by 4 commits a line every 60 us. The projection at 1 MHz admits the
       frame being written, then emu_clk rises to 50 MHz and nearly every line is sent as fill
       while a complete frame waits in another buffer.
     - high
     - Only a complete frame is replayed, else the last one is repeated, else fill. The projection
       only rules frames out and is reported in status.
     - bench run dropout (slow live, emu_clk from 1 to 50 MHz), ``make model``
   * - R13
     - vid_rst_n falls just before a core edge while the stage writer takes a word, and the read
       side changes its flags inside the setup window of running core flops.
     - high
     - Each side latches the far reset and passes it through a local synchronizer before it
       clears or closes anything. A side reopens only after it has seen the far side clear.
     - bench runs reset_alone (far clock stopped too), reset_min and reset_transfer; the
       sign-off crossings check (failed in signoff-1 on a scan chain order at a first stage, which
       the ECO stage mends, passed in signoff-2)
   * - R14
     - A 10 us fabric stall at full 8K rate drops about 1,600 words with their line markers, so the
       drain joins parts of different lines, and a lost frame start lets a frame run past its
       buffer.
     - high
     - At the first dropped word the ingest drops input to the next frame start and marks the
       frame broken. The drain pads its open burst and the buffer never becomes complete.
     - bench run stall (the broken frame is never replayed, later frames are correct)
   * - R15
     - Commit A waits for acknowledgement while packets write 960 of a new 1920x1080. The staged
       copy moves to the held set as 960x1080, which nobody committed.
     - high
     - A commit copies the staged copy into a separate pending set, which only a later commit
       replaces.
     - bench run config (two commits while one is pending, writes after a commit)
   * - R16
     - vid_rst_n alone clears the ingest's settings and nothing resends them. Pulsed after a
       commit, it clears the request pair, the acknowledgement never comes, and every later commit
       waits.
     - high
     - After a reset of either side the held set is sent again, the ingest keeps its port closed
       until it has it, and a pending commit waits for that transfer.
     - bench run reset_alone (vid_rst_n between a commit and the next frame start)
   * - R17
     - The shift sign-off SDC holds scan_en at 1, so scan_clk reaches no gated register, and a hold
       miss between two gated scan flops is never reported.
     - high
     - The shift sign-off SDC sets case values on the scan flops' SE pins and the scan mux
       selects, and leaves the ICG SE pins free.
     - TT hold script in shift mode in CI (no register unclocked); shift hold at SS and FF in
       sign-off (met in signoff-2); the scan shift simulation through all 16 chains of the final
       netlist
   * - R18
     - In ``shift`` the four trees share only the scan port and its gate, so 5% OCV on about 290 ps
       of unshared path adds about 29 ps to the 30 ps branch spread and 22 ps pad step, 81 ps
       against 80.
     - high
     - The skew target is read as the spread of late arrivals at each corner, with the derate on
       every sink alike, as our clock tree script measures it. OCV between two registers is
       carried by the setup and hold checks of sign-off, with common-path pessimism removed. All
       four clock pins enter at the south centre, so no functional tree has a port wire that
       scan_clk lacks.
     - our clock tree script at SS, TT and FF in both modes (make signoff)
   * - R19
     - The hold-buffer estimate assumed 20 ps of skew between a request flop and its bank, but the
       two share only the centre buffer, so each macro input needs about four buffers and the
       share is nearer 7% than 4.6%. The core/fab crossing needs about one buffer a bit.
     - medium
     - No change to the structure. The share is measured after the tree and after every repair.
       The SRAM clock pins land in the registers' window, and their hold buffers are counted apart.
     - our hold-buffer script per clock pair, for the macro pins by clock and for ``shift`` (make
       signoff, and by hand after the tree and global route)
   * - R20
     - A reset flop behind a clock gate whose enable is low in reset gets no edge during an 80 ns
       sys_rst_n and leaves reset with its old state.
     - medium
     - The RTL was read for registers with a reset behind a ``vsb_clk_gate``. The held set and the
       pixel output's frame timing have one, and both gates open in reset. The status snapshots
       are not cleared in reset. Each is cleared through its gate at the edge at which its pair
       reopens.
     - bench runs reset_alone (FRAMES_STORED after sys_rst_n) and reset_min
   * - R21
     - Chains are stitched before the tree exists, so neighbours in a chain often sit on
       different branches and each such hop may need a hold buffer in ``shift``.
     - low
     - Shift hold is repaired with the rest, and its share is reported. The stitch walks the
       bank row in vertical bands, so that few hops cross a bank, and the ECO checks every net on
       its extracted wire before it ends.
     - our hold-buffer script for ``shift``; shift hold at SS, TT and FF; electrical in sign-off
   * - R22
     - The gate stage budget assumes ICGx4, but synthesis maps every gate to ICGx1.
     - low
     - The tree script resizes every gate and each clone to ICGx4 before the tree is built.
     - our clock tree script (insertion)
   * - R23
     - Every free M7 track lies beside a reserved track of the fabric bus, so an M7 clock wire runs
       at minimum spacing beside a bus that the block's timing never sees.
     - low
     - Clock nets are routed on M4 to M6.
     - the CI floorplan check of the routing layers
   * - E1
     - The patched copy ran release 1.1's bench. Five runs failed on INFO (0x3F read 020a where
       0100 was expected), and the AXI model answered OKAY to every response, so no error count
       was ever checked.
     - high
     - The bench and the reference model are patched in the ECO's patches, written from the interface
       specification's change and not from the RTL patch, with error responses on B and R and
       checks of WRITE_ERRORS, READ_ERRORS and INFO.
     - the patched bench in every run of the ECO's sign-off configuration, and its mutants
   * - E2
     - The frozen placement check fails on every cell that the ECO removes (530 in a trial on the
       placed database), and the configuration excepted only fill and the new registers.
     - high
     - The ECO's ``[frozen]`` table is written by the ECO's own generator from the ECO stage's
       list of removed cells and committed.
     - frozen in the ECO's sign-off run
   * - E3
     - The cones took their port inputs from the raw port nets, beside the input buffers, and
       ``axi_bresp[1]`` and ``axi_rresp[1]``, unread in release 1.1, had no input buffer at all.
     - medium
     - A cone takes the output of its port's input buffer, past any hold buffers in front of it,
       and the two inputs each get a buffer of the same cell beside the pin.
     - electrical and the port budgets in the ECO's sign-off run
   * - E4
     - ``runs/signoff.csv`` holds no figures of the ECO's configuration, so its record check has
       nothing to compare.
     - medium
     - The ECO's sign-off run is recorded with ``--record``.
     - record in the ECO's sign-off run
   * - E5
     - A new flop placed after a chain's last flop would take scan_out onto its functional output
       net and leave the port's output buffer driving only a shift input.
     - low
     - A chain's last flop is never taken as a new flop's neighbour.
     - scan shift through every chain of the ECO's netlist; electrical
   * - E6
     - The new bits of a vector all start at one point, so the 32 counter bits could all join the
       clock leaf nearest to it, 56 sinks on a leaf built for 24.
     - low
     - A leaf takes at most eight new registers, and the next one goes to the nearest leaf with
       room.
     - the clock tree script on the ECO's layout in both modes at SS, TT and FF
   * - E7
     - With ``views: finish handoff`` a parallel make could start the views before the final
       layout was written.
     - low
     - ``views`` calls the hand-off stages from its recipe, after ``finish``.
     - ``make signoff``
   * - S1
     - Tying every input of every spare cell leaves a spare scan flop with SI, SE and CLK tied and
       QN open, so no chain can shift through it and the next flop's SI is undriven. A
       dont-touch instance also refuses the pin edits of the stitch and the tree builder
       (ODB-0370).
     - high
     - Spare gates are tied and then set dont-touch. Spare flops take D from the tie and CLK, SI,
       SE and QN on the tree and the chains, and stay free of dont-touch. ASAP7 has no two-input
       mux, so the mix takes AO22 and inverters.
     - ``check_spares`` after every stage, seen to fail once (``tests/spare_cells_bad.sh``); the
       scan shift through every chain
   * - S2
     - A restitch that walks nearby leaves in the north band, where core and fab flops sit side
       by side, adds a clock crossing whose lockup latch has no branch, and the balance steps at
       global route and in the timing ECO find latches by that branch.
     - high
     - The restitch keeps each chain's sequence of functional clocks and its latches, and the
       stage fails on a clock change without a latch or a latch without its branch.
     - the chain check in the tree stage and the views, seen to fail once
       (``tests/scan_chains_bad.sh``); shift hold at FF in sign-off
   * - S3
     - fab_clk to fab_clk holds 53.1 of 7,553.0 um2 (0.703%). With the shift target met the
       denominator falls to about 7,339 um2 and the same buffers read 0.72%, over a 0.70% cap.
     - medium
     - The cap on functional pairs is an area, 53.1 um2.
     - the hold-share script on the final layout, with the respin's targets
   * - S4
     - Release 1.2 reads 41.0939 mW, over a 41.09 mW goal, and spare flops on 1 GHz leaves add
       clock power.
     - medium
     - The goal is 41.15 mW (estimate).
     - goals in sign-off
   * - S5
     - The release run starts empty and the ECO build is retired, so no release 1.2 abstract exists
       in it, and a pin moved by a later commit would still pass.
     - medium
     - A ``[frozen]`` table keeps ports, pins, pin order and outline against a committed DEF of
       release 1.2's die, rows, pins and macros, written by ``tests/release_pins.tcl``. The
       sign-off command reads a DEF start only if it holds a cell, so the fixed macros stay in it.
     - frozen in every sign-off run; the run record compares the LEF abstract's pins and size
       with release 1.2's
   * - S6
     - The restitch scores a step from a leaf in one bank channel to a leaf in the next, across two
       banks, at 41.4 + 20 = 61.4 um, less than a step to the south band, so it has no reason to
       keep to the row's edges as the placement stitch did. The wire then runs over the banks,
       where M5 and M6 carry the straps and data buses, or about 125 um around the row.
     - medium
     - A step with a bank between its ends is measured around the bank row, past its nearer edge,
       in the leaf order and inside a leaf. The restitch report counts steps across a bank in the
       row against the placement stitch.
     - the tree stage's chain report; slew and capacitance in sign-off
   * - S7
     - The plan said only that the walk ends at the old last flop's leaf, so any of 23 other flops
       could end up beside a lockup latch, and a synchronizer swap could move the one that did.
     - low
     - The walk starts with the flop that began the clock's old walk and ends with the one that
       ended it. The placement stitch already keeps first stages off a latch's input, so no swap
       falls there.
     - the chain check (latch clock, first stages) in the tree stage and the views; shift hold at
       FF in sign-off
   * - S8
     - A metal-only fix that takes a spare gate must move its inputs off the tie, and
       ``check_spares`` fails on that, so the fix's own run would fail.
     - low
     - A spare taken into the logic is named in ``4_spare_cells_used.txt`` beside the listing and
       is then held to its master alone.
     - ``tests/spare_cells_bad.sh`` (an untied gate fails, and passes once it is named as used)
   * - S9
     - One 16-bit counter and its pulse flop are 17 flops, and the south band has 16 spare flops.
     - low
     - The plan counts the bank row's 20 core_clk spare flops, south of the row, with the south
       band's.
     - none beyond the plan, since no change uses the spares in release 1.3
   * - S10
     - The pair cap is release 1.2's own figure for fab_clk to fab_clk, whose cause (256 R data pin
       registers at 0 ps minimum input delay) the respin keeps, so one buffer more than release
       1.2 misses it.
     - low
     - The cap stays as set. The repair after the tree now reads its SDC on the padded tree and
       the timing ECO after its SPEF, as sign-off does, so port hold is repaired against the
       reference register that sign-off takes. Before, the tree stage chose it before padding, and
       respin-2's tree stage put 520 buffers on this pair against respin-1's 429. Global route and
       the timing ECO still read it before their branch balance, and respin-4 missed the cap by
       0.3 um2 after global route. Global route now reads the SDC in a session of its own after
       its balance, and signoff-11 holds 52.4 um2 on this pair.
     - the hold-share script's targets on the final layout (met in signoff-11)
   * - S11
     - The plan still said roughly 470 flops a chain, where the design has 10,036 flops and 76
       spare flops, and priced hold buffers at 0.058 um2 where release 1.2 averaged 0.102 um2, which
       puts its likelier estimate for the macro pins at 10.0% instead of 6.9%.
     - low
     - Both figures are restated from the measured data.
     - none beyond the plan


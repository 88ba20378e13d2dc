Release 1.2 ECO plan
====================

Release 1.2 counts AXI error responses. WRITE_ERRORS (0x31) and READ_ERRORS (0x32) count B
responses and R beats with BRESP[1] or RRESP[1] set, and INFO reads version 2 (``interface.rst``,
Registers and Changes from release 1.1). The change is made as an ECO on release 1.1's final
routed database, so that every cell, wire and clock branch that the change does not need keeps
its place and its sign-off.

Release 1.1's RTL, bench, model and the scripts that build its database stay as they are, and
``make`` still rebuilds that database. The RTL, bench and model changes are patches in ``eco/``,
which ``make eco-src`` applies to a copy under ``build/eco/src``.


The RTL change
--------------

- ``vsb_axi_mgr`` registers ``bvalid & bready & bresp[1]`` and ``rvalid & rready & rresp[1]`` in
  two fab_clk flops beside the pins (``b_error_seen``, ``r_error_seen``). Each is passed to core_clk
  like ``b_seen``, as a one-cycle pulse at the core edge that ends on the next fab edge
  (``st_write_error``, ``st_read_error``).
- ``vsb_cfg_sync`` counts the two pulses in two more saturating 16-bit counters of its core status
  bank. They join the core status word as bits 223:192, above the 192 bits of release 1.1, so the
  word keeps its snapshot timing and every old bit its place.
- ``vsb_cmd`` reads the new bits at 0x31 and 0x32, and INFO's version field reads 2.

The count path is fab_clk to core_clk in one core period, as for ``b_seen``, then core_clk to
emu_clk on the request and acknowledge pair of the status word, whose data flops load through a
clock gate once the request has been synchronized. No new clock-domain crossing scheme is added.


Cones
-----

The patched copy is synthesized with release 1.1's script and settings. ``eco/cones.py`` then
compares its registers with release 1.1's netlist by name and takes, from the patched netlist, the
fan-in cone of every new register and of every register listed in ``eco/changed_registers.txt``.
A cone is traced from the register's D input back to register outputs, ports and macro pins,
which the layout already has, and every gate on the way is copied into the layout under the name
``eco_`` and its synthesized name. A cone that starts at an input port takes the output of that
port's input buffer. ``axi_bresp[1]`` and ``axi_rresp[1]`` had no load in release 1.1 and so no
buffer, and each gets one beside its pin, of the cell that the other inputs have. New registers keep their synthesized names, so that the
equivalence checks pair them.

The changed registers are those whose D function changes: the 16 data bits of each of the four
readback queue entries, which load the read multiplexer's output. Entry 0 is named after the
top-level ``rb_data`` bus. Their address bits, and every other register of release 1.1, keep their
cones. A register left out of the list by mistake shows as a failed point in the equivalence check
against the patched synthesis.

Figures from the synthesis of the patched copy of this plan's commit:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Clock
     - Cone cells
   * - ``u_axi_mgr.b_error_seen``, ``r_error_seen``
     - 2 new
     - fab_clk_root
     - 7 each
   * - ``st_write_error``, ``st_read_error``
     - 2 new
     - core_clk_root
     - 10 each
   * - ``u_cfg_sync.core_counts[175:144]``
     - 32 new
     - core_clk_root
     - 136
   * - ``u_cfg_sync.core_snapshot[223:192]``
     - 32 new
     - ``u_snapshot_gate`` (core)
     - 44
   * - ``u_cfg_sync.core_status_q[223:192]``
     - 32 new
     - ``u_core_status.u_data_gate`` (emu)
     - 32
   * - ``rb_data[15:0]``, ``u_cmd.g_rb[1..3].entry_q[15:0]``
     - 64 changed
     - emu_clk_root
     - 539 and 637, mostly shared
   * - total
     - 100 new, 64 changed
     -
     - 912

The read multiplexer is copied whole, because its gates have other names and another structure
in the patched synthesis, and the old one is then removed where nothing else reads it. The copy
of each reset synchronizer's test mux that the counters' cones carry drives only new cells.

Removal sweeps back from the old D nets of the changed registers. A cell is removed when none of
its outputs has a load left, and the sweep goes on through its inputs. Hold buffers on those nets
go with them. A register, macro, clock gate or clock cell that would be left without loads stops
the stage, since none is expected to.


Placement
---------

Fill cells are removed first and put back by the finishing stage. A new bit of an existing
vector (counts, snapshot, status word) starts at the centre of that vector's bits in release 1.1,
which puts the counters beside the core status counters and the status word beside its other bits.
Every other new cell starts at the mean place of the pins on its nets, averaged over eight rounds
so that a cone settles between its leaves and its register. The two pin flops settle beside
``axi_bresp`` and ``axi_rresp`` on the north edge, and the read multiplexer between the
configuration registers and the readback queue. In eco-2 the read multiplexer and the status bits
landed in the south band east of its centre, beside the command logic, with the counters a little
west of them (``runs/eco-2-cells.png``). The legalizer then places only the new cells, into the
nearest free sites, with every cell of release 1.1 locked.

Slew, capacitance and fanout are repaired with every cell of release 1.1 set dont-touch, so that
only new cells are sized and only new nets buffered. Setup is repaired only where the ECO has left
it worse than release 1.1 did, and by buffering alone, because the repairer's other moves resize
or rewire old cells. Hold is repaired at FF with an 8 ps margin by delay cells in front of the
short paths' loads. No old cell is resized or moved, and the stage fails if one has moved.


Clock and scan hookup
---------------------

A new register joins the clock net of the nearest register of release 1.1 that shares its clock
net in the patched netlist: the counters and error pulses a core_clk_root leaf, the pin flops a
fab_clk_root leaf, the snapshot bits a leaf of ``u_snapshot_gate`` and the status word's bits a
leaf of ``u_core_status.u_data_gate``. No clock cell is added, moved or resized. The new bits of
a vector start at one point, so a leaf takes at most eight new registers, and the next one goes to
the nearest leaf with room. Against the 24 sinks that the tree stage gives a leaf, eight more
registers add about 4 fF and a few picoseconds at that leaf. The clock tree script is run on the
ECO's layout in both modes at SS, TT and FF, against skew within 80 ps, insertion at most 350 ps
and the core/fab match within 40 ps.

A new flop goes into a chain right after the nearest scan flop of its own functional clock whose
successor in the chain has that clock too, and takes that flop's shift enable. No chain then
gains a clock crossing, so no lockup latch is added. A chain's last flop is not taken, so that
each scan_out keeps its output buffer, and neither is a flop with an asynchronous reset, which
shifts through a mux in front of D. Each flop already added to a chain counts as 2 um more
distance to that chain's slots, which spreads the new flops over the chains that pass them.
Release 1.1's chains hold 621 flops each, so one chain could take up to 62 new flops and the
chains would still be within 10%. The stage fails if they are not. The listing of the chains is
written under the name that the view and scan protocol scripts read, and the scan shift
simulation runs through every chain of the ECO's netlist.


Routing
-------

Only the nets whose pins change lose their wires: the new nets, the cone leaves that gain loads,
the old D nets, the clock leaves that gain sinks, the chain nets that are split and the shift
enable nets. They are routed again from an incremental global route, and detailed routing starts
from the kept wires. Where the router finds a pin without an access point (DRT-1231), the nets of
that pin's cell lose their wires too and it starts again. Release 1.1's timing ECO met that error
four times in three attempts and routes the whole block again for that reason, and this one tries
the incremental route first. Should it fail the same way, the fallback is a whole reroute, which
would break the nets_rerouted goal below and is recorded as such.

The repairs before routing see no wire on the new nets. The routed layout is therefore extracted
and timed at both corners. A net over the slew or capacitance limit gets a buffer beside its
driver, setup or hold worse than release 1.1 left it (or than zero) is repaired again on the
extracted wire with the old cells still held, and the touched nets are routed again, for up to
three rounds. The stage fails if anything is still short. The finishing stage then fills,
extracts and writes the GDS as for release 1.1.


An all-layer ECO
----------------

Release 1.1 has no spare cells, so the new gates take base layers and every metal layer. A
metal-only ECO would have needed spare cells placed at release 1.1's global placement, spread
over the north band, the south band's centre and the east strip, with their inputs tied and set
dont-touch. The copy above needs 100 flops and about 900 gates, mostly AND, OR and AO/OA cells of
the read multiplexer. A smaller patch (a new multiplexer stage after the old one, taking only the
two new addresses) would have needed about 40 spare gates, and the 100 new flops would have needed
100 spare scan flops on the right clock leaves.


Frozen design
-------------

``signoff/quartz_vsb_eco.toml`` compares the ECO's final layout with release 1.1's final database.
Its ``[frozen]`` table is in ``signoff/quartz_vsb_eco_frozen.toml``, which ``make eco-frozen``
writes from the ECO stage's list of removed cells and the patch's new registers. The frozen check
does not count fill cells, which the ECO takes out and the finishing stage puts back.

.. list-table::
   :header-rows: 1

   * - Kept
     - Reason
   * - ports, pins, pin order, outline
     - the top's floorplan and abstract are unchanged
   * - placement
     - no cell of release 1.1 moves, except those below
   * - clock tree
     - the tree's cells, places and sinks stay, with the new sinks below

.. list-table::
   :header-rows: 1

   * - Except
     - Reason
   * - the cells of the old cones and their hold buffers
     - removed by the sweep, listed by the ECO stage in ``reports/8_eco_removed.txt``
   * - the 100 new registers
     - new sinks of existing clock leaves

The ECO's own goals, from the figures above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - cells_added
     - at most 1,600
     - 1,012 patch cells and up to about 600 repair and hold buffers
   * - cells_removed
     - at most 1,000
     - the old read multiplexer and its hold buffers, the size of the new one
   * - cells_resized
     - 0
     - every old cell is dont-touch during repair
   * - cells_moved
     - 0
     - every old cell is locked during legalization
   * - nets_rerouted
     - at most 3,000
     - about 1,100 new nets, 570 cone leaves, old D nets, leaves, chain and enable nets

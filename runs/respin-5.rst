Respin 5: port delays read again after the branch balance, stopped in global route
=================================================================================

Respin 5 was ``make global-route`` at 6 threads on commit 9c68f24, with release 1.3's first RTL
(that of 9d46140) and an empty build folder. It was to show whether reading the two files of port
delays again after global route's branch balance keeps the fab_clk to fab_clk hold buffers under
the respin's cap of 53.1 um2. Respin-4 had missed it by 0.3 um2, because global route chose the
port reference register before its balance moved the clocks.

Synthesis to the repair after the tree took 17 minutes:

.. code-block:: text

   group         setup WNS    setup TNS  failing     hold WNS     hold TNS  failing
   core_clk           5.54          0.0        0         9.96          0.0        0
   hold buffers            1829, 186.7 um2, 2.59 % of cell area
   BALANCE: 158 clock branches toward 294.9 ps at ss, 3 pads removed, 52 added

The global route session then wrote nothing for 32 minutes after its balance. A stack of the
session showed it inside the port files' ``at_mean_arrival``:

.. code-block:: text

   #1  sta::sortByPathName(sta::PinSet const*, sta::Network const*)
   #2  sta::ExceptionFromTo::to_string[abi:cxx11](sta::Network const*) const
   #6  sta::Tag::to_string[abi:cxx11](bool, bool, sta::StaState const*) const

When the SDC is first read, the port files come before the scan exceptions, whose pin lists hold
every SI pin, so the path tags carry none of them. Read again in the same session, every tag
carries those exceptions, and naming a tag sorts a list of about 10,000 pins. The run was stopped
there.

Global route is now two sessions (commit 17b0edd). The first routes, repairs slew and capacitance
and balances the branches, and writes ``6_grt_balanced.odb``. The second routes that database
again, reads the whole SDC on its wire, so that each port delay counts from the register nearest
the balanced mean arrival, and repairs setup and hold. The timing ECO reads the SDC once, after the
extracted wire, as before. Its balance moves the arrivals far less than global route's, and the
sign-off figures of the next run show what it leaves.

Nothing after the tree was measured in this run, so the table of runs gives no slack or hold for
it.

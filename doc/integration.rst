Integration notes
=================

dharana_qm is delivered as one hard block for sky130 hd, with its own power
grid and clock trees. This page tells you what the chip must provide around
it. The ports and their behaviour are in the interface specification, and the
floorplan and grid in the plan.

Placement and pins
------------------

The block is a 3,740 by 1,870 um rectangle. Place it with header lookup on
its west side, the cell-memory controller on its east side and the scheduler
on its north side; test, reset and ``clk_core`` enter from the south, near the
centre. The pins are on met2 (north and south edges) and met3 (west and east
edges).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Clock
     - Budget inside the block (input / output)
   * - west
     - ``clk_line``, ``cin_``
     - ``clk_line``
     - 4.5 / 5.0 ns of the 12.86 ns period left outside
   * - east
     - ``cm_``
     - ``clk_core``
     - 4.5 / 5.0 ns left outside
   * - north
     - ``sch_``
     - ``clk_core``
     - 4.0 / 4.5 ns left outside
   * - south
     - ``clk_core``, ``rst_core_n``, ``rst_line_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - tester
     - 10 / 10 ns in scan shift

The budgets are counted from the mean clock arrival at the block's port
registers, so the chip's clock must reach the block's clock pins with the
same insertion delay that its neighbours' registers see, less the block's
own tree. Every port is registered inside the block next to its pin.
Inputs are characterized with a ``sky130_fd_sc_hd__buf_4`` driver and outputs
with a 20 fF load.

Power
-----

The supply enters at the ends of the met5 straps on the west and east edges
(42 pins per net, VDD and VSS, a pair every 100.76 um). Abut or strap the
chip's grid to those ends on met5. The block uses met1 to met4 for signals and
met5 only for its grid, so the chip may route over it on met5 only where no
strap lies. The static drop inside the block was estimated at 1.1% per rail
with 6 mW for each SRAM; the chip's own drop adds to it, and the 3% limit is
shared between them.

Clocks and resets
-----------------

``clk_core`` (100 MHz) and ``clk_line`` (77.76 MHz) are asynchronous to each
other and enter the block at the south centre and the west edge. Both must
run while either reset is asserted. ``rst_core_n`` and ``rst_line_n`` are
asynchronous, active low, and each needs at least 8 cycles of its clocks (8
of each clock for ``rst_core_n``). A core reset voids every slot that the
scheduler holds, so the scheduler must be reset with the core, or forget its
slots, before ``sch_rel_ready`` rises again.

Test
----

Scan has sixteen chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 and 1
hold the ``clk_line`` registers and chains 2 to 15 the ``clk_core`` registers,
so each chain is clocked by one clock. Hold ``test_mode`` and ``scan_en`` at 1
to shift at 25 MHz on both clocks, and at 0 in functional mode. In test mode
the resets pass straight from their pins to the registers.

Hand-off views
--------------

``make handoff`` writes the views into build/flow/handoff: an abstract LEF
with every met5 strap as a supply pin and the die obstructed on every layer,
Liberty timing models of the func mode at the slow, typical and fast corners
(each written in a session of its own, from the SDC without its driving
cells), the GDS, the netlist, the SPEF of each corner and the SDC. The SDC
reads ``SIGNOFF_MODE`` (``func`` or ``shift``) and sources the sign-off
command's helper for the mean clock arrival. ``make check-handoff`` loads
every view and compares their pins. The timing models leave out the
exceptions that name a ``-to`` or ``-through`` point, so the crossing bounds
are not in them. The SRAMs inside the block have a typical Liberty view
only, so the block's timing at the slow and fast corners rests on that view
with a 10% derate and is an estimate.

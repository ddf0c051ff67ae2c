Integration notes
=================

dharana_qm is delivered as one hard block for sky130 hd, 3,740 by 1,870 um,
with its own power grid and clock trees. You place it as a macro, feed its
met5 grid from the west and east edges, bring its two clocks and resets, and
time its ports with the Liberty models against the budgets below. The ports
and their behaviour are specified in the interface specification, and the
floorplan and grid in the plan. The block that goes to the chip is the
layout after the kit-update ECO, and the views of the frozen layout are
built beside it for reference.

Release 1.3 is a speed grade. ``clk_core`` runs at 9.0 ns in functional
mode, and the port budgets stay as they were in ns. The layout is a new
base, so every mask changes, but the outline and pins stay. Read and clear
(opcode 4), which release 1.2 made as a metal-only ECO on the kit-update
layout, is now in the RTL and so in every layout, the frozen one included.
No metal change is pending. The base still carries its spare cells for a
later change in metal. Release 1.2, with its metal-only ECO, can still be
built at commit 73b0566.

Pins
----

Each interface leaves the block on the edge that faces its neighbour. Pins on
the west and east edges are on met3, pins on the north and south edges on
met2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Neighbour
   * - west
     - ``clk_line``, ``cin_valid``, ``cin_ready``, ``cin_first``,
       ``cin_circuit[8:0]``, ``cin_data[31:0]``
     - header lookup (abuts)
   * - east
     - ``cm_valid``, ``cm_ready``, ``cm_first``, ``cm_slot[11:0]``,
       ``cm_data[31:0]``
     - cell-memory controller
   * - north
     - ``sch_deq_*`` and ``sch_rsp_*`` over the gap between the third and
       fourth SRAM of the north row from the west, ``sch_rel_*`` over the
       gap between the fourth and fifth
     - scheduler
   * - south
     - ``clk_core``, ``rst_core_n``, ``rst_line_n``, ``test_mode`` and
       ``scan_en`` under the gap between the third and fourth SRAM of the
       south row from the west; ``scan_in[15:0]`` and ``scan_out[15:0]``
       under the other three gaps, the line clock's chains under the
       westmost
     - reset, tester

Every port is registered inside the block next to its pin. No data port
path passes through an SRAM or crosses between the two clocks, and only
``rst_core_n`` reaches the registers of both.

Clocks and resets
-----------------

``clk_core`` runs at 111.1 MHz (9.0 ns), where it ran at 100 MHz up to
release 1.2. ``clk_line`` runs at 77.76 MHz (12.86 ns) from the framers,
asynchronous to ``clk_core``. In scan shift both run at 25 MHz from the
tester. The block has a balanced tree on each clock, so you bring
each clock to its pin with no tree of yours inside the outline. The
insertion table of the views gives the tree's mean delay from the clock pin
to the registers, and each Liberty model its range. In release 1.0's ECO
layout it was 2.92 ns on ``clk_core`` and 1.28 ns on ``clk_line`` at the
slow corner, 1.65 and 0.75 ns at the typical and 1.11 and 0.53 ns at the
fast corner. Later releases differ, so take the figures from the table of
the views you use.

The sign-off reports a later mean arrival for the same layout, 3.21 ns on
``clk_core`` at the slow corner, because it counts from the edge at the
input of the SDC's ``buf_4`` driver on the clock port and extracts the
layout with its own tool. ``make clock-parts`` measures each step from the
one figure to the other in a session of its own, on the ECO set at the slow
corner. The table gives release 1.0's ECO layout (build of commit 857c40e):

.. list-table::
   :header-rows: 1

   * - Conditions
     - ``clk_core``
     - ``clk_line``
   * - undriven edge at the pin, flow's extraction (insertion table)
     - 2.924 ns
     - 1.282 ns
   * - with the ``buf_4`` driver
     - 3.176 ns
     - 1.381 ns
   * - the same without the 5% derates
     - 3.176 ns
     - 1.381 ns
   * - with the driver and the sign-off's extraction
     - 3.205 ns
     - 1.410 ns

The driver accounts for 0.25 ns on ``clk_core``. About 0.16 ns of it is the
``buf_4``'s own delay into the port net (47 fF), and the rest is the root
inverter switching more slowly on the driver's 0.2 ns edge than on an ideal
one. The derates move early and late arrivals by 5% each way, so the mean,
which lies midway, does not move. The sign-off's extraction adds 0.03 ns.
The registers see their clock at your tree's arrival at the block's clock
pin plus the table's figure, and a slow edge at the pin adds to that, as
the 0.09 ns of the ``buf_4``'s edge shows. Keep the edge at the pin fast.

Both resets are asynchronous and active low, and both clocks must run while
either is asserted. Each is released into its domain through a two-flop
synchronizer, and in test mode the pins drive the registers directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_line_n`` alone
     - 8 ``clk_line`` cycles
     - drops the cell being received at the west port; cells already in the
       crossing and everything in the core are kept
   * - ``rst_core_n`` alone
     - 8 ``clk_core`` and 8 ``clk_line`` cycles
     - empties every queue, returns every slot, clears the crossing and the
       cell being received, restores every register and voids every slot
       that the scheduler holds
   * - both
     - the longer of the two
     - as ``rst_core_n``

After ``rst_core_n`` is released the core spends about 520 cycles
initializing its circuit state. Until then ``cin_ready``, ``sch_deq_ready``
and ``sch_rel_ready`` are low. Because a core reset voids every slot that
the scheduler holds, reset the scheduler with the core, or have it discard
its slots, before ``sch_rel_ready`` rises again.

Port budgets
------------

The budgets are the delays left outside the block, counted from the mean
clock arrival at the block's registers. For them to hold, your tree must
clock the neighbours' registers as late as the block's registers see their
clock, which is the arrival at the block's clock pin plus the insertion
delay in ``dharana_qm_insertion.tcl``. Inputs are characterized with a
``sky130_fd_sc_hd__buf_4`` driver and outputs with a 20 fF load. The
budgets are the same in ns as in release 1.2, so the neighbours keep the
delays that they had, and the block takes the shorter ``clk_core`` period
out of its own part of each path.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``cin_*``
     - ``clk_line``
     - 4.5 ns
     - 5.0 ns
   * - ``cm_*``
     - ``clk_core``
     - 4.5 ns
     - 5.0 ns
   * - ``sch_*``
     - ``clk_core``
     - 4.0 ns
     - 4.5 ns
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``clk_line``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_in[15:2]``, ``scan_out[15:2]``
     - ``clk_core``
     - 4.0 ns
     - 4.0 ns
   * - every port in scan shift
     - its chain's clock at 40 ns
     - 10 ns
     - 10 ns

The minimum delays are 0 ns throughout. ``test_mode`` and ``scan_en`` are
held at 0 in functional mode. The reset pins carry no budget; each is bound
to 10 ns from the pin to the registers, without clock latency.

Supply
------

The grid runs on met5 straps (3.2 um, VDD and VSS 12 um apart, a pair every
100.76 um) from the west to the east edge, with two extra pairs of 1.74 um
over the turned holding FIFO. Join your grid to the strap ends on met5 at
the west and east edges, either by abutting straps at the same height or by
carrying each strap out to a strap of yours and dropping vias there. The
abstract makes every met5 strap a pin of its net over its whole length, but
it also blocks met5 over the whole outline, so you cannot route over the
block on any layer.

The static drop limit of 3% per rail is shared between the levels, since
the drops add. The block's own drop, fed at its strap ends with 6 mW for
each SRAM, was 1.00% (18.1 mV) at sign-off of release 1.2's frozen layout
and 1.01% (18.1 mV) at 169.5 mW after its kit-update ECO. That left your
grid about 1.99% (36 mV) per rail from the supply to the strap ends.
Release 1.3 is expected to draw more at its faster core clock, so take its
measured drop and power from the README's Targets and results before you
size your grid.

Hand-off views
--------------

``make handoff`` writes two sets of views into build/flow/handoff (under
the build folder given as ``BUILD``): ``eco``, from the layout after the kit
update in build/eco/final, which is what goes to the chip, and ``frozen``,
from the frozen layout in build/flow/final, for reference. Both layouts
carry read and clear. ``make check-handoff`` checks them and ``make
handoff-trial`` tries them in a small top, as described below. The timing
models and the insertion table of the ECO set come from the updated kit's
cell libraries and its extraction rules. The models, and the SDC views of
the func mode, take ``clk_core`` at 9.0 ns.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Left out
   * - ``dharana_qm.gds``
     - the full layout, cells and SRAMs merged; the top's pin shapes are
       drawn on the drawing datatype too, so that your wires meet them
     - 
   * - ``dharana_qm.lef``
     - outline, signal pins, every met5 strap as a supply pin, met1 to
       met5 blocked over the whole outline
     - the routing inside; no room over the block
   * - ``dharana_qm_CORNER.lib``
     - timing model of the func mode at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95: setup and hold of each input, clock-to-output of each
       output, the clock tree's range, pin loads and limits
     - shift mode, power, the exceptions that name a ``-to`` or
       ``-through`` point, and the 5% derate on clock-to-output (see below)
   * - ``dharana_qm_insertion.tcl``
     - the mean clock arrival at the registers, from an undriven edge at
       the clock pin, for each clock and corner
     - 
   * - ``dharana_qm.v``
     - the routed netlist, without fill, decap and tap cells
     - 
   * - ``dharana_qm_CORNER.spef``
     - parasitics extracted with the maximum (slow), nominal (typical) and
       minimum (fast) rules
     - 
   * - ``dharana_qm_MODE_CORNER.sdc``
     - the block's constraints of func and shift at each corner, for its
       netlist and that corner's SPEF, generated from the project's SDC and
       the routed layout
     - nothing; the file reads no other file

Each corner's model is written in a session that has only that corner's
libraries loaded and reads the SDC without its driving cells. With several
corners loaded the fast model would take the slow clock-to-output, which
hides hold misses at the top, and a driving cell on the clock port would be
counted into every arc.

The project's SDC counts the budgets from the mean clock arrival through a
helper of the sign-off tool, which names the register nearest the mean as
the reference pin of every budget. The timer takes that pin's arrival late
(5% derated up) for a maximum delay and early for a minimum one. The SDC
views have this resolved into numbers. Each is written for one mode at one
corner, in a session that has only that corner's libraries and SPEF
loaded, and adds the mean early or late arrival of the clock's registers
to every input delay and takes it off every output delay. It also
propagates the clocks and fixes its mode, and its header lists the mean,
early and late arrival of each clock. Load the view of each corner with
that corner's libraries and SPEF of the same set, one corner to a session
or each in the scene of its corner, for example::

    read_liberty sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty dharana_qm_ss_100C_1v60.lib
    ...
    read_spef dharana_qm_ss_100C_1v60.spef
    read_sdc dharana_qm_func_ss_100C_1v60.sdc

SRAM figures
------------

The kit's SRAM has a typical Liberty view only. Its slow and fast views are
scaled from that view by the ratio of the kit cells' delays at those
corners to their typical delays, and the SRAMs take a 10% derate instead of
5% for it. The SRAM's power is the specification's estimate of 6 mW. The
block's timing at the slow and fast corners wherever a path meets an SRAM,
and its power and static drop, are therefore estimates. The port arcs of the
models meet no SRAM.

Checking the views
------------------

``make check-handoff`` loads the abstract, the three models, the insertion
table and the SDC views in the open tools and compares their pins. It then
times the netlist with each SPEF in a session of its own, once with the
project's SDC as sign-off reads it and once with the SDC view of that mode
and corner. The mean arrival in the view's header must lie within 10 ps of
the mean that the helper measures in the session with the project's SDC,
and the two must time the same ports and give each the same setup and hold
slack, within 1.1 times the distance of the two means plus 1 ps. The
helper counts from a register, the view from the mean itself, and in
release 1.0's last run (runs/handoff.rst) the two SDCs agreed within 0.7 ps
at every mode and corner on both sets. The check is also run on three
altered copies of the ECO set's func view at the slow corner, and fails on
each as it must: one counts from a ``clk_core`` arrival 12 ps late in its
budgets and its header, one 5 ps late in its budgets alone, and one has
only its header 12 ps off.

The SPEF views are the flow's extraction. Sign-off extracts the layout
afresh with its own tool, so its port slacks differ from those of the SPEF
views, in a development build of release 1.0 by up to 0.14 ns at the slow
corner and 0.04 ns at the others. With the sign-off's parasitics the same
sessions reproduce its output port slacks within 1 ps.

Trial top
---------

``make handoff-trial`` builds the top in chip/: a die 100 um wider than the
block on the west and east and 40 um on the north and south, the block as
its only macro, a top pin facing each block pin, a 30 um VDD and a 30 um VSS
strap on met4 in each side margin with feed pins at both ends, and each of
the block's met5 straps carried out on met5 to the margin strap of its net.
It routes the signals, checks the router's result and that both supplies
reach the block, and times every port at each corner with the block's
model. Its constraints (chip/trial.sdc) take the budgets above against the
block's clock pin plus the insertion delay, and put the 5% derate on the
model's delay arcs and the top's wires.

The trial's slacks differ from the flat block's, as sign-off times it, for
the reasons below. The figures are from the trial of release 1.0, the last
one recorded.

* Sign-off takes the reference register's clock arrival late for setup and
  early for hold, 5% apart each way, and the trial the insertion delay
  midway. Inputs therefore gain about 5% of the insertion delay at the top
  in both checks, and outputs lose as much: about 0.2 ns on ``clk_core``
  and 0.06 ns on ``clk_line`` at the slow corner.
* The top's own wires, 40 to 100 um from its pins to the block's, add
  their delay to every port and their load to the block's output drivers,
  which the flat timing sees with the 20 fF load alone. Outputs lose
  up to another 0.2 ns of setup at the slow corner for it.
* The models' clock-to-output arcs are written midway, with early and late
  tables within a few picoseconds, where the flat timing derates the launch
  tree and the output path by 5%. Without a derate on the block instance
  the top's output setup and hold would both be optimistic, the hold by
  about 0.3 ns at the slow corner. Put ``set_timing_derate -early 0.95
  -late 1.05 -cell_delay`` on the instance, as the trial does; the setup and
  hold arcs of the inputs already carry the derate.
* The models leave out exceptions that name a ``-to`` or ``-through`` point.
  Those are the crossing bounds between the clocks and their hold
  exclusions, which apply inside the block only, so no port changes.
* The reset pins' bound of 10 ns ignores clock latency in the block's SDC.
  The model folds the latency of the capturing registers into the reset's
  setup arc, so the same bound at the top is looser by that latency. The
  resets had 1.2 to 1.7 ns more slack at the top than flat at the slow
  corner. Bound the resets at the top by that much less, or time them flat.

Each corner's table, with the figures of the last run, is in the hand-off
run record.

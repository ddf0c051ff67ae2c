A designed clock tree for clk_core, and the south pins in the gaps
==================================================================

``clk_core`` used to enter at the south centre, under ``u_link_ram6``, and
the tree builder made one tree for all of its 10,280 sinks from there. That
tree came out 18 to 20 levels deep and about 4.2 ns long at the slow
corner, and the 5% derate on each side of its latency costs every path.
Its root ran along the south strip to a gap, as did the wires of the reset,
test and scan pins around it, and they made the global router's hot spot
in the strip under ``u_link_ram6``.

The pin now sits under the gap between ``u_link_ram6`` and ``u_link_ram7``,
under the middle of the channel's logic, and a trunk placed by the flow
carries the clock up the gap and along the channel to seventeen taps: a
root inverter at the pin, five hub inverters at the top of the riser, a
relay for the west end, nine channel taps and, in each gap, a feeder and a
strip tap for either strip. The builder makes the trees below the taps, the
gated branches first, and the flow evens the taps out with buffers and
delay cells in front of the earlier ones. The structure and its latency are
derived in the plan (Clock trees). The resets, ``test_mode`` and ``scan_en``
share the clock's gap, and the scan ports take the other three gaps, the
line chains' the westmost. The floorplan check now holds every south pin
under a gap and ``clk_core`` under its own, in place of the old rule of the
south centre.

Both layouts were built from the same RTL and constraints (the working tree
of that day, with the scaled slow and fast SRAM views) with ``make route``
and ``make final gds`` at four threads, and timed by the sign-off command
with ``--only timing,clocks,electrical``. The port-register spreads by
interface were taken from the sign-off's clock arrivals at each register
(``timing/func/CORNER/sta.tsv``) over the registers next to each group of
ports.

Results
-------

.. list-table:: Sign-off, ``clk_core`` at the slow corner unless named
   :header-rows: 1

   * - Figure
     - Builder's tree, pin at the centre
     - Trunk and taps, pin in the gap
   * - mean clock arrival, ss / tt / ff
     - 4.229 / 2.410 / 1.632 ns
     - 3.099 / 1.760 / 1.193 ns
   * - skew over all registers (``clock_skew_ns``)
     - 0.524 ns
     - 0.265 ns
   * - worst port register off the mean (``port_skew_ns``, limit 0.5)
     - 0.185 ns
     - 0.140 ns
   * - ``cm_`` port registers (95), ss
     - -0.147 to -0.008 ns
     - -0.122 to -0.055 ns
   * - ``sch_`` port registers (41), ss
     - -0.016 to +0.127 ns
     - -0.064 to +0.118 ns
   * - core scan port registers (28), ss
     - -0.185 to +0.097 ns
     - -0.140 to +0.072 ns
   * - ``cin_`` port registers (44, ``clk_line``), ss
     - -0.001 to +0.014 ns
     - -0.005 to +0.009 ns
   * - clock slew at registers, tt (limit 150 ps)
     - 112 ps
     - 101 ps
   * - worst setup slack, func / shift
     - +0.420 / +1.343 ns
     - +0.480 / +1.969 ns
   * - worst hold slack, ff, func / shift
     - +0.104 / +0.105 ns
     - +0.096 / +0.104 ns
   * - ``clk_line`` mean arrival, ss
     - 1.442 ns
     - 1.352 ns
   * - sign-off checks run
     - 8 passed
     - 8 passed

At tt the port registers lie within 0.081 ns of the mean and at ff within
0.063 ns. The flow's own stage reports give (worst setup and hold over both
modes and both corners, ns):

.. list-table::
   :header-rows: 1

   * - Stage report
     - Builder's tree, setup / hold
     - Trunk and taps, setup / hold
   * - clock tree (``cts_slack.rpt``)
     - +0.182 / +0.105
     - +0.330 / +0.100
   * - global route (``route_global_slack.rpt``)
     - +0.287 / +0.101
     - +0.332 / +0.113
   * - after detailed route and the ECO (``eco_slack.rpt``)
     - +0.429 / +0.112
     - +0.347 / +0.105

No scene fails in any report. After routing the flow's own timing reads
setup 0.08 ns worse than before where sign-off reads it 0.06 ns better, and
both meet it. Detailed routing ended with 0 violations in
both, and no slew, load or fanout violation remains after the ECO. The
floorplan check passes on the placed design, and its scan chain check also
passes on the routed DEF: sixteen chains hold all 12,024 scan flops, and
the shift simulation of the routed netlist (``make scan-sim``) passed on
all sixteen. The flow's routed-layout check (``make check-flow``) passed.
The new pin rule was seen to fail on the old layout, with all 37 south pins
reported outside the gaps.

The builder's own report of its tree gave 4.27 to 4.35 ns from the old pin.
With the trunk the taps arrive from 1.82 to 2.99 ns before they are evened
out, and at 2.89 to 3.11 ns after (placement estimates, slow corner). Once
routed the taps spread wider: by sign-off the west end (its strips and its
column) arrives 0.10 to 0.13 ns before the mean, and the latest column
0.10 ns after.

Congestion
----------

.. list-table:: Flow's global route (``9_route_global``)
   :header-rows: 1

   * - Figure
     - Builder's tree, pin at the centre
     - Trunk and taps, pin in the gap
   * - overflow of the first routes
     - 15,972 tracks on 4,913 gcell edges
     - 11,880 tracks on 4,749 gcell edges
   * - left over the adjusted capacity, all with free tracks
     - 21 edges, 22 tracks
     - 4 edges, 4 tracks
   * - congestion regions reported, in the south strip
     - 18, 16
     - 4, 2
   * - tightest area, share of the die over 100%
     - 117%, 1.8%
     - 116%, 1.2%
   * - total wire
     - 5.24 m
     - 5.11 m

The pictures come from ``flow/congestion_picture.tcl``, which reads the DEF
written after the flow's global route, routes it again with OpenROAD's
global router and the flow's layers and adjustments (the router's own
routes do not pass through a DEF), and draws the gcells filled to 90% or
more. The two layouts' pictures were stacked with ImageMagick (``convert
-append +repage -colors 64``, the whole die shrunk to 720 pixels wide).
Before is on top, after below. Each layout's pictures were made with
``TECH_LEF``, ``CELL_LEF`` and ``SRAM_LEF`` set as the Makefile sets them and

::

    DEF=BUILD/layout/9_route_global.def IMAGE=$PWD/congestion.png QT_QPA_PLATFORM=offscreen \
      openroad -no_init -no_splash -exit flow/congestion_picture.tcl

.. image:: clock_tree_congestion.png

The south strip under ``u_link_ram6`` and its two gaps, before on top:

.. image:: clock_tree_congestion_south.png

What was tried
--------------

* All trees in one call of the builder, with the tap nets and the gated
  nets listed: the builder balanced neither across taps nor behind the
  clock gates, and gated registers came 0.9 to 1.4 ns after the plain ones
  under the same tap. Built in a call of their own first, the gated trees
  are counted, and the gated and plain registers of a tap then arrive
  within 60 ps of each other once routed.
* Listing the root and hub nets too: the builder buffered the trunk again
  and the taps came 0.6 ns later, still unbalanced. A third call on the hub
  nets alone, to have the builder balance the taps, stopped with an error.
  The taps are therefore evened out by the flow itself.
* One ``clkbuf_16`` hub for all taps: it drove 0.46 pF and took 0.81 ns,
  with a 0.69 ns edge. The spine is now cut into stretches, each with its
  own hub, and the root and hubs are inverters.
* The west stretch on a hub alone: the hub drove about 2,300 um of wire,
  and its edge reached 0.59 ns at global route, over the 0.5 ns limit. A
  relay buffer at the start of the stretch in front of all of it made the
  west strips the latest taps (3.05 ns). With the relay in front of the column tap only,
  the west column is still the latest, at 2.99 ns.
* A double-width, double-spacing rule on the trunk nets: sign-off found 31
  trunk nets without parasitics. The cause was not the rule but the names:
  each trunk net was named like the cell that drives it, and the parasitics
  reader took the net's nodes for that cell's pins. The nets now have names
  of their own. The rule was dropped while looking for the cause and was
  not tried again.
* One of the builder's gated nets (twelve ``inv_16`` loads) ended 6% over
  the slew limit after routing. Neither ``-sink_buffer_max_cap_derate 0.3``
  nor a tighter ``set_max_transition`` during the build changed the tree,
  so the flow now makes the loads of any builder net within 10% of the
  limit one size smaller.
* Evening out the taps on global routes inside the clock-tree stage, in
  place of placement estimates: the routed taps spread as widely (0.35 ns
  over all registers against 0.31 ns in the same layout evened out on
  placement estimates), and setup slack fell to +0.360 ns.
  Placement estimates were kept.

Open
----

* The west end, about 80 registers and four SRAM clock pins, sets the
  latency for all: everything else waits about 0.3 ns for it, and in the
  routed layout the west end and the SRAM pins there come out early again
  (in the flow's routed timing ``clk1`` of ``u_link_ram4`` comes 237 ps
  before the mean). A second riser or a tap fed from the strips might
  shorten it.
* Fourteen of the pads are delay cells, which scale between corners
  otherwise than the clock buffers around them. Hold at the fast corner was
  met, with 96 ps against 104 ps before.
* The evening out uses placement estimates, and routing moves the taps by
  up to 0.13 ns. Nothing re-evens them after routing.
* The congestion pictures come from OpenROAD's global router, not from the
  flow's, so their hot spots differ in detail from the flow's report.
* Only the timing, clocks and electrical checks of the sign-off were run on
  the new layout. DRC, LVS, IR drop and the other checks were not, nor was
  the kit-update ECO stage.

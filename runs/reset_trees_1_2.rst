Reset and test enable trees before repair
=========================================

Record of the development runs that built these trees. The layout was rebuilt from global
placement to 11_eco with ``make final THREADS=4`` on a copy of a complete
development build, with main at 42765e4 (the clock tree built on the slow
extraction's estimates, SRAM read ports clocked early) and the changes below
in the working tree. The base was not rebuilt on 42765e4. Its figures are
those of the earlier base runs (938fd20 and fd30dff, measured before those
builds were reused), so the clock tree differs between the base and this
run. The sign-off command was not run.

Cause
-----

Synthesis leaves the core reset as one net from the test-mode multiplexer
behind ``u_core_reset_sync`` to 6,877 clear and preset pins, and
``scan_en`` and the test enable (``test_mode || scan_en``, 238 clock gate
pins) as nets of 12,025 and 238 pins. Repair buffers each of them as it
buffers any long net, segment by segment. The repair stage leaves the base's
core reset 9 buffers deep, and the clock tree and global route stages,
which repair in both sign-off modes, take it to 26. The scan enable ends
24 deep and the test enable 16. In shift mode the worst setup path of the
base is the recovery check from ``rst_core_n`` through that chain
(+0.783 ns).

Where the repair stage's cells go
---------------------------------

The stage was replayed command by command on the 5_stitch database of the
earlier base (938fd20, before the spare cells), with the instances listed
before and after each command. Each new buffer was traced up through the
other new buffers to the driver it splits off, and the net of that driver
before repair was classified. That base adds 19,344 instances (65,647
logic cells at the start), and setup repair also rebuilds logic (5,318 new
cells in place of 5,487 removed ones).

.. list-table:: Net change per command in the repair stage (938fd20)
   :header-rows: 1

   * - Command
     - Base
     - Trees, nets free
     - Trees, nets held
   * - tie cells
     - +112
     - +112
     - +112
   * - trees
     - 0
     - +1,245
     - +1,245
   * - port buffers
     - +168
     - +167
     - +167
   * - design repair
     - +9,354
     - +7,026
     - +7,026
   * - setup repair
     - +8,426
     - +9,438
     - +8,165
   * - design and setup repair after legalization
     - +1,284
     - 0
     - 0
   * - total
     - +19,344
     - +17,988
     - +16,715

.. list-table:: Buffers at the end of the stage, by the net they split (938fd20)
   :header-rows: 1

   * - Net
     - Base
     - Trees, nets free
     - Trees, nets held
   * - core reset
     - 1,815
     - 397 built, 514 added by repair
     - 397 built, 44 added
   * - scan enable
     - 1,579
     - 761 built, 663 added
     - 761 built, 43 added
   * - test enable and ``test_mode``
     - 94
     - 87 built, 5 added
     - 87 built, 2 added
   * - port nets (beside the port buffers)
     - 527
     - 553
     - 555
   * - long nets (over 400 um, under 32 loads)
     - 4,814
     - 4,948
     - 4,969
   * - other nets with 32 loads or more
     - 246
     - 258
     - 256
   * - short nets
     - 8,264
     - 8,170
     - 8,228
   * - behind rebuilt logic
     - 1,986
     - 1,510
     - 1,466

Of the short and long nets, 2,485 and 440 broke the slew limit before
design repair and 67 and 4,249 the load limit. The rest had no violation
then, and their buffers come from setup repair, which sizes and buffers
the whole design together, or from the margin that design repair keeps
for routing. The long nets are the SRAM buses between the macro rows and
the channel, and their repeaters were left alone. The trees of that replay
were clustered without zones and placed at a sink, so their counts differ
from this run's.

Fix
---

``flow/reset_tree.tcl`` finds each reset net by query (the last stage of
every reset synchronizer, then the multiplexer behind it whose select is
``test_mode``) and builds a buffer tree on it, and the repair stage does
the same for ``scan_en`` and for the net on the clock gates' test enables.
Nets with fewer than 100 sinks are left to repair, which leaves the two
line-domain resets (20 and 1 sinks).

The sinks are first split into the port-0 strips below the south SRAM row,
those above the north row, and the channel between the rows, which also
holds the hold SRAM's strip. Each strip's sinks are grouped by the opening
nearest them, an opening being a gap of the row or the room past a row's
end (there is none here). The clock gap (gap 2 from the west, x about
1,470 to 1,530 um) is left out in both rows, because the clock trunk, its
strip taps and the port-0 wiring already fill its ends. Each group gets a
small tree of its own, with a ``buf_8`` for every 40 sinks within 600 um
(half perimeter), and its top buffer stands in the strip at the opening.
The channel's tree then takes each group's top as one more sink, placed
for clustering at the channel end of the opening, so a strip is reached
only by one wire straight through each of its openings and no tree wire
runs along a strip past a gap. Within the channel the sinks are halved
along the longer side of their box until a cluster holds at most 40 sinks
within 250 um, with a ``buf_8`` at each. The leaves are then clustered by
eight, first within 600 um and then within twice the span at each level,
with a ``buf_16`` at each cluster. Every channel buffer is placed at the
middle of its cluster, or at the sink nearest the middle where the middle
falls on an SRAM. A ``buf_16`` beside the driver feeds the channel's top
where that lies over 300 um away.

After design repair the repair stage walks each tree from its driver
through every buffer and sets the nets and buffers found dont_touch. They
stay held through the clock tree and routing stages, and ``flow/eco.tcl``
releases them just before the ECO's repair (1,231 nets and 1,227 buffers in
the repair stage). There the test controls reach the
multiplexers and clock gates through port buffers, so the ECO finds each
tree's root by tracing back through buffers to ``test_mode`` and to the
test enable's OR gate. Before that, every repeater that
design repair put on a tree, and the tree buffer that drives it, becomes a
``buf_16`` (69 cells), because a held repeater keeps the size chosen from
placement. The repair stage also sets the paths from ``test_mode`` and
``scan_en`` false, as the stages from the clock tree on already do in
their flow mode.

.. list-table:: Trees as built
   :header-rows: 1

   * - Net and zone
     - Sinks
     - Buffers from the top down (fan-out)
   * - core reset, channel
     - 6,849 and 6 openings
     - 1 (3), 3 (4 to 8), 14 (2 to 8), 65 (2 to 5), 288 leaves (1 to 27)
   * - core reset, each strip, openings at x 755 / 2,242 / 2,985 um
     - 6 / 6 / 2
     - 1 (3), 1 (2), 4 (1 to 3) / 1 (2), 2 (3) / 1 (2)
   * - scan enable, channel
     - 11,435 and 6 openings
     - 1 (4), 4 (4 to 5), 17 (2 to 7), 95 (2 to 8), 541 leaves (1 to 23)
   * - scan enable, each strip, same openings
     - 124 / 124 / 47
     - 1 (2), 2 (2), 4 (31) / 1 (2), 2 (2), 4 (31) / 1 (2), 2 (23 to 24)
   * - test enable, channel
     - 238
     - 1 (2), 2 (7), 14 (2 to 8), 67 leaves (1 to 14)

Each strip's core reset tree has 10 buffers for its 14 sinks, against 13
before. Its sinks lie up to 1,400 um apart along a strip, so the 600 um
span still splits the group at x 755 um into four leaves.

Results
-------

Slacks are the flow's own at the end of 11_eco. Insertion delay is counted
late and rising at ss: for the core reset from the multiplexer's output to
the clears in func, and for the scan and test enables from their driver to
the sinks in shift with the case analysis on both test ports taken off.
Buffers and depth are counted through buffers and inverters from the
tree's driver. The base column is 938fd20 (overflow and violations of the
same build), the previous column the run with one tree per strip and the
trees released in the ECO (fd30dff), and the last column this run on
42765e4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Previous
     - Openings, 42765e4
   * - setup, func ss / shift ss
     - +0.536 / +0.783 ns
     - +0.230 / +3.070 ns
     - +0.337 / +2.477 ns
   * - hold, func ff / shift ff
     - +0.112 / +0.120 ns
     - +0.112 / +0.112 ns
     - +0.120 / +0.122 ns
   * - core reset, buffers and depth
     - 975, 26
     - 416, 15
     - 424, 14
   * - core reset insertion delay at ss
     - 1.43 to 7.04 ns
     - 2.75 to 4.65 ns
     - 1.97 to 4.60 ns
   * - recovery, func ss / shift ss
     - +1.614 / +0.783 ns
     - +3.831 / +3.070 ns
     - +4.026 / +2.477 ns
   * - removal, func ss / func ff
     - +1.130 / +0.361 ns
     - +2.679 / +0.969 ns
     - +1.881 / +0.627 ns
   * - scan enable, buffers and depth
     - 1,666, 24
     - 735, 21
     - 715, 14
   * - scan enable insertion delay at ss
     - 1.77 to 7.72 ns
     - 2.02 to 8.10 ns
     - 2.93 to 5.73 ns
   * - test enable, buffers and depth
     - 64, 16
     - 88, 6
     - 88, 6
   * - test enable insertion delay at ss
     - 0.47 to 4.60 ns
     - 2.06 to 2.75 ns
     - 1.96 to 2.64 ns
   * - global route overflow on the strips near the clock gap, north / south
     - 12 / 10 tracks
     - 39 / 56 tracks
     - 21 / 27 tracks
   * - slew, cap and fanout violations at the end
     - 0, 0, 0
     - 9, 0, 0
     - 4, 0, 0
   * - wiring faults at the end
     - 0
     - 0
     - 0

``make check-flow`` passes every check (every net routed, no wiring fault,
no router violation, every slack met in both modes at ss and ff),
equivalence passes (eqcheck, exit 0: no difference found) and ``make
check-floorplan`` passes (16 chains hold all 12,024 scan flops, and the 170
pins equal the table). The shift mode's worst setup path is the recovery
check from ``rst_core_n``. It fell from +3.070 to +2.477 ns with the new
clock tree, which also took the sign-off's shift setup from +3.120 to
+2.426 ns on main without these trees.

The four pins that still break the slew limit at the end of 11_eco are
SRAM read clocks, none of them on the reset or test trees:

.. code-block:: text

   u_state_mem.u_state_ram0.u_macro/clk1    0.50    0.53   -0.03 (VIOLATED)
   u_link_mem.u_link_ram4.u_macro/clk1     0.50    0.52   -0.02 (VIOLATED)
   u_hold_fifo.u_hold_ram.u_macro/clk1     0.50    0.52   -0.02 (VIOLATED)
   u_link_mem.u_link_ram0.u_macro/clk1     0.50    0.51   -0.01 (VIOLATED)

The clock tree stage leaves them (0.64 to 0.75 ns in its own report, 0.58
to 0.62 ns after global route), and no later repair touches clock nets.
A development build of main with the same clock tree stage shows the same
read clocks over the limit after the clock tree stage (up to 1.21 ns) and
global route (up to 0.97 ns), but ends with none. They come from the early
read clocks of the clock tree stage, which this change leaves as it is, and
the trees reach them only through the placement. The seven pins under
``clk_core_tap_3`` of the previous run are gone with the new clock tree.

The clock gap
-------------

A first run of this change also fed the strips through the clock gap. The
global router then still put 22 and 32 tracks of overflow on the strips'
edges at that gap, and the ECO chained the net below the scan enable's
group top there through up to 13 repeaters along a detour, leaving 36 slew
violations (up to 1.15 ns), all on that group's nets in both strips. With
the clock gap left out the overflow there is 21 and 27 tracks, and tree
nets appear on 5 of the 32 overflowing strip edges (18 of 44 before), all
of them wires of the groups fed at x 2,242 um whose westmost sinks lie
next to the clock gap. That is still above the base's 12 and 10, so the trees are
not the only cause of the crowding at that gap.

Unchecked and next
------------------

The base was not rebuilt on 42765e4, so the base column comes from
earlier builds with another clock tree, and cell count, area and
utilization were not compared in this run. The overflow at the clock gap
is lower but not back to the base's. The strip trees could be smaller
still with a wider span for groups of few sinks. The four SRAM read clock
pins belong to the clock tree stage. The sign-off command and the scan
shift simulation were not run on this layout.

On main
-------

The trees were then taken into main (commit 51b0222) and built on a development build with the kit-update
ECO and the metal ECO. The frozen layout's flow report gave +0.337 ns of
setup, but the kit-update ECO then ended at -0.268 ns on the comparison
tree's gate enable ``u_max_tree.g_level[2].g_node[15]`` (1 failing
endpoint; its repair rounds gained 13 ps), and three SRAM read clock pins
broke the slew limit (0.59 to 0.60 ns). The metal ECO on it failed its own
check: the global router's incremental route inserted one antenna diode in
place of a filler. The trees were therefore taken out again in the next
commit, so that the release goes on from the layout without
them; the code stays in the history for the next attempt.

Release 1.3: the 9.0 ns speed grade
===================================

Release 1.3 runs ``clk_core`` at 9.0 ns in func mode. These development
runs took release 1.2's RTL and flow (73b0566) to that period and then
fixed each path class that missed at its cause. Each run was built with
``make gds`` and ``make eco`` (8 threads) in a development build outside
the checkout, on the working tree of the commit named in the table, and
judged at the clock tree and global route stages before detailed routing.
Slacks are the flow's own, func mode at ss, unless a line says otherwise.
The classes are endpoint groups read from every endpoint within 1.5 ns of
failing (a scratch script of the timer's path queries, not kept).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree stage
     - Global route
     - Routed (frozen)
     - Kit-update ECO
   * - 1
     - release 1.2 at 9.0 ns (constraints only)
     - -0.786 ns, 89 failing
     - -0.756 ns, 65 failing, overflow 80 tracks
     - 
     - 
   * - 2
     - tree stage loads, walk register at the banks, east port
       registers at the pins, reset and test enable trees
     - -0.139 ns, 4 failing
     - -0.098 ns, 4 failing, overflow 40
     - 
     - 
   * - 3
     - depth counters pick +1, -1 or -2; SRAM read branch buffer
     - +0.342 ns
     - +0.529 ns, overflow 29
     - 
     - 
   * - 4
     - taps evened by the nearest step
     - +0.337 ns
     - +0.502 ns, overflow 25
     - +0.502 ns; sign-off's extraction +0.597 ns, skew 0.254 ns
     - -0.120 ns, 196 slew faults
   * - 5
     - kit-update margins by endpoint group; depth bits written out
     - +0.045 ns
     - -0.056 ns, 2 failing
     - +0.084 ns
     - -0.079 ns, 371 slew faults
   * - 6
     - SRAM branch kept only if earlier; drive-0 drivers of swapped
       cells made drive 1; ECO rounds may spend 20 ps while failing
     - +0.139 ns
     - +0.009 ns
     - +0.148 ns, one relay input 0.57 ns of slew
     - -0.048 ns, 1 failing, 0 slew faults off the clock
   * - 7
     - holding FIFO's port-1 read registers beside its data pins;
       ``u_admit`` margin 0.45 ns
     - +0.379 ns
     - +0.351 ns, overflow 29
     - +0.472 ns, three pins 0.55 ns of slew
     - -0.088 ns, 5 failing (comparison tree stages), 0 slew faults
   * - 8
     - comparison tree stages keep 0.80 ns; relays spaced evenly; limits
       left by the routed repair mended on the incremental route
     - +0.205 ns
     - +0.247 ns, overflow 20
     - +0.462 ns, no limit fault
     - round 0 +0.022 ns with 558 slew faults; round 1 -0.106 ns with 54,
       dropped
   * - 8, ECO again
     - drivers of the nets over their limits sized up before design repair
     - 
     - 
     - 
     - +0.015 ns, 0 failing, 0 limit faults (after two rounds: 558, 21, 0)

Run 1: where the period was lost
--------------------------------

At global route four classes missed or came within reach of missing:

.. list-table:: Worst slack by class at global route (ns)
   :header-rows: 1

   * - Class
     - Run 1
     - Run 2
     - Run 3
   * - comparison tree gate enables (119)
     - -0.759 (65 failing)
     - none within 1.5 ns
     - none within 1.5 ns
   * - push-out walk read, link bank to ``u_pushout``
     - -0.694 (4 failing)
     - none (the read ends at ``walk_field_q``, +1.221)
     - none (+1.186)
   * - east port outputs
     - -0.132 (2 failing)
     - +0.549 (no east output within 0.55 ns)
     - +0.713
   * - depth counters
     - +0.238
     - +0.062
     - +0.617
   * - comparison tree stage data
     - +0.841
     - +0.144
     - +0.499
   * - holding FIFO read into ``u_east_out``
     - +0.164
     - -0.092 (3 failing)
     - +0.710
   * - state bank reads
     - +0.087
     - +0.270
     - +0.536

The gate-enable path of run 1 (tree stage, func, ss) ran from a depth
counter through both comparison levels and the equality to the latch,
whose clock pin is early by its place in the tree::

    3.22 ^ u_depth...g_counter[3].g_present.depth_q[1]$_DFF_PP0_/CLK
    4.13 v u_depth...depth_q[1]$_DFF_PP0_/Q (sdfrtp_2)
    ...   25 cells of the two comparison levels and the equality
   11.40 v u_max_tree.g_level[2].g_node[48]...u_clock_gate.u_gate/GATE
         slack -0.65 (the gate's CLK at 10.75 less setup)

The walk read of run 1 had half a cycle from the falling edge for the
SRAM's 1.18 ns, the eight-way select and 2 ns of wire to ``u_pushout``::

    7.89 v u_link_mem.u_link_ram0.u_macro/clk1 (falling edge, 4.50 + 3.39)
    9.07 v u_link_mem.u_link_ram0.u_macro/dout1[25]
   12.01 v u_pushout.current_q[9]$_DFF_P_/D  (8 repeaters, a22oi, a221oi)
         slack -0.79

The east output register ``u_east_out.cm_slot[9]`` sat at x = 1,448 um,
2.3 mm from its pin at the east edge, and took 2.65 ns from its clock pin
to the port against 4.0 ns of budget less 0.3 ns of uncertainty. Run 2's
depth counter path went from ``pushout_hit_q`` through the decode into a
chain of five full adders (0.73 to 0.98 ns each at ss).

Fixes
-----

The fixes are described in the plan's RTL freeze section (Release 1.3) and
reviewed in the design review's Release 1.3 section. Runs 2 and 3 took the
tree and walk changes, the east port region, the reset and test enable
trees, and the depth counters' selected results. Run 3's stage data came
out with +0.617 ns on the counters, but the ECO of run 4 showed that
synthesis had merged the three sums into one adder again (a chain of
``nand2`` pairs from the decoded change to bit 12), so run 5 writes each
bit out from the bits below it. An exhaustive check of the written-out
counter against its arithmetic (all values 0 to 4,096, each step, a
scratch simulation not kept) agreed, and it failed on a planted wrong bit.

Run 5 let the holding FIFO's read slip to -0.047 ns at global route: its
read clock had taken a branch buffer whose 1 mm wire made it later, not
earlier (3.038 against 3.021 ns). Run 6 keeps a branch only if the pin
then arrives earlier. Run 7 found the cause of the slip: the east port
region had pulled ``u_east_out`` east, and its word register sat 2.6 mm
from the holding FIFO's data pins, so run 7 holds the port-1 read
registers (``u_east_out.word_data_q`` and ``u_mgmt.command_q``) in a region
beside those pins. The holding FIFO's read then had +0.687 ns on the
frozen layout (run 7, routed).

The kit-update ECO
------------------

The ECO costs the classes unequally. Release 1.2's frozen and ECO layouts,
timed endpoint by endpoint on their own parasitics (a scratch comparison
of 3,401 endpoints, not kept), gave these losses with the frozen flow's
extraction:

.. list-table:: Release 1.2's ECO loss by class (ns)
   :header-rows: 1

   * - Class
     - Endpoints
     - Median
     - 90%
     - Largest
   * - comparison tree gate enables
     - 119
     - 0.16
     - 0.29
     - 0.53
   * - depth counters
     - 1,491
     - 0.05
     - 0.14
     - 0.34
   * - ``u_depth`` to ``u_max_tree``
     - 686
     - 0.19
     - 0.32
     - 0.55
   * - ``u_state_mem`` to ``u_depth``
     - 227
     - 0.32
     - 0.48
     - 0.64
   * - ``u_admit`` to ``u_hold_fifo``
     - 14
     - 0.43
     - 0.49
     - 0.56
   * - SRAM reads into ``u_pushout``
     - 14
     - 0.10
     - 0.14
     - 0.23
   * - ports
     - 162
     - 0.11
     - 0.18
     - 0.30
   * - event counters
     - 13
     - -0.02
     - 0.00
     - 0.01

The loss has three parts: the updated kit's 12% more capacitance (0.18 ns
on the gate enables), the swapped cells' doubled input load on their
drivers (0.13 ns), and neighbours moved and nets rerouted longer (0.15
ns). flow/margins.tcl gives each endpoint group its largest loss and
0.05 ns (0.35 ns for the rest). Release 1.3's own ECO then cost the
comparison tree stage data 0.72 ns (run 7: +0.629 frozen, -0.088 ECO), as
every winner select drives 22 swapped multiplexer inputs, so that group
keeps 0.80 ns from run 8 on. The event counters and the command register
keep room for one spare gate in front of their D pins, 0.50 and 0.62 ns
(the delay of a tile's ``and2_1`` over twice the distance to the nearest
spare, with the old driver's longer net): a rule for the registers that a
management command can change, not a figure from a known change.

The ECO's own repair rounds lost more than the swap. After the swap, 301
to 558 pins broke the slew limit, mostly behind ``o21ai_0`` and
``a21boi_0`` gates and behind drive-1 gates with several swapped loads.
Design repair mended them by buffering and resizing across about 900 nets,
which cost the comparison tree 0.13 ns (run 8) to 0.5 ns (run 5), and the
round was dropped, leaving every fault. Three changes mend that: the
drive-0 drivers of the swapped cells take drive 1 at the swap; each round
first sizes up the drivers of the nets over their limits, and design repair
takes only what is left; and a round that clears limit faults may lose
20 ps while setup already fails. Making every driver of two or more
swapped cells one drive larger (about 9,000 cells) was tried on run 8 and
was worse (-0.037 ns before repair and 434 faults), so it was taken out.

Result
------

The clean ``make signoff`` of these files (runs/release_1_3.rst) gave
SIGNOFF PASS on both layouts at 9.0 ns. The flow's own timing of its
layouts, by class, against run 1:

.. list-table:: Worst func slack at ss by class (ns)
   :header-rows: 1

   * - Class
     - Run 1, global route
     - Frozen, routed
     - Kit-update ECO
   * - comparison tree gate enables
     - -0.759
     - none within 1.0 ns
     - none within 1.0 ns
   * - comparison tree stage data
     - +0.841
     - +0.825
     - +0.158
   * - push-out walk read
     - -0.694
     - none within 1.0 ns
     - none within 1.0 ns
   * - east port outputs
     - -0.132
     - none within 1.0 ns
     - none within 1.0 ns
   * - holding FIFO read into ``u_east_out``
     - +0.164
     - +0.568
     - +0.590
   * - state bank reads
     - +0.087
     - +0.462
     - +0.069
   * - depth counters
     - +0.238
     - none within 1.0 ns
     - +0.563
   * - sign-off's setup figure, func / shift
     - 
     - +0.455 / +0.490
     - +0.069 / +0.017

Not done or left open
---------------------

The state bank reads lost 0.39 ns in the ECO, more than the 0.35 ns that
their group keeps, and ended with +0.069 ns. The shift mode's 10 ns bound
from ``rst_core_n`` through the core reset tree to the far port-0 strips
ended with +0.017 ns on the ECO (+0.490 frozen), since the ECO's repair
takes the released tree's nets as its own. Neither class has a margin of
its own in flow/margins.tcl yet. The core reset's tree was measured on the
clean frozen layout with the timer (a scratch script, not kept): its
7,005 clears see the release 4.72 to 11.08 ns after the clock edge at ss,
0.7 to 7.0 ns after the synchronizer, and the latest path holds 8 tree
buffers and 16 ``buf_16`` repeaters that design repair put on the wire to
the strip of ``u_link_ram1`` in the repair stage. It was already 24 deep
after the clock tree stage, so the routed repair did not add them. The strip taps' drift allowance proposed
in runs/clock_skew_1_3.rst was not tried. The classes come from a scratch
script, and the development builds were not signed off whole. Run 4 had
a partial sign-off run (slack, clocks and electrical checks) on its frozen
layout, the figures in its row.

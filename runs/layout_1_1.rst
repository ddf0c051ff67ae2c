Release 1.1: first layout of the gated RTL
==========================================

The RTL of release 1.1 (the plan's RTL freeze section, Release 1.1) adds
177 clock gates to release 1.0 for logic power. Its first ``make gds
THREADS=4`` stopped in the clock tree stage, after the gated branches had
their trees:

::

    cts: 238 gated branches
    [ERROR CTS-0900] Clock clk_core_tap_9_out: the tree does not reach its root.

None of the obvious causes held in the database. The 52 crossing gates stay
on ``clk_line``, no gate is clocked by another gate, and every gate's
registers lie inside its own tap's region. Built from a database saved just
before the tap trees, each of the 14 taps builds in a call of its own, while
``clk_core_tap_3`` followed by ``clk_core_tap_9`` in one call fails (the
reverse order builds), and with ``tap_9`` left out the error moves to
``tap_10``. The tree builder's timing-driven pass fails when several gated
taps share one call; ``-no_timing`` builds. flow/cts.tcl now builds the tree
below each tap in a call of its own, still timing-driven, and the stage
takes 10.4 minutes instead of about 2.

With that fix the layout reaches GDS with no router violation. The flow's
own reports after routing and its timing ECO (not the sign-off) give:

::

    func_slow  setup wns   0.307 tns     0.000 failing_endpoints 0
    func_fast  hold  wns   0.117 tns     0.000 failing_endpoints 0
    shift_slow setup wns   2.189 tns     0.000 failing_endpoints 0
    shift_fast hold  wns   0.117 tns     0.000 failing_endpoints 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (flow's report)
     - Release 1.1 (flow's report)
   * - setup, func, ss
     - +0.347 ns
     - +0.307 ns
   * - hold, ff
     - +0.105 ns
     - +0.117 ns
   * - synthesized cells, clock gates
     - 60,933, 61
     - 65,674, 238
   * - routed utilization of the core
     - 57.2%
     - 58.2%
   * - global route, edges over capacity
     - 4
     - 21
   * - wire length, detailed route
     - 3.63 m
     - 3.91 m

The tree's new enable paths meet. The worst is +0.369 ns at ss into the
gate of ``u_max_tree.g_level[2].g_node[9]``, fed from a depth counter, with
the gate's clock pin 0.87 ns ahead of the launching register's. The worst
setup path is still a depth-counter adder chain. ``make check-flow`` and
``make equivalence`` pass on the routed layout.

.. image:: dharana_qm_routed_1_1.png
   :width: 720

The routed layout keeps release 1.0's outline, pins, macros and power grid.

Partial sign-off
----------------

The sign-off command was run on this layout with only the clock, slack,
electrical and power checks (``signoff run signoff/dharana_qm.toml --only
clocks,slack,electrical,power -j 4``, its own output folder, 94c37b8). It
is not a sign-off of release 1.1, and it fails on slew:

::

    FAIL  electrical   17 of 19 items passed, 364 s
            fail slew/func/ss_100C_1v60: 46 pins over; worst u_mgmt.state_write_data[5]$_DFF_P_/D 0.5167 ns (at most 0.5), ...
    PASS  slack        45 of 45 items passed, 365 s
    PASS  clocks       16 of 16 items passed, 502 s
    PASS  power        4 of 4 items passed, 676 s

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (857c40e)
     - Release 1.1 (94c37b8, partial)
   * - setup, func / shift, ss
     - +0.480 / +1.969 ns
     - +0.479 / +2.343 ns
   * - hold, ff
     - +0.096 ns
     - +0.116 ns
   * - ``clk_core`` mean arrival, skew, port skew
     - 3.10, 0.265, 0.140 ns
     - 2.90, 0.352, 0.186 ns
   * - clock slew at typical
     - 101 ps
     - 99 ps
   * - clock / sequential / combinational power
     - 20.32 / 28.78 / 8.16 mW
     - 15.95 / 12.69 / 8.01 mW
   * - logic power (the sum), goal at most 45.8 mW
     - 57.26 mW
     - 36.65 mW
   * - workload power
     - 184.24 mW
     - 163.63 mW

Logic power falls by 36%, well past the goal, most of it in the registers'
clock pins (sequential power 28.78 to 12.69 mW). The port skew check
passes, so the skid register's gate, whose clock pin lies 0.72 ns early, is
not counted among the port registers. The 46 slew misses are the
``state_write_data`` registers of ``u_mgmt`` and ``u_admit``, 12 to 17 ps
over the 0.5 ns limit with the sign-off's own extraction, which the flow's
repair with its 10% margin did not see. They need repair with a wider
margin on those nets, or a stronger driver, before a whole sign-off.

Closure of the 1.1 layout
-------------------------

Three changes took the 1.1 layout from the partial sign-off above to a
layout and ECO that pass the sign-off's slack, electrical, clock and power
checks. Each was judged with partial sign-off runs (``--only``, each with
its own output folder) on a build of the commit named.

**Slew: one tie cell per constant load (65d6829).** The 46 slew misses
were all on one net. Synthesis maps each constant to one tie cell, and in
1.1 the state write registers' unused bits load a constant through their
gate, so one ``conb_1`` drove 100 register inputs across 1 mm: 0.71 pF,
0.517 ns of slew at ss with the sign-off's extraction, while the repair
leaves tie nets alone. flow/repair.tcl now gives each constant load its
own tie cell next to it (``repair_tie_fanout``) before the ports are
buffered; the router later merges the ones that a neighbour serves. The
rebuilt layout passed electrical (19 of 19), slack, clocks and power, with
setup +0.282 ns and hold +0.106 ns.

**Crossings: the new register names (e40cf84).** The sign-off's crossings
check, run on the 1.1 netlist, failed with 7,316 unlisted crossings: the
qualified crossing named the RTL's ``cell_words`` and ``cell_circuits``,
which 1.1 builds as one gated register per word
(``g_cell[*].g_word[*].word_q`` and ``.g_circuit.circuit_q``). Both
configurations now name those registers, and crossings passes (6 of 6).
The same run passed bench (16 of 16), coverage (97.66% of lines, 97.16% of
branches), gate-level simulation (24 of 24), mutants (every functional
mutant caught and 90% of the control mutants; the two survivors, 106 and
109 in this run, are the equivalent control mutants 103 and 106 of
mutants.rst), equivalence, RTL match and structure.

**Setup: margin for the kit-update ECO (7749493).** The first ECO on the
new frozen layout ended with setup at -0.351 ns in the flow's report (83
endpoints), and the sign-off's slack check on it failed at -0.029 ns. The
misses were the comparison tree's gate enables: the updated kit's 12% more
wire capacitance and the swap of the banned one-drive AOI and OAI cells
for their wider twins, which load their drivers more, cost them 0.37 ns,
and the ECO's sizing rounds left them in place. Such a path runs about
35 cells from a depth counter to the gate's enable, and the gate's clock
pin lies 0.9 ns ahead of the registers' (the gate's own delay and the
inverter pair below it), against a setup time of 0.46 ns at ss. The frozen
flow now keeps a setup margin in its repair after the tree and at global
route (``setup_margin`` in flow/settings.tcl). Two builds were run side by
side, 8 threads each:

.. list-table::
   :header-rows: 1

   * - Setup margin
     - frozen, flow's report
     - ECO, flow's report
     - ECO failing endpoints
   * - none
     - +0.017 ns
     - -0.351 ns
     - 78
   * - 0.35 ns
     - +0.147 ns
     - -0.524 ns
     - 115
   * - 0.5 ns
     - +0.371 ns
     - -0.083 ns
     - 4

With 0.5 ns the sign-off reads (partial runs on the build of 7749493):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - dharana_qm
     - dharana_qm-eco
   * - setup, func / shift, ss
     - +0.419 / +2.648 ns
     - +0.213 / +2.415 ns
   * - hold, ff
     - +0.102 ns
     - +0.086 ns
   * - ``clk_core`` mean arrival, skew, port skew
     - 2.92, 0.346, 0.153 ns
     - (not run)
   * - clock slew at typical
     - 106 ps
     - (not run)
   * - clock / sequential / combinational power
     - 15.35 / 12.68 / 8.16 mW
     - (not run)
   * - workload power
     - 163.17 mW
     - (not run)

The four gate enables that the flow still counts as missed in the ECO
pass in the sign-off, whose extraction and timer read these paths about
0.3 ns better than the flow's own report. The whole sign-off of both
layouts is in release_1_1.rst.

Open after these runs:

* The gate of the east port's skid register takes its enable from
  ``cm_ready`` directly, and its clock pin lies 0.72 ns ahead of the mean
  arrival at the port registers. The sign-off's port skew check passes, but
  the enable's path from the port is short of margin by design.
* ``clk_core_tap_2`` is left 0.165 ns early of the taps' target after the
  tap sizing, and the taps spread wider once routed. Evening the taps again
  after global route was not tried.
* The whole sign-off, the kit-update ECO on this layout, the scan shift
  simulation and the hand-off views were run later, in the clean ``make
  signoff`` of release_1_1.rst.

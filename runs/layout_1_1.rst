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

Open after this run:

* The gate of the east port's skid register takes its enable from
  ``cm_ready`` directly, and its clock pin lies 0.72 ns ahead of the mean
  arrival at the port registers. If the sign-off counts that gate among the
  port registers, the port skew check fails. The real port registers lie
  from -0.048 to +0.145 ns.
* ``clk_core_tap_2`` is left 0.165 ns early of the taps' target after the
  tap sizing, and the taps spread wider once routed. Evening the taps again
  after global route was not tried.
* Not run: the sign-off, the kit-update ECO on this layout, the scan shift
  simulation, the power figures and the hand-off views. The power savings
  of the plan remain estimates until the sign-off's power check measures
  them.

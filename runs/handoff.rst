Hand-off views and integration trial
====================================

The hand-off views were built and tried at commit c051ad4. The frozen layout
was rebuilt from a clean export of commit b6a1099, before the holding FIFO's
padded busy flags (``make final gds``, worst flow slack +0.221 ns setup at ss
and +0.106 ns hold at ff). The ECO stage of that commit stops on it, since
the rebuilt frozen layout holds banned cells (``eco_kit: banned cells
remain, stopping``). The ECO layout was therefore made by ``make eco`` with
the repairing ECO stage as it stood, not yet committed, in the working tree
(``eco_kit: final: 0 banned instances``, +0.042 ns setup at ss, +0.111 ns
hold at ff, 2 limit violations). Then::

    make -j4 check-handoff handoff-trial BUILD=... ECO=... THREADS=1    # 5 min

Views and checks
----------------

Both sets hold the GDS, the abstract (170 signal pins, 21 met5 supply pins
per net, met1 to met5 blocked), a model at each corner (170 pins, 86 setup
and 162 clock-to-output arcs), the netlist, the SPEF of each corner, the SDC
of each mode and the insertion table. Every model, the abstract and both SDC
views loaded in the open tools, and every loaded net of the netlist had
parasitics in each SPEF. Timed flat, the SDC views gave every port the slack
of the project's SDC:

::

    compare: func ss_100C_1v60: 330 port slacks, largest difference 4.6 ps, allowed 5.4 ps
    compare: func ff_n40C_1v95: 330 port slacks, largest difference 0.9 ps, allowed 2.1 ps
    compare: the views' SDC times every port as the project's SDC does, within 4.6 ps, as its reference registers allow

That is the frozen set; the ECO set agreed within 2.9 ps (3.2 ps allowed at
ss). The reference registers of the frozen set's SDC lie 4 ps from the mean
arrival at ss and tt (3.638 against 3.634 ns on ``clk_core`` at ss), the
nearest register at all three corners at once.

.. list-table:: Insertion delays (ns)
   :header-rows: 1

   * - Set
     - ``clk_core`` ss / tt / ff
     - ``clk_line`` ss / tt / ff
   * - ECO
     - 3.645 / 2.043 / 1.384
     - 1.206 / 0.700 / 0.489
   * - frozen
     - 3.465 / 1.947 / 1.324
     - 1.155 / 0.674 / 0.472

Trial top
---------

The trial top (3,940 by 1,950 um) routed its 170 signal nets with no router
violation, and both supplies reached the block through 42 met5 stubs and
1,440 vias per net. Its port slacks with the ECO set's models, against the
flat block timed with the project's SDC on the SPEF views (ns):

::

    ============  =============  ==========  =========  ================  =========  ========  ================
    corner        ports          setup flat  setup top  top - flat        hold flat  hold top  top - flat
    ============  =============  ==========  =========  ================  =========  ========  ================
    ss_100C_1v60  west inputs    2.527       2.587      +0.022 to +0.089  0.982      1.029     +0.016 to +0.081
    ss_100C_1v60  west output    2.783       2.570      -0.213 to -0.213  3.931      3.960     +0.030 to +0.030
    ss_100C_1v60  east input     1.522       1.732      +0.210 to +0.210  1.060      1.202     +0.142 to +0.142
    ss_100C_1v60  east outputs   1.803       1.447      -0.389 to -0.310  1.347      1.263     -0.106 to -0.054
    ss_100C_1v60  north inputs   3.180       3.417      +0.234 to +0.240  0.659      0.792     +0.126 to +0.138
    ss_100C_1v60  north outputs  2.711       2.419      -0.304 to -0.289  1.416      1.316     -0.114 to -0.098
    ss_100C_1v60  scan inputs    2.314       2.551      +0.097 to +0.240  1.146      1.282     -0.000 to +0.138
    ss_100C_1v60  scan outputs   2.112       1.807      -0.306 to -0.181  1.832      1.720     -0.112 to +0.013
    ss_100C_1v60  resets         5.579       6.837      +1.179 to +1.534  untimed    untimed
    ss_100C_1v60  test controls  untimed     untimed                      untimed    untimed
    tt_025C_1v80  west inputs    5.319       5.360      +0.016 to +0.043  0.460      0.500     +0.020 to +0.052
    tt_025C_1v80  west output    5.048       4.936      -0.112 to -0.112  2.009      2.012     +0.002 to +0.002
    tt_025C_1v80  east input     3.281       3.396      +0.115 to +0.115  0.488      0.572     +0.084 to +0.084
    tt_025C_1v80  east outputs   3.164       2.965      -0.217 to -0.168  0.718      0.666     -0.059 to -0.041
    tt_025C_1v80  north inputs   4.422       4.551      +0.128 to +0.130  0.278      0.356     +0.075 to +0.080
    tt_025C_1v80  north outputs  3.927       3.766      -0.170 to -0.160  0.679      0.618     -0.067 to -0.059
    tt_025C_1v80  scan inputs    3.923       4.052      +0.048 to +0.132  0.586      0.666     +0.010 to +0.080
    tt_025C_1v80  scan outputs   3.792       3.622      -0.170 to -0.094  0.910      0.843     -0.067 to -0.002
    tt_025C_1v80  resets         7.610       8.414      +0.677 to +0.856  untimed    untimed
    tt_025C_1v80  test controls  untimed     untimed                      untimed    untimed
    ff_n40C_1v95  west inputs    6.431       6.446      +0.011 to +0.024  0.256      0.287     +0.021 to +0.038
    ff_n40C_1v95  west output    5.945       5.874      -0.071 to -0.071  1.274      1.270     -0.003 to -0.003
    ff_n40C_1v95  east input     3.954       4.028      +0.074 to +0.074  0.276      0.336     +0.060 to +0.060
    ff_n40C_1v95  east outputs   3.719       3.588      -0.141 to -0.105  0.460      0.419     -0.041 to -0.028
    ff_n40C_1v95  north inputs   4.908       4.992      +0.083 to +0.085  0.131      0.187     +0.055 to +0.057
    ff_n40C_1v95  north outputs  4.398       4.287      -0.111 to -0.104  0.390      0.346     -0.050 to -0.044
    ff_n40C_1v95  scan inputs    4.577       4.661      +0.028 to +0.085  0.355      0.411     +0.014 to +0.057
    ff_n40C_1v95  scan outputs   4.461       4.349      -0.112 to -0.059  0.567      0.517     -0.049 to -0.008
    ff_n40C_1v95  resets         8.430       9.007      +0.467 to +0.577  untimed    untimed
    ff_n40C_1v95  test controls  untimed     untimed                      untimed    untimed
    ============  =============  ==========  =========  ================  =========  ========  ================

``test_mode`` and ``scan_en`` are held by case analysis and untimed in both.
The frozen set gave the same pattern, its worst top slacks +1.593 ns setup
and +0.175 ns hold, both at the slow and fast corners respectively. No port
misses at the top. Inputs gain and outputs lose about 5% of the insertion
delay, since the flat timing takes the reference register's arrival late
for setup and early for hold, and the top the insertion delay midway.
Outputs lose up to another 0.2 ns of setup at ss to the top's own wires,
which load the block's output drivers beyond the 20 fF of the flat timing.
The
resets are looser at the top by the capturing registers' clock latency,
which the model folds into their arcs while the block's bound ignores it.
The integration notes give these reasons in full.

To check that the flat sessions time as sign-off does, a development build
of the frozen layout was also run through ``signoff run --only slack``
(PASS, +0.420 ns setup and +0.104 ns hold). With sign-off's own parasitics
the flat sessions gave its output port slacks within 0.35 ps at every
corner; with the SPEF views they differed by -0.087 to +0.137 ns at ss and
by at most 0.043 ns at tt and ff, which is the difference between the two
extractions.

Clock-to-output without derate
------------------------------

The first trial put no derate on the block, taking the models as derated
like their setup arcs. The output hold slacks came out larger at the top
than flat. The models' clock-to-output arcs are written midway: in the
development build, for ``cm_first`` at ss, the early and late tables differ
by 4 ps (5.79 ns at the smallest slew and load), where the flat timing
spans 5.60 to 6.20 ns from the clock pin. In the ECO set's model the two
tables lie 7 ps apart (6.213 and 6.220 ns). The trial now derates the
block's delay arcs by 5% each way.

.. list-table:: Output slacks at the top less flat, ECO set (ns)
   :header-rows: 1

   * - Corner, check
     - No derate on the block
     - 5% on the block's delay arcs
   * - ss, setup
     - -0.105 to +0.079
     - -0.389 to -0.181
   * - ss, hold
     - +0.159 to +0.305
     - -0.114 to +0.030
   * - ff, setup
     - -0.035 to +0.030
     - -0.141 to -0.059
   * - ff, hold
     - +0.047 to +0.092
     - -0.050 to -0.003

Without the derate the top's output hold was optimistic by up to 0.31 ns at
ss, which would hide a hold miss at a neighbour.

Faults on the way
-----------------

The insertion delays were first measured in the SDC session, whose clock
ports carry the SDC's ``buf_4`` driver, while the top counted its own driver
again in the clock's arrival at the block pin. That clocked the trial's
neighbours late by the driver's delay into the block's clock net, 0.10 ns on
``clk_core`` and 0.24 ns on ``clk_line`` at ss in the development build. The
delays are now measured in the model sessions, from an undriven edge at the
clock pin as the arcs are.

Widening the trial's margin straps from 10 to 30 um gave 198 router
violations (met5 minimum width and spacing): the via arrays' met5 pads
stuck 0.11 um out of the stubs' ends. The arrays now keep the met5 pad's
margin on every side, and the top routes clean.

What was not run
----------------

* Sign-off of the ECO layout used here, whose stage is not yet committed.
  The ECO layout of the last sign-off (frozen design 699022a) was also put
  through ``make check-handoff handoff-trial`` and passed both, but timed
  with the present scaled SRAM views it misses setup inside the block on the
  push-out walk (``u_pushout.current_q[1]``, -0.08 ns at ss), which no port
  arc shows, since no port path meets an SRAM.
* An IR analysis of the trial's grid. The analysis loads a macro at one
  point in its middle, which drew the block's whole current along single
  straps (2.3% on the trial's straps) and says nothing about the share at
  the strap ends; the share in the integration notes rests on sign-off's
  drop of the block.
* DRC, LVS and a GDS of the trial top, the shift mode at the top (the models
  hold the func mode only), and the views in any tool but the open ones and
  the layout tool.

Rerun on the signed-off layouts
-------------------------------

The views were built again from the frozen layout of commit 0f6437b and its
ECO (the layouts of signoff_installed_kit.rst and eco_kit_update.rst), with
``make -j4 check-handoff handoff-trial THREADS=1`` (6 minutes). Every view
loaded, and the trial top routed with no router violation and both supplies
joined, for both sets. At the top every port is timed as flat and none
misses. The ECO set's port slacks at the slow corner, top against flat
(ns):

::

    ss_100C_1v60  east outputs   2.145  1.765  -0.391 to -0.319  1.194  1.165  -0.037 to -0.004
    ss_100C_1v60  north outputs  1.817  1.525  -0.305 to -0.290  1.968  1.927  -0.053 to -0.040
    ss_100C_1v60  north inputs   2.373  2.604  +0.218 to +0.233  0.837  0.901  +0.063 to +0.075
    ss_100C_1v60  resets         5.602  7.256  +1.256 to +1.654  untimed

The comparison of the SDC views with the project's SDC fails on both sets:

::

    compare: func ss_100C_1v60: 330 port slacks, largest difference 12.2 ps, allowed 13.1 ps
    compare: FAIL func ss_100C_1v60: the reference register lies 11.0 ps from the mean
    compare: FAIL 4 faults in the view's SDC against the project's

The port slacks agree within what the reference registers allow, but with
the designed clock tree no register lies within 10 ps of the mean arrival
at all three corners at once. The nearest, which the views name, lies 11 ps
from it at two corners, so the check's bound of 10 ps is missed by 1 ps on
both sets. It stood open in signoff/pending until the views below.

SDC views from the mean arrival
-------------------------------

The views now carry the mean arrival itself. flow/handoff_sdc.tcl writes
one SDC for each mode and corner, in a session with only that corner's
libraries and SPEF loaded. It measures the mean early and late clock
arrival of each clock's rising-edge registers (SRAMs and clock gates left
out, as the sign-off's helper does), stops unless their midpoint equals the
helper's mean within 0.1 ps, and writes the late arrival into every -max
budget and the early one into every -min budget. A reference pin's arrival
is taken late for a maximum delay and early for a minimum one, which a
first comparison of the slacks with and without one showed at every port
(3.2284 and 2.9209 ns on ``clk_core`` of the frozen layout at ss, 5% each
way of its mean of 3.0747 ns).

The check now compares each view's mean with the mean that the helper
measures in the flat session of the project's SDC at the same corner
(bound 10 ps), and the port slacks within 1.1 times that distance plus
1 ps. In the clean ``make signoff`` at 857c40e (release.rst) both sets
passed at every mode and corner:

::

    compare: func ss_100C_1v60: 330 port slacks, largest difference 0.7 ps, allowed 1.7 ps
    compare: func tt_025C_1v80: 330 port slacks, largest difference 0.5 ps, allowed 1.4 ps
    compare: func ff_n40C_1v95: 330 port slacks, largest difference 0.5 ps, allowed 1.4 ps
    compare: shift ss_100C_1v60: 330 port slacks, largest difference 0.7 ps, allowed 1.7 ps
    compare: the views' SDC times every port as the project's SDC does, within 0.7 ps, as their mean arrivals allow

The remaining 0.7 ps is the distance between the register that the helper
picks at one corner and the mean. The views' means on the ECO set at ss are
3.1766 ns (``clk_core``) and 1.3811 ns (``clk_line``), 0.7 ps off the flat
sessions' means.

``make check-handoff-planted``, part of ``make check-handoff``, runs the
check on three altered copies of the ECO set's func view at ss, and it
failed on each as it must:

::

    planted_views: late: the view check fails as expected:
    compare: FAIL func ss_100C_1v60: the view counts from 12.6 ps off the measured mean arrival
    planted_views: budgets: the view check fails as expected:
    compare: FAIL func ss_100C_1v60: cm_data[0] setup 2.726 with the view's SDC, 2.721 with the project's
    planted_views: header: the view check fails as expected:
    compare: FAIL func ss_100C_1v60: the view counts from 12.6 ps off the measured mean arrival

The first copy counts from a ``clk_core`` arrival 12 ps late in its budgets
and header, the second 5 ps late in its budgets alone, and the third has
only its header 12 ps off. The trial top was not run again, since it reads
the models and the insertion table, which did not change.

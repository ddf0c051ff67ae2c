Hand-off views and integration trial
====================================

The hand-off views were built and tried at commit c051ad4. The frozen layout
was rebuilt from a clean export of commit b6a1099, before the holding FIFO's
padded busy flags (``make final gds``, worst flow slack +0.221 ns setup at ss
and +0.106 ns hold at ff). The ECO stage of
that commit stops on it, since the rebuilt frozen layout holds banned cells
(``eco_kit: banned cells remain, stopping``) and the repairing ECO is still
being written, so the ECO views were built from the ECO layout of the last
sign-off (frozen design 699022a, ECO sign-off open only on the frozen
check). Then::

    make -j4 check-handoff handoff-trial THREADS=1    # 5 min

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

That is the frozen set; the ECO set agreed within 0.6 ps. The reference
registers of the frozen set's SDC lie 4 ps from the mean arrival at ss and
tt (3.638 against 3.634 ns on ``clk_core`` at ss), the nearest register at
all three corners at once.

.. list-table:: Insertion delays (ns)
   :header-rows: 1

   * - Set
     - ``clk_core`` ss / tt / ff
     - ``clk_line`` ss / tt / ff
   * - ECO
     - 3.355 / 1.859 / 1.255
     - 1.260 / 0.724 / 0.502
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
    ss_100C_1v60  west inputs    3.321       3.466      +0.094 to +0.156  0.880      0.899     -0.038 to +0.029
    ss_100C_1v60  west output    4.059       3.791      -0.268 to -0.268  2.974      3.031     +0.057 to +0.057
    ss_100C_1v60  east input     1.426       1.633      +0.208 to +0.208  0.899      1.056     +0.156 to +0.156
    ss_100C_1v60  east outputs   2.177       1.822      -0.405 to -0.333  1.238      1.179     -0.061 to -0.022
    ss_100C_1v60  north inputs   3.451       3.691      +0.240 to +0.251  0.762      0.859     +0.088 to +0.098
    ss_100C_1v60  north outputs  2.446       2.139      -0.320 to -0.303  1.417      1.348     -0.077 to -0.066
    ss_100C_1v60  scan inputs    1.787       2.032      +0.175 to +0.254  0.743      0.828     -0.054 to +0.099
    ss_100C_1v60  scan outputs   1.364       1.064      -0.321 to -0.242  1.665      1.598     -0.081 to +0.062
    ss_100C_1v60  resets         6.037       7.285      +1.247 to +1.796  untimed    untimed
    tt_025C_1v80  west inputs    5.632       5.705      +0.039 to +0.078  0.420      0.438     -0.008 to +0.025
    tt_025C_1v80  west output    5.697       5.558      -0.140 to -0.140  1.530      1.549     +0.019 to +0.019
    tt_025C_1v80  east input     3.284       3.398      +0.113 to +0.113  0.400      0.487     +0.087 to +0.087
    tt_025C_1v80  east outputs   3.357       3.165      -0.222 to -0.178  0.661      0.619     -0.042 to -0.017
    tt_025C_1v80  north inputs   4.547       4.674      +0.127 to +0.133  0.341      0.400     +0.055 to +0.060
    tt_025C_1v80  north outputs  3.787       3.614      -0.173 to -0.163  0.723      0.677     -0.048 to -0.041
    tt_025C_1v80  scan inputs    3.665       3.795      +0.086 to +0.136  0.344      0.403     -0.017 to +0.060
    tt_025C_1v80  scan outputs   3.353       3.192      -0.173 to -0.125  0.846      0.803     -0.050 to +0.021
    tt_025C_1v80  resets         7.952       8.648      +0.696 to +0.967  untimed    untimed
    ff_n40C_1v95  west inputs    6.565       6.609      +0.022 to +0.045  0.232      0.248     +0.003 to +0.021
    ff_n40C_1v95  west output    6.347       6.260      -0.088 to -0.088  0.968      0.973     +0.005 to +0.005
    ff_n40C_1v95  east input     3.987       4.056      +0.069 to +0.069  0.212      0.275     +0.062 to +0.062
    ff_n40C_1v95  east outputs   3.836       3.713      -0.142 to -0.114  0.419      0.386     -0.033 to -0.019
    ff_n40C_1v95  north inputs   4.974       5.054      +0.080 to +0.083  0.187      0.233     +0.043 to +0.046
    ff_n40C_1v95  north outputs  4.309       4.198      -0.111 to -0.104  0.441      0.402     -0.039 to -0.034
    ff_n40C_1v95  scan inputs    4.420       4.502      +0.051 to +0.085  0.203      0.248     -0.002 to +0.046
    ff_n40C_1v95  scan outputs   4.204       4.102      -0.111 to -0.078  0.524      0.490     -0.040 to +0.006
    ff_n40C_1v95  resets         8.692       9.164      +0.472 to +0.643  untimed    untimed
    ============  =============  ==========  =========  ================  =========  ========  ================

``test_mode`` and ``scan_en`` are held by case analysis and untimed in both.
The frozen set gave the same pattern, its worst top slacks +1.593 ns setup
and +0.175 ns hold, both at the slow and fast corners respectively. No port
misses at the top. Inputs gain and outputs lose about 5% of the insertion
delay, since the flat timing takes the reference register's arrival late
for setup and early for hold, and the top the insertion delay midway. The
resets are looser at the top by the capturing registers' clock latency,
which the model folds into their arcs while the block's bound ignores it.
The integration notes give these reasons in full.

To check that the flat sessions time as sign-off does, a development build
of the frozen layout was also run through ``signoff run --only slack``
(PASS, +0.420 ns setup and +0.104 ns hold). With sign-off's own parasitics
the flat sessions gave its output port slacks within 0.35 ps at every
corner; with the SPEF
views they differed by -0.087 to +0.137 ns at ss and by at most 0.043 ns at
tt and ff, which is the difference between the two extractions.

Clock-to-output without derate
------------------------------

The first trial put no derate on the block, taking the models as derated
like their setup arcs. The output hold slacks came out larger at the top
than flat. The models' clock-to-output arcs are written midway: in the
development build, for ``cm_first`` at ss, the early and late tables differ
by 4 ps (5.79 ns at the smallest slew and load), where the flat timing
spans 5.60 to 6.20 ns from the clock pin (7 ps apart in the ECO set's
model). The trial now derates the block's delay arcs by 5% each way.

.. list-table:: Output slacks at the top less flat, ECO set (ns)
   :header-rows: 1

   * - Corner, check
     - No derate on the block
     - 5% on the block's delay arcs
   * - ss, setup
     - -0.135 to +0.080
     - -0.405 to -0.242
   * - ss, hold
     - +0.179 to +0.293
     - -0.081 to +0.062
   * - ff, setup
     - -0.043 to +0.033
     - -0.142 to -0.078
   * - ff, hold
     - +0.051 to +0.093
     - -0.040 to +0.006

Without the derate the top's output hold was optimistic by up to 0.29 ns at
ss, which would hide a hold miss at a neighbour.

Faults on the way
-----------------

The insertion delays were first measured in the SDC session, whose clock
ports carry the SDC's ``buf_4`` driver, while the top counted its own driver
again in the clock's arrival at the block pin. That clocked the trial's
neighbours late by the driver's delay into the block's clock net, 0.10 ns on
``clk_core`` and 0.24 ns on ``clk_line`` at ss in the development build. The delays are now measured in the model
sessions, from an undriven edge at the clock pin as the arcs are.

Widening the trial's margin straps from 10 to 30 um gave 198 router
violations (met5 minimum width and spacing): the via arrays' met5 pads
stuck 0.11 um out of the stubs' ends. The arrays now keep the met5 pad's
margin on every side, and the top routes clean.

What was not run
----------------

* The ECO of the rebuilt frozen layout, which does not exist yet. Timed with
  the present scaled SRAM views, the ECO layout used here misses setup
  inside the block on the push-out walk (``u_pushout.current_q[1]``,
  -0.08 ns at ss; -0.17 ns in the model's session, without input drivers).
  No port path meets an SRAM, so the models and the trial do not show it.
* An IR analysis of the trial's grid. The analysis loads a macro at one
  point in its middle, which drew the block's whole current along single
  straps (2.3% on the trial's straps) and says nothing about the share at
  the strap ends; the share in the integration notes rests on sign-off's
  drop of the block.
* DRC, LVS and a GDS of the trial top, the shift mode at the top (the models
  hold the func mode only), and the views in any tool but the open ones and
  the layout tool.

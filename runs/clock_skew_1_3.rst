Clock skew of release 1.2 taken apart by tap
============================================

``clk_core`` reaches its registers through the flow's own trunk (root
inverter, hubs, the west relay, gap feeders) and fourteen taps, and the
tree builder makes the tree below each tap. The tree stage then evens out
the taps with pads and tap sizes on placement estimates. Release 1.2's
sign-off reads ``clock_skew_ns`` as 0.378 ns on the frozen layout and
0.417 ns on the kit-update ECO, against 0.227 and 0.266 ns on the
development build of ba814c5. This record finds where those figures come
from, so that release 1.3 at 9.0 ns can win them back.

Measurement
-----------

flow/report_clock_taps.tcl walks the clock network from the ``clk_core``
port and gives every register its tap (the trunk cell that drives the
first builder cell) and its clock gate. It checks the walk against the
timer's own list of ``clk_core`` registers and stops with an error if a
register is not reached, has no tap above it, or if the walk finds no
register at all. It then reads every register's arrival at the slow
corner, midway between early and late as ``clock_arrival`` does, which
cancels the SDC's derates. It writes:

* ``clock_taps.rpt``: the ends of the skew, one row per tap (trunk arrival,
  pad delay, tap output, insertion below the tap, count, min, mean, max,
  offset from the mean, plain and gated means), the trunk cell by cell
  above each tap, the gated branches at either end, and every macro clock
  pin with the registers below its net;
* ``clock_taps_gates.rpt``: every gated branch, with the gate's clock and
  gated clock arrivals;
* ``clock_taps_registers.tsv``: every register's tap, gate, net and arrival.

You run it with the Makefile's exports, like the SRAM path report::

    INPUT=build/flow/final/dharana_qm.odb SPEF_STEM=build/flow/final/dharana_qm \
      REPORTS=build/flow/reports THREADS=4 $(LAYOUT) flow/report_clock_taps.tcl

``SPEF_STEM`` names a stem whose ``.slow.spef`` is read. Without it, the
wires are estimated from placement with the slow extraction rules, as the
tree stage evens the taps, which is the way to read ``8_cts.odb``. A DEF
is taken in place of a database (with ``TECH_LEF``, ``CELL_LEF`` and
``SRAM_LEF``), so that a layout kept only as the sign-off's DEF can be
measured. For the kit-update ECO, ``LIB_SLOW`` and ``LIB_FAST`` are the
updated kit's.

On the sign-off's own slow parasitics the script gives every one of the
10,374 sign-off sinks of ``clk_core``, and each arrival within 1.4 ps
(frozen), 1.6 ps (kit-update ECO) and 0.9 ps (ba814c5) of the sign-off's.
The ends are the sign-off's own registers, or registers tied with them
within 0.5 ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Skew, script / sign-off (ns)
     - Earliest register
     - Latest register
   * - ba814c5, frozen
     - 0.2280 / 0.2273
     - 2.844, depth group 13 (``tap_2``, gated)
     - 3.072, ``u_link_ram4`` port-0 stage (``south_0``)
   * - ba814c5, kit-update ECO
     - 0.2654 / 0.2656
     - 2.959, depth group 9 (``tap_11``, gated)
     - 3.224, ``u_link_ram4`` port-0 stage (``south_0``) and a spare flop
       of ``tap_10``
   * - release 1.2, frozen
     - 0.3782 / 0.3781
     - 3.244, depth group 9 (``tap_11``, gated)
     - 3.622, ``u_link_ram6`` port-0 stage (``south_1``)
   * - release 1.2, kit-update ECO
     - 0.4179 / 0.4172
     - 3.345, depth group 9 (``tap_11``, gated)
     - 3.763, ``u_link_ram6`` port-0 stage (``south_1``)

The kit-update ECO's own SPEF (flow/extract.tcl) gives the same figures
as the sign-off's. The frozen layout's own SPEF, which the router extracts
in the last stage of the frozen flow, reads the clock 0.049 ns early on
average and up to 0.092 ns early at ``u_link_ram6``'s port-0 stage, so it
gives a skew of 0.316 ns. Skew measured in that stage's reports is
therefore low by about 0.06 ns.

Taps of release 1.2
-------------------

Frozen layout, sign-off parasitics, ss (ns). ``trunk`` is the arrival at
the first cell that belongs to the tap alone, ``pads`` the delay of its
pads, ``out`` the tap's output and ``below`` the mean insertion under it::

    tap       regs gated  pads               cell      trunk  pads   out below    min  mean   max offset
    tap_10      53     0  dlys50_1           clkbuf_8  1.460 0.900 2.850 0.563  3.396 3.413 3.426 +0.010
    tap_11    2136  1928  buf16              clkbuf_4  0.852 0.257 1.368 1.938  3.244 3.306 3.351 -0.097
    tap_2     3837  3413  -                  clkbuf_16 0.842 0.000 1.178 2.306  3.433 3.484 3.538 +0.080
    tap_3     1196   569  dlys25_1+buf16     clkbuf_16 0.849 0.868 2.123 1.251  3.352 3.375 3.410 -0.029
    tap_4     1474   837  dlys25_1           clkbuf_8  0.954 0.591 1.980 1.378  3.327 3.358 3.381 -0.046
    tap_7     1088   645  dlys25_1+buf16     clkbuf_16 0.954 0.878 2.125 1.229  3.317 3.354 3.395 -0.049
    south_0    123     0  dlys50_1           clkbuf_16 1.485 0.953 2.711 0.871  3.573 3.583 3.590 +0.179
    south_1     63     0  dlys50_1+buf16     clkbuf_8  1.466 1.213 2.910 0.708  3.613 3.618 3.622 +0.215
    south_2     62     0  dlys50_1+buf16     clkbuf_4  1.283 1.186 2.748 0.640  3.383 3.388 3.394 -0.015
    south_3     47     0  dlys50_1+dlys25_1  clkbuf_16 1.300 1.416 2.999 0.425  3.421 3.424 3.427 +0.021
    north_0    123     0  dlys50_1           clkbuf_16 1.455 0.937 2.656 0.842  3.490 3.497 3.506 +0.094
    north_1     63     0  dlys50_1           clkbuf_4  1.438 0.880 2.617 0.822  3.433 3.439 3.453 +0.035
    north_2     62     0  dlys50_1+buf16     clkbuf_4  1.329 1.188 2.796 0.695  3.486 3.491 3.495 +0.088
    north_3     47     0  dlys50_1+dlys25_1  clkbuf_4  1.273 1.335 2.996 0.392  3.387 3.389 3.390 -0.015

Kit-update ECO (same cells), and the ba814c5 build's frozen layout for
comparison::

             --------- kit-update ECO ----------   ---------- ba814c5, frozen -----------
    tap        out below    min  mean   max offset   pads              out below  mean offset
    tap_10   2.968 0.588  3.550 3.556 3.572 +0.028   buf16           2.166 0.833 2.999 +0.092
    tap_11   1.424 1.990  3.345 3.415 3.498 -0.114   -               1.185 1.713 2.898 -0.009
    tap_2    1.238 2.395  3.576 3.633 3.716 +0.104   -               1.202 1.704 2.906 -0.001
    tap_3    2.192 1.280  3.447 3.472 3.506 -0.057   dlys15_1        1.735 1.152 2.887 -0.020
    tap_4    2.058 1.420  3.431 3.478 3.515 -0.051   buf16           1.608 1.288 2.896 -0.011
    tap_7    2.203 1.262  3.432 3.465 3.530 -0.064   buf16           1.566 1.347 2.913 +0.006
    south_0  2.817 0.914  3.720 3.732 3.739 +0.203   dlys15_1        2.259 0.803 3.062 +0.155
    south_1  3.020 0.738  3.752 3.758 3.763 +0.229   dlys15_1        2.245 0.737 2.982 +0.076
    south_2  2.834 0.659  3.488 3.493 3.500 -0.036   dlys25_1+buf16  2.411 0.617 3.027 +0.121
    south_3  3.090 0.437  3.524 3.527 3.529 -0.002   dlys50_1        2.511 0.425 2.936 +0.029
    north_0  2.755 0.879  3.624 3.634 3.644 +0.105   dlys15_1        2.201 0.814 3.015 +0.108
    north_1  2.721 0.851  3.568 3.573 3.588 +0.044   dlys15_1        2.193 0.783 2.976 +0.069
    north_2  2.888 0.717  3.600 3.605 3.609 +0.076   dlys25_1        2.189 0.694 2.883 -0.024
    north_3  3.084 0.403  3.485 3.487 3.488 -0.042   dlys50_1        2.533 0.397 2.930 +0.023

Within a gated branch the registers lie within a few ps, except one leaf
of depth group 9 under ``tap_11`` (``clknet_leaf_0__000772_``, 21
registers), which the builder left 0.07 ns before the other leaves of that
branch. That leaf holds the early end of both release 1.2 layouts.

Cause
-----

The late end is the strip tap ``south_1`` (0.215 ns after the mean, its
latest register 0.219 ns), and the early end is ``tap_11`` (0.097 ns
before the mean) with its early depth-counter leaf (0.159 ns). The skew of
0.378 ns is the distance of those two tap means (0.312 ns) and the spread
inside the two taps (0.066 ns). The trunk is the same in both builds: the
hub outputs arrive at 0.83 to 0.93 ns in either.

**The tree of tap_2 set a later aim.** On release 1.2's placement the
builder made the tree under ``tap_2`` (3,837 registers, 3,413 of them
behind 58 gates) 0.6 ns deeper than on ba814c5's, with nearly the same
sinks (3,839 and 3,833) and the same wire length. The stage logs give::

    ba814c5      Path depth 7 - 8    Latency 1692.7 - 1810.5 ps  99 cells, wire 66565 um
    release 1.2  Path depth 9 - 14   Latency 2267.8 - 2339.2 ps  178 cells, wire 66875 um

There are four more inverters, most of them driving one cell, between the
tap and the depth counters' gates, and as many more before the comparison
tree's gates. The gated branches below the gates are the same in both
builds (0.40 to 0.48 ns of gate and 0.60 to 0.67 ns of branch for the
depth counters). ``tap_2`` was therefore the latest tap before the
evening, at 3.314 ns against ba814c5's latest of 2.812 ns, and every
other tap was padded up to it. Each of them took 0.26 to 0.73 ns more
pad, so every strip tap now carries a ``clkdlybuf4s50_1`` (0.87 to
0.97 ns in place), five of them with a second pad, where six of them had
a ``clkdlybuf4s15_1`` or ``clkdlybuf4s25_1`` on ba814c5. The mean arrival
rose from 2.907 to 3.403 ns. The stage logs of other builds on this
machine, from other commits, give ``tap_2`` a builder latency of 1.63 to
2.34 ns, so the aim of the evening follows that one tree.

**The evening ended farther from its aim.** With leads of 0.33 to
1.48 ns in the first round, the evening's steps were coarse, and it ended
with the taps from 3.237 to 3.427 ns in its own measure (0.190 ns, against
0.106 ns on ba814c5). ``south_1`` overshot and, by the rule that a tap
that overshoots takes back one size and is left there, stayed late, and
``tap_11`` reached the smallest tap buffer with no pad small enough for
its lead::

    cts: taps arrive from 1.840 to 3.314 ns at the slow corner
    cts: clk_core_south_1 arrives 0.972 ns early, padded with sky130_fd_sc_hd__clkdlybuf4s50_1
    cts: clk_core_south_1 arrives 0.102 ns early, now sky130_fd_sc_hd__clkbuf_8
    cts: clk_core_south_1 arrives 0.140 ns early, now sky130_fd_sc_hd__clkbuf_4
    cts: clk_core_south_1 arrives 0.108 ns early, padded with sky130_fd_sc_hd__clkbuf_16
    cts: clk_core_south_1 arrives 0.175 ns late, now sky130_fd_sc_hd__clkbuf_8
    cts: clk_core_tap_11 arrives 0.125 ns early, now sky130_fd_sc_hd__clkbuf_4
    cts: clk_core_south_1     3.427 ns
    cts: clk_core_tap_11      3.237 ns

**Extraction moves the strip taps later than the estimate.** From the
evening's last measure to the sign-off's extraction, the strip taps move
later against the mean by 0.063 ns on average (0.005 to 0.151 ns), and the
channel taps by -0.006 ns (-0.034 to +0.072 ns). ba814c5 shows the same
drift (0.060 ns for the strips, 0.023 ns for the channel). Most of it lies
in the feeder stage, which drives 912 um of met4 through the gap, and in
the trees below the strip taps. The drift takes the spread of the tap
means from 0.190 to 0.312 ns (0.106 to 0.179 ns on ba814c5), ``south_1``
from +0.127 to +0.215 ns, ``south_0`` from +0.028 to +0.179 ns and
``tap_11`` from -0.063 to -0.097 ns. These figures include the small
shift of the taps after the evening, described below.

**The kit-update ECO adds wire capacitance, not clock cells.** The ECO
changed no cell of the clock network (eco_kit_changes.rpt). Its updated
rules carry 12% more capacitance, which adds 0.10 to 0.15 ns to every tap,
most to ``tap_2``, ``tap_10`` and the strip taps at gaps 0 and 1. The late
end gains 0.140 ns and the early end 0.101 ns, so the skew grows by
0.039 ns, close to the 0.037 ns on ba814c5 (0.228 to 0.265 ns).

The SRAM read clocks do not set either end. No register shares a net with
an SRAM clock pin. The latest registers sit on ``clknet_leaf_2`` of
``south_1``, while ``u_link_ram6``'s ``clk0`` has a leaf of its own on
that tap and its ``clk1``, which stayed on its leaf, is on ``tap_2``. A
read clock moved up its tree does load the branch it joins. The registers
below it come 0.033 to 0.039 ns later than the rest of their tap in
release 1.2 (48 below ``u_link_ram2``'s, 28 below ``u_link_ram5``'s, 3 below
``u_link_ram1``'s), and up to 0.120 ns later on ba814c5, where all eleven
moved, but those taps are not at the ends. Between the evening and the end
of the tree stage (read clock moves, repair, legalizing) the taps moved by
-0.011 to +0.071 ns (``tap_2`` most, ``south_1`` +0.025, ``tap_11``
+0.010), measured as the mean of every register on ``8_cts.odb`` against
the stage log. The evening's 40-pin samples match those means within
0.008 ns. After the tree stage only ten antenna load cells joined the clock
network.

Fix proposed
------------

The projections below shift each tap's sign-off arrivals by its offset
from the taps' mean in the tree stage's log, as if the evening had left
that tap exactly on its aim. The measured drift and the spread inside
each tap stay as they are.

.. list-table:: Projected ``clk_core`` skew at sign-off (ns)
   :header-rows: 1

   * - Case
     - ba814c5 frozen
     - 1.2 frozen
     - 1.2 kit-update ECO
   * - as built
     - 0.228
     - 0.378
     - 0.418
   * - taps evened exactly at the tree stage
     - 0.239
     - 0.256
     - 0.303
   * - and the strip taps aimed 0.03 ns early
     - 0.239
     - 0.226
     - 0.300

1. In flow/cts.tcl, make the evening end at its aim. It now adds a pad
   or changes the tap size by one step a round, and a tap that overshoots
   takes back one size and is settled there. Instead, try each tap's
   candidates in place (no pad, or one or two cells from ``clock_pads``,
   each with a ``clkbuf_16``, ``_8`` or ``_4`` at the tap), measure them
   on the same estimate and keep the one nearest the aim. Then repeat
   once over all taps, since the pads load the hubs, and keep the round
   whose spread of tap means is smallest. In place the pads take 0.23 to
   0.31 ns (``clkbuf_16``), 0.46 to 0.48 ns (``clkdlybuf4s15_1``), 0.47 to
   0.66 ns (``clkdlybuf4s25_1``) and 0.86 to 0.97 ns
   (``clkdlybuf4s50_1``), so pairs of them lie about 0.1 ns apart and the
   tap size trims within that. After the read clocks move and the repair,
   measure the taps once more and print their spread in the stage log, so
   that a build like release 1.2's (0.190 ns in the stage's own estimate)
   shows before routing.
2. In flow/settings.tcl, add an allowance for the strip taps' drift (for
   example ``clock_strip_lead 0.03``), and let the evening aim the eight
   strip taps that far before the channel taps. The drift is 0.06 ns on
   average in both builds but ranges from 0.00 to 0.15 ns, so the
   allowance is kept at half of it.

With both, the projection gives 0.226 ns on the frozen layout, between
``tap_11``'s early depth-counter leaf and ``south_0``. On the kit-update
ECO about 0.30 ns remains, between that leaf and ``tap_2``'s latest
registers. It is set by the spread inside ``tap_2`` (0.140 ns) and
``tap_11`` (0.153 ns), which the ECO's wire capacitance widens from 0.105
and 0.107 ns. That spread belongs to the builder under ``-max_skew`` 0.10,
and no change to it is proposed. The aim itself, set by the depth of
``tap_2``'s tree, is not addressed either. A shallower ``tap_2`` would
lower every pad and the latency by about 0.5 ns, but not the skew by
itself.

What was run
------------

The script ran on release 1.2's clean build: the frozen layout with the
sign-off's slow SPEF and with the frozen flow's own SPEF, the kit-update
ECO with the sign-off's SPEF and with its own, ``8_cts.odb`` on the tree
stage's estimate, and the ba814c5 frozen and kit-update layouts from the
sign-off's DEF and slow SPEF of that build, 4 threads each, about 10 s a
run. The per-register figures were compared with the sign-off's clock
arrivals in ``timing/func/ss_100C_1v60``. The stage logs of the tree stage
(release 1.2 and ba814c5) were read for the evening and the builder's
figures. Each of the script's checks was seen to fail: ``7_place.odb``
(10,374 registers with no tap above them), the frozen layout with one
register's clock pin moved onto the port net (that register named, exit
1), and the frozen layout with the root inverter's input cut (no register
found, exit 1).

Not run or not checked
----------------------

* No layout stage was rebuilt, so neither proposal was tried. The
  projections assume that a different pad or tap size moves a tap's
  sign-off arrival by what it moves it in the estimate, and that an
  evening can reach its aim with the cells at hand. The earlier record
  found that adding a pad is a step of 0.15 to 0.28 ns and named the
  exchange of placed pads as the finer means (runs/clock_skew_1_2.rst),
  which has not been tried.
* Why the builder made ``tap_2``'s tree deeper on this placement was not
  found. Its messages give no reason, and the builder was not run again.
* The tap shifts between the evening and the end of the tree stage were
  not taken apart among the read clock moves, repair and legalizing.
* The fast and typical corners, ``clk_line`` and the metal ECO were not
  measured. The metal ECO's sign-off reads the same skew as the
  kit-update ECO (0.417 ns).
* The ba814c5 layout was identified by its sign-off (0.2273 ns, run one
  minute after that commit) and by its stage log's tap cells, which match
  the layout. Its database was not kept.

Release 1.3
-----------

Release 1.3 took the first fix in its own form: each round of the evening
gives every tap that misses the latest one by more than 40 ps the single
step whose nominal delay leaves the smallest miss (a new pad, a pad of the
next slower or faster kind with a ``clkbuf_16`` pad added where that comes
nearer, or the next tap size), up to eight rounds. The strip allowance was
not tried. On the development builds of release 1.3 the taps ended within
0.077 to 0.157 ns of each other in the stage's own estimate, against 0.190
ns for release 1.2. The clean sign-off of release 1.3 (runs/release_1_3.rst)
reads:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ss)
     - 1.2 frozen
     - 1.2 ECO
     - 1.3 frozen
     - 1.3 ECO
   * - ``clock_skew_ns``
     - 0.378
     - 0.417
     - 0.264
     - 0.321
   * - ``port_skew_ns``
     - 0.174
     - 0.202
     - 0.078
     - 0.116
   * - mean ``clk_core`` arrival (ns)
     - 3.40
     - 3.53
     - 3.33
     - 3.48

flow/report_clock_taps.tcl on the clean frozen layout, with the sign-off's
slow parasitics, reaches every one of the 10,595 registers and gives
0.2647 ns. The early end is a depth-counter leaf under ``tap_2``
(-0.116 ns, gated), the late end the port-0 strip of ``u_link_ram3`` under
``north_2`` (+0.148 ns). The strip taps again came out later than the
channel taps (``north_2`` +0.141, ``south_1`` +0.100, ``south_2`` +0.083
ns as tap means), which is the drift that the second proposal would allow
for. The script was not run on the ECO.

::

    clk_core at ss, midway early and late: 10595 registers, mean 3.3297, skew 0.2647 ns
    earliest 3.2133 (-0.1164) u_depth.g_group[19].g_present.g_counter[10].g_present.depth_q[10]$_DFFE_PP0P_/CLK, tap clk_core_tap_2
    latest 3.4780 (+0.1483) u_link_mem.u_link_ram3.g_port0_stage.address_q[6]$_DFF_P_/CLK, tap clk_core_north_2

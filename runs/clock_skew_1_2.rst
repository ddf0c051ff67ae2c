Clock skew of release 1.1: the taps, not the gated branches
===========================================================

These runs are on development builds: the first column of each table is
the build of release 1.1's layout (938fd20), the others carry the change
below, the last one with the spare cells of 475b2bd. Release 1.1 raised the
sign-off's ``clock_skew_ns`` from 0.265 to 0.374 ns on the frozen layout. The skew was taken apart register by
register from the sign-off's clock arrivals (``timing/func/ss_100C_1v60``,
the same midway early and late latency that ``clock_skew_ns`` uses), with
each register assigned to its trunk tap and clock gate by walking the
routed database. Most of the spread lies between the taps and not behind
the clock gates. Within one gate the registers lie within 2 ps (median),
and the gated and plain registers of a tap differ by at most 0.05 ns in
the mean. The ends of the range are the west column tap (47 registers of
the hold RAM's port stage at 2.647 ns, 0.27 ns before the mean) and the
latest gated branches of ``clk_core_tap_2`` (the comparison tree's
``g_node[65]`` at 3.021 ns).

::

    tap        gated      n     min    mean     max     (sign-off, ss, ns)
    tap_9      False     47   2.647   2.649   2.661
    north_0    False    123   2.700   2.717   2.734
    tap_2      True    1845   2.837   2.932   3.021
    north_2    False     62   3.010   3.014   3.020

Cause
-----

The builder and the evening of the taps worked on placement estimates
from the platform's wire values. These make the deep builder trees below
the channel taps look faster than they come out once routed and
extracted, against the short trees of the outer taps. At the clock tree
stage the taps had been evened to 2.683 to 2.849 ns, with the west tap
0.11 ns early. At sign-off the west tap was 0.27 ns early and the latest
gated branches 0.11 ns late. With the slow corner's extraction rules
loaded, the placement estimates of the same database give the sign-off's
order of the taps and a spread of 0.437 ns. The flow's own extraction of
the final layout gives 0.376 ns against the sign-off's 0.374.

The old skew had been hiding a setup problem. The SRAM read ports
(``clk1``) hang at the leaves of the channel taps. With the west tap early,
``u_link_ram4``'s ``clk1`` came 0.277 ns before the mean, and the push-out
walk's read from it to ``u_pushout.current_q[9]`` had +0.630 ns. That read
launches on the falling edge and has half a cycle. Once the taps were
evened, ``clk1`` came 0.044 ns after the mean and the read fell to
+0.033 ns, too little for the kit-update ECO, which costs the worst paths
about 0.4 ns.

Fix
---

``flow/cts.tcl`` now loads the slow extraction rules
(``set_extraction_rules_file``) before the gated branches are built, so
that the gated trees, the tap trees and the evening of the taps all see
estimates that predict extraction. It reloads the platform's wire values
before the repair after the tree, so the repair is unchanged.

After the evening, the SRAM clock pins are given a deliberate lead. Each
SRAM clock pin whose read paths have less than 1.0 ns of setup slack at
the slow corner is moved up its own tap's tree, to the net of the same
sense whose arrival lies nearest 0.30 ns before the taps' mean. A pin is
moved only if the hold slack into its own port (address and enables) at
the fast corner is larger than the lead. Builder inverters left without
a sink are removed. On this layout all eleven ``clk1`` pins were moved (14
leaf and branch inverters removed) and all ``clk0`` pins were kept, since
their reads have 1.8 ns or more and the hold into the write ports is only
0.16 to 0.19 ns. The stage log gives each pin's choice, for example::

    cts: u_link_mem.u_link_ram4.u_macro/clk1 read slack 0.184, input hold slack 0.724231,
      from clknet_leaf_5_clk_core_tap_10_out to clknet_2_1_0_clk_core_tap_10_out,
      arrives 3.151 ns, was 3.423 (taps' mean 3.413)

The sign-off leaves macro clock pins out of ``clock_skew_ns`` and
``port_skew_ns``. The 80 registers below the nets that now carry an SRAM
clock pin arrive at 3.441 to 3.577 ns at sign-off, inside the range that
other registers set (3.318 to 3.646 ns), so the move sets neither end of
the skew.

The layout was rebuilt from global placement with ``make final
THREADS=3`` on a tree that also holds the spare cells added after global
placement (112 spare flops on ``clk_core``). The sign-off was run with
``--only slack,clocks,electrical`` on the frozen layout, and then ``make
eco THREADS=3`` and the same groups on the kit-update ECO.

Results
-------

The first column is the development build of 938fd20, the second is the
extraction rules alone on that build, and the third is both changes on the
current tree with the spare cells.

.. list-table:: Sign-off of the frozen layout
   :header-rows: 1

   * - Figure
     - Before
     - Rules only
     - Rules and early SRAM clocks
   * - ``clock_skew_ns``
     - 0.374
     - 0.288
     - 0.328
   * - ``port_skew_ns``
     - 0.213
     - 0.159
     - 0.112
   * - ``clock_latency_ns`` (ss)
     - 2.914
     - 2.889
     - 3.442
   * - ``clock_slew_ps`` (tt)
     - 107.2
     - 101.3
     - 120.2
   * - setup, func, ss / tt / ff (ns)
     - +0.630 / +2.719 / +3.489
     - +0.033 / +2.341 / +3.213
     - +0.544 / +2.631 / +3.421
   * - setup, shift, ss (ns)
     - +1.749
     - +3.120
     - +2.426
   * - hold, func, ff / shift, ff (ns)
     - +0.105 / +0.106
     - +0.113 / +0.123
     - +0.100 / +0.100
   * - groups slack, clocks, electrical
     - pass
     - pass
     - pass

.. list-table:: Sign-off of the kit-update ECO, release 1.1's clean run and after
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Rules and early SRAM clocks
   * - ``clock_skew_ns``
     - 0.357
     - 0.337
   * - ``port_skew_ns``
     - 0.175
     - 0.132
   * - ``clock_latency_ns`` (ss)
     - 3.01
     - 3.555
   * - ``clock_slew_ps`` (tt)
     - 112
     - 126.3
   * - setup, func, ss (ns)
     - +0.141
     - +0.040
   * - setup, shift, ss (ns)
     - +3.528
     - +2.114
   * - hold, func / shift (ns)
     - +0.104 / +0.104
     - +0.108 / +0.115
   * - groups slack, clocks, electrical
     - pass
     - pass

The ECO layout passes, but with less setup than release 1.1's ECO. Its
worst path is not the SRAM read, which the ECO takes from +0.544 to
+0.452 ns. The worst path is the comparison tree's gate enable
``g_level[2].g_node[45]`` at +0.040 ns, which had +0.675 ns on the frozen
layout, so the ECO costs that path 0.64 ns against the 0.4 ns allowed for
in the flow's setup margin. It launches at a gated depth counter below
``clk_core_tap_2`` (3.716 ns) and is captured at a clock gate below
``clk_core_tap_11`` (2.701 ns), with 8.2 ns of logic between them. The
next gate enables follow at +0.091 and +0.099 ns::

    u_depth.g_group[11]...depth_q[0]$_DFF_PP0_/CLK                  3.7158
    u_max_tree.g_level[2].g_node[45]...u_gate/GATE                 11.9568
    clkbuf_leaf_12_clk_core_tap_11_out/Y (clkinv_16)      0.1655   12.6989
    library setup time                                   -0.4525   11.9963
                                                   0.0395   slack (MET)

The worst functional setup path of the frozen layout is still the push-out
read from ``u_link_ram4``, now at +0.544 ns with ``clk1`` on the branch
net of its tap::

    clk_core_tap_10_pad35547/X (clkdlybuf4s50_1)          0.8961    7.2784
    clk_core_tap_10/X (clkbuf_16)                         0.4237    7.7021
    clkbuf_1_1_0_clk_core_tap_10_out/Y (clkinv_16)        0.2403    7.9424
    clkbuf_2_1_0_clk_core_tap_10_out/Y (clkinv_16)        0.2242    8.1666
    u_link_mem.u_link_ram4.u_macro/clk1                             8.1733
    u_pushout.current_q[9]$_DFF_P_/D                               12.0601
                                                   0.5439   slack (MET)

The early clocks cost the SRAM ports nothing in hold at the fast corner.
The sign-off's worst hold into the read ports is +0.517 ns (``addr1`` of
``u_link_ram5``) and +0.530 ns (``csb1`` of the hold RAM), against
+0.387 and +0.491 ns with the rules alone, because the lead at ff is only
0.02 to 0.15 ns and hold repair ran after the move. The write ports keep
their clocks and their hold (+0.163 ns worst, ``din0`` of
``u_link_ram7``, against +0.157 ns). The flow's routed timing gives
+2.16 ns or more of setup into every read port.

The flow's own reports (worst setup and hold, func, ns):

.. list-table::
   :header-rows: 1

   * - Stage report
     - Before
     - Rules only
     - Rules and early SRAM clocks
   * - ``cts_slack.rpt``
     - +0.297 / +0.101
     - -0.207 / +0.100
     - +0.261 / +0.100
   * - ``route_global_slack.rpt``
     - +0.508 / +0.102
     - -0.036 / +0.110
     - +0.416 / +0.112
   * - ``eco_slack.rpt``
     - +0.392 / +0.112
     - +0.056 / +0.106
     - +0.340 / +0.091

What limits the skew
--------------------

The skew rose from 0.288 to 0.328 ns between the last two columns. Taken
apart by tap from the sign-off's slow parasitics, ``clk_core`` runs from
``clk_core_tap_11`` (3.318 to 3.433 ns, mean 3.382, 2121 registers) to
``clk_core_south_2`` (3.638 to 3.646 ns). The late end is a step of the
evening. ``south_2`` was 0.114 ns early, took the smallest pad (a
``clkbuf_16``, 0.23 ns in place) and came 0.168 ns late, and one size
larger at the tap brought it back only to 0.10 ns late in the estimate.
The early end is the spread inside ``tap_11``'s own tree, which ended at
its smallest tap buffer. The tree also came out later than on the older
build. The latest tap arrived at 3.415 ns before the evening, against
2.898 ns, so every tap but ``tap_2`` was padded, with one to three
delay cells. That build cuts the channel into different
columns (``tap_2`` to ``tap_11``), and the later latency was not traced
further.

A smaller pad would not help. Every clock buffer and delay cell of the
library takes at least about 0.25 ns at the slow corner when it drives one
tap. The Liberty tables at 0.15 ns input slew, with a tap's input and 5 fF of
wire as the load, give
0.27 ns for ``clkbuf_16``, ``clkbuf_8`` and ``clkbuf_2``, 0.29 ns for
``clkbuf_4`` and ``clkbuf_1``, 0.47 ns for ``clkdlybuf4s15_1`` and
0.49 ns for ``clkdlybuf4s18_1``. The pads in place measured 0.22 to 0.25
(``clkbuf_16``), 0.39 to 0.40 (``clkdlybuf4s15_1``), 0.52 to 0.59
(``clkdlybuf4s25_1``) and 0.86 to 0.96 ns (``clkdlybuf4s50_1``). The last
step of the evening is therefore 0.15 to 0.28 ns against its aim of
0.04 ns, whatever the pad list holds. A finer trim would have to come from
another means, such as exchanging a placed pad for the next longer one, or
moving sinks between neighbouring taps. No change to ``flow/settings.tcl``
is proposed.

What was tried and dropped
--------------------------

* Finding the latest tap again in every round of the evening, so that
  overshooting taps set the aim and none is held back: the aim kept
  rising. The taps ended at 3.41 to 3.59 ns with a spread of means of
  0.19 ns, and the run was stopped in the clock tree stage.
* The router's own ``repair_clock_tree -max_skew 0.1 -no_timing`` on the
  built database: it undid its round on ``clk_core`` (622 ps by its own
  measure, against 591 before) and changed nothing there.
* ``-max_skew`` of 0, 0.05, 0.10 and 0.22 ns on rebuilt taps 2 and 3
  under the rules: 0, 0.10 and 0.22 gave the same trees, and 0.05 ns
  moved the spreads by about 0.015 ns either way. The bound in
  ``flow/settings.tcl`` was left as it is.

Not run or not checked
----------------------

* Only the slack, clocks and electrical groups of the sign-off were run,
  on both layouts. Equivalence, scan shift simulation, DRC, LVS, IR drop,
  the frozen check and the workload power were not. ``make check-flow``
  passed on the frozen layout.
* The flow's ``eco_slack.rpt`` shows hold at +0.091 ns in the fast
  scenes, 9 ps inside the flow's hold margin; the sign-off reads +0.100 ns.
* The clock power was not measured again. The figures of the first run
  (33.5 mW before and 32.0 mW with the rules) came from the typical cell
  library with the flow's slow extraction and every clock pin switching at
  the clock rate, and do not hold for the current tree.
* The before column is a build without the spare cells, so the third
  column differs from it in both the clock tree changes and the spares.

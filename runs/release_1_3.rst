Release 1.3: clean sign-off at 9.0 ns
=====================================

This is the clean sign-off of release 1.3, the 9.0 ns speed grade with read
and clear in the RTL. A fresh clone of commit 17e8030, with build/ a link
to an empty folder, ran ``make signoff THREADS=8 SIGNOFF_JOBS=8`` from
21:27 to 23:29 UTC (2 h 02 min), and it exited 0. Before the ECO stage began,
the clone was advanced to 4b59c30 by a fast-forward pull. The two commits
between change only flow/eco_kit.tcl (the ECO's limit-driver sizing), the
ECO's frozen exceptions in its sign-off configuration and the unit tests.
The frozen layout and its sign-off are therefore those of either commit.
The development build of the same files (run 8 of runs/speed_grade_1_3.rst)
had given the same stage reports and ECO rounds to the last digit.

The frozen layout
-----------------

Synthesis, layout and GDS came first. The project's scripts passed:

::

    check_floorplan: pass 16 chains hold all 12249 scan flops, each in one clock domain
    check_floorplan: all checks passed on build/flow/layout/7_place.def
    pin_table: pass, all 170 pins equal the table in layer and box
    outline: placed area (cells and macros) 4.202 mm2, 60.7% of the core   (routed)
    scan: chain 15 (749 flops) PASS, 390 bits out as shifted in
    16 passed, 0 failed
    PASS: four-state check of the control outputs
    report_sram: func_slow setup from SRAM   0.462 ns  u_state_mem.u_state_ram1.u_macro/dout1[27] -> u_state_mem.read_data1[27]$_DFFE_PP_/D
    report_sram: func_slow setup into SRAM   0.883 ns  u_link_mem.walk_select_q[4]$_DFF_PP0_/Q -> u_link_mem.u_link_ram7.u_macro/addr1[4]
    report_sram: func_fast hold  into SRAM   0.155 ns  u_link_mem.u_link_ram6.g_port0_stage.write_data_q[4]$_DFF_P_/Q -> u_link_mem.u_link_ram6.u_macro/din0[4]

The whole sign-off, ``signoff run signoff/dharana_qm.toml -j 8 --record``:

::

    PASS  bench        16 of 16 items passed, 146 s
    PASS  slack        45 of 45 items passed, 312 s
    PASS  clocks       16 of 16 items passed, 446 s
    PASS  lvs          10 of 10 items passed, 1152 s
    PASS  ir           2 of 2 items passed, 1274 s
    PASS  gatesim      24 of 24 items passed, 1586 s
    PASS  mutants      2 of 2 items passed, 1893 s
    PASS  drc          3 of 3 items passed, 2164 s
    PASS  goals        13 of 13 items passed, 0 s
    figures: ... synth_cells=89241 ... power_mw=180.42 period_ns=9 setup_slack_ns=0.45461 hold_slack_ns=0.13178 ... speed_grade_period_ns=9 logic_power_mw=46.689
    SIGNOFF PASS dharana_qm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The kit-update ECO
------------------

The ECO's flow report gave three repair rounds, as in run 8:

::

    eco_kit: repair round 0: worst setup 0.022 ns, worst hold 0.139 ns, 0 failing endpoints, 558 limit violations, 0 on clock nets, kept
    eco_kit: repair round 1: worst setup 0.015 ns, worst hold 0.139 ns, 0 failing endpoints, 21 limit violations, 0 on clock nets, kept
    eco_kit: repair round 2: worst setup 0.015 ns, worst hold 0.139 ns, 0 failing endpoints, 0 limit violations, 0 on clock nets, kept
    eco_kit: final: 0 failing endpoints, 0 limit violations
    report_sram: func_slow setup from SRAM   0.069 ns  u_state_mem.u_state_ram1.u_macro/dout1[25] -> u_state_mem.read_data1[25]$_DFFE_PP_/D

``make eco-check`` passed. It covers the ECO netlist's equivalence with the
RTL, no banned cell, and the ECO scripts' tests, each of which is seen to
fail on its planted case. The whole sign-off, ``signoff run
signoff/dharana_qm_eco.toml -j 8 --record``:

::

    PASS  frozen       7 of 7 items passed, 1070 s
    PASS  drc          3 of 3 items passed, 2472 s
    PASS  goals        13 of 13 items passed, 0 s
    figures: ... cell_area_um2=1.1324e+06 ... power_mw=182.31 period_ns=9 setup_slack_ns=0.016973 hold_slack_ns=0.13607 ... logic_power_mw=48.576
    SIGNOFF PASS dharana_qm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's recorded setup figure, +0.017 ns, is the shift mode's. There the
10 ns bound runs from ``rst_core_n`` through the test-mode multiplexer and
the core reset tree to the port-0 registers of ``u_link_ram1``, at the far
end of a strip. The frozen layout has +0.490 ns on that path. Func mode
keeps +0.069 ns, on the state bank's read.

``make check-handoff`` then built the hand-off views of both layouts at
9.0 ns and checked them. Every view loads, and the views' SDC times every
port as the project's SDC does, within 0.6 ps on the ECO set and 0.8 ps on
the frozen set, for 330 port slacks in each mode and corner. The check
failed, as it must, on each of its three planted views (a late header,
budgets moved by 5 ps, a header moved by 12 ps). The two abstracts, with
antenna values and obstructions left out, equal release 1.2's of the clean
build at 73b0566 line for line (1,550 lines, 172 pins, SIZE 3740 BY 1870),
a comparison made by hand with diff after the run. Release 1.0's abstract
was not rebuilt for it; the floorplan check holds every pin to release
1.0's table.

::

    compare: the views' SDC times every port as the project's SDC does, within 0.8 ps, as their mean arrivals allow
    planted_views: header: the view check fails as expected:

Release bars
------------

``make release`` ran in the same clone and build from 23:15 to 00:37 UTC
and exited 0:

::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dharana_qm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dharana_qm-eco: 31 passed; not applicable: rebuilt, levels, faults

Figures
-------

From the two sign-off reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - Kit-update ECO
   * - setup, func / shift at ss (ns)
     - +0.455 / +0.490
     - +0.069 / +0.017
   * - hold, func / shift at ff (ns)
     - +0.132 / +0.143
     - +0.136 / +0.139
   * - clock skew, port skew (ns)
     - 0.264, 0.078
     - 0.321, 0.116
   * - clock slew at typical (ps); mean ``clk_core`` arrival at ss (ns)
     - 101; 3.33
     - 108; 3.48
   * - IR drop, workload power
     - 1.06% (19.1 mV), 180.4 mW
     - 1.07% (19.2 mV), 182.3 mW
   * - logic power (clock, sequential, combinational), mW
     - 46.69 (20.73, 15.66, 10.30), goal 47.8
     - 48.58 (21.67, 15.68, 11.23), goal 49.6
   * - utilization routed
     - 61.6%
     - 62.4%
   * - synthesized cells; ECO changes against the frozen layout
     - 89,241
     - 39 added, 0 removed, 11,676 resized, 25,754 moved, 65,410 nets
       rerouted
   * - coverage and mutants
     - lines 97.70%, branches 97.21%; mutants 86.7% of all, 90% of control
     - the same

.. image:: dharana_qm_routed_release_1_3.png
   :width: 720

The picture shows the routed frozen layout of this run.

Release 1.1: sign-off runs
==========================

Release 1.1 adds 177 clock gates to release 1.0 (the plan's RTL freeze
section, Release 1.1) and takes the gated RTL through the same flow, the
kit-update ECO and both sign-offs. The layout changes that closed the first
1.1 layout (tie cells, the crossing's register names, and a setup margin
for the ECO) are in layout_1_1.rst. The first clean sign-off passed, but
its layout had moved the block's pins; the layout with release 1.0's pins
needed two more flow changes before its ECO met setup. The clean ``make
signoff`` at d7e43be and ``make release`` after it, at the end of this
record, sign off and release 1.1.

A clean make signoff at e9e9be0
-------------------------------

One ``make signoff`` from a clean checkout of e9e9be0, with build/ empty
(8 jobs, 8 layout threads), started at 20:56:48 and ended at 23:14:13 UTC
(2 h 17 min, beside other work on the machine) with exit status 0. Every
project script passed (floorplan check, outline, scan shift through the 16
chains, four-state check, SRAM paths on both layouts, the ECO's own checks
and the hand-off view check with its three planted views), and both
configurations gave SIGNOFF PASS in whole recorded runs:

::

    signoff run signoff/dharana_qm.toml -j 8 --record
    PASS  drc          3 of 3 items passed, 2617 s
    PASS  goals        13 of 13 items passed, 0 s
    figures: ... synth_cells=65663 ... power_mw=163.17 ... setup_slack_ns=0.41914 hold_slack_ns=0.10222 ... logic_power_mw=36.195
    SIGNOFF PASS dharana_qm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    signoff run signoff/dharana_qm_eco.toml -j 8 --record
    PASS  frozen       7 of 7 items passed, 849 s
    PASS  drc          3 of 3 items passed, 3103 s
    PASS  goals        13 of 13 items passed, 0 s
    figures: ... power_mw=164.53 ... setup_slack_ns=0.21314 hold_slack_ns=0.086346 ... logic_power_mw=37.557
    SIGNOFF PASS dharana_qm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

    compare: the views' SDC times every port as the project's SDC does, within 1.3 ps, as their mean arrivals allow

The hand-off LEF of that run was then compared with release 1.0's (the
clean run at 857c40e), with antenna values and obstructions left out. The
outline is the same, but 117 of the 170 signal pins lie elsewhere on their
edges (``cin_circuit[0]`` at y 1256.83 um against 497.95 um in 1.0). The
floorplan had placed the pins with the pin placer, within the same edge
regions, and the placer follows the netlist. No check compared the pins
with release 1.0's, so the run passed. Its layout does not hold release
1.0's pins, a target of this release, and it is not released. Its power
and slack figures are kept below as the measure of the gating.

Release 1.0's pins
------------------

Commit 5b107cb places the pins from a table of release 1.0's floorplan
(flow/pins_release_1_0.tcl, written by flow/pin_table.py from the DEF of
the clean run at 857c40e), and ``make check-floorplan`` now compares the
placed pins with the table in layer and box. The check passes on release
1.0's layout and on the new floorplan, and fails on the layout of
e9e9be0 (117 of 170 pins differ).

With the pins held, the frozen layout ends with +0.180 ns of setup in the
flow's report (+0.371 ns before), and the kit-update ECO on it with
-0.484 ns on 86 endpoints. The sign-off's slack check on that ECO (a
partial run) fails:

::

    FAIL  slack        44 of 45 items passed, 253 s
            fail setup/func/ss_100C_1v60: -0.16356 ns (at least 0), u_depth.g_group[4].g_present.pushout_offset_q[1]$_DFF_P_/Q to u_depth.g_group[4].g_present.g_counter[6].g_present.depth_q[12]$_DFF_PP0_/D; 2 of 24803 endpoints miss, by 0.2068 ns in all

The worst path runs from an ungated register of a depth group into one of
its gated depth counters: the launching register's clock arrives at
3.25 ns and the capturing one's at 2.83 ns, so the path loses 0.42 ns to
skew, on top of a 0.68 ns setup time. The flow's own report puts the
comparison tree's gate enables next (-0.39 ns). An ECO whose repair may
also buffer, in place of sizing alone, ended worse (-0.568 ns in the
flow's report), and was not kept.

A clean ``make signoff`` of 5b107cb was started at 22:55:07 UTC. Its frozen
layout is the one above, with release 1.0's pins (the pin check passed in
its floorplan check). Its whole sign-off of the frozen layout passed:

::

    signoff run signoff/dharana_qm.toml -j 8 --record
    PASS  drc          3 of 3 items passed, 2509 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS dharana_qm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.504 ns, hold +0.105 ns, clock skew 0.373 ns, port skew
0.212 ns, logic power 38.36 mW (clock 16.11, sequential 12.70,
combinational 9.55 mW) and workload power 165.34 mW. Its ECO stage would
have used the frozen exceptions of e9e9be0, which name the cells that the
ECO of the other layout changed, and its ECO misses setup as above, so the
run was stopped by hand at 23:55 UTC in the ECO stage; it has no exit
status.

Routed repair to the margin
---------------------------

The frozen flow's routed stage repaired only failing endpoints, so the
setup margin of the earlier stages was not carried to the extracted layout.
Commit 5546d82 lets it repair the 211 endpoints within 0.5 ns as well
(``repair_routed_timing -setup_margin``). On the layout with release 1.0's
pins this took the flow's setup from +0.180 to +0.392 ns in two rounds,
with no router violation, and a partial sign-off (slack, electrical and
clocks) passed with setup +0.630 ns, hold +0.105 ns, clock skew 0.374 ns
and port skew 0.214 ns. ``make check-flow`` and the equivalence proof pass
on it.

The kit-update ECO on that layout starts better (-0.224 ns after the cell
swaps, against -0.524 ns) but its repair rounds make it worse: the limit
repair of round 1 (55 cells sized and 30 buffers added for the slew limit
on the updated kit) and the next rounds put a chain of seven slew buffers
on a gate-enable path of the comparison tree, and the ECO ends at
-1.525 ns on 18 endpoints. Sizing alone cannot take the buffers out, and a
repair sequence with buffer removal and pin swaps ended the same
(-1.540 ns). The ECO's rounds keep their changes even when setup gets
worse.

The ECO's slew margin
---------------------

The ECO mends slew against the limit less a margin, because the sign-off's
extraction had read up to 7% more slew than the ECO's on release 1.0. With
7% the updated kit gave 209 nets to mend on this layout, and the buffers
strung on them caused the chain above. Commit 372883a mends against the
limit less 3%: 95 nets, two rounds, and the ECO ends at -0.246 ns on 11
endpoints in the flow's report, with no buffer chain. The sign-off reads
it better than the flow, as on the earlier layouts:

::

    signoff run signoff/dharana_qm_eco.toml --only slack,electrical -j 4
    PASS  electrical   19 of 19 items passed, 266 s
    PASS  slack        45 of 45 items passed, 267 s
    figures: period_ns=10 setup_slack_ns=0.14145 hold_slack_ns=0.10368

The ECO configuration's frozen exceptions were regenerated from this ECO
(54ecd8a). A whole sign-off of that ECO, on the development build of
54ecd8a (not a clean checkout; ``make signoff-eco``, with its ECO checks
and SRAM paths), then passed:

::

    signoff run signoff/dharana_qm_eco.toml -j 8 --record
    PASS  frozen       7 of 7 items passed, 870 s
    PASS  drc          3 of 3 items passed, 2752 s
    PASS  goals        13 of 13 items passed, 0 s
            note: cells_added = 15, with no bound
            note: cells_moved = 11827, with no bound
    figures: ... power_mw=166.85 ... setup_slack_ns=0.14145 hold_slack_ns=0.10368 ...
    SIGNOFF PASS dharana_qm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its logic power is 39.87 mW (clock 16.78, sequential 12.72, combinational
10.36 mW) against the goal of 47.0 mW, clock skew 0.357 ns, port skew
0.175 ns and static drop 1.00%. The figures it recorded were not kept in
runs/signoff.csv, which holds release 1.0's until a clean run of 1.1.

Release 1.1 then stood at 54ecd8a with both layouts meeting timing and
limits in partial sign-off runs; the commits after it, to d7e43be, change
only documents.

A clean make signoff at d7e43be
-------------------------------

One ``make signoff`` from a clean checkout of d7e43be, with build/ empty
(8 jobs, 8 layout threads), started at 01:39:12 and ended at 03:46:25 UTC
(2 h 07 min) with exit status 0. The frozen layout reached GDS at 01:51,
its whole sign-off ended at 02:34, the ECO reached GDS at 02:36, its whole
sign-off ended at 03:23, and the hand-off check ran last. The routed DEF of
the frozen layout equals byte for byte that of the development build on
which the ECO's whole sign-off had passed. Every project script passed:
the floorplan check (all 170 pins equal release 1.0's table in layer and
box), outline, scan shift through the 16 chains, the four-state check,
SRAM paths on both layouts, the ECO's own checks (no banned cell among
91,274 instances, equivalence with the RTL, the planted cases) and the
hand-off view check with its three planted views.

::

    signoff run signoff/dharana_qm.toml -j 8 --record
    PASS  slack        45 of 45 items passed, 305 s
    PASS  drc          3 of 3 items passed, 2357 s
    PASS  goals        13 of 13 items passed, 0 s
    figures: ... synth_cells=65663 ... power_mw=165.37 period_ns=10 setup_slack_ns=0.62993 hold_slack_ns=0.10454 ... logic_power_mw=38.388 power_below_release_1_0_mw=165.37
    SIGNOFF PASS dharana_qm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    signoff run signoff/dharana_qm_eco.toml -j 8 --record
    PASS  slack        45 of 45 items passed, 354 s
    PASS  frozen       7 of 7 items passed, 817 s
    PASS  drc          3 of 3 items passed, 2795 s
    PASS  goals        13 of 13 items passed, 0 s
            note: cells_added = 15, with no bound
            note: cells_moved = 11827, with no bound
    SIGNOFF PASS dharana_qm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

    compare: the views' SDC times every port as the project's SDC does, within 0.7 ps, as their mean arrivals allow
    compare: the views' SDC times every port as the project's SDC does, within 0.8 ps, as their mean arrivals allow
    planted_views: late: the view check fails as expected:
    planted_views: budgets: the view check fails as expected:
    planted_views: header: the view check fails as expected:

The figures that the two runs recorded are in runs/signoff.csv (22 for each
configuration, the two power goals among them). The ECO replaced 6,015
banned instances of the frozen layout. Its flow report ends with 11
endpoints short of setup (worst -0.246 ns, the comparison tree's gate
enables), which the sign-off, with its own extraction, reads as met
(+0.141 ns).

The hand-off abstracts of both layouts (build/flow/handoff/eco and frozen)
were then compared with release 1.0's, from the clean run at 857c40e, with
antenna values and obstructions left out: both are equal line for line
(the same outline, 3,740 x 1,870 um, and the same 172 pins in layer and
box, supplies included).

Release bars
------------

``make release`` then ran in the same clone, on the same build, from
03:46:47 to 05:05:00 UTC (1 h 18 min), with exit status 0. It compares the
figures with runs/signoff.csv as the clean run recorded them:

::

    signoff run signoff/dharana_qm.toml --release -j 8 --out build/signoff/release
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dharana_qm: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/dharana_qm_eco.toml --release -j 8 --out build/signoff/release-eco
    PASS  frozen       7 of 7 items passed, 720 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dharana_qm-eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1 is therefore signed off and released from d7e43be, with the
figures of runs/signoff.csv.

Before and after
----------------

Release 1.0's figures come from the clean ``make signoff`` at 857c40e
(release.rst), release 1.1's from the clean run at d7e43be above. Power is
the sign-off's, for the workload at the typical corner. Slacks are at ss
for setup and at ff for hold; hold in func mode is the sign-off's recorded
figure, which takes in the removal check of the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 frozen
     - 1.1 frozen
     - 1.0 ECO
     - 1.1 ECO
   * - clock power
     - 20.32 mW
     - 16.14 mW
     - 21.10 mW
     - 16.78 mW
   * - sequential power
     - 28.78 mW
     - 12.70 mW
     - 28.81 mW
     - 12.72 mW
   * - combinational power
     - 8.16 mW
     - 9.55 mW
     - 8.81 mW
     - 10.36 mW
   * - logic power (goal at most 45.8 / 47.0 mW)
     - 57.26 mW
     - 38.39 mW (67%)
     - 58.72 mW
     - 39.87 mW (68%)
   * - workload power (goal below 1.0's)
     - 184.24 mW
     - 165.37 mW
     - 185.70 mW
     - 166.85 mW
   * - setup, func / shift
     - +0.480 / +1.969 ns
     - +0.630 / +3.602 ns
     - +0.296 / +1.653 ns
     - +0.141 / +3.528 ns
   * - hold, func / shift
     - +0.096 / +0.104 ns
     - +0.105 / +0.107 ns
     - +0.099 / +0.104 ns
     - +0.104 / +0.104 ns
   * - ``clk_core`` mean arrival at ss, skew, port skew
     - 3.10, 0.265, 0.140 ns
     - 2.91, 0.374, 0.213 ns
     - 3.21, 0.284, 0.146 ns
     - 3.01, 0.357, 0.175 ns
   * - clock slew at typical
     - 101 ps
     - 107 ps
     - 111 ps
     - 112 ps
   * - static IR drop
     - 1.02%
     - 1.00%
     - 1.02%
     - 1.00%
   * - synthesized cells, routed utilization
     - 60,922, 58.5%
     - 65,663, 59.3%
     - 60,922, 58.9%
     - 65,663, 59.8%
   * - worst SRAM read and write setup at ss (project script)
     - +0.691 / +1.456 ns
     - +0.567 / +1.930 ns
     - +0.584 / +1.196 ns
     - +0.123 / +1.673 ns

Logic power falls by a third on both layouts, nearly all of it in the
registers' clock pins (sequential power 28.78 to 12.70 mW) and in the
clock tree below the gates (20.32 to 16.14 mW). Combinational power rises
by 1.4 to 1.6 mW: the comparison tree still evaluates in every cycle (only
its stage registers load on a change), the gates add their enable logic,
and the routed repair to the setup margin adds cells. Against the run at
e9e9be0, whose pins had moved, release 1.0's pins and the repair to the
margin cost 2.2 mW of logic power on the frozen layout (36.20 to 38.39 mW)
and 2.3 mW on the ECO (37.56 to 39.87 mW). Bench rates (13 and 13 cycles
per cell, 2 cycles per slot), enqueue latency (8), coverage (97.66% of
lines, 97.16% of branches) and mutants (30 of 30, and 18 of 20 control
mutants, whose two survivors are the equivalent ones of mutants.rst) are no
lower than 1.0's (97.6%, 97.1%, 29 of 30 and 18 of 20).

The cost is in timing. Clock skew rises from 0.265 to 0.374 ns, because
the tree builder balances the gated branches coarsely, and the worst setup
paths are now the comparison tree's gate enables, whose clock pins lie
about 0.9 ns ahead of the registers, and depth counters whose gated clocks
arrive early. The frozen layout keeps more setup slack than release 1.0's
(+0.630 against +0.480 ns), since the routed stage repairs to the margin,
but the ECO keeps less (+0.141 against +0.296 ns), and the worst SRAM read
on the ECO (+0.123 ns in the project's script, with the flow's extraction)
has less margin than in 1.0.

.. image:: dharana_qm_routed_release_1_1.png
   :width: 720

The routed frozen layout of the clean run at d7e43be, with release 1.0's
pins and outline, and below it the ECO layout of the same run (make
routed-picture draws them with flow/picture.tcl, from each routed DEF).

.. image:: dharana_qm_eco_routed_release_1_1.png
   :width: 720

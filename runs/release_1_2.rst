Release 1.2: sign-off runs
==========================

Release 1.2 adds spare cells to the base (the plan's Spare cells section)
and makes read and clear (opcode 4, the interface specification's
Management section) on the kit-update layout in metal only
(runs/metal_eco.rst). This record holds the clean ``make signoff`` that
signs the three layouts off.

A clean make signoff at 73b0566
-------------------------------

One ``make signoff`` from a clean clone of 73b0566, with build/ empty
(a link to an empty folder; 8 jobs, 8 layout threads), started at
13:35:15 and ended at 16:23:48 UTC (2 h 49 min, with pictures and
records written beside it) with exit status 0. It rebuilt the frozen
layout with its spares (58 tiles, 1,334 spare cells and 58 tie cells,
10,595 um2), the kit-update ECO on it and the metal ECO on that, ran every
project script (floorplan check, outline, scan shift through the 16
chains, four-state check and SRAM paths on each layout, the kit-update
ECO's own checks with their planted cases, the metal ECO's checks, and the
hand-off view check of all three sets with its planted views), and gave
SIGNOFF PASS to all three configurations in whole recorded runs. The
commits after 73b0566 up to the one that records these figures change
documents and runs/ only.

The frozen layout::

    signoff run signoff/dharana_qm.toml -j 8 --record
    PASS  electrical   19 of 19 items passed, 203 s
    PASS  slack        45 of 45 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 1730 s
    PASS  drc          3 of 3 items passed, 2204 s
    PASS  goals        13 of 13 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dharana_qm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The kit-update ECO, whose frozen check takes the exceptions that ``make
eco-frozen-except`` wrote from the development build of the same files::

    signoff run signoff/dharana_qm_eco.toml -j 8 --record
    PASS  frozen       7 of 7 items passed, 737 s
            note: placement: frozen.except allows 12057 changes
    PASS  drc          3 of 3 items passed, 2508 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS dharana_qm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The metal ECO, on the patched RTL and bench, with the kit-update ECO's
final database as its frozen start::

    eco_metal: 0 cells added, removed, moved or changed
    eco_metal: 173 nets routed, the longest eco_read_clear_clear_n at 196.2 um
    eco_metal: 0 router violations, 0 antenna violations, 0 wiring faults
    limits: 0 slew, 0 load, 0 fanout violations

    signoff run signoff/dharana_qm_metal.toml -j 8 --record
    PASS  bench        16 of 16 items passed, 104 s
    PASS  electrical   19 of 19 items passed, 338 s
    PASS  slack        45 of 45 items passed, 342 s
    PASS  frozen       7 of 7 items passed, 398 s
    PASS  mutants      2 of 2 items passed, 1686 s
    PASS  drc          3 of 3 items passed, 2321 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS dharana_qm-metal: 30 passed; not applicable: rebuilt, levels, faults, record

The metal ECO's frozen check reports 0 changes for each kept kind: ports,
pins, pin order, outline, clock tree, placement and base layers. Its
netlist has 65,264 cells in the sign-off's synthesis of the patched RTL
(``synth_cells``; the base's is 65,663), and the sign-off proved it equal
to that RTL.

.. image:: dharana_qm_metal_routed_1_2.png
   :width: 720

The metal ECO's layout (the clean run's DEF, supply wiring left out). The
frozen layout's picture is dharana_qm_routed_release_1_2.png.

Figures
-------

From the three runs' report.json (slack at ss for setup and ff for hold):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - Kit-update ECO
     - Metal ECO
   * - setup func / shift (ns)
     - +0.270 / +2.336
     - +0.060 / +2.004
     - +0.060 / +2.004
   * - hold func / shift (ns)
     - +0.146 / +0.146
     - +0.148 / +0.148
     - +0.148 / +0.148
   * - clock slew at typical (ps); mean ``clk_core`` arrival at ss (ns)
     - 98.3; 3.40
     - 103.7; 3.53
     - 103.7; 3.53
   * - clock skew / port skew at ss (ns)
     - 0.378 / 0.174
     - 0.417 / 0.202
     - 0.417 / 0.202
   * - utilisation; cell area (mm2)
     - 59.4%; 0.922
     - 59.9%; 0.956
     - 59.9%; 0.956
   * - static IR drop; workload power
     - 1.00% (18.1 mV); 167.95 mW
     - 1.01% (18.1 mV); 169.50 mW
     - 1.01% (18.1 mV); 169.50 mW
   * - logic power (clock, sequential, combinational)
     - 40.96 mW (18.26, 13.17, 9.53); goal 45.8
     - 42.51 mW (18.98, 13.19, 10.34); goal 47.0
     - 42.51 mW (18.98, 13.19, 10.34); goal 47.0
   * - coverage, lines / branches; mutants, functional / control
     - 97.66% / 97.16%; 100% / 90%
     - the same
     - 97.67% / 97.17%; 100% / 90%
   * - worst SRAM read at ss (project's script)
     - +0.29 ns
     - +0.15 ns
     - +0.15 ns

The clock skew is worse than on the development build of ba814c5 (0.227
and 0.266 ns, runs/clock_skew_1_2.rst) and than release 1.1's (0.374 and
0.357 ns). The sign-off's sinks on ``clk_core`` run from 3.244 ns (depth
counters of group 9) to 3.622 ns (``u_link_ram6``'s port-0 stage) at ss.
On this base fewer SRAM read clocks were moved up the tree (three of
eleven, against every one with less than 1 ns of read slack before the
reach rule), and the latest sinks sit beside an SRAM whose read clock
stayed on their leaf; that the leaf's SRAM pin makes them late is a
reading of the sink list, not a measured cause. Skew is not one of the
specification's limits; port skew and clock slew are, and both pass.

make release
------------

``make release`` ran in the same clone and build after the clean ``make
signoff``, from 16:24:31 UTC, with the recorded figures committed
(the tree at 472f715), partly beside a run of the CI on another clone. It
runs ``signoff run --release`` on the three configurations, one after the
other. The release bars passed on the first two, every recorded figure
repeated::

    signoff run signoff/dharana_qm.toml --release -j 8 --out build/signoff/release
    PASS  drc          3 of 3 items passed, 2539 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dharana_qm: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/dharana_qm_eco.toml --release -j 8 --out build/signoff/release-eco
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dharana_qm-eco: 31 passed; not applicable: rebuilt, levels, faults

The third, on the metal ECO, passed too, and ``make release`` exited 0 at 18:19:12 UTC::

    signoff run signoff/dharana_qm_metal.toml --release -j 8 --out build/signoff/release-metal
    PASS  drc          3 of 3 items passed, 2209 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dharana_qm-metal: 31 passed; not applicable: rebuilt, levels, faults

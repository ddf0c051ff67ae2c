Release 1.0: one clean make signoff and the release bars
=========================================================

Release 1.0 was signed off from a clean checkout of commit 857c40e, with
build/ an empty folder, by one ``make signoff`` (8 jobs, 8 layout
threads). It started at 14:58:28 and ended at 17:07:10 UTC, 2 h 09 min,
with exit status 0 and at most 11.1 GB resident. In that order it rebuilt
the frozen layout to GDS, ran the project's scripts on it (floorplan check,
outline, scan shift through all 16 chains, four-state check, SRAM paths),
the whole sign-off of dharana_qm with ``--record``, the kit-update ECO, the
ECO's own checks and SRAM paths, the whole sign-off of dharana_qm-eco with
``--record``, and the hand-off view check on both sets with its three
planted views.

::

    signoff run signoff/dharana_qm.toml -j 8 --record
    PASS  drc          3 of 3 items passed, 2816 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dharana_qm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    signoff run signoff/dharana_qm_eco.toml -j 8 --record
    PASS  drc          3 of 3 items passed, 2787 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS dharana_qm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

    compare: the views' SDC times every port as the project's SDC does, within 0.7 ps, as their mean arrivals allow
    planted_views: late: the view check fails as expected:
    planted_views: budgets: the view check fails as expected:
    planted_views: header: the view check fails as expected:

The rebuilt layouts are byte for byte those of the development builds
(the routed DEFs of both have the same SHA-256), and every figure that the
sign-off recorded equals the one in runs/signoff.csv, so that file did not
change. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - dharana_qm
     - dharana_qm-eco
   * - setup, func / shift, ss
     - +0.480 / +1.969 ns
     - +0.296 / +1.653 ns
   * - hold, func / shift, ff
     - +0.096 / +0.104 ns
     - +0.099 / +0.104 ns
   * - ``clk_core`` mean arrival, skew, port skew
     - 3.10, 0.265, 0.140 ns
     - 3.21, 0.284, 0.146 ns
   * - clock slew at typical
     - 101 ps
     - 111 ps
   * - workload power, static IR drop
     - 184.2 mW, 1.02%
     - 185.7 mW, 1.02%
   * - worst SRAM read and write, setup at ss (project script)
     - +0.691 / +1.456 ns
     - +0.584 / +1.196 ns

The release bars
----------------

``make release`` then ran in the same checkout, on the same builds, from
17:07:21 to 18:33:01 UTC (1 h 26 min, beside other work on the machine),
with exit status 0:

::

    signoff run signoff/dharana_qm.toml --release -j 8 --out build/signoff/release
    PASS  lvs          10 of 10 items passed, 1382 s
    PASS  mutants      2 of 2 items passed, 1520 s
    PASS  drc          3 of 3 items passed, 2665 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dharana_qm: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/dharana_qm_eco.toml --release -j 8 --out build/signoff/release-eco
    PASS  lvs          10 of 10 items passed, 1299 s
    PASS  mutants      2 of 2 items passed, 1352 s
    PASS  drc          3 of 3 items passed, 2452 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dharana_qm-eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compared each run's main figures with runs/signoff.csv
and found all 22 within 2%. Release 1.0 is the commit 857c40e; the records
and documents that report it came after it and change no input of the
build.

signoff/pending holds one row of the project's own, which no sign-off run
judges: the locked power limit adds the specification's 6 mW to each SRAM's
Liberty power, so the power and the static drop count each SRAM at
11.5 mW (power_1_0.rst).

Earlier runs
------------

The release bars had passed once before, at commit babe539, on builds made
by the two halves of ``make signoff`` run separately, while the project's
hand-off view check stood open: the SDC views then named a reference
register 11 ps from the mean clock arrival, against the check's bound of
10 ps (handoff.rst).

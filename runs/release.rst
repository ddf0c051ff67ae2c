Release 1.0: the release bars
=============================

After the recorded whole sign-offs of the frozen layout
(signoff_installed_kit.rst) and of the ECO (eco_kit_update.rst), the
sign-off command's release bars were run on both from commit babe539, on
the same builds (``make release`` runs the two commands below).

::

    signoff run signoff/dharana_qm.toml --release -j 8 --out build/signoff/release

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1425 s
    PASS  drc          3 of 3 items passed, 2144 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dharana_qm: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 36 minutes. The record check compared the run's main figures with
runs/signoff.csv and found all 22 within 2%.

::

    signoff run signoff/dharana_qm_eco.toml --release -j 8 --out build/signoff/release-eco

    PASS  lvs          10 of 10 items passed, 1102 s
    PASS  mutants      2 of 2 items passed, 1235 s
    PASS  drc          3 of 3 items passed, 2115 s
    SIGNOFF PASS dharana_qm-eco: 31 passed; not applicable: rebuilt, levels, faults

Both configurations pass the release bars.

The project's own view check (``make check-handoff``) stands open in
signoff/pending, which a release run does not judge: the SDC views name a
reference register 11 ps from the mean clock arrival, against that check's
bound of 10 ps (handoff.rst).

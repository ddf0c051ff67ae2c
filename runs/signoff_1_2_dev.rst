Release 1.2: whole sign-offs on a development build
===================================================

The three layouts of release 1.2 were rebuilt on one development build at
commit ba814c5 (``make gds``, ``make eco``, ``make eco-frozen-except``,
``make metal``, 10 threads), and each was given a whole ``signoff run``
with ``-j 8``, one after the other, without ``--record``. This is not the
release's clean ``make signoff``: the build had been used for earlier
runs, and the project's own scripts ran separately (``make metal-check``
on the metal ECO, the CI checks on a clean clone).

Frozen layout and kit-update ECO
--------------------------------

Every check passed on both but ``record``, which compares with release
1.1's recorded figures in runs/signoff.csv. It failed on the logic power
(39.797 against 38.388 mW frozen, 41.38 against 39.872 mW ECO, outside 2%)
and on the count of excepted endpoints (15,752 against 15,756). Those are
the changes of this release, and the clean run records them anew. From
the frozen layout's run::

    PASS  lvs          10 of 10 items passed, 1743 s
    PASS  drc          3 of 3 items passed, 2844 s
    PASS  goals        13 of 13 items passed, 0 s
    FAIL  record       22 of 24 items passed, 0 s
            fail excepted_endpoints: 15752, recorded as 15756 (within 0.02)
            fail logic_power_mw: 39.797, recorded as 38.388 (within 0.768)
    SIGNOFF FAIL dharana_qm (not signed off): 29 passed; failed: record

and the kit-update ECO's, whose frozen check (the regenerated exceptions)
passed::

    PASS  frozen       ...
    FAIL  record       22 of 24 items passed, 0 s
            fail logic_power_mw: 41.38, recorded as 39.872 (within 0.797)
    SIGNOFF FAIL dharana_qm-eco (not signed off): 30 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 frozen
     - 1.2 frozen (dev)
     - 1.1 ECO
     - 1.2 ECO (dev)
   * - setup func / shift, ss (ns)
     - +0.630 / +3.602
     - +0.500 / +3.857
     - +0.141 / +3.528
     - +0.056 / +3.559
   * - hold (ns)
     - +0.105
     - +0.121
     - +0.104
     - +0.120
   * - clock skew / port skew (ns)
     - 0.374 / 0.213
     - 0.227 / 0.151
     - 0.357 / 0.175
     - 0.266 / 0.185
   * - clock slew at tt (ps), mean arrival at ss (ns)
     - 107, 2.91
     - 103, 2.91
     - 112, 3.01
     - 111, 3.02
   * - logic power / power (mW)
     - 38.39 / 165.37
     - 39.80 / 166.77
     - 39.87 / 166.85
     - 41.38 / 168.36
   * - IR drop, utilization
     - 1.00%, 59.3%
     - 1.00%, 59.4%
     - 1.00%, 59.8%
     - 1.01%, 59.9%
   * - cell area (mm2)
     - 0.914
     - 0.925
     - 0.949
     - 0.960
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 100% / 90%
     - the same
     - 100% / 90%

The spare cells and the clock tree's change cost logic power 1.4 and
1.5 mW against release 1.1 (goals 45.8 and 47.0 mW). The kit-update ECO's
worst setup path is a comparison tree gate enable at +0.056 ns, which the
ECO stage's own report also gave.

Metal ECO
---------

The metal ECO's whole sign-off passed 29 checks, among them frozen (the
seven kept kinds, ``base_layers`` included, against the kit-update
layout), equiv and rtl against the patched RTL's synthesis, the bench,
coverage and mutants on the patched copy, gatesim, DRC and LVS. It failed
on electrical and on record, which has no row for this configuration until
the clean run records one::

    PASS  frozen       7 of 7 items passed, 531 s
    FAIL  electrical   11 of 19 items passed, 296 s
            fail slew/func/ss_100C_1v60: 40 pins over; worst spare_mgmt_4_mux2_1_0/S 1.718 ns (at most 0.5), ...
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_dequeue_25_nor2_1_0/Y 59.55 fF (at most 50.36)
    PASS  drc          3 of 3 items passed, 2861 s
    SIGNOFF FAIL dharana_qm-metal (not signed off): 29 passed; failed: electrical, record

Setup was +0.056 ns and hold +0.120 ns, the kit-update layout's own; logic
power 41.39 mW (goal 47.0); 0 cells added, removed or moved and 510 nets
rerouted. The slew faults lay on the ECO's new nets: the clear, driven by
one spare ``nor2_1`` placed at the gather's source and taken 217 um to the
counters (1.72 ns), the inverted clear's root (1.14 ns), the decoded
opcode bits (0.88 ns), ``u_mgmt.command_q[30]``'s output with three more
loads (0.58 ns), and small adder gates that now drive an AND spare up to
100 um away (0.51 to 0.86 ns).

The ECO stage counted the same faults in its electrical report but did not
fail on them. It now fails on any slew, load or fanout fault, and its
netlist changed: each opcode register bit goes through a spare ``buf_4``
beside its register, the clear and the inverted clear each through a
``buf_4`` beside their gates, the decoded opcode's last gate sits among its
decoders, and each counter bit's AND spare is sought a third of the way
from the gate that makes the bit to the register. On the same kit-update
layout that left 30 faults in the stage's count (41 before), worst 0.86 ns,
all but a few on adder gates whose nearest free AND spare is 80 to 100 um
away, with setup unchanged at +0.056 ns. This base has 72 AND spares within
about 80 um of the counters for 62 bits. The miss stays in signoff/pending;
the sign-off was not run on the changed netlist.

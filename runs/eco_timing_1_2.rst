Kit-update ECO timed as the sign-off times it
=============================================

These runs are on a development build of release 1.1's layout (938fd20),
with the changes below. The kit-update ECO (``flow/eco_kit.tcl``) ended its
own report with 11
clock-gate enables short of setup, worst -0.246 ns at
``u_max_tree.g_level[4].g_node[3].g_compare.g_stage.u_clock_gate.u_gate/GATE``,
while the sign-off read the same layout as met, +0.141 ns on the same
endpoint. The stage now extracts its layout with the sign-off's extraction,
and reads that path within 1 ps of the sign-off. Its repair rounds also
keep the best round and drop one that makes the layout worse.

Cause
-----

The two reports of the path differ in the data arrival (11.917 ns in the
flow against 11.563 ns at sign-off) far more than in the required time
(11.670 against 11.704 ns). Every stage of the data path is 3 to 7% slower
in the flow, on 5 to 10% more load, while the clock paths differ by under
0.03 ns. The constraints, derates and clock-gating check are the same in
both. The sign-off times each corner in its own OpenSTA session on a SPEF
from OpenROAD's extraction, with the same updated rules file and the
kit's resistance per cut (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4
0.38 ohm). The stage extracted with the router's own extraction.

To separate extraction from timing, the stage's timing set-up was run on
the ECO layout twice, once with each SPEF:

====================================  ===============
Parasitics read by the stage's timer  Slack (ns)
====================================  ===============
Router's own extraction (as built)    -0.246
Sign-off's SPEF of the same layout    +0.141
Sign-off's own report                 +0.141
====================================  ===============

The timer agrees with the sign-off within 0.5 ps once it has the sign-off's
parasitics, so the whole gap lies in the extraction. Over all 93,228 nets
the router's extraction gave 1,036 pF against the sign-off's 952 pF (+8.8%),
with a smaller share of coupling (35% against 45%). Short nets differ most:
the shortest tenth came out 56% higher and the longest tenth 3% higher.
None of the router's extraction options (coupling threshold, coupling
reach, context depth, exact pricing, the older engine versions) brought it
nearer than +2.6% in total and +13% on the median net, so no setting of the
router's extraction can stand in for the sign-off's.

Fix
---

``extract_scenes`` (now in ``flow/extract.tcl``, which the metal ECO
shares) writes a DEF of the layout and runs OpenROAD's
extraction on it for each corner, both corners side by side, with the kit's
resistance per cut, and reads each SPEF back into its scenes. The SPEF
files of the final layout are byte for byte those of the sign-off (the date
line aside). A failed extraction stops the stage: with a missing rules file
the run ended with ``eco_kit: ERROR: extraction at the slow corner failed:
child killed: segmentation violation``. The stage now takes 4 min 36 s
against 1 min 33 s, since each of its five extractions takes about 45 s.

Repair rounds
-------------

Each round is judged on the extracted layout, after it is routed, by its
worst setup and hold slack, failing endpoints and limit violations. The
layout is saved after the replacement (round 0) and after each kept round.
A round that leaves more violations than the best round, or lowers its
worst setup slack (to the picosecond), is dropped, the layout goes back to
the best round, and the rounds stop, since the repair would do the same
again. A round that clears violations may spend setup slack as long as
setup still holds.

The first version dropped every round that lowered setup. It dropped a
round that cleared 31 of 34 slew misses for 1 ps, restored round 0 (whose
figures it checked against those saved) and ended with 17 pins over the
0.5 ns slew limit::

    eco_kit: repair round 1: worst setup 0.088 ns, worst hold 0.104 ns, 0 failing endpoints, 3 limit violations, 14 on clock nets, dropped for round 0
    eco_kit: restored repair round 0: worst setup 0.089 ns, worst hold 0.104 ns, 0 failing endpoints, 34 limit violations, 14 on clock nets
    eco_kit: final: 0 failing endpoints, 17 limit violations

With the rule above the rounds now read::

    eco_kit: repair round 0: worst setup 0.089 ns, worst hold 0.104 ns, 0 failing endpoints, 34 limit violations, 14 on clock nets, kept
    eco_kit: repair round 1: worst setup 0.088 ns, worst hold 0.104 ns, 0 failing endpoints, 3 limit violations, 14 on clock nets, kept
    eco_kit: repair round 2: worst setup 0.088 ns, worst hold 0.104 ns, 0 failing endpoints, 0 limit violations, 14 on clock nets, kept
    eco_kit: repair ends on round 2

Limit violations here count against the repair's slew limit (0.485 ns).
The 14 on clock nets lie under a clock inverter that has no larger drive,
and all of them meet the 0.5 ns limit. Before the change, the stage kept a
round that took setup from -0.224 to -0.246 ns on the router's extraction.

Results
-------

================================  ===================  ===================
Figure                            Before               After
================================  ===================  ===================
Stage's setup, func ss (ns)       -0.246               +0.088
Sign-off's setup, func ss (ns)    +0.141               +0.089
Gap on the gate-enable path (ns)  0.387                0.0006
Stage's failing endpoints         11                   0
Stage's limit violations          0                    0
Cells added, removed              18, 1                10, 1
Cells resized, moved              6,043, 11,827        6,022, 11,815
Nets rerouted (stage's count)     32,674               32,648
Stage run time                    1 min 33 s           4 min 36 s
================================  ===================  ===================

The stage's final slack of every scene now equals the sign-off's within
1 ps:

==========  ===========  =============  ===========  =============
Scene       Setup, flow  Setup, signoff  Hold, flow  Hold, signoff
==========  ===========  =============  ===========  =============
func ss     0.088        0.0886          0.428       0.4277
func ff     3.423        3.4227          0.104       0.1043
shift ss    1.390        1.3906          0.483       0.4825
shift ff    6.880        6.8803          0.104       0.1043
==========  ===========  =============  ===========  =============

The sign-off's timing groups (``signoff run signoff/dharana_qm_eco.toml
--only timing``) passed on the new ECO layout: parasitics, electrical
(19 of 19), slack (45 of 45), corners, clocks, constrained, exceptions and
sdc, with ``setup_slack_ns=0.088579 hold_slack_ns=0.10429``. ``make
eco-check`` passed: every planted case was caught, no banned cell remains in
the ECO netlist, and the netlist and the split test were proved equal to the
RTL.

The sign-off's setup on the ECO is now 0.05 ns lower than before. The old
stage sized cells on enables that only its own extraction saw failing, and
that sizing also helped the real paths. The stage repairs setup only where
it fails, so a positive setup aim would be needed to keep that margin.

Not run or not checked
----------------------

The whole sign-off was not run on the new layout, only its timing groups.
Frozen, routing, antenna, DRC and LVS were not checked again, although the
stage reported 0 router, antenna and wiring faults. The slew margin of 3%
was kept, although it was set for the router's extraction. A round that is
dropped was seen only in the first version of the rule. With the final rule,
no round on this layout was dropped.

Kit-update ECO
==============

The frozen design is now synthesized and laid out on the installed kit,
without the late update's bans, so its routed layout holds cells that the
update forbids. The update is taken as an ECO on that routed database:
``make eco`` builds the frozen layout first, derives the updated kit into
the build and runs ``flow/eco_kit.tcl`` on it. The RTL, the testbench and
the frozen flow stay as they are. The ECO needs no RTL or test change, so
there is no patch in ``eco/``.

This record comes from the build in ``build/hC/flow`` (frozen layout) and
``build/hC/eco`` (ECO), made with ``make eco eco-check BUILD=build/hC/flow
ECO=build/hC/eco THREADS=4`` with the scripts of commit d6a9427. The shared
working tree held an uncommitted change of the Makefile then (a picture
target only), and the frozen layout was built from the committed flow.

The update
----------

``eco/derive_kit.py`` (``make eco-kit``) reads the installed kit and writes
the update into ``$(ECO)/kit``. It bans 38 cells: the three-input XOR and
XNOR (three drives each), 13 tri-state drivers (``ebufn``, ``einvn``,
``einvp``), and the smallest drive of each of the 19 AOI and OAI families
with four or more inputs. The banned cells are marked ``dont_use`` in copies
of the Liberty at all three corners, and the capacitance of met1 to met4 is
raised by 12% in the extraction rules of every corner (172, 183, 170 and 133
rows) and in the estimation values. Each rule must match at every corner,
and each rules file must have rows for every scaled layer, or the script
stops. ``make eco-kit-test`` runs it on a small hand-written kit without a
three-input XNOR (``tests/cases/kit_without_xnor3.lib``) and passes only
when it stops there::

    derive_kit: FAIL: the rule 'three-input XNOR' matches no cell of .../sky130_fd_sc_hd__ss_100C_1v60.lib
    eco-kit-test: PASS, the derivation stops when a rule matches no cell

The ECO
-------

The stage reads the routed frozen database with the updated Liberty, rules
and estimation values, and stops with a message on any tri-state driver,
because a bus cannot be rebuilt from plain cells in the layout. It takes
out fill and decap, and within one incremental global route it swaps each
banned AOI and OAI for the next larger drive of the same function and splits
each three-input XOR or XNOR into two two-input cells on a new net, the input
with the least setup slack on the second cell. The changed cells are then
placed, the wires of every net whose pins changed or moved are destroyed,
and the changed nets are routed, with antenna repair and routing repeated
until both are clean. Limits and timing are repaired in rounds on the
extracted layout, fill goes back in, and the database, DEF, a netlist
without physical cells and SPEF at both corners are written. ``make eco``
also writes the GDS with the frozen flow's merge.

The next drive of every AOI and OAI is wider, by 1.8 to 2.8 um, and the
frozen rows are packed. A first trial, on an earlier build of the frozen
layout with 4,734 banned cells, placed the wider cells with every other cell
locked: 4,618 of 4,734 moved, by a median of 30 um and up to
250 um, setup at the slow corner fell to -6.0 ns and 9,032 pins broke the
slew limit. In the stage, combinational neighbours may therefore give way in
their rows, while flops, the clock tree, taps, diodes and macros stay
locked. In the repair rounds only new and resized cells move, because
letting neighbours give way there too rerouted some 300 nets for a repair of
three and cost half a nanosecond of setup.

.. list-table:: Banned cells in the layout, by type
   :header-rows: 1

   * - Cell
     - Frozen layout
     - After the ECO
     - Replaced by
   * - a22oi_1
     - 2,000
     - 0
     - a22oi_2
   * - o22ai_1
     - 1,890
     - 0
     - o22ai_2
   * - o221ai_1
     - 288
     - 0
     - o221ai_2
   * - o2bb2ai_1
     - 180
     - 0
     - o2bb2ai_2
   * - o211ai_1
     - 132
     - 0
     - o211ai_2
   * - a32oi_1
     - 87
     - 0
     - a32oi_2
   * - a31oi_1
     - 86
     - 0
     - a31oi_2
   * - a2bb2oi_1
     - 79
     - 0
     - a2bb2oi_2
   * - a211oi_1
     - 34
     - 0
     - a211oi_2
   * - a221oi_1
     - 11
     - 0
     - a221oi_2
   * - a41oi_1
     - 9
     - 0
     - a41oi_2
   * - o2111ai_1
     - 5
     - 0
     - o2111ai_2
   * - o31ai_1
     - 2
     - 0
     - o31ai_2
   * - xor3, xnor3, tri-state drivers
     - 0
     - 0
     -
   * - Total
     - 4,803
     - 0
     -

This frozen layout holds no three-input XOR or XNOR. An earlier build of the
same flow held one ``xnor3_1``, which timing repair had made, and the stage
split it into an ``xor2_1`` and an ``xnor2_1``. ``make eco-edits-test``
covers that path on every build: it merges two chains of two-input cells of
the frozen layout into a planted ``xor3_1`` and ``xnor3_1``, splits them
with the stage's own procedure and proves the netlist equal to the RTL. The
same proof failed, as it should, on a copy with one second cell turned from
``xor2`` into ``xnor2``. ``make eco-tristate-test`` plants an ``ebufn_1``
and sees the stage stop on it.

.. list-table:: Changes against the frozen layout
   :header-rows: 1

   * - Change
     - Cells or nets
   * - AOI and OAI swapped for the next drive
     - 4,803, of which 2,871 moved (median 4.1 um, at most 33 um)
   * - Neighbours that gave way
     - 6,334 combinational cells (median 3.2 um)
   * - Sized by the repair
     - 22 cells, 12 of them moved
   * - Added by the repair
     - 18 buffers (13 buf_2, 3 buf_4, 2 clkbuf_2)
   * - Removed
     - 0
   * - Nets rerouted
     - 26,815 by the stage's count, 28,533 by the sign-off's
   * - Router, antenna and wiring faults after the ECO
     - 0, 0 and 0

Timing
------

Slack is the stage's own, from the router's extraction. The frozen kit's
column is the frozen flow's last stage, the others are on the updated kit:
the frozen layout as it stood, after the replacement was routed, and after
the repair and fill. Limits count pins over the slew, load or fanout limit.

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - Check
     - Frozen kit
     - Updated kit, frozen layout
     - Cells replaced
     - Repaired, final
   * - setup func ss
     - 0.347
     - 0.222
     - 0.155
     - 0.155
   * - setup func ff
     - 3.497
     - 3.439
     - 3.450
     - 3.441
   * - setup shift ss
     - 1.873
     - 1.566
     - 1.646
     - 1.557
   * - setup shift ff
     - 7.099
     - 7.004
     - 7.020
     - 7.001
   * - hold func ss
     - 0.404
     - 0.416
     - 0.414
     - 0.416
   * - hold func ff
     - 0.105
     - 0.109
     - 0.109
     - 0.109
   * - hold shift ss
     - 0.572
     - 0.558
     - 0.546
     - 0.544
   * - hold shift ff
     - 0.108
     - 0.113
     - 0.116
     - 0.115
   * - limit violations
     - 0
     - 3
     - 36
     - 0

Nothing failed setup or hold, so the repair mended limits alone, in two
rounds: 16 buffers and 24 sizes, then 2 buffers and one size. It counts slew
against the SDC's 0.5 ns less 7%, because the sign-off read up to 7% more
slew than the router's extraction on pins that met the limit there. Six
pins on clock nets lie within that margin, below a dont_touch clock tap that
the repair leaves alone; they meet the 0.5 ns limit.

Sign-off
--------

::

    signoff run signoff/dharana_qm_eco.toml -D build=build/hC/flow -D eco=build/hC/eco \
      --only frozen,equiv,rtl,timing,electrical,routing,antenna,goals --out build/hC/signoff -j 4

    PASS  antenna      1 of 1 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 288 s
    PASS  electrical   19 of 19 items passed, 288 s
    PASS  slack        45 of 45 items passed, 292 s
    PASS  corners      17 of 17 items passed, 307 s
    PASS  frozen       7 of 7 items passed, 375 s
            note: placement: frozen.except allows 9217 changes
    PASS  rtl          6 of 6 items passed, 411 s
    PASS  exceptions   3 of 3 items passed, 474 s
    PASS  constrained  19 of 19 items passed, 474 s
    PASS  clocks       16 of 16 items passed, 474 s
    PASS  sdc          23 of 23 items passed, 475 s
    PASS  routing      6 of 6 items passed, 481 s
    ERROR goals        4 of 12 items passed, 0 s
    figures: cells_added=18 cells_removed=0 cells_resized=4825 cells_moved=9217 nets_rerouted=28533
    SIGNOFF FAIL dharana_qm-eco (not signed off): 13 passed; failed: goals; not run: lock, design, ...

The sign-off's slack is larger than the stage's at the slow corner, as in
the frozen flow.

.. list-table:: Sign-off slack of the ECO layout (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func ss
     - 0.296
     - 0.386
   * - func tt
     - 2.572
     - 0.182
   * - func ff
     - 3.351
     - 0.099
   * - shift ss
     - 1.653
     - 0.528
   * - shift tt
     - 5.403
     - 0.222
   * - shift ff
     - 6.977
     - 0.104

The frozen check keeps the ports, pins, pin order, outline, clock tree and
the place of every cell against the frozen layout's DEF. Its exceptions are
the cells that the ECO had to move or remove, listed by name and grouped by
reason. ``eco/frozen_except.py`` writes them from the stage's list of
changes (``make eco-frozen-except``). The names are those of the frozen layout
that the ECO edits, so the list is written again and committed whenever
that layout changes. Four goals record the ECO's size (cells added, removed
and moved, nets rerouted) without a bound.

The project's own checks passed (``make eco-check``): no banned cell in the
ECO netlist (``eco/check_banned.py``, 81,101 instances), and the ECO netlist
proved equal to the RTL by the project's equivalence check
(``make equivalence-eco``). The banned-cell check failed, as it should, on
``tests/cases/eco_banned_cell.v``, a small parity netlist with one planted
``xor3_1`` (``make eco-check-banned-test``).

Whole sign-off on the signed-off frozen layout
----------------------------------------------

The ECO was run again on the frozen layout of signoff_installed_kit.rst
(built at 0f6437b) with ``make eco`` and ``make eco-frozen-except``. It gave
the same changes as above (18 cells added, 0 removed, 4,825 resized, 9,217
moved, 26,815 nets rerouted by the stage's count) and the same exception
list, since the frozen flow is the same. ``make signoff-eco`` then ran
``make eco-check`` (every planted case caught, no banned cell in 81,101
instances, the ECO netlist proved equal to the RTL) and
``signoff run signoff/dharana_qm_eco.toml --record``, which took 47 minutes:

::

    PASS  frozen       7 of 7 items passed, 754 s
    PASS  slack        45 of 45 items passed, 342 s
    PASS  lvs          10 of 10 items passed, 1526 s
    PASS  drc          3 of 3 items passed, 2742 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS dharana_qm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout, installed kit
     - ECO, updated kit
   * - setup, func / shift, ss
     - +0.480 / +1.969 ns
     - +0.296 / +1.653 ns
   * - hold, func / shift, ff
     - +0.096 / +0.104 ns
     - +0.099 / +0.104 ns
   * - ``clk_core`` mean arrival / skew / port skew
     - 3.10 / 0.265 / 0.140 ns
     - 3.21 / 0.284 / 0.146 ns
   * - clock slew at typical
     - 101 ps
     - 111 ps
   * - placed cell area, routed utilization
     - 0.862 mm2, 58.5%
     - 0.890 mm2, 58.9%
   * - workload power / static IR drop
     - 184.2 mW / 1.02%
     - 185.7 mW / 1.02%
   * - banned cells
     - 4,803 (of the update's 38)
     - 0

The worst setup path is the same depth-counter adder chain in both. The
ECO's setup loss comes from the 12% more wire capacitance of the update and
the wider cells, which the repair rounds sized back to +0.30 ns. The SRAM
figures rest on the derived views and are estimates.

SRAM paths on the ECO layout
----------------------------

``make sram-paths-eco`` now runs in ``signoff-eco``. It times the ECO layout
with the updated kit's cells at the slow and fast corners and with the ECO's
own extraction on the updated rules. In the clean ``make signoff`` at
857c40e (release.rst) it gave, beside the frozen layout's ``make
sram-paths`` of the same run (ns):

.. list-table::
   :header-rows: 1

   * - Path
     - Frozen, installed kit
     - ECO, updated kit
   * - read, setup at ss (from ``dout1``)
     - +0.691
     - +0.584
   * - write, setup at ss (into ``addr1``)
     - +1.456
     - +1.196
   * - read, hold at ff
     - +5.262
     - +5.267
   * - write, hold at ff (into ``din0``)
     - +0.174
     - +0.175

::

    report_sram: func_slow setup from SRAM   0.584 ns  u_link_mem.u_link_ram0.u_macro/dout1[21] -> u_pushout.current_q[5]$_DFF_P_/D
    report_sram: func_slow setup into SRAM   1.196 ns  u_pushout.first_read_q$_DFFE_PP_/Q -> u_link_mem.u_link_ram4.u_macro/addr1[7]
    report_sram: func_fast hold  into SRAM   0.175 ns  u_link_mem.u_link_ram3.g_port0_stage.write_data_q[23]$_DFF_P_/Q -> u_link_mem.u_link_ram3.u_macro/din0[23]

The worst read is the push-out walk from a link SRAM's second port, as on
the frozen layout, and it loses 0.11 ns to the update's wire capacitance.
The SRAM views are derived by scaling, so these figures are estimates.

Metal-only ECO: read and clear
==============================

Release 1.2's read and clear (the interface specification, Management) is
made on the kit-update layout from the base's spare cells by
``make metal`` (flow/eco_metal.tcl with eco/read_clear.tcl). The stage
finds every net it needs by query from named registers and clock gates,
takes the nearest free spare for each new gate, moves pins between nets,
destroys the wiring of every net whose pins changed and routes those nets
on met1 to met4. It checks that no cell was added, removed, moved or
changed, fill included, and fails on any router, antenna or wiring fault,
since a metal-only change can add no diode.

First development runs
----------------------

The runs below are on a development build of 87fc8ac: the base with its
spares rebuilt from synthesis, the kit-update ECO on it, then the metal
ECO. They decided how the change is built from the spares.

The first netlist made the decoders see opcode 4 as 3 through an opcode-4
decode of four gates, and took the clear from the net at the gather clock
gate's enable. The flow read func setup at -1.080 ns on 99 endpoints. The
worst path ran from ``u_mgmt.command_q[30]`` through the four new gates
(the register's ``sdfxtp_1`` now drove five loads 75 um away, 1.42 ns),
the existing opcode and phase decode and the gather's buffer chain to the
clear, then through a ``nand2_1``, a ``buf_4`` and an ``and2_1`` to the
counter bits::

     5  0.07  1.03  1.42   4.76 ^ u_mgmt.command_q[30]$_DFFE_PP_/Q (sdfxtp_1)
     2  0.02  0.24  0.43   5.19 v spare_admit_13_inv_2_0/Y (inv_2)
     ...
    13  0.08  0.34  0.53  10.84 ^ _071455_/X (buf_4)
     4  0.05  0.80  0.77  11.61 v spare_mgmt_4_nand2_1_1/Y (nand2_1)
    14  0.11  0.26  0.79  12.41 v spare_mgmt_4_buf_4_0/X (buf_4)
     1  0.03  0.31  0.65  13.06 v spare_mgmt_8_and2_1_1/X (and2_1)
                                -1.08   slack (VIOLATED)

Two changes followed. The decoders' view of each opcode bit is now two or
three gates from the register (bit 30 as ``q30 & (q31 | q29 | q28)`` in
one ``a21oi``, bits 29 and 28 through two ``nand2``), and the clear is
taken from the source of the gather's buffer chain, found by tracing back
through buffers and inverters, 1.3 ns earlier. The flow then read
-0.278 ns on 12 endpoints, of which 9 are the kit-update layout's own
(-0.181 ns there), and the worst is the pushed-out counter's bit 31: the
push-out event's carry chain, then the new ``and2_1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First netlist
     - Second netlist
   * - spares used
     - 79
     - 82 (62 ``and2``, 4 ``nand2``, 4 ``buf_4``, 3 ``inv``, 3 ``nor2``,
       3 ``or2``, 2 ``mux2``, 1 ``a21oi``)
   * - nets routed by the stage
     - 164
     - 167
   * - longest new net
     - 335.1 um
     - 330.9 um (the inverted clear to its fourth buffer)
   * - setup func ss, flow
     - -1.080 ns, 99 endpoints
     - -0.278 ns, 12 endpoints
   * - setup func ss, sign-off
     - not run
     - +0.061 ns (``pushed_out_q[31]``)
   * - hold, sign-off
     - not run
     - +0.105 ns
   * - router, antenna, wiring faults
     - 0, 0, 0
     - 0, 0, 0

On the second netlist, ``make equivalence-metal`` proved the routed netlist
equal to the patched RTL, and ``make metal-check`` passed (no banned cell,
scan shift through the 16 chains, the four-state check on the patched RTL,
SRAM paths with +0.460 ns on the worst read). The sign-off's frozen and
slack checks (``--only slack,frozen``) passed: the seven kept kinds,
``base_layers`` among them, are unchanged against the kit-update layout,
with 0 cells added, removed, resized or moved and 355 nets rerouted (the
router also moved neighbours' wires on met1 to met4). The rest of the
sign-off was not run on this build.

The flow reads this layout 0.34 ns worse than the sign-off, as it did the
kit-update ECO of release 1.1. The spare population was not changed for
these runs. The opcode gates came from tiles 60 to 90 um from the command
register, since the management tiles are centred on the counters.

Timed as the sign-off times it, and the counters' reserve
---------------------------------------------------------

Once both ECO stages timed their layouts on the sign-off's extraction
(runs/eco_timing_1_2.rst), and with the clock tree of
runs/clock_skew_1_2.rst and two spare tiles at the command register, the
metal ECO read -0.105 ns on two endpoints, bits 31 and 30 of the
pushed-out counter. The kit-update layout had +0.50 ns on bit 31: the
push-out event's carry chain, then the new ``and2_1`` (0.37 ns) with its
wires.

Two fixes were tried, each on the same kit-update layout:

.. list-table::
   :header-rows: 1

   * - Try
     - Metal ECO setup, func ss
     - Kept
   * - bit 31 from a spare XOR of the old XNOR gate's inputs and a NOR
       with the clear, in place of the AND gate
     - -0.250 ns: ``xor2_1`` and ``nor2_1`` are slower than the AND they
       replace, and the NOR's 0.37 ns output slew raised the register's
       setup time to 0.78 ns
     - no
   * - the kit-update ECO repairs with 0.65 ns more setup uncertainty on
       the 64 event counter registers (``flow/eco_kit.tcl``), then the
       SDC's own for its reports
     - +0.056 ns (the kit-update layout's own worst, a comparison tree
       gate enable); the kit-update layout itself +0.056 ns
     - yes

The first 0.45 ns of reserve left the counters above zero, so the repair
did not start; 0.65 ns, the cost measured on bit 31, made it size their
paths.

On the development build of ba814c5 the metal ECO took 82 spares (62
``and2``, 4 ``nand2``, 4 ``buf_4``, 3 ``inv_2``, 3 ``nor2``, 3 ``or2``, 2
``mux2`` and 1 ``a21oi``), the farthest 78.6 um from its loads, and routed
168 nets, the longest the inverted clear at 283.8 um, with no cell added,
removed or moved and no router, antenna or wiring fault. ``make
metal-check`` passed: equivalence with the patched RTL, no banned cell,
scan shift through the 16 chains, the four-state check, and the worst SRAM
read at +0.385 ns in the project's script. A spare flop was not needed.

The slew limit
--------------

The whole sign-off of the ba814c5 build failed the metal ECO's
``electrical`` check on 40 pins (runs/signoff_1_2_dev.rst). Placing the
counters' AND gates nearer the gates that make their bits, and buffers on
the opcode bits and the clear, left 30 pins in the stage's own count
(worst 0.86 ns). Read from the stage's slew report and the spares it took,
three causes remained:

* the 12 management tiles sat on a 40 by 30 um grid round the counters'
  mean, while the 64 counter registers span about 200 by 80 um: bits at
  the span's ends took AND spares 50 to 80 um away, and their small adder
  gates (``xnor2_1``, ``o21a_1``, ``nor2_1``) then drove those wires;
* the decoded opcode bits came from a ``nand2_1`` or an ``a21oi_1``
  placed at the centre of decoders up to 70 um apart;
* the source of the gather's buffer chain, a small gate with no spare
  tile within 70 um, drove the clear's two gates in two tiles.

The changes, each made to the file that owns the cause:

* ``flow/spares.tcl``: each group's cells are split into as many k-means
  clusters as the group has tiles, and each tile sits at its cluster's
  centre, snapped to a 30 by 16 um grid so that tiles do not overlap; each
  tile holds two ``buf_4`` (58 tiles, 1,334 spares, 58 tie cells);
* ``eco/read_clear.tcl``: the decode is built beside the command register
  and a ``buf_4`` beside it drives each decoded bit's decoders; counter
  bits are matched to AND spares so that the longest distance from a
  gate's aim is the least possible (a search over distances with
  augmenting paths), 25.4 um here; the clear is taken from the net of the
  gather's chain whose driver is nearest a free spare of the gate needed
  (5.7 um), through one ``or2_1``, and its other sense is made by an
  ``inv_2`` beside it, each sense then through a ``buf_4``.

The rebuilt base needed two flow fixes before its kit-update ECO met
setup again; both are in the plan (Timing of the ECOs):

.. list-table::
   :header-rows: 1

   * - Base
     - Frozen layout, flow's setup
     - Kit-update ECO, setup
     - Flow's slew and load pins
   * - clustered spares, tree as at ba814c5
     - not read
     - -0.023 ns, 1 endpoint
     - 3 SRAM read clocks at 1.20 to 1.25 ns: the tree step had moved them
       onto one tap's output net, 800 to 1,200 um from its driver
   * - read clock moved only to a net whose driver is within 300 um and
       that takes no other SRAM
     - +0.285 ns
     - -0.186 ns, 3 comparison tree gate enables
     - 0
   * - routed-layout repair with fill and decap taken out first (it had
       read the rows 98.3% full and left 205 endpoints short of its
       0.5 ns margin)
     - +0.271 ns
     - -0.015 ns, 1 endpoint
     - 0
   * - and area priced as in the kit-update ECO (``set_opt_config
       -area_per_period 20``)
     - +0.287 ns
     - +0.059 ns
     - 0

On that base (the flow files of bf80fe2) the metal ECO's stage runs were:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Stage's slew pins
     - Worst
   * - decode and ``buf_4`` at the register, AND spares taken shortest
       pair first, clear from the chain's source through a NOR and an OR
     - 6
     - 0.77 ns: the chain's source driving the NOR and the OR, 72 and 82 um
       away in two tiles; one AND spare 40 um from its aim, 0.58 ns
   * - AND spares by least longest distance, clear's complement from an
       inverter after the NOR
     - 3
     - 0.60 ns at the ``nor2_1``'s own output
   * - an OR in place of the NOR, the clear from an inverter after it
     - 6
     - 0.61 ns: the chain's source to the OR 82 um away
   * - the clear from the chain's net nearest a free OR spare
     - 0
     - none

With the last netlist (eco/read_clear.tcl at 6a3d7ce) the stage took 88
spares (63 ``and2``, 10 ``buf_4``, 4 ``nand2``, 4 ``inv_2``, 2 ``mux2``,
2 ``nor2``, 2 ``or2``, 1 ``a21oi``), the farthest a decode ``nand2`` 60.2 um
from its loads, and routed 173 nets, the longest the inverted clear at
196.2 um, with no cell added, removed or moved, no router, antenna or
wiring fault and no slew, load or fanout fault. Its timing: setup +0.059
ns and hold +0.148 ns, the kit-update layout's own worst paths. ``make
metal-check`` passed: equivalence with the patched RTL, no banned cell,
scan shift through the 16 chains, the four-state check, and the worst SRAM
read at +0.147 ns in the project's script. The other wiring is not held:
on the ba814c5 build the router moved neighbouring wires on met1 to met4
(a 213 um net, not one of the ECO's, came back 258 um long), which the
frozen check allows; the signoff notes' way of holding them (the other
nets made special in a scratch session from the DEF, and the new wiring
spliced back) was not tried.

Where release 1.0's power goes
==============================

The whole sign-off of the frozen layout at 857c40e (SIGNOFF PASS) gives
184.24 mW on the workload at the typical corner, the same figures to the
last digit as the sign-off of 0be2acf: clock 20.32 mW, sequential 28.78 mW,
combinational 8.16 mW, macro 126.98 mW. Every figure in this record is
from that run, split by ``make power-breakdown`` at ebf1c0c
(``-f flow/power.mk`` until the Makefile includes it, with ``SIGNOFF_DIR``
set to that run's folder). The script was seen to fail on a missing clock
session, on a session with one SRAM's internal power doubled (5.8% off),
on a garbled line and on a clock session that still toggled data.

The split reads the sign-off's own netlist, typical parasitics, port loads
and workload activity of every pin, and times them twice with the static
timer. The workload session, like the sign-off's power session, defines no
clock, so that every pin keeps the activity that the workload gave it. It
reproduces the sign-off's ``power/instances.tsv`` on every instance, the
largest difference being 0.001 nW. The 305,288 fill, decap and tap cells
of the layout are not in the netlist, and hold 0.0007 mW of the table. In
the clock session every pin off a clock net, and every input port but the
two clocks, is given a density of zero with its workload duty, so that
leakage and state-dependent energies stay as they were. The clock nets are
those of the two clock ports and those driven by the 1,324 cells that the
sign-off's timing session found to carry a clock. What a register still
draws in that session is the power of its clock pin. There the registers'
and SRAMs' outputs switch nothing and the other logic draws only leakage,
and the script checks both. It also fails if a file is missing, a line is
not understood, the session is more than 0.5% off the sign-off's table,
or the classes miss the sign-off's figures.

Classes
-------

.. list-table:: Power by class, workload at tt_025C_1v80
   :header-rows: 1

   * - Class
     - mW
     - Share
   * - clock tree, buffers and inverters
     - 20.03
     - 10.9%
   * - clock tree, clock gates
     - 0.17
     - 0.1%
   * - clock tree, delay cells
     - 0.12
     - 0.1%
   * - register clock pins
     - 28.15
     - 15.3%
   * - register data, with the registers' leakage
     - 0.63
     - 0.3%
   * - combinational logic and repair buffers
     - 8.16
     - 4.4%
   * - SRAMs, Liberty power
     - 60.98
     - 33.1%
   * - SRAMs, 6 mW each added by the sign-off
     - 66.00
     - 35.8%
   * - total (``power_mw``)
     - 184.24
     - 100%

The logic draws 57.26 mW, and 48.5 mW of it is the clock: the tree and the
registers' clock pins. A register clocked in every cycle of ``clk_core``
draws 4.0 to 4.8 uW at its clock pin whether it loads or not, and 7,019 of
the 12,024 registers are clocked in every cycle of their clock. Their data draws almost nothing,
because on the workload a register's output changes in 1.05% of its
cycles on average.

.. list-table:: Clock tree by part (switching is charged to the driving cell)
   :header-rows: 1

   * - Part
     - Cells
     - Internal
     - Clock cell inputs
     - Register and SRAM clock pins
     - Wires
     - Total mW
   * - trunk to the taps
     - 61
     - 0.66
     - 0.35
     - 0
     - 0.82
     - 1.82
   * - builder's tree, upper levels
     - 462
     - 1.34
     - 5.02
     - 0
     - 2.39
     - 8.75
   * - builder's tree, leaf cells
     - 740
     - 1.90
     - 0.12
     - 4.38
     - 3.18
     - 9.58
   * - clock gates
     - 61
     - 0.17
     - 0
     - 0
     - 0
     - 0.17

The pin shares are half the Liberty capacitance times the supply squared
at each pin's density, and the wires are the rest of each part's switching.
Of the 740 leaf cells, 527 are ``clkinv_16``, and the upper levels spend
5.0 mW driving their inputs.

Units
-----

A register or macro belongs to the unit that begins its name. Synthesis
flattened the logic, so the combinational cells (``_NNNNN_``) and the
repair buffers have no unit. The last column gives them to the unit that
all their loads lead to, through other unnamed cells. Cells whose loads
reach several units are listed as shared.

.. list-table:: Power by unit, mW (SRAMs at their Liberty power)
   :header-rows: 1

   * - Unit
     - Clock gates
     - Register clock pins
     - Register data
     - SRAMs
     - Total
     - Unnamed logic by fan-out
   * - ``u_link_mem``
     - 
     - 2.06
     - 0.11
     - 44.33
     - 46.50
     - 1.19
   * - ``u_state_mem``
     - 
     - 1.35
     - 0.08
     - 11.09
     - 12.52
     - 0.69
   * - ``u_max_tree``
     - 
     - 8.82
     - 0.00
     - 
     - 8.82
     - 0.00
   * - ``u_hold_fifo``
     - 0.11
     - 0.58
     - 0.05
     - 5.56
     - 6.30
     - 0.65
   * - ``u_cdc_fifo``
     - 
     - 5.37
     - 0.05
     - 
     - 5.41
     - 0.87
   * - ``u_depth``
     - 0.06
     - 2.64
     - 0.04
     - 
     - 2.74
     - 0.81
   * - ``u_mgmt``
     - 
     - 1.93
     - 0.01
     - 
     - 1.94
     - 0.01
   * - ``u_east_out``
     - 
     - 1.61
     - 0.13
     - 
     - 1.75
     - 0.27
   * - ``u_admit``
     - 
     - 1.38
     - 0.03
     - 
     - 1.41
     - 0.08
   * - ``u_pushout``
     - 
     - 0.96
     - 0.00
     - 
     - 0.96
     - 0.03
   * - ``u_dequeue``
     - 
     - 0.85
     - 0.05
     - 
     - 0.90
     - 0.35
   * - ``u_free_list``
     - 
     - 0.40
     - 0.01
     - 
     - 0.41
     - 0.05
   * - ``u_cell_in``
     - 
     - 0.18
     - 0.08
     - 
     - 0.26
     - 0.76
   * - both reset synchronizers
     - 
     - 0.02
     - 0.00
     - 
     - 0.02
     - 
   * - clock tree (unnamed cells)
     - 20.15
     - 
     - 
     - 
     - 20.15
     - 
   * - unnamed logic and repair buffers
     - 
     - 
     - 
     - 
     - 8.16
     - shared 2.15, ports 0.25
   * - total
     - 20.32
     - 28.15
     - 0.63
     - 60.98
     - 118.24
     - 8.16

The first column holds the cells of the unit that carry a clock, which are
its clock gates.

Registers
---------

The load rate of a register is not in the activity file. Its output's
change rate is, and is a lower bound on it. "Rare" below means that the
output changed in fewer than 1% of the register's clock cycles.

.. list-table:: Registers by unit on the workload
   :header-rows: 1

   * - Unit
     - Registers
     - Enable flops
     - Behind a clock gate
     - Clocked every cycle
     - Mean change per cycle
     - Clocked every cycle, rare change
     - Their clock pins and leaf share, mW
   * - ``u_max_tree``
     - 1,870
     - 0
     - 0
     - 1,870
     - 0.014%
     - 1,868
     - 11.72
   * - ``u_cdc_fifo``
     - 1,723
     - 1,711
     - 0
     - 1,723
     - 0.63%
     - 1,696
     - 6.75
   * - ``u_depth``
     - 5,210
     - 0
     - 4,576
     - 634
     - 0.11%
     - 426
     - 2.42
   * - ``u_mgmt``
     - 466
     - 287
     - 0
     - 466
     - 0.44%
     - 459
     - 2.44
   * - ``u_east_out``
     - 403
     - 329
     - 0
     - 403
     - 5.0%
     - 250
     - 1.29
   * - ``u_pushout``
     - 240
     - 119
     - 0
     - 240
     - 0.14%
     - 236
     - 1.23
   * - ``u_admit``
     - 344
     - 251
     - 0
     - 344
     - 1.3%
     - 218
     - 1.14
   * - ``u_link_mem``
     - 513
     - 112
     - 0
     - 513
     - 4.8%
     - 183
     - 1.01
   * - ``u_state_mem``
     - 334
     - 72
     - 0
     - 334
     - 4.9%
     - 140
     - 0.74
   * - ``u_dequeue``
     - 209
     - 203
     - 0
     - 209
     - 3.9%
     - 124
     - 0.64
   * - ``u_hold_fifo``
     - 560
     - 69
     - 429
     - 131
     - 1.9%
     - 66
     - 0.41
   * - ``u_free_list``
     - 93
     - 87
     - 0
     - 93
     - 1.0%
     - 50
     - 0.29
   * - ``u_cell_in``
     - 55
     - 42
     - 0
     - 55
     - 40%
     - 8
     - 0.04
   * - total
     - 12,024
     - 3,282
     - 5,005
     - 7,019
     - 1.05%
     - 5,728
     - 30.13

Enable flops are those that synthesis found with an enable
(``$_DFFE_``). They are built as a scan flop with a hold multiplexer,
because the enable flops are kept out of the design, so they are clocked
in every cycle. The leaf share gives each register an equal part of the
leaf cell that drives only registers. The 61 clock gates (22 over the
depth groups, 39 over the holding FIFO's descriptors) are open in 0.18% of
cycles on average and draw 2.77 uW each. The 5,005 registers behind them
draw 0.07 mW at their clock pins.

The SRAMs' power
----------------

``macro_power_mw`` counts each SRAM twice. The sign-off's ``macro0.lib``
and the project's typical view (``make views``) differ only in the timing
type of the read data arcs, and give the same power: 13.8084 pJ for each
edge on ``clk0`` and ``clk1``, for every state of ``csb0``, ``web0`` and
``csb1``, and 17.7 uW leakage. At 100 MHz that is 5.52 mW of internal power
for each SRAM, whatever it does. The eleven SRAM rows of ``instances.tsv``
hold 60.98 mW. ``macro_power_mw`` is 126.98 mW, exactly 66.00 mW more,
which is the specification's 6 mW for each of the eleven SRAMs as set in
the limits' ``[power] macro_mw``, and ``power_mw`` less the table's total
is the same 66.00 mW. The sign-off's notes say that ``macro_mw`` is added
to each instance of the macro. The specification gives 6 mW as each
SRAM's whole draw for the IR drop. Counted once, the block draws 118.24 mW
with the Liberty figure or 123.26 mW with the 6 mW, and the README's
remark that the SRAMs' power is the specification's 6 mW does not describe
what the sign-off sums. The limits file is the specification's, so the
sum is left as it is here.

Candidates
----------

.. list-table:: Expected savings on the workload (mW)
   :header-rows: 1

   * - Candidate
     - Registers
     - Gates
     - Clock pins now
     - Clock pin saving
     - Leaf share saving
     - Gate cost
     - Net saving
   * - comparison tree stages, a gate per node
     - 1,870
     - 238
     - 8.82
     - 8.82
     - 2.91
     - 0.66
     - 11.06
   * - crossing buffer, a gate per word
     - 1,700
     - 56
     - 5.27
     - 5.20
     - 1.48
     - 0.16
     - 6.53
   * - east port staging, enable flops
     - 329
     - 25
     - 1.31
     - 1.21
     - 0.35
     - 0.07
     - 1.50
   * - management, enable flops
     - 287
     - 14
     - 1.14
     - 1.14
     - 0.34
     - 0.04
     - 1.45
   * - management counters and write staging
     - 178
     - 7
     - 0.78
     - 0.63
     - 0.17
     - 0.02
     - 0.78
   * - holding FIFO busy flags
     - 39
     - 1
     - 0.18
     - 0.18
     - 0.07
     - 0.00
     - 0.25
   * - holding FIFO descriptors (gated now)
     - 429
     - 39
     - 0.002
     - 
     - 
     - 
     - 0
   * - SRAM clocks gated by ``csb0`` and ``csb1``
     - 
     - 22
     - 60.76
     - 56.51
     - 
     - 0.06
     - 56.45

Each register gate is one per word, that is per name less its bit index.
A word's load rate is taken as twice the mean change rate of its bits,
since a load of random data changes half of them, and never below its
busiest bit's rate. The saving is the clock pin and leaf share of the
cycles in which it does not load, less the design's mean gate power for
each new gate.

**Comparison tree.** Its 1,870 stage registers draw 8.82 mW at their clock
pins and change in 0.014% of cycles, because the depth counters under them
change rarely. A stage clocked only when its next value differs saves
about 11 mW, the largest figure in the logic. Each of the 238 nodes needs a
comparison of its next value with its present one (one XOR for each of the
1,870 bits and an OR tree), about 3,700 cells, some 6% of the design, and
that logic is not priced here. The comparison is on the path into the gate
enable, so it also costs setup margin in the tree.

**Crossing buffer.** The 1,664 word bits and 36 circuit bits are enable
flops, clocked in every cycle and loaded once per cell. A gate for each of
the 52 words and 4 circuit fields saves about 6.5 mW.

**Holding FIFO descriptors.** These are gated already. Their 39 gates open
in 0.10% of cycles, and the 429 registers behind them draw 0.002 mW at
their clock pins, so nothing is left to save. The gates themselves draw
0.11 mW. Only the 39 busy flags beside them are clocked in every cycle, and
one gate would save 0.25 mW.

**Management and east port staging.** The management unit's command,
sample and threshold registers change in under 0.06% of cycles, and its
counters and write staging are clocked in every cycle too. Gates save
about 2.2 mW there. The east port's enable flops (the skid buffer, the
queue and the read data) save about 1.5 mW.

**Clock tree below the taps.** The builder's tree draws 18.33 mW. Of this,
4.38 mW is the register and SRAM clock pins, which no tree can avoid, and
the gates above take part of it away. The rest is the tree's own, with
5.14 mW into clock cell inputs (5.02 mW of it into the leaf cells), 3.24 mW
internal and 5.57 mW in the wires.
Mostly ``clkinv_16`` leaves are larger than their loads need. Halving the
leaf sizes would take about half of their input and internal power,
roughly 3.5 mW, if the tree still meets its slew and skew, and that was not
tried. Fewer levels and shorter wires are the other part, and no figure
here supports an estimate for them. Gates high in the tree save the tree
below them as well, and the gated branches of today's tree (370 leaf
``clkinv_16`` under the 61 gates) draw only 0.03 mW.

**SRAM enables.** Each wrapper drives ``csb0`` from its registered port-0
enable and ``csb1`` from the read enable, and both are asserted only on
real accesses already. On the workload the link SRAMs' port 0 is selected
in 0.9% to 5.9% of the time and their port 1 in under 0.5%, the state
SRAMs' ports in 7% to 12%, and the holding FIFO's in 46% to 53%. Because
the Liberty energy is the same whatever ``csb`` is, the enables change
nothing in the figure. Only a gate on ``clk0`` and ``clk1`` would, by
56 mW in this model. That figure reflects a view with a single energy for
every state more than it measures the macro, so it is no basis for a
saving until the macro's power is known for a deselected port.

Taken together, the register gates above save about 21.6 mW of the
57.26 mW of logic before the comparators' cost, and the clock tree perhaps
3.5 mW more. Correcting the double count of the SRAMs moves ``power_mw``
by 66 mW or 61 mW, more than all of them.

Not checked
-----------

No candidate was built, so every saving is an estimate from this one run's
activity. Load rates are inferred from output changes. The leaf share is
an equal split of each leaf cell among its registers, and a new gate's
cost is the mean of the present gates, which are ``sdlclkp_4``. The
comparators of the comparison tree, and any timing cost of the gates, were
not priced. The split into clock pin and data power rests on the clock
session's choice of clock nets, which follows the sign-off's own list of
clock cells. Power was computed at the typical corner only, on the SRAMs'
typical Liberty view, which is the kit's estimate.

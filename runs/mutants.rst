Mutant survivors: test mode and clock gating
============================================

The mutant check of the whole sign-off (signoff_final.rst) caught 28 of the
30 mutants drawn over all modules and 18 of the 20 drawn in control logic,
and left four survivors:

::

    survivor 13 (all): rtl/qm_clock_gate.sv:10: u_depth.g_group[5].g_present.u_clock_gate.enable stuck at 1 at pin GATE of u_depth.g_group[5].g_present.u_clock_gate.u_gate
    survivor 16 (all): rtl/qm_reset_sync.sv:25: u_core_reset_line_sync.rst_in_n stuck at 0 in 'test_mode ? rst_in_n : stage2_q', in the logic of u_core_reset_line_sync.rst_out_n
    survivor 103 (control): rtl/qm_admit.sv:88: 'phase == 4'd0' inverted as the condition of 'if (phase == 4'd0) begin', in the logic of u_admit.cell_response_q
    survivor 106 (control): rtl/qm_depth.sv:45: u_depth.g_group[3].g_present.pushout_hit_q is never reset

Survivors 16 and 13 break what the plan asks of test mode and of the clock
gates. Survivors 103 and 106 change nothing that a port can show, for the
reasons given below. No RTL was changed for any of them.

Test mode (survivor 16)
-----------------------

In test mode each ``qm_reset_sync`` passes its pin straight through. The
mutant holds the line-clock copy of the core reset low whenever
``test_mode`` is 1, so the west port never leaves reset in test mode. No run
drove ``test_mode``, so none saw it.

The new run ``test_mode`` holds ``test_mode`` at 1 and ``scan_en`` at 0 from
the start. Both resets are driven and released from the pins. Because no
synchronizer stands between a pin and its flops in test mode, the bench
moves each release to at least 1 ns clear of every edge of both clocks. The
run then checks the block as the other runs do:

* cells on several circuits stream east, are dequeued, released and read;
* three line resets in the middle of a cell drop that cell and keep the rest;
* a core reset, given with two thresholds and the control register written,
  a partial packet discard under way and slots held by the scheduler, empties
  every queue: the first dequeue answers ``empty``, and the first read shows
  4,096 free slots, both counters at 0, and the threshold, control and
  circuit state at their reset values;
* both resets together, and six resets at random points under traffic, with
  the same checks after each core reset;
* the closing drain, read-back and slot audit of every run.

Every clock gate is open in test mode, and the descriptor registers of the
holding FIFO hold their value only through their gate. They therefore take a
new value in every cycle. A first version of the run, with ``cm_ready`` high
80% of the time, failed on this: once cells waited behind the head, dequeues
returned EOF and CLP bits taken from cell payloads. The interface document
promises no function in test mode, which exists for scan, so the run keeps
cells from waiting behind the head: ``cm_ready`` stays high, the line rate
stays below one cell a cell time, and management cells go only to a quiet
block. The holding FIFO's queueing is therefore not checked in test mode.

Sign-off takes at most twelve runs. ``design.json`` now lists ``test_mode``
in place of the second seed of ``reset_random``; ``tb/run_bench.sh`` keeps
both, 13 runs in all.

Clock gating (survivor 13)
--------------------------

With the gate enable stuck at 1, the sixteen counters of group 5 are clocked
in every cycle. A counter that no update bus names adds a change of zero, so
no port differs and only power is lost. The sign-off's proof of this did not
finish in its minute.

The sign-off bench must not reach inside the design, and its mutant runs
simulate a flat netlist written by Yosys, in which the RTL's hierarchical
names do not exist. The clock gate check is therefore kept out of it.
``tb/qm_clock_gate_check.sv`` is bound into the testbench by
``tb/run_bench.sh`` alone and runs in all 13 runs there. For each of the 22
depth groups it counts the pulses of ``group_clk`` between two falling core
edges. It expects exactly one pulse when an update bus named the group at the
rising edge before, or the test enable is high, and none otherwise. Cycles
that a core reset touches are not judged. The sign-off still counts this
mutant as a survivor.

Equivalent survivors
--------------------

**Survivor 103.** The mutant loads ``cell_response_q`` at every edge except
the one that ends phase 0, where the design loads it only at that edge. Its
value is used only in the phase-4 cycle of a decision: ``head_pop``,
``head_release`` and ``response_done`` are each gated by ``decide``
(``cell_valid_q && phase == 4``), and ``east_response`` is taken by
``qm_east_out`` only with ``start``, which is ``admit`` and so implies
``decide``. ``cell_valid_q`` is set only at the phase-0 edge of a running
core and is followed by phases 1 to 4, because ``running`` falls only with a
core reset, which clears ``cell_valid_q`` too. At that phase-4 cycle the
design holds ``response_pending`` as it was in phase 0 and the mutant holds it
as it was in phase 3. ``response_pending`` changes only at the edge that ends
phase 10 (``gather``), at the edge that ends phase 4 (``response_done``,
gated by ``decide``) and on a core reset. None of these falls between phase 0
and phase 3, so both versions use the same value in every decision, in
either mode.

**Survivor 106.** Without its reset, ``pushout_hit_q`` of group 3 loads
``pushout_valid && pushout_circuit[8:4] == 3`` at every edge, in reset too.
``pushout_valid`` is cleared by the same core reset. The internal core reset
falls with the pin and rises only two ``clk_core`` edges after the pin rises,
so it is low at one rising edge at least, however short the pulse on the pin.
After that edge the flop holds 0 as the design's does, and from then on both
load the same value. Before it, the stray 1 can reach only the group's clock
gate and the decrement input of one counter, and every counter is held in
reset. In test mode the pin reaches the flops directly, and the two versions
differ only after a reset pulse that contains no ``clk_core`` edge, which
breaks the minimum reset length of the interface document (8 cycles with both
clocks running). The proof probably fails on that case, because it leaves
``test_mode`` and the reset length free.

Sign-off
--------

The function checks were run on an export of commit df4a895, whose RTL is
the committed RTL with the holding FIFO's region reads padded (fe2fcf3):
``signoff run signoff/dharana_qm.toml --only design,bench,coverage,mutants
-j 4``. All four passed. The draw is the one of the whole sign-off, with one
mutant of the holding FIFO moved by 14 lines. The new run caught survivor 16
and also mutant 107 (``sch_rel_ready`` never reset), which
``reset_random`` seed 1 had caught before:

::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  mutants      2 of 2 items passed, 567 s
    16,all,caught,test=test_mode,"rtl/qm_reset_sync.sv:25: u_core_reset_line_sync.rst_in_n stuck at 0 in 'test_mode ? rst_in_n : stage2_q', ..."

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole sign-off
     - This run
   * - mutants, all (at least 85%)
     - 28 of 30, 93.3%
     - 29 of 30, 96.7%
   * - mutants, control logic (at least 70%)
     - 18 of 20, 90%
     - 18 of 20, 90%
   * - survivors
     - 13, 16, 103, 106
     - 13, 103, 106
   * - line coverage
     - 953 of 976, 97.6%
     - 953 of 976, 97.6%
   * - branch coverage
     - 404 of 417, 96.9%
     - 405 of 417, 97.1%

The twelve runs took 12.7 s of simulation together, inside the 40 s that
``design.json`` allows.

Planted mutants
---------------

Each mutant was planted by hand in a copy of the RTL of commit df4a895
under ``build/hB/``, and the bench was run on it with ``RTL_DIR`` set
(``JOBS=4 tb/run_bench.sh``, 13 runs). The same results came from copies of
the RTL before the holding FIFO's padding. Survivor 13 was planted as a
parameter of ``qm_clock_gate`` that ties ``GATE`` to 1 in group 5 alone,
survivor 16 as a parameter of ``qm_reset_sync`` set in
``u_core_reset_line_sync`` alone, and survivor 106 as a separate flop
without reset for group 3.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs failed
     - First message
   * - none (committed RTL)
     - 0 of 13
     - 
   * - 13, gate enable stuck at 1
     - 12 of 13, all but ``test_mode``, where the test enable opens the gate anyway
     - ``depth group 5 (circuits 80 to 95): 1 clock pulses in cycle 41, expected 0 (no update)``
   * - 16, test-mode reset held low
     - 1 of 13, ``test_mode``
     - ``the block did not become ready after reset``, then the watchdog
   * - 103, phase condition inverted
     - 0 of 13
     - 
   * - 106, no reset on a hit flag
     - 0 of 13
     - 

The runs on mutants 103 and 106 agree with the arguments above but prove
nothing by themselves.

Release 1.3
-----------

Release 1.3 forms each depth counter's next value from three results,
``depth_up``, ``depth_down`` and ``depth_down_two``. Each bit of each result
is written out from the counter bits below it, and ``change`` picks one.
The tree stages load from ``load_q``, one cycle after a node below them
loaded. The function checks were run on the RTL of commit 3465be5 with
``signoff run signoff/dharana_qm.toml --only
lock,design,bench,coverage,mutants -j 6``, which took 10 min 48 s. All five
passed, and the mutant check left six survivors:

::

    PASS  coverage     3 of 3 items passed, 112 s
    PASS  mutants      2 of 2 items passed, 647 s
    lines: 97.695 % (at least 90), 975 of 998 covered
    branches: 97.209 % (at least 90), 418 of 430 covered
    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    survivor 18 (all): rtl/qm_depth.sv:110: u_depth.g_group[16].g_present.g_counter[0].g_present.depth_q[1] stuck at 1 in '!(|depth_q[i-1:1])', in the logic of u_depth.g_group[16].g_present.g_counter[0].g_present.depth_down_two
    survivor 29 (all): rtl/qm_depth.sv:105: u_depth.g_group[4].g_present.g_counter[15].g_present.depth_up[7] stuck at 0
    survivor 30 (all): rtl/qm_depth.sv:106: '|depth_q[i-1:0]' stuck at 1, in the logic of u_depth.g_group[0].g_present.g_counter[13].g_present.depth_down
    survivor 31 (all): rtl/qm_depth.sv:106: u_depth.g_group[4].g_present.g_counter[7].g_present.depth_q[6] stuck at 0 in 'depth_q[i] ^ !(|depth_q[i-1:0])', in the logic of u_depth.g_group[4].g_present.g_counter[7].g_present.depth_down
    survivor 95 (control): rtl/qm_max_tree.sv:82: u_max_tree.node_next[677] inverted in 'node_next[2 * NODE] || node_next[2 * NODE + 1]', in the logic of u_max_tree.g_level[2].g_node[45].g_compare.g_stage.load_q
    survivor 102 (control): rtl/qm_max_tree.sv:78: u_max_tree.g_level[2].g_node[4].g_compare.g_stage.load_q stuck at 1

Five survivors are real faults that the bench never reaches, and one
(102) changes only power. No RTL was changed for any of them, and the draw
was not changed. Note that the figure for all mutants has a margin of one:
with 25 of 30 caught it would be 83.3%, below its bar.

Depth counters (survivors 18, 29, 30 and 31)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these mutants breaks one bit of one counter. The wrong value
appears only when that counter takes one kind of step from a value that
the bench never gives it:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Circuit
     - Wrong value on
   * - 18
     - 256
     - a -2 from a value whose bits ``i-1`` to 1 are all 0 (the report does not give ``i``)
   * - 29
     - 79
     - a +1 to a value with bit 7 set, first at 127 to 128
   * - 30
     - 13
     - a -1 from a multiple of ``2**i`` (the report does not give ``i``)
   * - 31
     - 71
     - a -1 from a value with bit 6 set, first at 64

The bench keeps most queues short, and a -2 happens only when a dequeue
of the victim lands in the cycle of a push-out step. The unit test of the
counters missed all four as well, because its random traffic keeps most
queues short too and only two circuits are filled to 4,096.

The new sweep (``tests/unit/tb_qm_depth_sweep.sv``, run by
``tests/unit/run_depth_tree.sh`` at 352 circuits) takes every counter from 0
to 4,096 and back three times. A -1 goes on push-out from an odd value
and on dequeue from an even one, and a -2 on both together. Every counter
thus takes +1 from every value below 4,096, -1 from every value above 0
and -2 from every value above 1. It compares all 352 counters with a
model in every cycle, and at the end it fails if any counter missed any of
these steps. Only the enqueue bus adds, so it runs in 4,329,122 cycles,
12,287 per counter, which is 19 s on one thread.

Comparison tree (survivors 95 and 102)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Survivor 95** is a real fault. With one input of a stage's load
inverted, the stage loads in nearly every cycle but skips the load after a
lone update of that leaf. After such an update it loads one cycle late,
and through updates in consecutive cycles it holds its old winner, so
``max_circuit`` and ``max_depth`` are late or wrong. The block's ports show
this only as a victim taken from an older maximum. The interface allows the
choice to be up to 16 cycles old. In the bench's ``pushout`` and ``walk``
runs the victim is circuit 60 with a frame of 20 to 150 cells, so a
maximum that is a few cycles late names the same victim. The
report names ``node_next[677]``, the leaf of circuit 165, which lies under
level 2 node 41 and not under node 45 (circuits 180 to 183). The planted
fault inverts the leaf of circuit 181 in the load of node 45. The other
reading, the leaf of circuit 165 in the load of node 41, was planted by
hand as well and failed the same way (``maximum is circuit 0 depth 0,
model circuit 165 depth 1``).

The unit test already flagged the plant, but only through its gate pulse
check and its ungated copies of the stages. No maximum it compared came out
different. The new directed test in ``tb_qm_depth_tree.sv`` gives each
circuit alone two cells in consecutive cycles and then a -2, while the
maximum is compared with the model in every cycle at the exact tree
latency. It fails on the plant with ``maximum is circuit 0 depth 0, model
circuit 181 depth 1``.

**Survivor 102** is equivalent at every port and every data register. A
counter changes only at the edge after its ``updating`` bit is set, and a
stage only at the edge after its ``load_q`` is set. Either sets the
``load_q`` of the stage above for the cycle after that edge. When
``load_q`` of a stage is 0, nothing below it changed at the last edge, so
its winner is the same as in the cycle before, and a load would leave the
stage as it is. The design's stage therefore always holds the winner of
the cycle before, and so does the mutant's, which loads in every cycle. The same
holds for the level 4 stage above it, which the mutant also clocks in
every cycle through ``node_next``. The counters and the stages are cleared
by the same core reset, so both versions start equal, and in test mode
every gate is open in both. Only the gate's pulses differ, which costs
power. The unit test's gate pulse check flags the plant (``stage gate of
level 2 node 4 (circuits from 16): 1 pulses, expected 0``), and no check of
a value fires. The specification does not ask a stage to skip loads, so
this stays a power check and not a function check.

Planted survivors
~~~~~~~~~~~~~~~~~

Each survivor is planted in a copy of the RTL by ``tests/unit/run_planted.sh``
(faults ``mutant_18_down_two`` to ``mutant_102_load_high``). The counter
faults are planted at the bit whose fault shows last in the sweep (bit 12
for survivors 18 and 30). Planted at bit 2 of survivor 18 and at bit 1 of
survivor 30, they failed the sweep at the same cycles.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Unit tests of commit 3465be5 (352 and 512 circuits)
     - New unit tests, first message
   * - 18
     - pass
     - ``depth of circuit 256 is 8190, model 4094 after -2 from 4096``
   * - 29
     - pass
     - ``depth of circuit 79 is 0, model 128 after +1 from 127``
   * - 30
     - pass
     - ``depth of circuit 13 is 8191, model 4095 after -1 from 4096``
   * - 31
     - pass
     - ``depth of circuit 71 is 4030, model 4094 after -1 from 4095``
   * - 95
     - fail on gate pulses and the stage copy, no maximum differs
     - ``maximum is circuit 0 depth 0, model circuit 181 depth 1``
   * - 102
     - fail on gate pulses only
     - fail on gate pulses only, as before

A sweep whose last -2 fall stopped at 3 failed its own step check with
``circuit 0 missed a step from 3 (+1 1, -1 1, -2 0)``. ``make unit`` passes
on the committed RTL (3 min 33 s), and ``run_planted.sh`` with ``JOBS=4``
caught all 32 planted faults, the six new ones included, in 31 min.

Left open
~~~~~~~~~

All six mutants still survive the sign-off, whose bench is locked. Survivors
18, 29, 30, 31 and 95 stay listed as misses of that bench, which the unit
tests catch. Survivor 102 stays as an equivalent mutant, which the sign-off's
proof did not settle.

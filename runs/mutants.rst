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

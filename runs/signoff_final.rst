Whole sign-off: SIGNOFF PASS
============================

The layout was rebuilt from nothing at commit 699022a (RTL frozen at
49475be) with ``make flow-ci gds``, and the whole sign-off command was run on
it with ``--record``. Every check passed:

::

    PASS  electrical   19 of 19 items passed, 380 s
    PASS  slack        45 of 45 items passed, 384 s
    PASS  clocks       16 of 16 items passed, 566 s
    PASS  ir           2 of 2 items passed, 779 s
    PASS  mutants      2 of 2 items passed, 1093 s
    PASS  lvs          10 of 10 items passed, 1116 s
    PASS  drc          3 of 3 items passed, 2163 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS dharana_qm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The slew misses of the first whole run (signoff_first.rst) are gone: the
layout now keeps the limits of a third session mode in which the test
inputs are free, so the scan-enable and clock-gate test nets keep drivers
sized for their wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - setup slack, func, ss 1.60 V 100 C
     - 
     - +0.638 ns
   * - setup slack, shift, ss
     - 
     - +1.474 ns
   * - setup slack, worst of all
     - +0.956 ns
     - +0.638 ns
   * - hold slack, func and shift, ff 1.95 V -40 C
     - 
     - +0.118 ns
   * - hold slack, worst of all
     - +0.091 ns
     - +0.118 ns
   * - slew misses at the slow corner
     - 385
     - 0
   * - clock latency / skew / port skew
     - 
     - 3.49 / 0.349 / 0.224 ns
   * - clock slew at typical
     - 
     - 114 ps
   * - static IR drop (workload power, typical)
     - 
     - 18.6 mV, 1.03%
   * - power, workload, typical
     - 183.5 mW
     - 183.4 mW (127.0 mW of it the SRAMs' 6 mW and Liberty)
   * - utilization with taps and macros
     - 
     - 58.1%
   * - placed cells / cell area
     - 
     - 76,165 / 0.832 mm2
   * - router violations / DRC / vias
     - 0 / 0 / 
     - 0 / 0 / 620,654
   * - wire length
     - 3.67 m
     - 3.63 m

Setup at the slow corner is now worse than in the first run (+0.638 against
+0.956 ns) because repair keeps larger drivers on the test nets and 10% in
hand on every slew and load; hold improved. The SRAM paths rest on the
macro's typical view with a 10% derate, and the SRAM power on the 6 mW of the
specification, so those figures are estimates.

The project's own scripts cover what the command does not measure, and
were run on the same build: the scan shift passed on all sixteen chains
(``make scan-sim``: 883 flops in each of the two ``clk_line`` chains, 732 or
733 in each of the fourteen ``clk_core`` chains), the four-state check found
no control output unknown after reset (``make xcheck``), and the outline
report gave 55.1% after scan (``make outline``). The kit-update ECO has not
been started.

::

    scan: chain 0 (883 flops) PASS, 256 bits out as shifted in
    scan: chain 15 (733 flops) PASS, 406 bits out as shifted in
    PASS: four-state check of the control outputs

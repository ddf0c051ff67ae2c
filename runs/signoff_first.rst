First whole sign-off
====================

The first routed layout (checkout at commit a3ba3bd, RTL as frozen later at
49475be, with the clock-tree and routing stages still uncommitted and
without the third timing mode that commit 6bf1a93 brought) was run through
the whole sign-off command. 27 checks passed, among them DRC, LVS, routing,
antenna, slack in both modes at the three corners, clocks, crossings,
equivalence, gate-level simulation, power and IR drop. Two failed:

::

    FAIL  electrical   13 of 19 items passed, 273 s
            fail slew/func/ss_100C_1v60: 385 pins over; worst rebuffer22075/A 1.714 ns (at most 0.5),
                 u_depth.g_group[12].g_present.u_clock_gate.u_gate/SCE 1.714 ns (at most 0.5)
    FAIL  mutants      2 of 3 items passed, 1095 s
            fail pending/*: nothing fails under the pending row dharana_qm:mutants: remove the row
    PASS  drc          3 of 3 items passed, 2228 s
    SIGNOFF FAIL dharana_qm (not signed off): 27 passed; failed: mutants, electrical

The slew misses were all on nets that are constant in both sign-off modes:
the test enable of the clock gates, the scan enables of the port-0 strip
registers and the SRAM pins behind them. Net ``net12179``, for example, ran
about 600 um across the channel from an ``inv_1`` that timing repair had
inserted. The layout timed only the two sign-off modes from the clock tree
on, and both hold ``test_mode`` and ``scan_en`` constant, so the tools saw
ideal transitions on those nets and shrank their drivers. The fix was a
third session mode with the test inputs free (their own paths false in that
session only) whose limits repair keeps, with 10% in hand on slew and load.
The mutant row had been left in the pending list after the new testbench
runs caught 28 of 30; the row was removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - setup slack, worst mode and corner
     - +0.956 ns
   * - hold slack, worst mode and corner
     - +0.091 ns
   * - power (typical, workload)
     - 183.5 mW
   * - cell area
     - 0.827 mm2
   * - wire length
     - 3.67 m
   * - slew misses at the slow corner
     - 385 pins

The figures were written to runs/signoff.csv by this run. The next run,
after the fix, is recorded in signoff_final.rst.

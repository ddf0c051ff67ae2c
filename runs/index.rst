Runs
====

One row per run that decided something. Slack figures are at the slow
corner (ss, 1.60 V, 100 C) on ``clk_core`` unless the record says otherwise.
Each run has a record of its own in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - first synthesis, CIRCUITS 512 and 352
     - 483f2f9
     - synthesis
     - -1.51 / -1.54
     - -2154 / -1746
     - 
     - 
     - 
     - 0.807 / 0.609
     - first_synthesis.rst
   * - placement on the planned floorplan
     - 49475be
     - detailed placement
     - +0.57
     - 0
     - 
     - 
     - 
     - 0.791
     - placement.rst
   * - first whole sign-off
     - a3ba3bd
     - GDS, sign-off
     - +0.956
     - 0
     - +0.091
     - 0
     - 0
     - 0.827
     - signoff_first.rst
   * - whole sign-off, SIGNOFF PASS
     - 699022a
     - GDS, sign-off
     - +0.638
     - 0
     - +0.118
     - 0
     - 0
     - 0.832
     - signoff_final.rst
   * - kit-update ECO, SIGNOFF OPEN (frozen check, tool)
     - ba126bf
     - ECO on the routed database, sign-off
     - +0.495
     - 0
     - +0.115
     - 0
     - 0
     - 0.832
     - eco_kit_update.rst
   * - installed kit, SRAM corner views, stock clock tree
     - c7e0850
     - GDS, sign-off timing
     - +0.320
     - 0
     - +0.105
     - 
     - 0
     - 0.856
     - installed_kit.rst
   * - designed clock tree, south pins in the gaps
     - 0f6437b
     - GDS, sign-off timing
     - +0.480
     - 0
     - +0.096
     - 4 edges
     - 0
     - 0.862
     - clock_tree.rst
   * - mutant survivors, test-mode run
     - daa12b7
     - testbench, sign-off function
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst
   * - whole sign-off on the installed kit, SIGNOFF PASS
     - 0f6437b
     - GDS, sign-off
     - +0.480
     - 0
     - +0.096
     - 
     - 0
     - 0.862
     - signoff_installed_kit.rst
   * - hand-off views and integration trial
     - 5b05c2e
     - views, trial top routed
     - 
     - 
     - 
     - 
     - 0 (router)
     - 
     - handoff.rst
   * - kit-update ECO, whole sign-off, SIGNOFF PASS
     - 8872aa2
     - ECO on the routed database, sign-off
     - +0.296
     - 0
     - +0.099
     - 
     - 0
     - 0.890
     - eco_kit_update.rst
   * - release bars on both, SIGNOFF PASS
     - babe539
     - release
     - +0.480 / +0.296
     - 0
     - +0.096 / +0.099
     - 
     - 0
     - 0.862 / 0.890
     - release.rst
   * - release 1.0, one clean make signoff and make release
     - 857c40e
     - sign-off, release
     - +0.480 / +0.296
     - 0
     - +0.096 / +0.099
     - 
     - 0
     - 0.862 / 0.890
     - release.rst
   * - power split of release 1.0 by unit and class
     - 857c40e
     - sign-off power reports
     - 
     - 
     - 
     - 
     - 
     - 0.862
     - power_1_0.rst
   * - release 1.1, first layout of the gated RTL (flow's reports)
     - 0b27a8b
     - GDS
     - +0.307
     - 0
     - +0.117
     - 21 edges
     - 0 (router)
     - 
     - layout_1_1.rst
   * - release 1.1, tie cells and setup margin, partial sign-off of
       both layouts
     - 7749493
     - GDS, ECO, partial sign-off
     - +0.419 / +0.213
     - 0
     - +0.102 / +0.086
     - 
     - 
     - 
     - layout_1_1.rst
   * - release 1.1, one clean make signoff, SIGNOFF PASS on both (pins
       moved, not released)
     - e9e9be0
     - sign-off
     - +0.419 / +0.213
     - 0
     - +0.102 / +0.086
     - 
     - 0
     - 0.907 / 0.939
     - release_1_1.rst
   * - release 1.1 with release 1.0's pins, ECO partial sign-off
     - 5b107cb
     - GDS, ECO, partial sign-off
     - +0.504 / -0.164
     - 
     - +0.101
     - 
     - 
     - 
     - release_1_1.rst
   * - release 1.1, routed repair to the setup margin, partial sign-off
       of the frozen layout; ECO in the flow's report
     - 5546d82
     - GDS, ECO
     - +0.630 / -1.525
     - 
     - +0.105
     - 
     - 0 (router)
     - 
     - release_1_1.rst
   * - release 1.1, ECO slew mended to the limit less 3%, whole
       sign-off of the ECO on a development build, SIGNOFF PASS
     - 54ecd8a
     - ECO, sign-off
     - +0.141 (ECO)
     - 
     - +0.104
     - 
     - 0 (router)
     - 
     - release_1_1.rst
   * - release 1.1, one clean make signoff and make release, SIGNOFF
       PASS on both with release 1.0's pins
     - d7e43be
     - sign-off, release
     - +0.630 / +0.141
     - 0
     - +0.105 / +0.104
     - 
     - 0
     - 0.914 / 0.949
     - release_1_1.rst
   * - release 1.2 development: metal-only read and clear from spares on
       the kit-update layout, two netlists (flow; sign-off slack and frozen
       checks on the second)
     - 87fc8ac
     - metal ECO, sign-off slack and frozen
     - -1.080 / -0.278 (flow), +0.061 (sign-off)
     - -55.8 / -0.87 (flow)
     - +0.105 (sign-off)
     - 
     - 0 (router)
     - 
     - metal_eco.rst
   * - release 1.2 development: the kit-update ECO timed on the sign-off's
       extraction, best repair round kept (on release 1.1's layout)
     - cfdcc1f
     - kit-update ECO, sign-off timing groups
     - +0.088 (flow), +0.089 (sign-off)
     - 0
     - +0.104
     - 
     - 0 (router)
     - 
     - eco_timing_1_2.rst
   * - release 1.2 development: reset, scan enable and test enable trees
       (four runs; taken out again after the kit-update ECO missed setup)
     - 51b0222
     - kit-update ECO and metal ECO
     - +0.337 (frozen, flow), -0.268 (kit-update ECO)
     - -0.268
     - +0.103
     - 
     - 0 (router)
     - 
     - reset_trees_1_2.rst
   * - release 1.2 development: clock tree on the slow extraction's
       estimates, SRAM read ports clocked early
     - 42765e4
     - sign-off slack, clocks, electrical on both layouts
     - +0.544 (frozen), +0.040 (ECO)
     - 0
     - +0.100 / +0.108
     - 
     - 0 (router)
     - 
     - clock_skew_1_2.rst
   * - release 1.2 development: whole sign-offs of the frozen layout, the
       kit-update ECO and the metal ECO (record fails on 1.1's figures;
       metal ECO over the slew limit on 40 pins)
     - ba814c5
     - sign-off, all three
     - +0.500 / +0.056 / +0.056
     - 0
     - +0.121 / +0.120 / +0.120
     - 
     - 0
     - 0.925 / 0.960 / 0.960
     - signoff_1_2_dev.rst
   * - release 1.2 development: spares clustered at their units' cells,
       SRAM read clocks kept near their nets' drivers, routed-layout
       repair with room; metal ECO within every limit
     - 6a3d7ce
     - kit-update ECO and metal ECO, flow's timing
     - +0.287 (frozen) / +0.059 (kit-update ECO) / +0.059 (metal ECO)
     - 0
     - +0.151 / +0.148 / +0.148 (fast)
     - 
     - 0 (router)
     - 
     - metal_eco.rst
   * - release 1.2: clean ``make signoff`` (SIGNOFF PASS for the frozen
       layout, the kit-update ECO and the metal ECO)
     - 73b0566
     - sign-off, all three
     - +0.270 / +0.060 / +0.060
     - 0
     - +0.146 / +0.148 / +0.148
     - 
     - 0
     - 0.922 / 0.956 / 0.956
     - release_1_2.rst
   * - release 1.2 clock skew taken apart by tap (frozen and ECO of the
       clean run, and the ba814c5 development build)
     - 73b0566
     - sign-off parasitics, analysis only
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_skew_1_3.rst
   * - release 1.3 development: release 1.2 at 9.0 ns, then the four path
       classes fixed at their causes and the kit-update ECO's margins and
       repair (runs 1 to 8)
     - 4c4004c to 57ee08e (working trees)
     - global route (runs 1 to 3), kit-update ECO (runs 4 to 8)
     - -0.756 (run 1, global route) to +0.462 / +0.015 (run 8, frozen /
       ECO)
     - -12.6 (run 1) to 0
     - +0.43 to +0.61 (slow)
     - 80 (run 1) to 20 tracks
     - 0 (router, runs 4 to 8)
     - 
     - speed_grade_1_3.rst
   * - release 1.3: clean ``make signoff`` at 9.0 ns (SIGNOFF PASS for the
       frozen layout and the kit-update ECO), then ``make release`` on both
     - 17e8030 / 4b59c30
     - sign-off, both
     - +0.455 / +0.017 (shift; func +0.069)
     - 0
     - +0.132 / +0.136
     - 
     - 0
     - 1.072 / 1.132
     - release_1_3.rst
   * - release 1.4: clean ``make signoff`` of the west port mend (first run
       failed electrical on the clock hubs' slew, second failed only the
       logic power goal, 48.02 mW against 47.8; third, with the west port
       held at its pins, passed both layouts, 46.68 and 48.53 mW;
       ``make release`` on that build passed both)
     - 5aef4ce / 1998365 / 60fbd97
     - sign-off, frozen layout / ECO (60fbd97)
     - +0.412 / +0.108 (func, 60fbd97)
     - 0
     - +0.097 / +0.102
     - 
     - 0
     - 1.078 / 1.140
     - west_port_1_4.rst

First synthesis and the choice of CIRCUITS
==========================================

The whole RTL of commit 483f2f9 was synthesized at the slow corner with the
flow's settings (registers kept under their own names, the cells that the
late kit update bans left out), once with ``CIRCUITS`` at 512 and then at
352. The figures are from the synthesis log; area excludes the 11 macros
(3.130 mm2).

.. list-table::
   :header-rows: 1

   * - CIRCUITS
     - Cells
     - Registers
     - Cell area (mm2)
     - With scan flops (mm2)
     - Placed area at 55% needs (mm2 of core)
   * - 512
     - 81,469
     - 15,166
     - 0.807
     - 0.902
     - 7.33
   * - 368
     - 62,812
     - 12,310
     - 0.631
     - 0.708
     - 6.98
   * - 352
     - 60,503
     - 11,996
     - 0.609
     - 0.684
     - 6.93

Scan adds 6.26 um2 to each register (``sdfrtp_1`` against ``dfrtp_1``,
``sdfxtp_1`` against ``dfxtp_1``). The outline is set by the two macro rows at
3,740 by 1,870 um, and its core is 3,728.8 by 1,857.8 um (6.927 mm2). 512
circuits, whose count is nearest the planned 85,000 cells, would need a core
of 7.33 mm2, over the 7.0 mm2 ceiling. 368 circuits need 6.98 mm2 of core and
a die of 7.04 mm2. At 352 the placed area of 3.814 mm2 is 55.1% of the core,
with the die at 6.99 mm2; a few more circuits would still fit by the
estimate, and 352 was kept because it fills the last counter group of 16. The planned size
is therefore corrected to about 60,500 cells.

The synthesis estimate of its own wires says the 10 ns clock is met with
0.03 ns to spare at 352; its timing report on the netlist without wires
gives -1.54 ns. The worst path runs from a depth counter through the first
two comparison levels of ``qm_max_tree``: each 13-bit comparison came out as a
ripple chain of about 15 gates (3.5 ns) at the slow corner. Placement
decides whether the tree needs a change; see the placement records.

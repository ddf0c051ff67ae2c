Kit-update ECO
==============

The late kit update was derived from the installed kit by
``eco/derive_kit.py`` (``make eco-kit``): 38 cells banned (6 three-input XOR
and XNOR, 13 tri-state drivers, 19 smallest drives of AOI and OAI cells with
four or more inputs), and the capacitance of met1 to met4 raised by 12% in
the extraction rules of all three corners and in the estimation values. The
ECO stage ``flow/eco_kit.tcl`` (``make eco``) read the frozen routed database
of commit 699022a, re-timed it on the updated kit and found nothing to
repair: the layout holds none of the banned cells, since synthesis and layout
had kept them out from the start, and every scene keeps positive slack. The
ECO layout is therefore the frozen layout unchanged.

.. list-table:: Flow timing before and after the kit update (worst slack, ns)
   :header-rows: 1

   * - Scene
     - Setup, frozen kit
     - Setup, updated kit
     - Hold, frozen kit
     - Hold, updated kit
   * - func, ss
     - +0.516
     - +0.377
     - +0.393
     - +0.399
   * - func, ff
     - +3.153
     - +3.116
     - +0.128
     - +0.126
   * - shift, ss
     - +1.348
     - +1.040
     - +0.393
     - +0.399
   * - shift, ff
     - +6.834
     - +6.740
     - +0.128
     - +0.126

The ECO has its own sign-off configuration (``dharana_qm-eco``), with the
same limits, the derived Liberty and extraction rules at every corner, and a
``[frozen]`` table against the frozen layout. Its whole run:

::

    PASS  corners      17 of 17 items passed, 323 s
    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    OPEN  frozen       0 of 1 items passed, 12 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2272 s
    SIGNOFF OPEN dharana_qm-eco (not signed off): 29 passed; open: frozen

.. list-table:: Sign-off figures, frozen kit and updated kit
   :header-rows: 1

   * - Figure
     - Frozen design (699022a)
     - ECO on the updated kit
   * - setup slack, worst (func, ss)
     - +0.638 ns
     - +0.495 ns
   * - hold slack, worst (ff)
     - +0.118 ns
     - +0.115 ns
   * - power, workload, typical
     - 183.4 mW
     - 184.6 mW
   * - banned cells in the netlist
     - 0
     - 0

Every check but the frozen one passed, DRC and LVS included, and
runs/signoff.csv holds the run's figures under ``dharana_qm-eco``.

The sign-off's frozen check stops when its start equals the final layout,
which is what an ECO without repair gives, so that item stands open in the
pending list with a reason that starts with ``tool:``. ``make eco-frozen``
stands in: it compares the two DEFs and passed (byte-identical); on a copy
with one character changed it failed.

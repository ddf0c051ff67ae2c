Installed kit and SRAM corner views
===================================

Two causes of optimism were taken out of the frozen layout at commit c7e0850.
The flow had kept the cells that the late kit update bans out of the frozen
design, although that update arrives after sign-off, and the SRAMs were
timed at every corner on their typical view with a 10% derate. The layout
was rebuilt from synthesis with ``make gds`` (8 threads) and timed with
``signoff run --only timing,clocks,electrical,sdc,constrained``. The clock
tree is still the stock builder's.

Cells
-----

DONT_USE now names only the probe cells, the low-power cells and the enable
flops. Synthesis gave 61,282 cells (60,608 before) and used 4,683 instances
of 14 cells that the update bans, among them 1,883 ``a22oi_1`` and 1,879
``o22ai_1``. The design uses no three-input XOR or XNOR and no tri-state
driver. These instances are what the ECO must replace.

SRAM views
----------

flow/sram_views.py scales the delay, slew and constraint tables of the
typical SRAM view (pulse width and period included) by a ratio that it
measures in the kit's own Liberty at build time. For four cells it takes the
first delay table and divides the corner's middle entry by the typical one.
The corner tables have other indices than the typical ones, so it also reads
the corner's table at the typical middle slew and load. The slow view takes
the largest of the eight ratios, the fast view the smallest.

.. list-table::
   :header-rows: 1

   * - Cell
     - ss, middle entry
     - ss, same slew and load
     - ff, middle entry
     - ff, same slew and load
   * - ``dfxtp_1``
     - 2.082
     - 1.863
     - 0.666
     - 0.655
   * - ``buf_2``
     - 2.102
     - 1.686
     - 0.742
     - 0.723
   * - ``nand2_1``
     - 2.668
     - 1.860
     - 0.679
     - 0.616
   * - ``inv_2``
     - 2.573
     - 1.581
     - 0.648
     - 0.582

The slow view is scaled by 2.668 and the fast one by 0.582. The SDC keeps
the 10% derate on the SRAM instances on top. Read data now leaves the macro
1.19 ns after the falling clock edge at the slow corner, against 0.42 ns on
the typical view. These views are derived, not characterized, so every SRAM
timing figure remains an estimate.

Result
------

::

    PASS  slack        45 of 45 items passed, 136 s
    PASS  clocks       16 of 16 items passed, 239 s
    PASS  sdc          23 of 23 items passed, 239 s
    figures: period_ns=10 setup_slack_ns=0.31981 hold_slack_ns=0.10538

The worst setup path of the design is now an SRAM read, from
``u_link_ram4`` port 1 to ``u_pushout.current_q[9]`` (+0.320 ns at ss by the
sign-off command). ``make sram-paths`` gives the worst path each way at each
corner on the router's own extraction:

.. list-table::
   :header-rows: 1

   * - Path
     - ss setup
     - ff hold
   * - from an SRAM's read data
     - +0.410 ns
     - +5.294 ns
   * - into an SRAM's inputs
     - +1.810 ns
     - +0.149 ns

Hold from the read data is wide because the data leaves on the falling
edge. The tightest SRAM hold is the write data of ``u_link_ram7`` from its
edge-strip register. The hold figure of the whole design, +0.105 ns, is a
scan path inside ``u_admit``.

Not run here: the rest of the sign-off (function, layout and decks), which
the whole run after the clock-tree rework covers.

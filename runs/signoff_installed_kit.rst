Whole sign-off on the installed kit: SIGNOFF PASS
=================================================

The frozen layout was rebuilt from commit 0f6437b, the first with the
designed clock tree, on the installed kit: DONT_USE without the late update's
bans, the SRAMs timed on their derived slow and fast views
(installed_kit.rst), and the holding FIFO's reads kept inside their arrays
(RTL change fe2fcf3, given in the plan's RTL freeze section). ``make gds``
took 4 min 55 s at eight threads. ``make signoff-frozen`` then ran the
project's own scripts and ``signoff run signoff/dharana_qm.toml --record``,
which took 52 minutes:

::

    PASS  bench        16 of 16 items passed, 111 s
    PASS  slack        45 of 45 items passed, 343 s
    PASS  clocks       16 of 16 items passed, 535 s
    PASS  ir           2 of 2 items passed, 1147 s
    PASS  lvs          10 of 10 items passed, 1330 s
    PASS  gatesim      24 of 24 items passed, 1386 s
    PASS  mutants      2 of 2 items passed, 1630 s
    SIGNOFF PASS dharana_qm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The outline goals of the updated limits (die 3,740 by 1,870 um, at most
6,993,800 um2) and the bench's throughput goals passed. The own scripts
passed before it: the floorplan check (every south pin under a south gap,
``clk_core`` under its own), the outline report (55.0% after scan), the scan
shift through all 16 chains, the four-state check and ``make sram-paths``.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Start and end
     - Largest contributors
   * - setup, func, ss
     - +0.480 ns
     - ``u_depth.g_group[6]...pushout_hit_q`` to
       ``...g_counter[0]...depth_q[12]``
     - the depth counter's adder chain, three ``fa_1`` at 0.94, 0.89 and
       0.86 ns; the capture register sits behind its group's clock gate
   * - setup, shift, ss
     - +1.969 ns
     - ``rst_core_n`` to ``u_link_ram4``'s ``read_pending_q`` (reset pin
       bound of 10 ns)
     - 30 slew buffers of the reset net at 0.2 to 0.37 ns each
   * - hold, func and shift, ff
     - +0.096 / +0.104 ns
     - ``u_admit.deferred_slot_q[1]`` to ``deferred_slot_q[11]``, scan input
     - the launching flop's clock-to-output, 0.205 ns, against a clock
       arrival that differs little between the two

In shift mode the worst register-to-register setup path is an SRAM read
into ``u_pushout.current_q[5]`` with 15.6 ns to spare at 25 MHz. In func the
worst SRAM read, from ``u_link_ram0`` port 1 to ``u_pushout.current_q``, has
+0.69 ns at ss by the router's extraction (``make sram-paths``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off at 699022a (signoff_final.rst)
     - This run
   * - setup, func / shift, ss
     - +0.638 / +1.474 ns
     - +0.480 / +1.969 ns
   * - hold, func / shift, ff
     - +0.118 / +0.118 ns
     - +0.096 / +0.104 ns
   * - ``clk_core`` mean arrival, ss
     - 3.49 ns
     - 3.10 ns
   * - skew over all registers / at port registers
     - 0.349 / 0.224 ns
     - 0.265 / 0.140 ns
   * - clock slew at typical
     - 114 ps
     - 101 ps
   * - synthesized cells
     - 60,608
     - 60,922
   * - placed cell area, routed utilization
     - 0.832 mm2, 58.1%
     - 0.862 mm2, 58.5%
   * - workload power, typical / static IR drop
     - 183.4 mW / 1.03%
     - 184.2 mW / 1.02% (18.4 mV)
   * - coverage, lines / branches
     - 97.6% / 96.9%
     - 97.6% / 97.1%
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The earlier run timed the SRAMs on their typical view with a 10% derate and
allowed no late-update cell, so its slacks were optimistic. The SRAM figures
here rest on the derived views and the specification's 6 mW, so they are
estimates too.

.. image:: dharana_qm_routed.png
   :width: 720

Congestion at global route, gcells at 90% of capacity or more
(``make congestion-picture`` on the same build):

.. image:: dharana_qm_congestion.png
   :width: 720

Noted and left
--------------

The reset nets reach their 4,000 or so flops through chains of up to 30 slew
buffers, which the shift-mode reset bound shows. The bound holds with 2 ns
to spare. Survivor 13 of the mutants (a depth group's clock gate held open)
changes only power, and the sign-off's bench cannot see it. The bench
runner's clock-gate check catches it (mutants.rst).

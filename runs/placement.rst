Placement on the planned floorplan
==================================

The whole design (``CIRCUITS`` 352) was taken through synthesis, the
floorplan of the plan, scan flop swap, the power grid, global placement,
scan stitching, repair and detailed placement at the slow corner (ss,
1.60 V, 100 C), with ideal clocks, scan flops, clock gates, 5% derates and
the specification's uncertainties. The bar for this stage was a WNS no worse
than -0.5 ns on ``clk_core``.

The first placement of an early snapshot of the core missed by 0.53 ns. All
ten worst endpoints lay in ``qm_pushout`` and started at port 1 of a link bank:
the walk's read data arrive after the falling edge, so the path from
``dout1`` through the eight-way multiplexer and the walk's decision to its
registers has half a cycle, of which about 1.3 ns was wire and buffers across
the channel. Two RTL changes followed, without touching the walk's rate:

* the walk decides on a slot one cycle after its entry arrives, so that only
  the previous pointer stays in the two-cycle loop;
* the link banks take a registered one-hot bank select, so that no select
  logic sits in front of the walk's address register.

A density target of 0.70 in place of 0.60 then let the placer pull the walk's
logic closer to the banks' channel faces.

.. list-table::
   :header-rows: 1

   * - RTL
     - clk_core WNS (ns)
     - clk_line WNS (ns)
     - Worst path
   * - early core snapshot
     - -0.53
     - 
     - ``u_link_ram*`` ``dout1`` to ``u_pushout``
   * - content 52e1aca1af88 (commit 483f2f9 with local edits)
     - +0.31
     - +3.14
     - ``u_link_ram3`` ``dout1`` to ``u_pushout.examined_eof_q``
   * - commit 49475be
     - +0.57
     - +2.56
     - ``u_state_mem.select_link_q`` to the depth read multiplexer of group 20

At commit 49475be the placed design has 74,831 cell instances (taps and
buffers included), 58% of the core with the macros by the placer's count, and
no slew, load or fanout violation in the flow's own checks. The logic forms
one block in the middle of the channel, around the centroid of the link
banks; the ends of the channel near the holding FIFO and the state banks are
sparse. In the flow's own mode, which leaves ``test_mode`` free, the reset
recovery paths through the test-mode bypass of the reset synchronizers missed
their 10 ns bound by 0.39 ns before the clock tree; neither sign-off mode has
that path, and the layout times the sign-off modes from the tree on.

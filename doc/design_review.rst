Design review
=============

The plan was reviewed against the customer's requirements by working
concrete cases through it, in three passes: ordinary operation, limits and
mode changes, and budgets. A second review later worked five more cases
through the plan. Each row gives the failing case as it stood in the plan,
its severity, the fix, and the test or run that covers it. Test names are
runs of the testbench (``+test=NAME``); runs/ holds the layout runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Line cells arrive every 16.7 core cycles, so word 0 drifts through
       all 13 phases. With one fixed state-read phase a cell can wait 12
       cycles, and the enqueue latency reaches 15 to 16 cycles against 8.
     - high
     - Only whole cells cross. The core takes a cell from the crossing at
       phase 0 of a cell time and reads the circuit's state in that cycle.
     - ``latency`` (arrivals at each phase, bound checked per cell);
       FIGURE enqueue_latency_cycles and its goal
   * - R2
     - Free count 0 while circuit 7 receives a long frame. Its next cell has
       read the state (tail s19) and waits; the walk frees s19, the cell
       takes s19 and links it as the tail, the walk then sets tail s9. The
       slot leaks and the depth stays one high.
     - high
     - Victim capture is a scheduled state read-modify-write that sets the
       push-out mark and the discarding flag. A waiting cell is decided
       again from a fresh read in every cell time.
     - ``pushout``; slot conservation at the end of every run
   * - R3
     - The victim holds one frame s0..s9. A dequeue takes s0 and writes head
       s1 while the walk keeps its stored head s0; the walk frees s1 and s0,
       the release frees s0 again, and two cells share one slot.
     - high
     - The walk keeps the victim's live head and linked count, every dequeue
       of the victim goes through them, and the walk stops at count zero.
       The closing write keeps the head that the dequeues left.
     - ``walk`` (a dequeue at each cycle offset of the walk);
       depth underflow assertion; slot conservation
   * - R4
     - A slot is linked at cycle 5 while word 12 reaches the east port at
       cycle 20; a dequeue at cycle 10 returns the slot and the controller
       reads a half-written cell.
     - high
     - A slot is linked only after its cell's word 12 is accepted at the
       east port. "Admitted, not linked" is a state in the conservation
       check.
     - ``link`` (dequeues while a cell streams, ``cm_ready``
       toggling; every returned slot's 13 words checked)
   * - R5
     - 13 is odd, so phases 12 and 0 are adjacent and both even. A walk step
       across them can find port 0 of its bank busy twice and take three
       cycles.
     - medium
     - Scheduled link port-0 accesses use phases 0 to 10 only; phase 12 and
       the odd phases belong to the walk.
     - schedule check of the reference model over two cell times;
       ``walk`` (walks crossing every phase); FIGURE pushout_cycles_per_slot and its goal
   * - R6
     - A line reset after word 4 of a cut-through cell leaves the east
       pipeline waiting for word 5, and every later cell is misframed. A
       core reset alone breaks the line side the same way.
     - high
     - Only whole cells cross; a line reset or a misplaced ``cin_first``
       rolls the write side back; the crossing's pointers are cleared only
       by the core reset, synchronized into each side.
     - ``reset_line``, ``reset_core``, ``reset_random`` (each reset alone at
       each word and transfer cycle, both together, minimum length, random
       point, access in the first cycle after)
   * - R7
     - Threshold 10, depth 6, a 20-cell frame: cells 5 to 20 are discarded
       with the EOF, so the rest of the frame joins the next frame and both
       are lost at the receiver.
     - medium
     - Early packet discard at a frame's first cell; in mid-frame, partial
       packet discard keeps the EOF cell; a push-out discard drops through
       the EOF.
     - ``management`` (threshold reached mid-frame, then a whole frame; frame
       boundaries checked at the scheduler)
   * - R8
     - On port 0 alone the state banks need 16 cycles of access per
       13-cycle cell time.
     - high
     - State is read on port 1 when needed and written on port 0, with the
       writes in flight forwarded by a compare of circuit indexes.
     - schedule check of the reference model; ``contention``
       (back-to-back enqueue, dequeue and management on one circuit);
       FIGURE enqueue_cycles_per_cell and dequeue_cycles_per_cell
   * - R9
     - Port 0's data pins face the die edge in both rows; a middle
       ``dout0`` pin is about 780 um of route (190 fF) from the channel
       against its 27.6 fF limit.
     - medium
     - Port 1 faces the channel; a 40 um strip of cell rows between each
       macro row and the die edge holds a register stage for every port-0
       pin. Turning port 0 inward was not taken, because it moves the
       walk's loop outward.
     - placement run in runs/: slack of the port-0 and port-1 paths, macro
       pin capacitance and slew, congestion in the gaps
   * - R10
     - 11 macros take 3.13 mm2, so with 0.95 mm2 of cells 55% utilization
       needs 7.42 mm2 against the 7.0 mm2 ceiling.
     - medium
     - ``CIRCUITS`` is set at the first synthesis: the value nearest 85,000
       cells unless that needs more than 7.0 mm2 at 55%, then the largest
       value that fits.
     - first-synthesis record in runs/; the floorplan check at RTL freeze
   * - S1
     - The victim's linked tail is a complete frame. A one-cell frame takes
       the last free slot and streams east; the next cell finds no slot and
       the victim is captured; the streamed cell is linked in mid-walk
       behind a tail that the walk has already freed, and its slot is lost.
     - high
     - A victim is captured only when none of its admitted cells awaits
       linking. Admission is stopped anyway while no slot is free.
     - ``pushout`` (case with the last slot taken by the victim);
       slot conservation
   * - S2
     - The scheduler has sent the first part of a frame when push-out
       removes the rest including its EOF cell. The receiver joins that
       part to the next frame, which is then lost too.
     - high
     - The state records that a frame is partly dequeued. Push-out then
       keeps that frame's EOF cell queued, or queues it when it arrives,
       and a dequeue never starts a frame that is being removed.
     - ``walk``; frame-boundary check of the scoreboard in every
       run
   * - S3
     - ``rst_line_n`` falls just before a ``clk_line`` edge while word 12 is
       committed. The framing logic clears asynchronously inside the setup
       window of the retained buffer and pointer, which may then disagree.
     - high
     - The line reset acts on the framing and commit logic as a synchronous
       clear through a synchronizer; only ``cin_ready`` drops at once.
     - ``reset_line`` (reset at each cycle of a commit); crossing check of
       the sign-off
   * - S4
     - A slot dequeued before a core reset is released after it, and is then
       both free and above the fill counter, so it is allocated twice.
     - medium
     - The specification voids every outstanding slot at a core reset; the
       scheduler discards them. The testbench asserts at the port that no
       slot is released that was not dequeued since the reset.
     - ``reset_core``
   * - S5
     - A cell on a circuit at or above ``CIRCUITS`` has a state word but no
       depth counter, so it never trips a threshold or becomes a victim, and
       can take every slot.
     - medium
     - Such cells are discarded and counted at admission, dequeues answer
       empty, and management reads give depth 0.
     - ``management``, ``circuits``

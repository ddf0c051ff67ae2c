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
       clear through a synchronizer; only ``cin_ready`` drops at once. The
       accept flag is the one register that samples ready, and the port's
       word registers load on ``cin_valid`` (Release 1.4, R1.4-1).
     - ``reset_line`` (reset at each cycle of a commit); the west port reset
       race unit test; crossing check of the sign-off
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

Release 1.1
-----------

Release 1.1's clock gates (the plan's RTL freeze section, Release 1.1) were
reviewed against the requirements, the interface specification and the
plan by working the cases below through the gated RTL and release 1.0's RTL
cycle by cycle. The gate model, the changed units, the unit tests of the
gates, the core unit test, the testbench's test mode, management and
circuits runs and the constraints were read. The depth and tree unit test
(512 and 200 circuits), the crossing unit test (three seeds) and the core
unit test at 352 circuits (smoke, rates, reset and random) were run and
passed. For the review, four lockstep benches ran each changed unit of
1.0 and 1.1 side by side on the same inputs (the tree at 352 circuits with
200,000 random cycles and the directed cases below, the east port with
``cm_ready`` high, alternating and random, the management unit with 5,953
commands, the crossing with random writes), with the test enable and
resets inside a cycle. None showed a difference, and each was seen to fail
on a planted fault. They are not kept in the project. Not run for the
review: the testbench, ``make unit-planted``, the four-state check, the
layout flow and the sign-off.

No case gives a port, or a register that a port can show, a different value
from release 1.0 on any cycle in functional mode or around a reset. One
case is covered only in part (R1.1-13). R1.1-5, R1.1-11, R1.1-12 and
R1.1-15 are covered by unit test runs added after the review, each of which
was seen to fail on a planted fault that ``make unit-planted`` repeats. The
two timing cases rest on the sign-off's slack check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1.1-1
     - Circuits 4 and 5 share the level-2 stage node of circuits 4 to 7
       and are both at depth 3, so the node holds circuit 4. At edge n a
       dequeue takes 4 to 2 and an enqueue takes 5 to 4. In cycle n+1 the
       node's winner is (5, 4) against (4, 3) held, its gate passes one
       pulse at n+1, level 4 loads at n+2 and the root shows circuit 5,
       depth 4 from cycle n+5, as in 1.0.
     - none
     - No change needed. The enable compares the node's whole winner with
       the held value, so any number of changes under one node in one
       cycle gives one load of the final winner.
     - ``tb_qm_depth_tree``, "three buses on one circuit and on
       neighbours" (16, 17 and 18 in one cycle) and hot-circuit traffic,
       with every stage node held to an ungated copy and its pulses
       counted at every falling edge
   * - R1.1-2
     - The node of circuits 4 to 7 holds circuit 6 at depth 5, and at edge
       n circuit 5 rises from 4 to 5. Level 1 gives 5 and 6, level 2 keeps
       the left child on the tie, so the winner is (5, 5) against (6, 5)
       held. Only the index bits differ (01 against 10), the gate passes a
       pulse at n+1 and ``max_circuit`` is 5 from n+5. With 5 held and 6
       rising to 5 there is no pulse, where 1.0 reloaded the same value.
     - none
     - No change needed. The enable takes the ``WIDTH`` index bits, which
       are all the bits that can differ, and the tie rule stays in the
       compare, which the change did not touch.
     - ``tb_qm_depth_tree``, "one cell on every circuit, ties go to
       circuit 1" and its drain. A copy with the index term removed from
       the enable failed it at cycle 528 ("stage of level 2 node 0 holds
       circuit 1 depth 1, ungated copy circuit 2 depth 1"), so the test
       exercises index-only loads.
   * - R1.1-3
     - The node of circuits 4 to 7 holds circuit 5 at depth 5. (a) At edge
       n an enqueue and a dequeue on 5 leave it at 5. (b) At edge n
       circuit 6 rises from 3 to 4 and 7 falls from 2 to 1. (c) Circuit 5
       rises to 6 at n and falls back to 5 at n+1. In (a) and (b) the
       winner stays (5, 5) and the gate passes no pulse. In (c) the node
       loads 6 at n+1 and 5 at n+2, and with 5 as the longest queue the
       root shows depth 6 in cycle n+5 only, as in 1.0.
     - none
     - No change needed. A pulse is skipped only when the winner equals
       the held value, so no load of a new value is lost.
     - ``tb_qm_depth_tree``, random traffic with all three buses on one
       circuit (48 to 53 cycles a run) and enqueue and dequeue together.
       The pulse count fails on any pulse where the winner is unchanged
       (4.8 million skipped loads judged in each 512-circuit run).
   * - R1.1-4
     - Circuits 3 and 9 are at depth 7, so the level-4 node of circuits 0
       to 15 holds 3. At edge n circuit 3 falls to 6 and 2 rises to 7. The
       level-2 node of 0 to 3 sees (2, 7) against (3, 7) and loads at n+1.
       The level-4 node then sees the same change of index only and loads
       at n+2, and ``max_circuit`` is 2 from cycle n+5.
     - none
     - No change needed. Each stage compares against its own inputs, the
       registered outputs of the stage below, so a change of index moves
       up one stage a cycle as before.
     - ``tb_qm_depth_tree``, as R1.1-2. The copy without the index term
       also missed loads at level 4 node 0 in cycles 530 and 531.
   * - R1.1-5
     - At the delivered 352 circuits the node of circuits 320 to 351
       (level 6) registers 5 index bits, the node of 256 to 351 (level 8)
       7 bits and the root (level 9) 9 bits. With 351 and 320 at depth 9
       the node gives 320, and with 255 and 256 at depth 9 the root gives
       255, in both releases on every cycle.
     - none
     - No change needed. The partial nodes use the same enable on their
       own ``WIDTH`` bits.
     - ``tb_qm_depth_tree`` at 352 circuits (seed 5) beside 512 and 200,
       with all 119 stage nodes held to an ungated copy and their pulses
       counted at every falling edge, and the directed ties of this case
       (351, then 320, 256 and 255 at depth 9, each an index-only load of
       the partial nodes). A copy with the index term left out of the
       partial nodes' enables failed it at cycle 532 ("stage of level 9
       node 0 holds circuit 1 depth 1, ungated copy circuit 2 depth 1"),
       and a copy with their enables stuck at 1 at cycle 5 ("stage gate of
       level 8 node 1 (circuits from 256): 1 pulses, expected 0").
   * - R1.1-6
     - ``rst_core_n`` falls in mid-traffic. ``core_rst_n`` clears every
       stage register, ``dropped_q``, ``pushed_out_q``, ``cm_valid``,
       ``skid_valid_q`` and ``fifo_count_q`` at once through their
       asynchronous resets, whatever the gates do. While it is low every
       enable is 0 (counters, ``busy_q`` and ``word_valid_q`` are 0), and
       each latch takes that in every low phase of ``clk_core``, so no
       gate pulses at the first edge after ``core_rst_n`` rises (the
       second edge after the pin). ``skid_q`` and ``fifo_q`` keep
       pre-reset words, as in 1.0, and are not selected before they are
       loaded.
     - none
     - No change needed. The gated registers that have a reset keep it
       asynchronous, and every gate's enable is 0 in reset.
     - ``tb_core`` ``reset`` (core reset of 8 cycles in traffic, gates
       judged from the first edge after); ``tb_qm_depth_tree`` "reset in
       mid-traffic" (traffic from the first cycle after); ``reset_core``
       and ``reset_random`` (access in the first cycle after)
   * - R1.1-7
     - ``rst_line_n`` falls just after the ``clk_line`` edge that writes
       word 4 of a cell into buffer 2 and registers word 5. ``ready_q``
       clears at once, so no further word is accepted. Word 5 is written
       at the next edge (one pulse on its gate), ``line_active`` falls at
       the second edge, and no word gate pulses after that. There is no
       commit, the write pointer stays 2, and the next cell rewrites words
       0 to 12 of buffer 2 before its commit. The stale words, which have
       no reset in either release, are never read.
     - none
     - No change needed. Each word gate's enable is 1.0's load condition
       of that word, so the writes and the commit are 1.0's at every edge.
     - ``tb_qm_crossing`` line reset sweep (176 offsets a quarter
       ``clk_line`` cycle apart, one-edge and minimum pulses), with each
       word gate's pulses and an ungated copy of the 52 words checked at
       every ``clk_line`` falling edge (625 partial cells dropped by reset
       in seed 3)
   * - R1.1-8
     - ``rst_core_n`` falls 0.2 ns before a ``clk_line`` edge that writes
       word 7 of buffer 2. ``core_rst_line_n`` clears ``line_active``,
       ``word_count_q`` and the write pointer at once, so ``load`` falls
       inside the latch's setup window and the word may take the data,
       keep its value or go metastable, as 1.0's flop could when its load
       select fell inside its setup window. As those registers clear, the
       load of buffer 0 word 0 may glitch, and the latch passes it only if
       it lasts to the rising edge. The pins' releases follow, apart:
       ``core_rst_n`` and ``core_rst_line_n`` rise two edges of their own
       clocks after ``rst_core_n``, and ``line_active`` stays 0 until
       ``rst_line_n`` has been high for two ``clk_line`` edges, so no word
       gate pulses before a first word is framed.
     - none
     - No change needed. Every word that the reset can disturb belongs to
       a cell that the same reset voids, since both pointers restart at 0
       and every word of a cell is written before its commit.
     - ``tb_qm_crossing`` core and both-reset sweeps (176 offsets each,
       skew up to one ``clk_line`` cycle), power-up with the pins
       released 0 to 20 ns apart in either order, 150 random resets.
       Simulation does not model the metastable outcome.
   * - R1.1-9
     - Write pointer 6 and read pointer 2, so buffers 2, 3, 0 and 1 hold
       cells and ``cin_ready`` is low. The core reads buffer 2 and, at the
       edge that ends word 12, advances the read pointer to 3. The line
       sees it two ``clk_line`` edges later, raises ``cin_ready`` at the
       third, registers a first word at the fourth and writes buffer 2
       word 0 at the fifth, at least four ``clk_line`` cycles (51 ns)
       after the core's last read of that buffer. Buffer 2 is reached
       again through the wrap of the 3-bit pointers (7 to 0) in the same
       way.
     - none
     - No change needed. The gates change which edges reach a word, not
       when a word may be written, so a word is never written while the
       core reads its cell.
     - ``tb_qm_crossing`` "buffers full" (four cells held, ``cin_ready``
       low for 13 cycles, then takes resume), "full rate" and the take
       delay sweep (up to 480 ns late), with the ``buffer_owned``
       assertion, the ungated copy and every cell's data checked, about
       3,750 cells a seed (470 pointer wraps)
   * - R1.1-10
     - At power-up ``command_q``, the response registers, ``skid_q``,
       ``fifo_q`` and the crossing words are unknown, as in 1.0, and so is
       each gate's latch until the first low phase of its clock with a
       known enable. An edge of an unknown gated clock meets a load
       condition that is unknown or low (``load``, ``command_load``,
       ``gather``, ``skid_load``, or the FIFO's shift and take), so the
       register keeps its value. Each is read only behind a qualifier with
       a reset (``busy_q``, ``response_pending``, ``skid_valid_q``,
       ``fifo_count_q``, the crossing pointers), so no control output is
       unknown after reset.
     - none
     - No change needed. The registers without reset and their
       qualifiers are 1.0's, and the tree's stage registers and the two
       counters keep their reset.
     - the four-state check of the control outputs (``make xcheck``),
       which the plan gives as passing on 1.1 (not run in this review);
       ``tb_qm_crossing`` from a random start state
   * - R1.1-11
     - ``test_mode`` is 1 and ``scan_en`` 0, so all 177 gates pass every
       edge. While a cell streams into buffer 1, the 51 crossing words
       whose ``load`` is 0 keep their value through the load condition
       kept in front, as do ``command_q`` and the response registers over
       a threshold write and a read. The tree loads its winner on every
       edge, as 1.0 did, the counters add a zero ``drop`` or ``pushout``,
       and the FIFO block computes its own value when it neither shifts
       nor takes a word. With ``scan_en`` high the chains shift.
     - none
     - No change needed. The load conditions kept in front make test mode
       equal to 1.0 for every 1.1 gate. Note that the holding FIFO's
       descriptor registers, gated since 1.0, have no such condition, so
       test mode differs from functional mode there in both releases.
     - ``tb_qm_crossing`` seed 4 with the test enable high (every word
       gate passes every ``clk_line`` edge, and the 52 words are held to
       the ungated copy at every falling edge); ``tb_core`` ``test_stalls``
       (test mode from reset, 45 cells with east port stalls, a threshold
       write and a read, with ``command_q``, the response registers, the
       counters, the FIFO entries and ``skid_q`` held to ungated copies
       every cycle); ``tb_qm_depth_tree`` test enable run (500 cycles);
       ``test_mode`` (not run here); scan shift simulation. Copies without
       the condition in front of ``word_q`` or ``circuit_q`` failed the
       crossing run ("buffer 0 word 0 holds f46e7a9e, ungated copy
       86efb09a"), and copies without it in front of ``command_q`` or the
       response registers failed ``test_stalls`` ("command_q 00000000,
       ungated copy 121e800b").
   * - R1.1-12
     - ``test_mode`` is 1. In cycle n ``cm_valid`` is 1 with word A,
       ``cm_ready`` is 0 and word B is consumed, so ``skid_q`` takes B and
       ``skid_valid_q`` is set. In cycle n+1 ``cm_ready`` is still 0 and
       ``consume`` is 0, the open gate passes the edge, and the kept
       ``skid_load`` condition holds B while the FIFO head C is on
       ``upstream``. In cycle n+2 A is taken and B goes to the port, as in
       1.0. Without the kept condition B would be replaced by C.
     - none
     - No change needed. The skid register keeps its load condition
       behind the gate.
     - ``tb_core`` ``test_stalls``: in test mode ``cm_ready`` is held low
       for 2 to 5 cycles at a time while 30 cells stream (189 stalls of two
       cycles or more, 345 cycles in which ``skid_q`` kept its word against
       a different one on ``upstream``), with ``skid_q`` held to an ungated
       copy every cycle and every cell checked at the port. A copy without
       ``skid_load`` in front of ``skid_q`` passed ``alternate`` and failed
       ``test_stalls`` ("east skid register holds 0000033c0001, ungated
       copy 0000023c0001", then "east cell mismatch").
   * - R1.1-13
     - A threshold write (circuit 40, value 4) is decided at phase 4 of
       cell time n and a read of circuit 40 at phase 4 of n+1. The command
       gate pulses at the end of phase 6 of n and of n+1, 13 cycles apart.
       Between them ``command_q`` holds the write, which
       ``state_write_circuit`` and ``state_write_data`` (ungated) follow as
       in 1.0, and the write is issued at phase 9 of n. In n+1 the gather
       gate pulses once at phase 10, and the response takes the read's
       command word, threshold 4 and the counters of that edge.
     - none
     - No change needed. Both enables are 1.0's load conditions. A lockstep
       run of both releases with 2,928 commands 13 cycles after another
       agreed.
     - ``circuits`` (351 threshold writes, then 351 reads, back to back,
       every response checked; not run here). ``tb_core`` holds
       ``command_q`` and the response registers to ungated copies every
       cycle, but its runs here loaded ``command_q`` 8 times and counted
       no spacing, so the pair is not shown in the unit test.
   * - R1.1-14
     - A read is gathered at phase 10 of cell time n, and its response is
       sent in n+1. The next read is decided at phase 4 only with
       ``reader_idle``, after the east reader has issued word 12 of the
       response, and each word is sampled into ``word_data_q`` one cycle
       after its issue. The gather at the end of phase 10, at least five
       cycles after the last sample, therefore reloads the response
       registers only after every word of the previous response has been
       taken. With ``cm_ready`` low the reader
       stops at three outstanding words and the read waits whole cell
       times, in both releases.
     - none
     - No change needed. The gather gate's enable is 1.0's load condition,
       and the order comes from ``reader_idle``, which the change did not
       touch.
     - ``circuits`` (351 reads back to back) and ``management``; ``tb_core``
       sends one read at a time
   * - R1.1-15
     - ``cm_ready`` alternates 1 and 0 while a cell streams. In a cycle with
       ``cm_ready`` 1 the port word W0 is taken, W1 moves from ``skid_q``
       to the port, ``consume`` is 0 and the capture register's W3 enters
       the FIFO behind W2 (one FIFO pulse). In the next cycle W1 waits, W2
       moves from the FIFO head to ``skid_q`` (one skid pulse) and the FIFO
       shifts without a new word (one FIFO pulse). The pattern repeats
       with ``outstanding_q`` at 2 and 3 and one word taken every two
       cycles, in order, as in 1.0.
     - none
     - No change needed. Both enables equal the conditions under which
       1.0's blocks changed the registers, the shift without a new word
       included. A lockstep run with the strict alternation (10,000 skid
       and 19,998 FIFO loads in 20,000 cycles) agreed.
     - ``tb_core`` ``alternate``: 30 cells back to back with ``cm_ready``
       1, 0, 1, 0 from before the first word to after the last, checked
       every cycle (390 words in 831 cycles, 388 skid and 770 FIFO loads,
       384 shifts without a new word, and no cycle with ``cm_ready`` high
       and no word at the port between the first word and the last), with
       ungated copies of the FIFO entries and ``skid_q`` checked every
       cycle and every cell checked at the port. ``test_stalls`` repeats
       the alternation in test mode. A copy whose FIFO enable left out the
       shift without a new word failed ``alternate`` ("u_east_out.u_fifo_gate:
       0 pulses, expected 1", then "east FIFO entry 0 holds 000003460001,
       ungated copy 000004460001"). Also ``smoke`` and ``random``
       (``cm_ready`` low one cycle in 4 and in 8) and ``link``.
   * - R1.1-16
     - The enable of the level-2 node of circuits 36 to 39 runs about 35
       cells from a depth counter through both compare levels and the
       13-bit and index compares, and must meet the gate's 0.46 ns setup
       at ss against a clock pin 0.87 to 0.9 ns ahead of the registers. If
       it missed with circuit 37 rising from 9 to 10 over 36 at 9 at edge
       n, the latch would keep 0 at n+1 while D is (37, 10). The node
       would load one cycle late and the root would show 37 in cycle n+6,
       or a runt pulse could load part of its 15 flops. Either reaches the
       push-out victim at the ports.
     - none
     - No change needed while the check holds. The gate's setup is timed
       as a setup check. The first 1.1 layout met it with +0.369 ns in the
       flow's report, and with the 0.5 ns repair margin the sign-off's
       slack check gave setup +0.419 ns (frozen) and +0.213 ns (ECO), while
       the flow's own report of the ECO still shows -0.083 ns on four of
       these enables.
     - the sign-off's slack check, partial runs at 7749493 in the record
       of the first 1.1 layout in runs/; the whole sign-off of 1.1 is not
       recorded
   * - R1.1-17
     - ``cm_ready`` arrives 4.5 ns after the mean clock arrival (the east
       input delay) and reaches the skid gate's enable through
       ``load_port`` and ``skid_load``. The gate's clock pin lies 0.72 ns
       before the mean arrival, so the path has about
       10 - 4.5 - 0.72 - 0.46 - 0.3 = 4.0 ns, about 1 ns less than 1.0's
       path into the skid register. If it missed in a stall cycle,
       ``skid_valid_q`` would be set while ``skid_q`` kept its old word,
       and that word would go out at the port. The hold side gains the
       0.72 ns.
     - none
     - No change needed. The path is two gates after the port in about
       4.0 ns, and the sign-off's slack check passes in functional mode.
       The record lists the reduced margin as open.
     - the sign-off's slack check, partial runs at 7749493 in the record
       of the first 1.1 layout in runs/

Release 1.2
-----------

Release 1.2's read and clear (the interface specification, Management) was
reviewed against the requirements, the specification and the plan before
its patch was written, by working the cases below cycle by cycle through
release 1.1's management unit and admission and the change as described. A
unit simulation of a patched copy of the management unit was run for the
review and is not kept. The testbench, the reference model, synthesis and
the layout were not run for the review. The faults of the text (R1.2-4,
R1.2-7, R1.2-8 and R1.2-9) were fixed in the specification, and R1.2-10 in
the base layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1.2-1
     - A read and clear is consumed at phase 4 of cell time n, and push-out
       claims a slot at phase 9, so ``pushout`` is 1 in phase 10, the
       sample cycle. With ``pushed_out_q`` at P, the edge that ends phase
       10 loads P into word 6, the gate passes on ``pushout | clear`` and
       the register takes 1. The next claim, two cycles later, makes it 2.
       ``drop`` can never be 1 in phase 10, because it is registered from
       the decision at phase 4 and is high only in phase 5, and in cell
       time n the decided cell is the management cell itself. A drop in
       the sample cycle, alone or with a push-out, therefore cannot be made
       at the ports.
     - none
     - No change needed. Words 5 and 6 hold every event up to phase 9,
       and an event in phase 10 leaves the register at 1. Note that the
       drop case and the case of both events at once exist only in a unit
       test that drives ``drop`` at phase 10.
     - ``walk`` of the patched testbench (push-out steps met on both
       parities of the sample cycle); the management unit test of
       ``make unit-metal`` (drop, push-out, both and neither at phases 9 to
       11, in functional and test mode)
   * - R1.2-2
     - Two reads and clears 13 cycles apart. The first is gathered at
       phase 10 of cell time n, so ``response_pending`` is 1 at phase 0
       of n+1 and n+1 decides the response, not the holding FIFO. The
       response starts east at phase 4 of n+1 and its word 12 is issued at
       phase 4 of n+2 at the earliest, when ``reader_idle`` lets the next
       command be consumed. Commands that return a response are therefore
       at least 26 cycles apart. A read (3) consumed at n+2 returns the
       events from phase 10 of n onwards, the sample-cycle event included.
     - none
     - No change needed. The 13-cycle case cannot occur, and the clear
       fires once per consumed command because ``busy_q`` falls at the
       edge that ends phase 10.
     - ``management`` and ``walk`` of the patched testbench (reads and
       clears with no cell between them, summed against the bench's own
       counts); the management unit test's back-to-back scenario
   * - R1.2-3
     - A read is gathered at phase 10 of n and a read and clear is at the
       head of the holding FIFO. Phase 0 of n+1 takes the response, and
       ``mgmt_consume`` needs ``cell_mgmt_q``, which is 0 for a response.
       If the response waits for a slot or ``reader_idle`` is low, the read
       and clear is decided again in each later cell time, and ``busy_q``
       stays 0, so no clear can fire before it is consumed.
     - none
     - No change needed. The clear decode includes ``busy_q``, which only
       a consume sets.
     - ``management`` of the patched testbench (30 cells queued behind
       ``cm_ready`` low, reads and clears among them, each response's word
       5 checked exactly)
   * - R1.2-4
     - ``rst_core_n`` falls in each phase from 5 of n to 4 of n+1. Up to
       the edge that ends phase 10 the reset clears ``busy_q``, so no
       response and no sample follow, as the text says. A reset in phase
       11 or 12 of n or phases 0 to 4 of n+1 comes after the clear and
       ends the pending response, whose words 5 and 6 are lost. The text
       does not cover that interval, and its "without a clear" cannot be
       seen, because every core reset sets both registers to 0.
     - low
     - The text should say that a core reset before the response is
       admitted ends a read and clear without a response, and that the
       registers restart from 0 as after any core reset. No RTL change.
     - the management unit test's reset scenario (an 8-cycle core reset
       in each cycle from the consume to phase 4 of the next cell time,
       then a read expecting 0 and 0)
   * - R1.2-5
     - No event in the sample cycle: the gate's enable is ``clear``, the
       gate passes one pulse and the register loads 0. With
       ``test_enable`` 1 every gate passes every edge, and the register
       holds because ``clear`` and the event are both in front of it. If
       a gate's enable kept the event alone, the register would keep P
       after returning P, so P would be counted twice, but only with
       ``test_enable`` 0. In test mode the open gate hides the fault.
     - none
     - No change needed in the change as described. The read-and-clear
       tests must run with ``test_enable`` 0 as well as 1. The gate check
       of the core test (expected pulses of the two counter gates and of
       the gather gate, and the ungated copies) must take ``clear`` and
       opcode 4 in the same patch, or it will report the correct change
       as failing.
     - the management unit test in functional and test mode, with its
       gate pulse check; the core unit test's gate check with the patched
       expectations (``make unit-metal``)
   * - R1.2-6
     - The enables of ``u_dropped_gate`` and ``u_pushed_out_gate`` now
       include ``clear``, decoded from ``busy_q``, ``phase`` and
       ``command_q`` through the ECO's new cells and wires, while
       ``u_gather_gate`` keeps its own path. If one counter gate's enable
       misses its setup at the edge that ends phase 10 while the gather
       gate makes it, the sample is taken and the register is not
       cleared, and the count is returned twice.
     - none
     - No change needed while the gate setup checks hold. Branch the two
       gate enables off ``clear`` ahead of the buffer tree for the 64
       register inputs. The decode can reuse the gather net with one
       two-input gate, since a clear is a gather whose ``command_q[30]``
       is 1.
     - the sign-off's setup check of the ECO layout at both gate enables
       and the 64 register inputs, in functional and test mode
   * - R1.2-7
     - The response of a read and clear is discarded. Circuit 0's
       threshold is 0, or its depth has reached the threshold, or circuit
       0 is under push-out. Seven drops are counted, the read and clear
       samples 7 into word 5 and clears the register, and its response is
       decided at phase 4 of the next cell time and discarded. ``drop`` at phase 5 sets the register to 1. A later read
       shows 1 and the 7 are gone, while the text says no event is lost.
       A response that push-out removes after admission loses its counts
       the same way.
     - medium
     - The counting of the discarded response agrees with the text. The
       text must say that the counts of a read and clear whose response is
       discarded or pushed out are lost, that the loss shows as a missing
       tag and one more dropped cell or pushed-out slot, and that circuit
       0's threshold should stay at its reset value and circuit 0 be
       dequeued before the next read and clear. Making responses exempt
       from threshold and push-out would need new admission logic, which
       is outside a spare-cell ECO.
     - ``management`` of the patched testbench (circuit 0's threshold at
       0, a read and clear, then a read showing its dropped response)
   * - R1.2-8
     - The cycle rule is stated twice, once in the management text ("a
       drop or a push-out in the sample cycle itself is counted in the
       register after the clear") and again in the table of requests that
       meet. The text also speaks of a drop in the sample cycle, which
       cannot occur (R1.2-1).
     - low
     - Give the rule once in the management text and let the table row
       say only that the order is fixed as given there. State the drop
       rule as the ports show it: a cell discarded in a cell time before
       the read and clear's is in word 5, and every later discard is in
       the register.
     - review of the text
   * - R1.2-9
     - A testbench at the ports cannot see the cycle of a push-out slot,
       so it cannot split the slots returned during the read and clear's
       cell time between word 6 and the register. It can check the sum
       rule only. The sum also holds only modulo 2^32, which the text does
       not say. Drops and push-out slots are both bounded by one admission
       per cell time, so a register can wrap after 2^32 x 130 ns, about
       558 s, between two reads and clears.
     - low
     - State that at the ports only the sum is checked, that the
       per-cycle split is checked in the management unit test, and that
       the sum is modulo 2^32.
     - ``walk`` of the patched testbench (38 reads and clears, their
       words 5 and 6 and the final read against the bench's counts); the
       management unit test for the split by cycle
   * - R1.2-10
     - The change is to be made in metal only, and release 1.1's layout has
       no spare cell. The change needs about 80 cells near the two
       counters: 62 two-input gates for bits 1 to 31, two multiplexers for
       bit 0, two OR gates for the enables, the opcode 4 decode and a few
       buffers for the clear.
     - high
     - Release 1.2's base carries a spare population, added after global
       placement: 12 tiles beside the counters with 72 AND gates, and
       tiles near the other control units and on a grid. The frozen and
       kit-update layouts are rebuilt and signed off again. The spare
       flops are clock sinks outside the scan chains, with the reason in
       the plan (Spare cells).
     - the metal ECO's sign-off with its [frozen] table (placement and
       base layers), and the list of spares that the ECO used
   * - R1.2-11
     - ``opcode == 3`` is decoded in several cones of the netlist: the
       gather gate's enable, the load condition kept in front of the
       response registers, ``response_pending`` and
       ``state_read_valid``. If the ECO widens the gate's enable but not
       the load condition, then in functional mode the gate pulses with
       the condition at 0, the registers keep the previous response, and
       a read and clear returns the previous read's words with a correct
       clear behind them.
     - none
     - No change needed if every cone takes opcode 4. Make the change on
       the net that all of them share, or on each copy.
     - equivalence of the ECO netlist with the patched RTL (functional
       constants); read-and-clear bench with ``test_enable`` 0

The rows above name the checks of release 1.2. From release 1.3 read and
clear is in rtl/ and tb/, so the unit tests of ``make unit-metal`` run in
``make unit`` on rtl/, the planted read-and-clear faults in
``make unit-planted``, and the runs of the patched testbench in the
testbench.

Release 1.3
-----------

Release 1.3 runs ``clk_core`` at 9.0 ns and changes three timing structures.
First, each stage of the comparison tree now loads one cycle after any counter
or stage below it has loaded. Before, it loaded when its winner differed from
the value it held. The change adds ``updating`` to ``qm_depth`` and
``load_q`` to every stage. Second, the walk's port-1 read data are registered
beside each link bank (``walk_field_q``), and the bank is selected after that
register. ``current_q``, ``examined_eof_q`` and ``examined_clp_q`` in
``qm_pushout`` become wires of ``walk_entry``. Third, the core reset, scan
enable and test enable nets are built as buffer trees in the repair stage and
held to the ECO.

The two RTL changes were reviewed against the requirements, the interface
specification and the plan by working the cases below cycle by cycle through
release 1.2's and release 1.3's RTL. The review also covers the depth
counter's next-value multiplexer, which came into ``qm_depth`` while the review
was under way. For the trees, ``flow/reset_tree.tcl``, ``flow/repair.tcl``,
``flow/eco.tcl``, the constraints, the record of the trees in runs/ and the
repair log and synthesized netlist of a development build of release 1.3 were
read. The flow was not run for the review.

Three lockstep benches ran release 1.2's units and release 1.3's units side by
side on the same inputs. Each bench used the simulator's four-state mode, and
changed the test enable and the resets inside a cycle. No bench is kept in the
project:

* The tree bench compared every counter, every stage register and both outputs
  twice a cycle. It ran at 200, 352 and 512 circuits, with 200,000 random
  cycles each and the directed cases below.
* The link bench compared ``walk_entry`` with release 1.2's three registers,
  and port 0's read data. It ran three seeds of 200,000 cycles, with a walk
  read every cycle or every other cycle and about 640 resets per seed.
* The whole-block bench compared every port, every output of
  ``qm_pushout`` with its state, count, head, tail, examined slot and kept
  CLP, both tree outputs, the counters and port 0's read data twice a
  cycle. Its four runs at 352 and 200 circuits cover about 16.5 million core
  cycles with 5,174 walks.

No bench showed a difference in functional mode, in test mode or around a
reset. There are two exceptions. The first is the shifted states that the
tree bench deposits for R1.3-6. The second is the case of R1.3-11, where the
value differs at no port and in no register that remains. Each bench was
seen to fail on planted faults. The tree bench failed on five of them and the
link bench on three. The whole-block bench failed on four, among them one that
only a kept EOF cell can show.

The depth and tree unit test (352 circuits) and the core unit test
(``smoke`` and ``walk_offsets``) were run on the working tree and passed. The
following were not run for the review: the testbench, ``make unit-planted``,
the four-state check, synthesis, the layout flow and the sign-off.

One case fails only outside functional use (R1.3-6), and three defects lie
in the text and the flow (R1.3-13, R1.3-15 and R1.3-16). The timing cases rest
on the sign-off's slack check of release 1.3, which has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1.3-1
     - An enqueue on circuit 5 is on its bus in cycle c. In c+1
       ``enqueue_hit_q`` of group 0 is set, so ``updating[5]`` is 1, and
       counter 5 changes at the edge that ends c+1. ``load_q`` of the level-2
       node of circuits 4 to 7 is 1 in c+2, and the node loads at the edge that
       ends c+2. That is the edge at which release 1.2's compare would have
       enabled it. Each stage above loads one edge later, so at 352 circuits
       ``max_circuit`` shows the change in cycle c+7 in both releases.
     - none
     - No change needed. ``updating`` is known one cycle before the counter
       changes, so ``load_q`` lines up with the first cycle in which the new
       value reaches the node. A counter changes only when ``updating`` is 1,
       and a stage only when its ``load_q`` is 1, so by induction from reset
       every stage holds the winner of its children in the cycle before.
     - tree bench, 200,000 random cycles at each size with every stage
       register compared. A copy whose ``updating`` left out the push-out
       decrement failed at cycle 6,739 ("stage level 2 node 76 (from 304):
       HEAD circuit 304 depth 0, new circuit 307 depth 1")
   * - R1.3-2
     - (a) An enqueue and a dequeue of circuit 5 in one cycle leave it at 5,
       and all three buses on it give -1. (b) Circuit 5 rises at edge n and 4
       at edge n+1. (c) Circuits 4 and 7 change in one cycle. In (a) every
       stage on the path loads its unchanged winner, where release 1.2 passed
       no pulse. In (b) the node loads at n+1 and n+2, each time with the
       winner of that cycle. In (c) one ``load_q`` covers both, and the final
       winner is taken.
     - none
     - No change needed. A load that leaves the value as it was is harmless,
       and the tie rule stays in the compare. The pulses roughly double:
       release 1.2 gave 563,988 and 1.3 gave 1,163,520 in the 352-circuit run
       (367,460 against 836,661 at 200 circuits).
     - tree bench, directed cases (+1 -1 and +1 -1 -1 on circuit 5, ties at
       351, 320, 256 and 255) and random traffic with 36,477 cycles of an
       enqueue and a dequeue on one counter, 2,812 with all three buses on
       one counter and 62,067 back-to-back enqueues on one counter. Copies
       whose through nodes or ``load_q`` left out the right child failed at
       cycles 6 and 70
   * - R1.3-3
     - Circuit 0 takes management responses, and circuits at or above
       ``CIRCUITS`` have no counter. Leaf 0 and the padding leaves are
       constant 0 with ``node_next`` 0, so a counter-0 update loads no stage,
       as release 1.2 loaded none. At 352 circuits the partial nodes of 320 to
       351 (level 6) and 256 to 351 (level 8) take ``load_q`` from their one
       real child, because the padding half gives 0.
     - none
     - No change needed.
     - tree bench, 63 to 4,952 circuit-0 updates a run and uniform traffic on
       0 to 511. A copy whose root gate never opened failed at cycle 1
   * - R1.3-4
     - ``rst_core_n`` falls in mid-traffic with ``load_q`` 1 on a path. Every
       counter, stage, ``load_q``, ``enqueue_hit_q``, ``dequeue_hit_q`` and
       ``pushout_hit_q`` clear at once. The offsets have no reset, but
       ``updating`` is 0 behind the cleared hits. After release every stage
       holds depth 0 and its first index, which is the winner of zero
       counters, and no ``load_q`` is set before the first update.
     - none
     - No change needed.
     - tree bench (33 to 47 resets inside a cycle per run, 1 to 10 cycles
       long); whole-block bench (32 core resets); the unit test's reset in
       mid-traffic
   * - R1.3-5
     - ``test_mode`` is 1 and ``scan_en`` 0 in traffic, so every stage gate
       passes every edge and the stages load their winners, as in release
       1.2. ``load_q`` still follows the loads below. When the test enable
       falls inside a cycle, the latch takes the new enable in the next low
       phase, and the invariant of R1.3-1 already holds.
     - none
     - No change needed.
     - tree bench, 67 to 81 test enable spans of 1 to 40 cycles, changed
       inside a cycle; whole-block bench, 485 ``test_mode`` spans, 9,070
       cycles of them during walks
   * - R1.3-6
     - A scan shift ends and ``test_mode`` falls with no capture cycle and no
       core reset. The shift has left circuit 101 depth 9 in the five stages
       on 101's path, and every counter is 0. Release 1.2 reloads the level-2
       node at the first edge (100, 0) and shows circuit 0 depth 0 from cycle
       5. Release 1.3 has no ``load_q`` set, and shows 101 depth 9 until
       circuit 100 to 103 is updated (cycle 32 in the trace, after an enqueue
       on 102 in cycle 25). Meanwhile three enqueues on 40 do not clear it.
       Push-out would take 101 in each cell time, read depth 0, and return no
       slot.
     - low
     - Specify that a core reset of the minimum length must follow test mode
       before functional use. Both releases need that reset, because the
       shift also leaves every counter, queue register and pointer with
       shifted data. Release 1.2's tree only re-derived its stages from
       counters that were wrong too. No RTL change. ``load_q`` is itself a
       scan flop, so a term in front of it cannot restore the stages. As
       many capture cycles (``scan_en`` low, ``test_mode`` high) as the tree
       has stages (five at 352 circuits) realign the stages with the
       counters.
     - tree bench, scan cases, with random stage and ``load_q`` contents
       deposited in both trees. With no capture cycle, 35 to 38 of 40 cycles
       differ at the root. With one capture cycle, 0 to 38 differ, depending
       on the deposited values. With five, none differ
   * - R1.3-7
     - The counter's next value is now picked by the 2-bit change from
       ``depth_q + 1``, ``depth_q - 1``, ``depth_q - 2`` and ``depth_q``, in
       place of the adder. The codes 01, 11, 10 and 00 give the adder's
       13-bit result for +1, -1, -2 and 0. The underflow and overflow
       assertions still test ``sum``.
     - none
     - No change needed.
     - tree bench, every counter compared twice a cycle (counters at 4,096
       and -2 on one counter included). A copy that took -1 for code 10
       failed at cycle 4,214 ("depth vectors differ")
   * - R1.3-8
     - A walk reads slot s in cycle t (``walk_valid``, one-hot
       ``port1_enable``). The bank returns the entry after the falling edge
       of t+1. At the edge that ends t+1, ``walk_field_q`` of every bank takes
       its bits 29:16, and ``walk_select_q`` takes ``walk_read_q``, so
       ``walk_entry`` holds {CLP, EOF, prev} of s through cycle t+2. Release
       1.2 registered the same selected bits into ``current_q``,
       ``examined_eof_q`` and ``examined_clp_q`` at the same edge. In t+2
       both releases examine s and read prev. In t+3 both give 0, because no
       read was made in t+1.
     - none
     - No change needed. ``walk_entry`` equals release 1.2's three registers
       in every cycle after the first edge of a reset.
     - link bench, 135,000 reads a seed (86,000 back to back, 27,000 on the
       word of the latest port-0 write); whole-block bench, 38,265 walk reads,
       30,808 claims, 2,448 stops at an EOF, 422 stops at count zero and 5 kept
       EOF cells. Copies with the select one cycle early, with bits 28:15
       taken, or with two banks' selects swapped failed the link bench. Copies
       with EOF or CLP taken from the other bit in ``qm_pushout`` failed the
       whole-block bench, as did the early select. The CLP copy failed only at
       cycle 2,664,032, at a kept EOF cell
   * - R1.3-9
     - A walk closes, and the next victim's first read comes 40 cycles or less
       after the close. The first read takes ``tail_q``, because
       ``first_read_q`` is set at capture, and ``walk_entry`` is not used
       before the first read returns. ``read_cycle_q`` restarts at 0 at
       capture, so reads stay two cycles apart.
     - none
     - No change needed.
     - whole-block bench, 401 walks within 40 cycles of the previous close,
       157 walk steps with a dequeue of the victim
   * - R1.3-10
     - At power-up ``walk_field_q`` and the banks' port-1 data are unknown, as
       release 1.2's ``current_q`` was. ``walk_select_q`` clears with the
       reset, so ``walk_entry`` is 0, and ``walk_slot`` follows ``tail_q`` or 0
       while ``walk_valid`` is 0.
     - none
     - No change needed.
     - link and whole-block benches in four-state mode (no unknown control
       output of release 1.3 after the first edge of reset); the four-state
       check (not run here)
   * - R1.3-11
     - ``rst_core_n`` falls in the cycle after a walk read, while its select is
       live. Release 1.3's ``walk_entry`` is 0 at once. Release 1.2's
       ``current_q`` kept the pre-reset pointer until the next edge, and its
       ``walk_slot`` with it. ``state_q`` clears at once in both, so
       ``walk_valid`` and ``port1_enable`` are 0 and the bank reads nothing.
     - none
     - No change needed. Only the unused port-1 address differs, for less
       than a cycle.
     - link bench (419 to 452 resets per seed with a read's select live, 371
       to 425 samples per seed in the difference); whole-block bench (15 core
       resets with a walk read's select live, 1 or 2 such samples per run)
   * - R1.3-12
     - Release 1.2's loop ran from the banks' data after the falling edge,
       through the 8-way select and across the die, into ``current_q`` in
       half a cycle. Release 1.3 splits it. The data reach ``walk_field_q``
       beside the bank in half a cycle. A full cycle then runs from
       ``walk_field_q`` through the select to ``qm_pushout`` and back as
       ``walk_slot`` to every bank's port-1 address and enable. It also feeds
       ``stop_eof``, ``claim`` and ``count_q``. That path crosses the channel
       twice. The tree's gate enables now start at ``load_q``, a flop that
       drives only its gate.
     - none
     - No change needed while the slack check holds. Keep ``walk_field_q``
       beside its bank, because its D pins sit on the macro's ``dout1``.
     - the sign-off's setup check of release 1.3 at ss, frozen and ECO (not
       run yet)
   * - R1.3-13
     - The plan's release 1.1 table still gives the tree's enable as "the
       node's winner or winner depth differs from the value held", with the
       enable path that went with it.
     - low
     - Describe ``load_q`` and ``updating``, the extra pulses of R1.3-2 and
       the scan rule of R1.3-6 in the plan.
     - review of the text
   * - R1.3-14
     - The core reset is released from ``u_core_reset_sync`` through the
       test-mode multiplexer and the tree to its clear pins. The repair log of
       a development build of release 1.3 shows the tree built on that net
       with 7,004 sinks. That is 127 more than release 1.2's 6,877: 119
       ``load_q`` and 8 ``walk_read_q``, all of them 0 from reset through the
       520-cycle initialization. The record of the trees (a development run
       of release 1.2) gives insertion of 1.97 to 4.60 ns at ss, and recovery
       of +4.026 ns (func ss) at 10 ns. The path does not depend on the period,
       so about +3.0 ns is left at 9 ns. Removal (+0.627 ns at func ff) and
       the shift bound of 10 ns from ``rst_core_n`` (+2.477 ns) do not change
       with the period.
     - none
     - No change needed while the slack check holds. The ECO releases the
       trees to its repair, so the ECO layout's recovery and removal must be
       read as well.
     - the sign-off's recovery and removal checks of release 1.3 at ss and
       ff, frozen and ECO (not run yet)
   * - R1.3-15
     - ``reset_nets`` finds a reset by ``*reset_sync.stage2_q*`` and a
       multiplexer whose select is ``test_mode``, and builds the tree on that
       multiplexer's output net. In the synthesized netlist of that development
       build, synthesis mapped the core reset's multiplexer as ``mux2_1``. It
       mapped the other two as ``mux2i_1``, followed by an inverter or a NOR.
       The pattern misses ``u_core_reset_line_sync``, so the log lists one
       line-domain reset (1 sink), not two. If the core reset's multiplexer
       were mapped inverting, ``build_tree`` would find only the cells behind
       it and print "left to repair". The 7,004 pins would go back to repair's
       chains, which in release 1.2's base were 26 deep with recovery +1.614 ns
       at 10 ns. No step would fail.
     - low
     - Follow the multiplexer's output through inverters and buffers to the
       net that carries the clear pins. Stop the repair stage when the core
       reset gets no tree of at least 1,000 sinks. Match
       ``*reset*sync.stage2_q*``, and use the same rule in ``flow/eco.tcl``.
     - the repair stage stops when the net behind ``u_core_reset_sync``'s
       multiplexer has fewer than 1,000 sinks (``flow/repair.tcl``); the
       other two rules were not taken
   * - R1.3-16
     - The constraints bound ``rst_core_n`` and ``rst_line_n`` with
       ``set_max_delay 10.0`` under the comment "to one core period", while
       the core period is now 9.0 ns. In ``func`` the pins reach only the
       synchronizers' asynchronous pins (``test_mode`` is 0). The release
       runs on the synchronized reset, so the value does not change the
       release cycle.
     - low
     - Keep 10 ns, the figure that the integration notes give, and change
       the comment to say 10 ns. The constraints now bound both reset pins
       to 10 ns in every mode, and the comment says 10 ns.
     - review of the constraints (asynchronous resets)
   * - R1.3-17
     - The trees are built in the repair stage, after the chains are
       stitched. They insert only buffers on the scan enable (12,250 sinks,
       225 more than release 1.2 with ``load_q``, ``walk_field_q`` and
       ``walk_read_q``), the test enable (238 gate pins) and the resets, so
       chain order and length are unchanged. Both sign-off modes hold
       ``test_mode`` and ``scan_en`` constant, so the scan enable's settling
       after the shift is untimed in both releases. Its insertion in release
       1.2's record, 2.93 to 5.73 ns at ss, fits the 40 ns shift cycle.
     - none
     - No change needed.
     - the floorplan check's chain count and the scan shift simulation on
       the release 1.3 layout (not run here)

Release 1.4
-----------

Release 1.4 mends the west port against a line reset that lands inside the
capture window of a ``clk_line`` edge. In release 1.3 the word registers
``first_q``, ``circuit_q`` and ``data_q`` (42 flops without reset) loaded on
``ready_q``, which the line reset clears at once, while the framing and the
commit see the reset one edge later through ``u_line_reset_sync``. Now they
load on ``cin_valid``, and the accept flag ``word_valid_q`` is the only
register that samples ``ready_q``.

Every asynchronous reset was then checked against one rule. No register that
a reset clears may feed the load enable or the data of a register that the
reset leaves alone and whose value is then committed. A single flop that
samples the cleared signal and then decides is allowed, since it settles to
one value or the other. The RTL was elaborated flat and, for each reset net,
the registers it clears were traced forward through logic to the inputs of
registers, memories, SRAM pins and clock gates that it does not clear.
``tests/unit/run_reset_paths.sh`` keeps the check for the two line-domain
resets. For ``core_rst_n`` the 169 register groups found were judged from the
RTL. ``qm_dequeue``, ``qm_mgmt``, ``qm_state_mem``, ``qm_hold_fifo``,
``qm_free_list`` and ``qm_cdc_fifo`` were traced in full, and ``qm_east_out``,
``qm_admit``, ``qm_pushout``, ``qm_link_mem`` and ``qm_depth`` in part.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1.4-1
     - Cells stream back to back at the west port. ``rst_line_n`` falls just
       before the ``clk_line`` edge E0 that takes word 12, and the clear of
       ``ready_q`` reaches the word registers inside their setup and hold
       window. Some bits take word 12 and others keep word 11, and
       ``word_valid_q`` settles to 1. ``line_active`` is still 1 until E1,
       so at E1 the mixed word is written as word 12 and committed, and the
       core admits and streams the cell.
     - high
     - The word registers load on ``cin_valid``, so no register that the
       line reset clears feeds them. They hold the offered word whenever the
       accept flag is set. The flag settles to 1 (the cell is committed
       whole) or 0 (it is dropped whole). The crossing reason for
       ``rst_line_n`` in both sign-off configurations now covers this path.
     - west port reset race unit test (``tests/unit/run_race.sh``): every
       seed failed on release 1.3's port ("committed with word 12
       corrupted"), and make unit-planted plants that fault; reset path
       check (line reset set holds only ``word_valid_q``)
   * - R1.4-2
     - ``core_rst_line_n`` clears the crossing's write pointer, the framing
       flops and the accept flag. Their fan-out reaches the crossing's 52
       word registers, 4 circuit registers, their 52 clock gates and the
       first stage of the write pointer's synchronizer, none of which the
       reset clears.
     - none
     - No change needed. The same pin clears both pointers, so no buffer is
       read before its pointer passes the synchronizer again, and every word
       of a buffer is rewritten before its commit.
     - reset path check (allowed list with these reasons)
   * - R1.4-3
     - ``core_rst_n`` clears 892 registers in 123 groups (7,006 bits).
       Their fan-out reaches 169 groups that it does not clear: data
       registers of admission, dequeue, push-out, management and the east
       port, the SRAM port-0 stage registers, the SRAM address and data
       pins, the small arrays and their clock gates.
       ``u_dequeue.request_circuit_q`` and ``release_input_q`` load on the
       cleared ``sch_deq_ready`` and ``sch_rel_ready``, as the west port
       did.
     - none
     - No change needed. The core reset keeps no state (the interface
       specification, Resets). Every register that it leaves alone is read
       only under a valid or busy flag that it clears, or is reloaded before
       it is read. An SRAM either completes the write issued before the
       clear or skips it, and every word that it could touch is rewritten
       before it is read: the initialization rewrites the 512 state words,
       holding FIFO regions are rewritten when taken and links when a cell
       is enqueued.
     - reset path check (count only); four-state check after a core reset
       with slots held

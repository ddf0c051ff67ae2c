dharana_qm interface
====================

dharana_qm takes ATM cells from header lookup on its west edge, queues them per
circuit and streams each admitted cell east to the cell-memory controller
together with the slot that it will occupy in the controller's 4,096-cell
SSRAM. The scheduler on the north edge dequeues cells by circuit and releases
their slots once the controller has read them. When every slot is in use, the
longest queue loses its tail frame (push-out). This document gives everything
that you can see at the ports, fully enough to verify the block from. The
plan describes how it is built.

Clocks and ports
----------------

The block has two clocks. ``clk_core`` runs at 111.1 MHz (9.0 ns) and clocks
everything except the west port. ``clk_line`` comes from the framers at
77.76 MHz and is asynchronous to ``clk_core``. Every port is registered next
to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_line``
     - in
     - 1
     - 
     - line clock
   * - ``cin_valid``
     - in
     - 1
     - clk_line
     - word offered
   * - ``cin_ready``
     - out
     - 1
     - clk_line
     - word accepted when high together with ``cin_valid``
   * - ``cin_first``
     - in
     - 1
     - clk_line
     - word 0 of a cell
   * - ``cin_circuit``
     - in
     - 9
     - clk_line
     - circuit index, sampled with word 0 only
   * - ``cin_data``
     - in
     - 32
     - clk_line
     - cell word
   * - ``cm_valid``
     - out
     - 1
     - clk_core
     - word offered to the controller
   * - ``cm_ready``
     - in
     - 1
     - clk_core
     - controller takes the word
   * - ``cm_first``
     - out
     - 1
     - clk_core
     - word 0 of a cell
   * - ``cm_slot``
     - out
     - 12
     - clk_core
     - slot of the cell, on every word
   * - ``cm_data``
     - out
     - 32
     - clk_core
     - cell word
   * - ``sch_deq_valid``
     - in
     - 1
     - clk_core
     - dequeue request
   * - ``sch_deq_ready``
     - out
     - 1
     - clk_core
     - request accepted when high together with ``sch_deq_valid``
   * - ``sch_deq_circuit``
     - in
     - 9
     - clk_core
     - circuit to dequeue from
   * - ``sch_rsp_valid``
     - out
     - 1
     - clk_core
     - response, one cycle, never stalled
   * - ``sch_rsp_slot``
     - out
     - 12
     - clk_core
     - slot of the dequeued cell
   * - ``sch_rsp_eof``
     - out
     - 1
     - clk_core
     - the cell ends a frame
   * - ``sch_rsp_clp``
     - out
     - 1
     - clk_core
     - the cell's CLP bit
   * - ``sch_rsp_empty``
     - out
     - 1
     - clk_core
     - no cell could be dequeued; slot, EOF and CLP are 0
   * - ``sch_rel_valid``
     - in
     - 1
     - clk_core
     - slot release
   * - ``sch_rel_ready``
     - out
     - 1
     - clk_core
     - release accepted when high together with ``sch_rel_valid``
   * - ``sch_rel_slot``
     - in
     - 12
     - clk_core
     - slot to return
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_line_n``
     - in
     - 1
     - async
     - line reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - scan chain outputs

All handshakes are the usual valid/ready kind: a transfer takes place on a
rising clock edge at which both are high, and a sender keeps its word stable
while valid is high and ready is low. ``sch_rsp_valid`` has no ready, so the
scheduler must take every response. In functional mode ``test_mode`` and
``scan_en`` are held at 0, and ``scan_out`` is 0 in the RTL. The scan chains
are stitched in the layout, and ``scan_in[i]`` then feeds ``scan_out[i]``.
A scan shift leaves every register, queue and counter in an arbitrary
state, so both resets must be asserted after test mode and before the
block is used again.

Cells
-----

A cell is 13 words of 32 bits. Word 0 is the ATM UNI header without the HEC,
and words 1 to 12 are the 48-byte payload, first byte in bits 31:24.

.. list-table:: Word 0
   :header-rows: 1

   * - Bits
     - Field
     - Use in the block
   * - 31:28
     - GFC
     - passed on
   * - 27:20
     - VPI
     - passed on
   * - 19:4
     - VCI
     - passed on
   * - 3:1
     - PTI
     - bit 1 (PTI bit 0, the AAL5 end-of-frame indication) is the cell's EOF
   * - 0
     - CLP
     - stored with the cell and returned on dequeue

A frame is the run of a circuit's cells up to and including the next cell
with EOF set. The block looks at no other header field, so the
circuit index comes only from ``cin_circuit``. Every cell passes east with its
13 words unchanged.

West port
---------

A cell starts with a word that has ``cin_first`` high; ``cin_circuit`` is
sampled with that word. The next 12 accepted words are words 1 to 12, with
``cin_first`` low. Two mistakes in framing are handled:

* An accepted word with ``cin_first`` high before word 12 drops the partial
  cell and starts a new cell with this word.
* An accepted word with ``cin_first`` low while the port waits for word 0 is
  dropped.

Neither is counted. ``cin_ready`` stays high inside a cell. It can fall only
at a cell boundary, when the line side counts four cells in the crossing. The
line side sees a cell leave at the second ``clk_line`` edge after the core has
read the cell's word 12, or at the third if the synchronizer misses its first
sample. ``cin_ready`` is low while either reset is asserted and until the core
has finished its initialization.

The holding FIFO reuses its 39 places in arrival order. A cell is taken from
the crossing only into the place of the cell that arrived 39 cells before it,
once that cell has been discarded, consumed or read out toward the east port.
``cin_ready`` can therefore fall with fewer than 43 cells in the block, where
a cell counts from the acceptance of its word 12 at the west port until it is
discarded, consumed or has its word 12 accepted at the east port. It falls
with at least 40 cells in the block, or with fewer when, in the three cell
times before the fall, a discarded cell stood behind an admitted cell that
had not yet finished at the east port.

A cell whose word 12 is accepted at a ``clk_line`` edge becomes available to
the core in the cycle that starts at the third or fourth ``clk_core`` edge
after it, or the fifth if the first synchronizer stage misses its first
sample (21.9 to 39.9 ns). Only whole cells cross between the clocks.

Cell time
---------

The core works in a cell time of 13 ``clk_core`` cycles, numbered phase 0 to
12. Phase 0 falls in the cycle in which ``sch_rel_ready`` first rises after
a core reset and then every 13 cycles. The core takes a cell from the
crossing only at phase 0, into the holding FIFO of 39 cells, and admits at
most one cell per cell time, from the head of the holding FIFO.

Admission
---------

Each cell at the head of the holding FIFO is decided once per cell time, in
the order that the cells arrived, from the circuit's state and depth. The
depth of a circuit counts its cells that are admitted and not yet dequeued or
pushed out. Each circuit has a threshold (reset value 4096, which only a
circuit that holds every slot reaches). The outcomes, in order of precedence:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - circuit 0
     - management cell: consumed, never sent east (see Management)
   * - circuit index at or above ``CIRCUITS``
     - discarded and counted
   * - the circuit is discarding the rest of a frame
     - discarded and counted; the frame's EOF cell ends the discard, and is
       itself discarded too unless the discard keeps the EOF
   * - first cell of a frame and the circuit is under push-out
     - the whole frame is discarded (the rest of it by the discarding flag)
   * - first cell of a frame and depth at or above the threshold
     - early packet discard: the whole frame is discarded
   * - later cell of a frame and depth at or above the threshold
     - partial packet discard: this cell and the rest of the frame are
       discarded except the EOF cell, which is queued to close the frame
   * - otherwise, a slot is free
     - admitted: takes a slot, counts in the depth, streams east
   * - otherwise
     - waits at the head and is decided again in the next cell time

A cell is the first of its frame when the circuit's previous cell at the
west port (admitted or discarded) had EOF set, or when it is the circuit's
first cell since a core reset. The EOF cell that closes a partly discarded
frame is admitted whatever the depth, and waits for a slot like any cell.
The depth that admission compares counts every cell admitted in an earlier
cell time and every dequeue and push-out decrement made at least three cycles
before the decision; a decrement made later may or may not be counted.

Cells that wait for a slot hold up every cell behind them. A waiting cell
starts push-out (see Push-out) if push-out is enabled. A cell that would be
admitted also waits at the head, and is decided again in the next cell time,
while two admitted cells have not finished at the east port (word 12
accepted by phase 2). Discards are decided as usual. Which free slot a cell
is given is not specified.

East port
---------

An admitted cell streams east as 13 words, word 0 with ``cm_first`` high,
each word with the cell's slot on ``cm_slot``. Words of one cell follow each
other whenever ``cm_ready`` is high, and cells leave in the order in which they
were admitted. When the holding FIFO is empty, a slot is free and
``cm_ready`` is high, word 0 is at the east port at most 8 core cycles after
the phase 0 at which it left the crossing, which is the first phase 0 at or
after the cycle in which the cell became available to the core. Draining a full holding FIFO with
``cm_ready`` high, one cell leaves every 13 cycles.

A slot is linked into its circuit's queue only after the cell's word 12 has
been accepted at the east port, so that no dequeue can return a slot whose
cell the controller has not received.

Dequeue
-------

A request names a circuit. The response gives the slot at the head of that
circuit's queue, its EOF and CLP, and removes the cell from the queue, or
gives ``sch_rsp_empty`` when there is no cell to dequeue. Responses come in
request order, at most 16 cycles after the request is accepted. A request
accepted in a cell time is served at phase 2 of the next one, so a dequeue of
the victim accepted in the cell time in which the victim is picked already
meets push-out. ``sch_deq_ready`` rises at phase 0 and stays high until a
request is accepted. It is then low for the rest of the cell time. With
back-to-back requests one response comes every 13 cycles.

A dequeue sees only linked cells. A cell whose word 12 has been accepted at
the east port is linked within 26 cycles; a dequeue of its circuit within
that window may return it or ``empty``, and the order is free. The one
exception is an EOF cell that push-out keeps for the victim while push-out
runs (see Push-out): it is linked when push-out ends. A circuit
index at or above ``CIRCUITS`` always answers ``empty``.

The dequeued slot stays allocated until the scheduler releases it.

Release
-------

A release returns one slot to the free slots. The scheduler must release
exactly the slots that it was given, each once. After a core reset every
slot that was dequeued before the reset is void: the scheduler must discard
its outstanding slots while the block is in reset and release none of them
afterwards. A slot that is released can be allocated again within two cell
times; which cell time is free. ``sch_rel_ready`` rises at phase 0 and stays
high until a release is accepted. It is then low for the rest of the cell
time.

Push-out
--------

When the cell at the head of the holding FIFO (or a response cell, see
Management) would be admitted but no slot is free, and push-out is enabled,
the block picks a victim at phase 10 of that cell time if no slot is free
then: the circuit with the largest depth, lowest index on ties, never circuit
0, and only with a depth above 0, as the depths stood up to 16 cycles
earlier. If that circuit has a cell that is admitted and not yet linked, no
victim is picked, and the choice is made again after the waiting cell's next
decision.

Push-out then removes the victim's tail frame, the cells after the last
queued cell with EOF, or after its last queued EOF cell but one when the
tail cell has EOF. It returns their slots, one slot every two core cycles,
and the depth falls with each. The victim's earlier frames stay queued.
The push-out counter counts every slot that push-out returns.

Push-out runs from phase 0 of the cell time after the victim is picked, when
it captures the victim, to the phase 0 that follows the first phase 11 after
its last step. When it finds nothing to remove, push-out ends at the capture.
It returns its first slot at phase 5 of that cell time, or at phase 7 when it
keeps a queued EOF cell.

* If the tail frame is still arriving, the rest of it is discarded through its
  EOF cell, which is discarded too.
* If the scheduler has already dequeued the first part of the tail frame,
  the frame's EOF is kept, so that the receiver sees a frame boundary: a
  queued EOF cell stays queued, and an EOF cell still to arrive is queued
  when it arrives.
* While push-out runs, a new frame that starts on the victim is discarded
  whole.
* While push-out runs, a dequeue of the victim returns its head cell as
  usual, unless that cell would start the frame being removed; it then
  answers ``empty``. A dequeue never returns a slot that push-out returns.

* A frame under partial packet discard that push-out catches loses its EOF
  cell too, unless the frame is partly dequeued.

A victim once picked is pushed out even if a release ends the shortage
before push-out starts. A victim found empty (its last cell dequeued by a
request accepted before the cell time in which it was picked), or with
nothing that push-out may remove (only the kept EOF cell of a partly
dequeued frame), returns no slot, and the waiting cell then waits for a
release or for another longest queue. Slots that push-out returns can be
allocated from the next admission on. When push-out has removed the frame, the next victim is taken only if a
cell still waits for a slot, and only once the depths show the returned
slots.

Management
----------

Circuit 0 is reserved for management. A cell on circuit 0 is never queued.
It is consumed at the first decision at which every cell admitted before it,
response cells included, has been read out toward the east port. That is the
decision of the cell time in which it reaches the head if word 12 of each of
those cells is accepted at the east port by phase 7 of that cell time, and at
the latest the first decision after the last of them is accepted. Cells
behind it wait with it. Word 1 of the cell holds one command; words 0 and 2
to 12 are ignored.

.. list-table:: Command word (word 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode: 0 none, 1 write threshold, 2 write control, 3 read, 4 read
       and clear
   * - 27:24
     - tag, returned in the response
   * - 23:15
     - circuit
   * - 14:13
     - 0
   * - 12:0
     - value to write

.. list-table:: Registers
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Meaning
   * - threshold, one per circuit
     - 12:0
     - 4096
     - depth at which admission discards
   * - control
     - 0
     - 1
     - push-out enable
   * - dropped cells
     - 31:0
     - 0
     - cells discarded at admission, wraps, cleared by a read and clear
   * - pushed-out slots
     - 31:0
     - 0
     - slots returned by push-out, wraps, cleared by a read and clear
   * - free slots
     - 12:0
     - 4096
     - slots that no cell holds
   * - cycle count
     - 31:0
     - 0
     - ``clk_core`` cycles, wraps. It reads 0 in the cycle that starts at
       the second ``clk_core`` edge after ``rst_core_n`` rises (the third if
       the reset synchronizer misses its first sample).

A write takes effect for every cell that is behind the management cell in the
holding FIFO. A threshold written for a circuit at or above ``CIRCUITS`` is
stored and has no effect. An unknown opcode is ignored.

A read is answered by a response cell on circuit 0, a one-cell frame that is
admitted like any cell in a later cell time, ahead of the holding FIFO's head;
no cell of the holding FIFO is decided in a cell time that admits a response.
The scheduler dequeues it from circuit 0, and the controller holds it in its
slot. Only one response waits at a time; a second read waits at the head of
the holding FIFO until the first response is admitted. A response is subject
to circuit 0's threshold and is counted as dropped when that discards it.

.. list-table:: Response cell
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - ``0x00000002``: VPI 0, VCI 0, PTI with end of frame, CLP 0
   * - 1
     - the command word as received
   * - 2
     - bits 27:16 head slot, bits 11:0 tail slot (valid when not empty)
   * - 3
     - bits 28:16 queued EOF cells, bits 12:0 threshold
   * - 4
     - bit 31 empty, bit 30 frame arriving, bit 29 discarding, bit 28
       discard keeps EOF, bit 27 under push-out, bit 26 frame partly
       dequeued, bit 25 tail cell has EOF (valid when not empty), bits
       12:0 depth
   * - 5
     - dropped cells
   * - 6
     - pushed-out slots
   * - 7
     - bits 12:0 free slots
   * - 8
     - control
   * - 9
     - cycle count in the cycle that words 5 to 7 were sampled
   * - 10 to 12
     - 0

Words 2 to 4 show the circuit's state within the cell time in which the read
is consumed; the order against an enqueue, dequeue or push-out of the same
circuit in that cell time is free. During push-out of the circuit the tail
slot may show the tail from before push-out. Word 7 is sampled before the
response cell takes its own slot. For a circuit at or above ``CIRCUITS`` a
read shows an empty circuit (word 4 bit 31 set, every other flag, both slots,
the queued EOF cells and the depth 0) with its stored threshold.

A read and clear (opcode 4) is answered exactly as a read, with the same
response cell, whose word 1 shows opcode 4. It also clears the dropped-cells
and pushed-out-slots registers in the cycle in which words 5 to 7 and 9 are
sampled, the sample cycle, which is phase 10 of the cell time in which the
command is consumed. Words 5 and 6 count every event up to the cycle before
the sample cycle. An event in the sample cycle is counted in the register
after the clear, so a slot that push-out returns in that cycle leaves the
pushed-out-slots register at 1. A cell discarded at admission is counted in
phase 5 of the cell time that decides it, so a discard never falls in the
sample cycle. The values returned by a sequence of reads and clears, added
to the registers' final values, give the number of events since the core
reset, modulo 2^32. The cycle count is never cleared.

A read and clear that waits at the head of the holding FIFO behind a
response clears nothing until it is consumed. Its counts are lost with its
response, which happens in two cases. Circuit 0's threshold can discard the
response, which is then counted as the first drop after the clear, so keep
that threshold at its reset value while reads and clears are in use. A core
reset between the command's consumption and the response's admission ends
it without a response, and both registers restart from 0 as after every
core reset. A missing tag in the responses shows either case.

From release 1.3 opcode 4 is in the RTL and so in every layout, the frozen
and kit-update ones included. In release 1.2 only its metal-only ECO
decoded it. Opcodes 5 to 15 stay unknown opcodes and change nothing.

Resets
------

Each clock domain has its own reset. Both clocks must run while a reset is
asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_line_n`` alone
     - 8 ``clk_line`` cycles
     - drops the cell being received at the west port; cells already in the
       crossing and everything in the core are kept
   * - ``rst_core_n`` alone
     - 8 ``clk_core`` and 8 ``clk_line`` cycles
     - empties every queue, returns every slot, clears the crossing and the
       cell being received, restores every register to its reset value and
       voids every slot that the scheduler holds
   * - both
     - the longer of the two
     - as ``rst_core_n``

After ``rst_core_n`` is released the core initializes its circuit state, which
takes about 520 cycles. No port accepts a transfer while the logic behind it
is in reset or initializing: ``cin_ready``, ``sch_deq_ready`` and
``sch_rel_ready`` are low, and ``cm_valid`` and ``sch_rsp_valid`` are low.
Any access in the first cycle after a port's ready rises is accepted
normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - enqueue and dequeue of one circuit
     - a dequeue returns a cell only once it is linked; within the linking
       window the order is free
   * - dequeue and push-out of one circuit
     - as in Push-out: the dequeue takes the head, push-out the tail frame,
       and no slot goes to both
   * - release and allocation
     - a released slot can be allocated within two cell times
   * - management write and admission of one circuit
     - cells ahead of the management cell use the old value, cells behind it
       the new one
   * - management read and any change of one circuit
     - order free within the cell time of the read
   * - read and clear and a drop or push-out
     - fixed, as given in Management
   * - admission and push-out of the victim
     - admitted cells of the victim are linked before push-out starts; during
       push-out its new frames are discarded
   * - line reset and a cell being committed to the crossing
     - a cell whose word 12 was accepted less than 4 ``clk_line`` cycles
       before ``rst_line_n`` falls is committed whole or dropped whole; an
       older cell is kept

dharana_qm plan
===============

dharana_qm is the ingress queue manager of a four-port OC-12 ATM access
concentrator. Cells arrive from header lookup in the line clock, cross into
the core clock, wait in a holding FIFO while admission looks up their circuit,
and stream east to the cell-memory controller with the slot that they will
occupy in its 4,096-cell SSRAM. Each circuit's cells form a doubly linked
list in link memory. The scheduler dequeues by circuit and returns slots when
it has read them. When no slot is free, the circuit with the longest queue
loses its tail frame. What you see at the ports is specified in the
interface document; this document gives the structure behind it, its
sizes and budgets, the floorplan and the clocking.

The block is one flat level, ``dharana_qm``, in sky130 hd at 111.1 MHz
(100 MHz up to release 1.2), with 11 SRAM macros. Names used by the limits:
level ``dharana_qm``, modes ``func`` and ``shift``, clocks ``clk_core`` and
``clk_line``, port prefixes ``cin_``, ``cm_``, ``sch_`` and ``scan_``.

Sizing
------

The parameter ``CIRCUITS`` (192 to 512) sets the number of circuits, depth
counters and tree leaves. Slots, memories and throughput do not depend on
it. Each circuit costs a 13-bit depth counter, its update logic and one node
of the comparison tree, about two thirds of the design.

The eleven macros are 683.1 by 416.5 um (0.285 mm2 each, 3.13 mm2 in all),
not the 0.25 mm2 of the first estimate. The outline is set by the two macro
rows (see Floorplan) at about 3,740 by 1,870 um, which is the 7.0 mm2
ceiling. ``CIRCUITS`` is therefore the value in range whose design, after
scan insertion, fills the core to 55% together with the macros, or the
largest value that fits if the count nearest 85,000 cells would need more.
The first synthesis at 512 and the chosen value are recorded in runs/.

Circuit 0 is reserved for management and is never a push-out victim.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty, setup / hold
   * - ``clk_core``
     - port ``clk_core``, south edge, in the gap between ``u_link_ram6``
       and ``u_link_ram7``
     - 9.0 ns (10.0 ns up to release 1.2)
     - 0.30 / 0.05 ns
   * - ``clk_line``
     - port ``clk_line``, west edge
     - 12.86 ns, asynchronous to ``clk_core``
     - 0.35 / 0.05 ns
   * - both in ``shift``
     - the same ports, from the tester
     - 40.0 ns
     - as above

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_line_n``.
Each is asserted asynchronously and released through a two-flop reset
synchronizer in its domain (``qm_reset_sync``). The line reset also reaches
the framing and commit logic of the west port through a two-flop
synchronizer as a synchronous clear, so that a cell being committed to the
crossing when the reset falls is committed whole or dropped whole; only
``cin_ready`` is cleared at once by the pin. The crossing's pointers are
cleared only by the core reset, which is synchronized into both domains, so
the two sides never disagree. A line reset alone therefore drops only the
cell being received. A core reset alone empties every queue, returns every
slot and clears the crossing. Minimum lengths are 8 cycles of ``clk_line``
for ``rst_line_n`` and 8 cycles of each clock for ``rst_core_n``. That covers
the two synchronizer stages, the clear stage of the west port and a margin
for a clock edge lost to a reset that falls inside its setup window.

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` holds
both at 1 and clocks both domains at 25 MHz from their own ports. In test
mode the reset synchronizers pass their pin through, so the tester controls
every asynchronous reset. Scan is full scan with muxed scan flops, sixteen
chains, each in one clock domain, so no lockup latch is needed. Clock gates
are the kit's ``sdlclkp`` behind ``qm_clock_gate``, with the test enable on
``test_mode | scan_en``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Job
   * - ``qm_cell_in``
     - line
     - west port registers, cell framing, write side of the crossing,
       roll-back of a partial cell
   * - ``qm_cdc_fifo``
     - both
     - crossing of four whole cells in flops, Gray cell pointers through
       ``qm_sync``
   * - ``qm_hold_fifo``
     - core
     - holding FIFO on one macro (39 cells of 13 words) and its descriptor
       queue in flops (circuit, EOF, CLP)
   * - ``qm_admit``
     - core
     - threshold and discard decisions, slot allocation, linking
   * - ``qm_free_list``
     - core
     - free slots as a LIFO list through link memory with its head entries
       in registers, fill counter for slots never used, free count
   * - ``qm_link_mem``
     - core
     - eight link banks and their port schedule
   * - ``qm_state_mem``
     - core
     - two circuit-state banks, write forwarding, initialization sweep
   * - ``qm_depth``
     - core
     - ``CIRCUITS`` depth counters of 13 bits, three update buses,
       clock-gated by group
   * - ``qm_max_tree``
     - core
     - pipelined maximum over the counters, lowest index on ties, circuit 0
       masked
   * - ``qm_pushout``
     - core
     - victim capture and the tail walk
   * - ``qm_dequeue``
     - core
     - scheduler requests, responses and slot releases
   * - ``qm_mgmt``
     - core
     - management cell decode, registers, counters, response cells
   * - ``qm_east_out``
     - core
     - word pipeline to the east port with the slot
   * - ``dharana_qm``
     - both
     - instances and wiring

Wrappers: ``qm_sram_512x32`` (the kit's
``sky130_sram_2kbyte_1rw1r_32x512_8`` with a register stage on port 0),
``qm_clock_gate``, ``qm_sync`` and ``qm_reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Count
     - Contents
   * - ``u_hold_ram``
     - 1
     - cell words, 39 cells of 13 words; port 0 writes, port 1 reads
   * - ``u_link_ram0`` to ``u_link_ram7``
     - 8
     - per slot: next (12), previous (12), EOF, CLP; bank is slot[11:9],
       word is slot[8:0]
   * - ``u_state_ram0``, ``u_state_ram1``
     - 2
     - per circuit: head, tail and flags in bank 0; queued EOF cells and
       threshold in bank 1

The macros give read data after the falling edge. The kit has a typical
Liberty view of them only, so the flow derives the slow and fast views from
it, scaling every delay, slew and constraint table by the largest delay
ratio of four kit cells at the slow corner (2.67) and the smallest at the
fast one (0.58). On top of that the SDC derates the macros by 10%. Read
data then leaves about 1.2 ns after the falling edge at the slow corner, and
a read takes one cycle into a register. Every SRAM timing figure rests on
these derived views, and the SRAM power on the 6 mW of the specification,
so both are estimates. Port 0 of every macro faces
the die edge and passes through a register stage in the edge strip, which
adds one cycle each way; port 1 faces the channel.

Cell time and port schedule
---------------------------

The core runs a free-running cell time of 13 phases. Port 1 of every link
bank belongs to the push-out walk. Port 0 of the link banks serves the
scheduled accesses in even phases 0 to 10 only, so that every two-cycle walk
step has a port-0 cycle free in its bank, across the boundary between two
cell times too: phase 12 and the odd phases belong to the walk's free-list
writes. The state banks are read on port 1 in the cycle that an engine needs
and written on port 0; a compare of circuit indexes forwards the writes
still in flight to a read of the same circuit. The reference model checks
the schedule over two cell times.

.. list-table:: Port schedule of one cell time
   :header-rows: 1

   * - Phase
     - Link banks, port 0
     - State banks, port 1 read
     - State banks, port 0 write issued
   * - 0
     - free-list refill read
     - dequeue
     - 
   * - 1
     - walk push write
     - admission
     - push-out capture or close
   * - 2
     - dequeue head-entry read
     - 
     - 
   * - 3
     - walk push write
     - 
     - 
   * - 4
     - spare
     - 
     - 
   * - 5
     - walk push write
     - link
     - admission flags
   * - 6
     - release push write
     - 
     - dequeue (head, frames, flags)
   * - 7
     - walk push write
     - 
     - 
   * - 8
     - link new entry write
     - management
     - link (tail, head, frames, flags)
   * - 9
     - walk push write
     - 
     - management threshold
   * - 10
     - link old tail's next, masked write
     - 
     - 
   * - 11
     - walk push write
     - push-out capture or close
     - 
   * - 12
     - walk push write
     - 
     - 

Port 1 of the link banks carries only the walk's reads. The state banks see
five reads and five writes per cell time. Writes issued in phase N reach the
macro one cycle later through the port-0 register stage. The reads forward
the writes still in flight by byte lane: the dequeue and admission reads
forward a push-out write, the link read forwards the admission and dequeue
writes, and the management read forwards the link write; no read needs more
than two. On port 0 alone, without forwarding, the same work would hold the
state banks for 26 of the 13 cycles.

Enqueue
-------

The core takes a whole cell from the crossing only at phase 0 of a cell
time, one word a cycle, and writes it into the holding FIFO. Admission works
on the cell at the head of the holding FIFO, in that cell's enqueue cell
time, from a fresh state read and the circuit's depth (a two-stage 512:1
multiplexer). When the holding FIFO is empty, the arriving cell is the head
in the cycle that it leaves the crossing. The state banks sit at the east
end, next to the east port, for the latency budget:

.. list-table:: Enqueue pipeline with the holding FIFO empty
   :header-rows: 1

   * - Phase
     - Step
   * - 0
     - word 0 leaves the crossing and is written into the holding FIFO; the
       cell's circuit, EOF and CLP are latched for admission
   * - 1
     - state read on port 1 of both state banks; depth read (two-stage
       multiplexer)
   * - 2
     - read data arrive after the falling edge and are registered
   * - 3
     - writes in flight forwarded; depth compared with the threshold
   * - 4
     - decision; the slot is the free list's head
   * - 5
     - read address of word 0 on port 1 of the holding FIFO
   * - 6
     - word 0 arrives after the falling edge and is registered
   * - 7
     - word 0 and the slot in the east pipeline register
   * - 8
     - word 0 and the slot in the east port register (``cm_valid``)

The budget of 8 cycles is met with no cycle to spare. The decision at phase
4 is also where a cell that finds no slot asks for push-out.

A cell that finds no free slot waits at the head and is decided again from a
fresh state read in the next cell time. The slot is linked into its circuit's
queue only after the cell's word 12 is accepted at the east port.

Push-out
--------

When a cell would be admitted but no slot is free, ``qm_pushout`` takes the
comparison tree's maximum, registered at phase 9, as the victim at phase 10
if no slot is free then. If that circuit still has an admitted cell awaiting
linking, no victim is taken in that cell time, and the choice is made again
in the next one. The victim is captured at the next phase 0 with a
scheduled state read-modify-write that sets the push-out mark and, if the
tail frame is still arriving, the discarding flag. The walk keeps the
victim's live head and linked count in registers, and every dequeue of the
victim during the walk goes through them. The walk goes back from the tail
over the previous pointers on port 1 of the eight link banks: address,
bank, read data after the falling edge, a register beside the bank, then
the eight-way multiplexer on a registered select and the next address in
the following cycle. That loop cannot be pipelined further, so
``qm_pushout`` sits at the centroid of the link banks. Each step returns one slot to the free list and
decrements the depth. The walk ends at the previous frame's EOF cell, which
becomes the tail, or when the count reaches zero. If the frame is partly
dequeued its EOF cell is kept. Its closing state write keeps the head that
the dequeues left and clears the mark.

Comparison tree
---------------

The tree finds the maximum of the ``CIRCUITS`` counters in registered stages
of two comparison levels each. The counters take three update buses
(enqueue +1, dequeue -1, push-out -1), each registered again in every
counter group, so that the broadcast has one short net per group.

Floorplan
---------

The die is 3,740 by 1,870 um (6.99 mm2, aspect 2.0), with the core 5.5 um
inside it. The outline follows from the macro rows: five macros of 683.1 um
and four gaps of 60 um make a row 3,655.5 um long, and two rows of 416.5 um
with their strips and the channel make the height. At the 7.0 mm2 ceiling
that leaves a channel of 942.8 um between the rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Size or place
     - Reason
   * - north row, west to east
     - ``u_link_ram0`` to ``u_link_ram3``, ``u_state_ram0``, mirrored (MX)
     - port 1 of every macro faces the channel, so the walk's loop is short
   * - south row, west to east
     - ``u_link_ram4`` to ``u_link_ram7``, ``u_state_ram1``, unmirrored (R0)
     - as above
   * - macro gaps
     - 60 um, soft placement blockage
     - port-0 and edge-pin wiring
   * - edge strips
     - 15 rows (40.8 um) between each row and the die edge
     - a register stage for every port-0 pin (R9)
   * - ``u_hold_ram``
     - turned (R270), 165.6 um from the west core edge, centred in the channel
     - its write pins face the crossing at the west edge; its port-0 stage
       sits in a 40 um band west of it
   * - macro tops
     - 0.8 um above a multiple of 6.9 um
     - keeps the router's tracks clear of the macro pins
   * - west pins
     - ``clk_line`` and the ``cin_`` port, along the channel
     - header lookup abuts there
   * - west port registers
     - every register of ``qm_cell_in`` in a region 40 um wide at the west
       pins, reaching 30 um past the outermost ``cin_`` pins
     - the port's 32 data wires switch with almost every word; placed
       freely, the port followed the core 1.4 mm east and the repair drove
       those wires with about 200 inverters
   * - east port registers
     - the ``cm_`` port and skid registers in a region 40 um wide at the
       east pins, reaching 30 um past the outermost ``cm_`` pins
     - the long wire from the holding FIFO lies ahead of them, in a whole
       cycle
   * - east pins
     - the ``cm_`` port, along the channel
     - next to the state banks and the east pipeline
   * - north pins
     - ``sch_deq_`` and ``sch_rsp_`` over the gap between
       ``u_link_ram2`` and ``u_link_ram3``, ``sch_rel_`` over the next gap
       east
     - the two gaps nearest the dequeue logic
   * - south pins
     - ``clk_core``, ``rst_core_n``, ``test_mode`` and ``scan_en`` under
       the gap between ``u_link_ram6`` and ``u_link_ram7``, ``rst_line_n``
       and the line chains' scan ports under the westmost gap, and the core
       chains' scan ports in chain order under the other three
     - the tester's side. The clock rises through the gap under the middle
       of the logic, and a pin under a macro has to be routed around it.

The depth counters, the comparison tree and ``qm_pushout`` fill the channel;
the placer puts them near the centroid of the eight link banks, which is
where the walk's loop wants them. Taps are placed every 14 um in every row.
The floorplan check (``make check-floorplan``) holds the placed design to
this table: outline and aspect, macro rows, orientations, gaps and grid,
halos and blockages, port-0 registers in their strips, pin edges, the grid's
feed pins, the signal layers and the sixteen scan chains.

Release 1.0 placed the pins in these regions with the pin placer, which
orders them by the netlist. From release 1.1 on, the floorplan places every
signal pin from a table of release 1.0's pins (flow/pins_release_1_0.tcl),
so that a later netlist keeps the block's pin-out, and the floorplan check
compares the placed pins with the table in layer and box.

Power grid
----------

met1 rails (0.48 um) run along every row, met4 straps (1.6 um, every
110.4 um) run north to south, and met5 straps (3.2 um, VDD and VSS 12 um
apart, a pair every 100.76 um) run east to west over the whole die, macros
included. met5 carries nothing but the grid. The supply enters only at the
met5 strap ends on the west and east edges (42 pins per net), which is how
the chip feeds the block. The macros join the grid through their met4 ring
pins (``vccd1`` and ``vssd1``). The turned holding FIFO's ring runs east to
west, so two extra met5 pairs lie over it.

The strap sizes follow from the 3% limit at the typical corner (54 mV per
rail). With 11 SRAMs at 6 mW and 87 mW of logic (the placement estimate at
10% toggle), the block draws 153 mW, 85 mA per rail. Each met5 strap of a
net carries the current of its band of height P, drawn evenly along the
width W and fed from both ends, so its largest drop is at the middle:

.. math::

   \Delta V_5 = \frac{I \, \rho_5 \, W}{8 \, H} \cdot \frac{P}{w_5}
            = 0.61\ \text{mV} \cdot \frac{P}{w_5}

with I = 85 mA, rho5 = 0.0285 ohm/sq, W = 3,740 um and H = 1,870 um. Half the
budget (27 mV) for met5 allows P/w5 up to 44; the grid uses 100.76/3.2 =
31.5, which gives 19.1 mV. The met4 straps between two met5 pairs add
0.05 mV and the met1 rails between met4 straps 0.013 mV. The grid analysis
at placement read 19.5 mV on VDD and 19.6 mV on VSS (1.09%). The met4 straps
take about 4% of the met4 tracks.

Clock trees
-----------

``clk_core`` enters at the south edge under the gap between ``u_link_ram6``
and ``u_link_ram7`` (x = 2,242 um), which lies under the middle of the
channel's logic: the clock pins in the channel have their centroid at
x = 2,152 um. From the pin a trunk that the flow places itself carries the
clock to sixteen taps, and the tree builder makes the tree below each tap.
``clk_line`` has the builder's own small tree at the west edge.

.. list-table:: Trunk of ``clk_core``
   :header-rows: 1

   * - Cell
     - Count
     - Place
     - Drives
   * - root, ``clkinv_16``
     - 2
     - at the pin
     - a riser of its own (912 um of met4 up the gap to the middle of the
       channel) and at most four hub inputs
   * - hub, ``clkinv_16``
     - 7
     - at the top of the risers
     - one stretch of the spine each, on met3 along the middle of the
       channel, of at most five stops within 600 um
   * - relay, ``clkbuf_16``
     - 7
     - evenly along the way to a stretch that begins over 1,000 um from
       the risers, each wire within 1,000 um
     - the next relay, or the column taps of that stretch
   * - tap, ``clkbuf_16``
     - 8
     - at the centroid of a column of the channel, at most 650 clock pins
       and 450 um wide
     - the builder's tree for that column
   * - feeder, ``clkbuf_16``
     - 8
     - on the spine at each gap, one for either strip
     - 912 um of met4 through the gap to a strip tap
   * - strip tap, ``clkbuf_16``
     - 8
     - in the strip at each gap
     - the builder's tree for the strip's registers and ``clk0`` pins
       nearest that gap

The root and the hubs carry the largest loads, and there an inverter is
used: a ``clkinv_16`` stage takes about 0.3 ns at the slow corner where a
``clkbuf_16`` with the same load takes 0.4 ns, and the two inversions
cancel. The relay, taps and feeders are buffers, so every tap sees the
clock's own sense. Below the taps the builder uses ``clkinv_4``, ``_8`` and
``_16``.

Each register and macro clock pin joins the tap of its place. A row macro's
``clk0`` faces the die edge and joins the strip tap with its port-0
registers, and its ``clk1`` faces the channel and joins the column that holds
it. Every gated branch behind a clock gate gets its tree first, in a call of
its own, and the taps' trees after it, so that the builder counts each
gate's tree and balances the gate against the registers beside it. Since
the builder balances each tap on its own, the flow then evens out the taps
against the latest one. In each round every tap that misses by more than
40 ps at the slow corner takes the one step whose nominal delay leaves the
smallest miss: a buffer or delay cell in front of it, one of its own pads
changed to the next slower or faster kind (with a ``clkbuf_16`` pad added
where that comes nearer), or the tap buffer a size smaller or larger. Every tap, and so every macro, then sees about the latency of
the registers that it talks to. The builder's own nets keep 10% of the
0.5 ns slew limit in hand.

The wire of the trunk is a small part of its delay. With the platform's
values (0.157 ohm/um on met3 and met4, 0.215 and 0.148 fF/um) a riser is
143 ohm and 0.135 pF, and with four hub inputs (0.15 pF) at its top its
Elmore delay is 31 ps. A root drives at most four hubs for the slew limit:
with one root for all seven, the sign-off's extraction read 0.20 pF of
riser and 0.25 to 0.29 pF of hub inputs, and 0.51 ns of slew at the hubs. The 1,486 um of met3 to the west end are 233 ohm and
0.32 pF, 43 ps. The cells set the latency, and the latest of the taps sets
it for all. From the kit's Liberty tables at the slow corner (ss, 1.60 V,
100 C) and the loads of the layout, the two longest chains are:

.. list-table:: Latency of the longest chains at the slow corner
   :header-rows: 1

   * - Stage
     - West end of the channel (ns)
     - Behind a clock gate (ns)
   * - port driver (``buf_4`` of the constraints)
     - 0.15
     - 0.15
   * - root, 0.33 pF
     - 0.36
     - 0.36
   * - hub, 0.27 pF to the west end, 0.13 pF in the middle
     - 0.39
     - 0.27
   * - relay, 0.14 pF
     - 0.46
     - 
   * - tap
     - 0.33
     - 0.37
   * - builder's inverters to the register or the gate
     - 1.11 (four)
     - 0.48 (two)
   * - clock gate, ``sdlclkp_4``
     - 
     - 0.42
   * - builder's inverters behind the gate (208 registers)
     - 
     - 0.60 (four)
   * - total
     - 2.80
     - 2.65

With the wire this comes to about 2.9 ns, the latency that this floorplan
and these cells allow. The west end sets it, one relay deeper than the
rest: without the relay its hub drove 2,300 um of wire and broke the slew
limit. The flow evened the taps out to 2.99 ns by placement estimates, and
once routed and extracted the mean arrival is 3.10 ns.

The layout as built and signed off (sign-off figures, ``clk_core`` at the
slow corner unless named) is compared here with the builder's own tree from
the old pin at the south centre:

.. list-table::
   :header-rows: 1

   * - Figure
     - Builder's tree
     - Trunk and taps
   * - mean clock arrival, ss / tt / ff
     - 4.23 / 2.41 / 1.63 ns
     - 3.10 / 1.76 / 1.19 ns
   * - skew over all registers
     - 0.524 ns
     - 0.265 ns
   * - port registers off the mean, worst
     - 0.185 ns
     - 0.140 ns
   * - clock slew at registers, tt
     - 112 ps
     - 101 ps
   * - worst setup slack, func / shift
     - +0.420 / +1.343 ns
     - +0.480 / +1.969 ns
   * - worst hold slack, ff, func / shift
     - +0.104 / +0.105 ns
     - +0.096 / +0.104 ns
   * - ``clk_line`` mean arrival
     - 1.44 ns
     - 1.35 ns

The port registers lie within 2% of the period of the mean arrival at
every corner, by interface: ``cm_`` from -0.122 to -0.055 ns, ``sch_`` from
-0.064 to +0.118 ns and the core scan ports from -0.140 to +0.072 ns at the
slow corner. In the routed layout the SRAM clock pins lie from 239 ps early
to 71 ps late at the slow corner (290 ps early to 145 ps late with the
builder's tree), the west end's earliest. The steps, the congestion
pictures and what was tried are recorded in runs/.

RTL freeze
----------

The RTL is frozen at commit 49475be; from there on an RTL change needs a
reason from a report, a review or a failing test. The outline is fixed at
3,740 by 1,870 um (6.994 mm2, aspect 2.0), with a core of 3,728.8 by
1,857.8 um (6.927 mm2). After scan insertion the cells take 0.686 mm2 and the
macros 3.130 mm2, which is 55.1% of the core (56.0% with the taps), as the
outline report of the flow measures it. Routed, with the clock trees, repair
buffers and antenna diodes, the design fills 57.2% of the core (58.1% with
the taps).

Synthesis of the frozen RTL gave three warnings. One of them led to the only
RTL change since the freeze, and the other two were traced to the reset
paths and left as they are.

The holding FIFO read its 39 busy flags at the write region and its 39
descriptors at the read region through 6-bit region numbers, and synthesis
warned that both reads can pass the end of their arrays. Such a read has no
defined value, so synthesis picked one, and the equivalence check had to
accept any value of the RTL there. Both reads now go through 64 entries, one
for every region code, and the codes past the last region read as a free
region with an empty descriptor. Synthesis no longer warns, and the routed
netlist proves equal to the RTL with the allowance for undefined values
removed from the equivalence job. Without that allowance, the frozen RTL
gave no proof against its own synthesized netlist. The testbench (12 runs),
the unit tests and the four-state check pass on the changed RTL, and the
routed layout closes with 0.391 ns of setup slack (func, slow) and 0.093 ns
of hold slack (fast).

Synthesis also warned that a multiplexer before a clear, or before the first
stage of a possible synchronizer, was built of gates that may glitch when the
select and an arm change together, because the three-pair AND-OR cell was
barred. This appeared only while the flow barred that cell with the rest of
the late kit update's bans. The multiplexers are the test-mode bypasses of
the three reset synchronizers (``u_core_reset_sync``,
``u_core_reset_line_sync`` and ``u_cell_in.u_ready_reset_sync``). They drive
every asynchronous clear but those of the synchronizers' own stages, among
them the clear of ``u_cell_in.u_line_reset_sync``, which synchronizes
``rst_line_n`` as data. A trial synthesis without the three multiplexers gave
no warning, and one without any single one of them still gave it. Their
select is ``test_mode``, a static input held at 0 in func and at 1 in shift,
so it never changes together with an arm while the design runs, and they
were not changed. The netlist uses the same multiplexer cells whether or not
the cell is barred.

The third warning concerns the clear of ``ready_q``, the west port's ready
flop. Synthesis warned that two registers that change on a ``clk_line`` edge
meet in that clear and may pulse it. The two registers are the last stages
of ``u_cell_in.u_ready_reset_sync`` (the line reset) and
``u_core_reset_line_sync`` (the core reset synchronized into ``clk_line``).
Both are line-domain resets. Each is asserted asynchronously by its pin and
released on a ``clk_line`` edge, and the last stage of a reset synchronizer
can only rise at an edge because its first stage is cleared with it and
rises first. An AND of two signals that can only rise at an edge cannot
pulse there, and in test mode both clears come straight from the pins. The
warning takes no account of the states that the two registers can reach.
The finding is not a fault, and the RTL was not changed.

Release 1.1
~~~~~~~~~~~

Release 1.1 recovers logic power without changing what the design does on
any cycle. The sign-off of release 1.0 at the typical corner, on the
sign-off workload, gave 57.3 mW of logic power (clock 20.3 mW, sequential
28.8 mW, combinational 8.2 mW). Of that, 8.8 mW fell on the 1,870 stage
registers of ``u_max_tree`` and 5.4 mW on the 1,711 cells of
``u_cdc_fifo``, whose buffer words had no clock gate and reloaded through
their multiplexers on every ``clk_line`` edge. The goal is at most 45.8 mW.
Registers that hold their value in most cycles now sit behind a
``qm_clock_gate`` whose enable is high only in the cycles where the
register takes a new value. Every gate has the test enable of the other
gates (``test_mode | scan_en``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gates
     - Enable
   * - ``qm_cdc_fifo``
     - 52 buffer words of 32 bits and the four circuit registers
     - 52, one per word
     - the word is written
   * - ``qm_max_tree``
     - ``depth_q`` and ``index_q`` of every stage node (1,870 flops)
     - 119, one per node
     - the node's winner or winner depth differs from the value held
       (release 1.3: a counter or stage below loaded at the last edge)
   * - ``qm_mgmt``
     - ``dropped_q``, ``pushed_out_q``, ``command_q`` and the eight response
       registers (333 flops)
     - 4
     - a drop, a push-out, a command read, a response gathered
       (release 1.3: each counter gate also on a read and clear)
   * - ``qm_east_out``
     - the three skid FIFO entries and the skid register (184 flops)
     - 2
     - the FIFO shifts or takes a word, the port stalls a word

A crossing buffer is written one word per ``clk_line`` cycle, so a gate per
word clocks 32 flops (41 with the circuit) on a write and none otherwise. A
gate per cell would clock all 13 words of the cell at each of its writes.
The load enables stay in front of the gated buffer words, the command and
response registers and the skid register, because test mode opens every gate and
the testbench runs traffic in test mode with ``scan_en`` low. Without them
the words would take ``write_data`` on every edge in that mode.

Every stage level of the tree is gated, since the smallest node holds 15
flops and the upper levels change no more often than the lower ones. One
gate per node keeps the enable to a 13-bit compare, a compare of the index
bits and an OR, with no OR across nodes in front of the latch. The enable
path starts where the data path of the stage starts and passes both
comparison levels. The synthesized netlist, timed without wires and with
ideal clocks at the slow corner, gives the worst enable path of each level
0.75 to 1.15 ns less slack than the worst data path into the same level
(2.60 against 3.35 ns at level 2). The gate's clock pin is reached earlier
than its registers by the gate and its small tree, about 0.5 to 1.0 ns, so
the enable path becomes the tree's limit at about 1.6 ns by that measure.
The worst path of the 1.0 netlist had 1.58 ns by the same measure and met
with 0.480 ns in the 1.0 layout, so the enable paths are expected to close
in layout. The first layout of release 1.1 confirms it: its worst enable
path meets with +0.369 ns at the slow corner in the flow's own report
(runs/layout_1_1.rst). The kit-update ECO costs these paths about
0.37 ns more than the frozen layout, because the swapped AOI and OAI cells
load their drivers more, so the flow keeps 0.5 ns of setup margin in its
repair after the tree and at global route.

The holding FIFO's write and read pointers (15 flops each, with
``fill_base_q`` 24 on a take) change once a cell time at most and were left
ungated, as were the ``qm_mgmt`` consume registers (15 flops) and the east
port's queued and reading entries (28 and 19 flops). By the estimate below
each of them would save about 0.1 mW, and they were not gated in this
release. The east port's word pipeline and
port registers take a new value in most cycles. The ``state_write_*``
registers of ``qm_mgmt`` (81 flops, 59 of them constant) follow
``command_q`` one edge later and have no reset, so a gate would leave the
constant bits unknown from reset to the first command, and they were left
as they are.

Synthesis gives 65,674 cells and 238 clock gates, against 60,933 cells and
61 gates for release 1.0 in the same flow. A trial synthesis with the
crossing and tree gates alone gave 65,659 cells, so the six other gates add
15 cells and the growth is in the tree's compares and in how synthesis
rebuilt the comparison levels around them.

The savings below are estimated, not measured. The 1.0 sign-off puts
4.7 uW on each tree stage flop clocked at 100 MHz and 3.2 uW on each
crossing flop at 77.76 MHz. A gate that is clocked in every cycle is
counted as 2.5 such flops, from its clock pin of 3.6 fF against 1.8 fF and
its latch. The gated flops are counted as idle, because a counter update
changes at most one node per stage level and a word is written once per
cell.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops gated
     - Gates
     - Saved (mW, typical)
   * - ``u_max_tree``
     - 1,870
     - 119
     - about 7.4
   * - ``u_cdc_fifo``
     - 1,700
     - 52
     - about 5.0
   * - ``u_mgmt``
     - 333
     - 4
     - about 1.5
   * - ``u_east_out``
     - 184
     - 2
     - about 0.8

That is about 14.7 mW, which brings the logic power to about 42.6 mW,
before the smaller load on the ungated clock tree is counted. Only a
sign-off of the layout at the typical corner measures it: the clean
sign-off of release 1.1 at d7e43be gives 38.39 mW on the frozen layout and
39.87 mW on the ECO (runs/release_1_1.rst).

Each gate has a unit test that compares its registers on every cycle with
an ungated copy loaded on every edge, and counts the pulses of its gated
clock in every cycle against the enable. The crossing test judges the 52
word gates, the depth and tree test the stage gates (with a run of the test
enable high), and the core test the ``qm_mgmt`` and ``qm_east_out`` gates.
``make unit-planted`` plants each enable stuck at 1 and stuck at 0 in a
copy of the RTL and expects the test to fail on that gate's pulse count,
and for a stuck-at-0 enable also on its ungated copy. A stuck-at-1
enable changes only power and is caught by the pulse count alone. The
design review's cases for release 1.1 added core runs with the test enable
high and the east port stalled for several cycles (``test_stalls``) and
with ``cm_ready`` strictly alternating (``alternate``), a crossing run with
the test enable high, and the tree test at 352 circuits, each with planted
faults of its own in ``make unit-planted`` (24 in all). The unit tests, the
planted faults, the testbench (13 runs), the model checks and the
four-state check pass on release 1.1, and the synthesized netlist proves
equal to the RTL. Its layouts and sign-off runs are in runs/layout_1_1.rst
and runs/release_1_1.rst. In release 1.3 ``make unit-planted`` plants 26
clock gate faults (tests/unit/run_planted.sh) and 10 read-and-clear faults
(tests/unit/run_mgmt_planted.sh).

Release 1.2
~~~~~~~~~~~

Release 1.2 added read and clear (opcode 4, the interface specification's
Management section) as a late change that had to leave the base masks as
they were. The base therefore carries spare cells, and the change was made
on the kit-update layout by rewiring spares in metal only. The RTL and
testbench change was a patch in eco/ that make applied to a copy, so that
rtl/ and tb/ still built the base. Release 1.3 carries read and clear in
rtl/ and tb/ and retires the metal stage, and release 1.2 still builds at
commit 73b0566.

The change itself is small. Opcode 4 decodes as a read for the state read
and the gather, and a clear strobe in the gather cycle opens the two event
counters' clock gates and loads each counter with the event of that cycle.
In the metal ECO that was an opcode decode of about seven cells, the clear
and its complement, an OR in front of each counter's gate enable, a
multiplexer on each counter's bit 0 and an AND gate on each of the other 62
bits, with four buffers for the complement's fan-out: about 80 cells, 63 of
them two-input AND gates, all within 150 um of the counters.

Spare cells
^^^^^^^^^^^

The spares are added after global placement, in tiles of 23 cells and a
tie cell:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per tile
     - Use
   * - ``and2_1``
     - 6
     - gating a register input, as in read and clear
   * - ``nand2_1``, ``nor2_1``, ``or2_1``
     - 2 each
     - decodes and enables
   * - ``xor2_1``
     - 1
     - a compare or a counter bit
   * - ``inv_2``
     - 2
     - inversions
   * - ``buf_4``
     - 2
     - a new net's long wire or fan-out
   * - ``mux2_1``
     - 2
     - a register's new source
   * - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - a term added to an enable or a condition
   * - ``dfrtp_1``
     - 2
     - a state bit with the core reset

The late changes expected in such a block fall in the control units:
management, admission, push-out, dequeue and the east port. Read and clear
needed 63 AND gates near the management counters, so 12 tiles (72 AND
gates) sit among those counters, and 2 tiles at the command register for
the opcode decode. Each of the other four units has 4 tiles among its
cells, enough for a change of a few dozen gates each. A group's cells are
split into as many clusters as it has tiles (k-means), and each tile sits
at its cluster's centre, snapped to a 30 by 16 um grid so that no two
tiles overlap: the counters span about 200 by 80 um, and a tile centred
on their mean left the AND gates at the ends of the span 80 to 100 um
from the gates that make their bits, too far for those small gates' slew.
Each tile has two ``buf_4``, so that a new gate whose loads lie far away
drives them through a buffer beside it. A further 28 tiles lie on a
300 um grid in three rows across the logic band, so that a spare is
within about 150 um of any logic. That gives 58 tiles, 1,334 spare cells
and 58 tie cells (10,595 um2), about 1.5% of the layout's standard cells
and 1% of their area. No spare is a cell that the kit
update bans, so the kit-update ECO leaves every spare in place.

Every spare input is tied to its tile's tie cell, and outputs are left
unconnected. The gates and tie cells are dont_touch, so that repair leaves
them alone. The spare flops take their clock from ``clk_core`` before the
clock tree is built, so that they are sinks of the tree and a change that
uses one need not touch the tree. They are left without dont_touch, since
the tree builder stops on a dont_touch sink. The spare flops are plain
flops outside the scan chains. A chain keeps its length and order from the
base, so that the tester's patterns stay valid after a metal ECO; a spare
flop taken into use by such an ECO is not scanned, and the ECO's record
lists it.

Timing of the ECOs
^^^^^^^^^^^^^^^^^^

A metal ECO is judged by the flow before its sign-off, so in release 1.2
both ECO stages timed their layouts on SPEF that OpenROAD extracts as the
sign-off does. The router's own extraction read the kit-update layout's
gate enables 0.39 ns worse (runs/eco_timing_1_2.rst). The kit-update ECO
keeps the best of its repair rounds and still times on that SPEF. In
release 1.2 it also repaired the 64 event counter registers with 0.65 ns
more setup uncertainty than the SDC's, the cost that the read-and-clear
gates put on the pushed-out counter's top bit, so that the metal ECO found
that room in the layout (runs/metal_eco.rst). Release 1.3 carries read and
clear in the RTL and takes that reserve out.

The clock tree is built and its taps evened on estimates made with the
slow extraction rules, which cut the sign-off's skew from 0.374 to
0.328 ns. Evened taps took away the early clock that the west SRAMs' read
ports had by accident, so each SRAM read port whose reads have less than
1 ns of setup is moved to a tree net 0.3 ns ahead of the taps' mean, where
the hold into that port allows it (runs/clock_skew_1_2.rst). Such a net's
driver must lie within 300 um of the pin, and a net takes one such pin
only: on the base with clustered spares, three read clocks went to one
tap's output net 800 to 1,200 um away and broke the slew limit by 0.75 ns
(runs/metal_eco.rst). From release 1.3 a read port with no such net gets a
``clkbuf_16`` of its own beside the driver of the same-sense net whose
arrival lies nearest the aim less 0.25 ns, and that buffer drives the pin
alone.

The frozen flow's last stage repairs the routed layout to a setup margin
kept for the kit-update ECO. It takes fill and decap out first and prices
area as the kit-update ECO does. With full rows it had left 205 endpoints
short of the margin, and the kit-update ECO of that base missed setup on
the comparison tree's gate enables (runs/metal_eco.rst). The margin was
0.5 ns in release 1.2. From release 1.3 it is 0.35 ns, with more on the
endpoint groups that lost most in release 1.2's kit-update ECO, and room
for one spare gate in front of the registers that a management command
can change (flow/margins.tcl).

In release 1.2 the reset, scan enable and test enable nets were still
buffered by repair. Held buffer trees from their drivers cut the core reset
from 26 buffers to 14 on the frozen layout, but the kit-update ECO on that
base missed setup by 0.27 ns, so that base did not carry them
(runs/reset_trees_1_2.rst, which also counts where repair's 19,000 cells
go). Release 1.3 builds them again.

Release 1.3
~~~~~~~~~~~

Release 1.3 is a speed grade: ``clk_core`` runs at 9.0 ns (111.1 MHz) in
func mode, on a new base, and read and clear is part of the RTL, so no
metal-only change is pending. Every cycle count at the ports stays, and the
port budgets stay in ns, so the east and north ports lose the whole 1 ns.
A first layout of release 1.2's RTL at 9.0 ns, read at global route, missed
by 0.76 ns on four path classes (runs/speed_grade_1_3.rst), and each was
fixed at its cause:

* Comparison tree gate enables. A stage's gate was enabled when its winner
  differed from the value held, two comparison levels and a 13-bit
  equality in front of a latch whose clock pin is about 1 ns ahead of the
  registers. Each stage now has ``load_q``, set one cycle after a counter
  or a stage below it loaded (``updating`` from ``qm_depth`` at the
  leaves), and the gate takes ``load_q`` directly. A stage thus still holds
  the winner of its children of the cycle before, so both outputs are
  unchanged on every cycle. A load that leaves a stage as it was costs
  only its clock pulse, about twice as many pulses as before.
* The push-out walk's read. The link banks' read data come after the
  falling edge and crossed the eight-way multiplexer and the die in half a
  cycle. Each bank's prev pointer and flags are now registered beside the
  bank (``walk_field_q``), and the select follows one edge later, so the
  multiplexer and the wire to ``qm_pushout`` take the next cycle's address
  path. ``qm_pushout`` reads ``walk_entry`` where it had ``current_q`` and
  the examined flags.
* The depth counters. The decoded change drove an adder, which synthesis
  built as a chain of full adders (about 1 ns each at ss). Each counter
  now forms +1, -1 and -2 from its own value and the change selects one.
* The east port. The holding FIFO lies at the west end of the channel,
  and the port and skid registers settled between it and the east pins,
  2.3 ns of wire from the pins against the 4.0 ns that the budget leaves.
  The floorplan holds them in a region at the pins (40 by 170 um), so the
  long wire lies ahead of them in a whole cycle.

The layout also changes in these places:

* The holding FIFO's port-1 read registers (``u_east_out.word_data_q`` and
  ``u_mgmt.command_q``) are held in a region 30 um wide beside its data
  pins. Its read data come after the falling edge, and with the east port
  at the east pins those registers had followed it 2.6 mm away.
* SRAM read clocks that find no earlier net within 300 um get a
  ``clkbuf_16`` branch of their own from a net of the same sense, kept only
  if the pin then arrives earlier (the Clock trees section).
* The taps are evened step by step, each round taking the one step (a pad,
  a pad of another kind, or another tap size) that leaves the smallest
  miss, and a stretch far from the riser gets its relays spaced evenly.
* The core reset, scan enable and test enable are built as held buffer
  trees again, since the kit-update ECO's setup loss with them came from
  the gate enables, which no longer bind. The repair stage stops if the
  core reset's clears are not found behind its synchronizer. On the
  routed frozen layout of the clean sign-off the core reset reaches its
  7,005 clears 0.7 to 7.0 ns after the synchronizer at ss, within the slew
  limit, and its latest path (to the port-0 strip of ``u_link_ram1``) is 24
  buffers deep: 8 tree buffers and 16 repeaters that design repair put on
  the long wire from the channel's tree to the strip's opening. The trees
  are therefore not yet as designed on the strips' feeds.
* The frozen flow keeps a setup margin for the kit-update ECO by endpoint
  group (flow/margins.tcl): each group's largest loss in release 1.2's ECO
  and 0.05 ns, 0.80 ns on the comparison tree's stages, whose loss in
  release 1.3's own ECO was 0.72 ns, and 0.35 ns for the rest. Registers
  that a management command can change also keep room for one spare gate
  in front of their D pins (0.50 ns on the event counters, 0.62 ns on the
  command register).
* The kit-update ECO gives the drive-0 drivers of the swapped cells drive
  1, and in each repair round sizes up the drivers of the nets over their
  limits before design repair. Design repair alone had mended 558 slew
  faults across 900 nets at a cost of 0.13 ns on the comparison tree.

The design review's Release 1.3 section lists the cases worked through the
RTL changes.

Verification
------------

The interface document is the specification, and model/ holds a reference
model of it with the port schedule check. The testbench in tb/ is
self-checking and written from the specification. Its runs are listed in
design.json; a sustained workload measures the figures that the limits hold
as goals and gives the activity for power:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Meaning
   * - ``enqueue_cycles_per_cell``
     - at most 13
     - core cycles per cell, draining a full holding FIFO
   * - ``dequeue_cycles_per_cell``
     - at most 13
     - core cycles per response, back-to-back requests
   * - ``pushout_cycles_per_slot``
     - at most 2
     - core cycles per returned slot, during a walk of at least 100 slots
   * - ``enqueue_latency_cycles``
     - at most 8
     - largest latency seen with slots free

Every slot is always in exactly one place: free (or above the fill counter),
one circuit's queue, admitted and not yet linked, or dequeued and awaiting
release. The testbench checks this at the end of every run, and an assertion
holds every depth counter above underflow.

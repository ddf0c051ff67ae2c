# dharana_qm reference model

from collections import deque, namedtuple

from . import schedule

SLOTS = 4096
CELL_WORDS = 13
INDEXES = 512
HOLD_CELLS = 39
CROSSING_CELLS = 4
INIT_CYCLES = 520
THRESHOLD_RESET = 4096
WORD_MASK = 0xFFFFFFFF
FIELD_MASK = 0x1FFF

# Take the slowest timing that the specification allows
CROSSING_DELAY = 5
EAST_LATENCY = 8
RESPONSE_LIMIT = 16
LINK_LIMIT = 26
TREE_SETTLE = 16

# Admission pauses while an admitted cell already waits behind the one that
# streams east, because the holding FIFO keeps the words of both.
EAST_BACKLOG = 2

OPCODE_THRESHOLD = 1
OPCODE_CONTROL = 2
OPCODE_READ = 3
OPCODE_READ_CLEAR = 4
RESPONSE_HEADER = 0x00000002

CELL_TIME = schedule.CELL_TIME

# Accesses that time the engines
ADMISSION_READ = schedule.find(schedule.SCHEDULE, "admission", "circuit state")
LINK_READ = schedule.find(schedule.SCHEDULE, "link", "circuit state")
DEQUEUE_READ = schedule.find(schedule.SCHEDULE, "dequeue", "circuit state")
PUSHOUT_READ = schedule.find(schedule.SCHEDULE, "push-out", "capture or close")
MANAGEMENT_READ = schedule.find(schedule.SCHEDULE, "management read", "circuit state")
RELEASE_WRITE = schedule.find(schedule.SCHEDULE, "release", "free list push")

ADMISSION_PHASE = ADMISSION_READ.cycle % CELL_TIME
DEQUEUE_PHASE = DEQUEUE_READ.cycle % CELL_TIME

# Run the engines in the phases and the order of their accesses
ENGINES = tuple((access.cycle % CELL_TIME, name) for access, name in sorted(
    ((ADMISSION_READ, "_admission"), (LINK_READ, "_link"), (DEQUEUE_READ, "_dequeue"),
     (PUSHOUT_READ, "_pushout_slot"), (MANAGEMENT_READ, "_management"), (RELEASE_WRITE, "_release")),
    key=lambda pair: pair[0].cycle))

# The state word holds the head's EOF and CLP, so the response leaves its
# port register the cycle after the state read returns
RESPONSE_DELAY = schedule.ready_cycle(DEQUEUE_READ) + 1 - DEQUEUE_READ.cycle

# The first slot returns one step after the walk's first read
WALK_DELAY = schedule.ready_cycle(PUSHOUT_READ) - PUSHOUT_READ.cycle + schedule.WALK_STEP

Response = namedtuple("Response", "cycle circuit slot eof clp empty")
Transfer = namedtuple("Transfer", "cycle slot circuit words")
Decision = namedtuple("Decision", "cycle circuit words outcome")
Return = namedtuple("Return", "cycle circuit slot")


class SchedulerError(Exception):
    pass


class ModelError(AssertionError):
    pass


def header_word(vpi, vci, eof, clp):
    return ((vpi & 0xFF) << 20) | ((vci & 0xFFFF) << 4) | (int(eof) << 1) | int(clp)


def command_word(opcode, circuit=0, value=0, tag=0):
    return ((opcode & 0xF) << 28) | ((tag & 0xF) << 24) | ((circuit & 0x1FF) << 15) | (value & FIELD_MASK)


def command_cell(opcode, circuit=0, value=0, tag=0):
    return [header_word(0, 0, True, False), command_word(opcode, circuit, value, tag)] + [0] * (CELL_WORDS - 2)


class Cell:
    __slots__ = ("circuit", "words")

    def __init__(self, circuit, words):
        self.circuit = circuit
        self.words = list(words)

    @property
    def eof(self):
        return bool(self.words[0] >> 1 & 1)

    @property
    def clp(self):
        return bool(self.words[0] & 1)


class Circuit:
    __slots__ = ("head", "tail", "frames", "threshold", "mid_frame", "discarding", "keep_eof",
                 "under_pushout", "partly_dequeued", "depth", "unlinked")

    def __init__(self):
        self.head = None
        self.tail = None
        self.frames = 0
        self.threshold = THRESHOLD_RESET
        self.mid_frame = False
        self.discarding = False
        self.keep_eof = False
        self.under_pushout = False
        self.partly_dequeued = False
        self.depth = 0
        self.unlinked = 0


class PushOut:
    def __init__(self, victim, cycle):
        self.victim = victim
        self.chosen = cycle
        self.stage = "waiting"
        self.captured = None
        self.closed = None
        self.pointer = None
        self.first = None
        self.kept = None
        self.frame_start = None
        self.live_count = 0
        self.next_step = None
        self.returned = []
        self.discard_set = False


class QueueManager:
    """Drive one core cycle per tick(). Offer cells, requests and releases
    before the tick in which they reach the port, and read the results from
    transfers, responses, decisions and returns."""

    def __init__(self, circuits=512):
        if not 192 <= circuits <= INDEXES:
            raise ValueError("circuits out of range")
        self.circuits = circuits
        self.cycle = 0
        self.cm_ready = True
        self.transfers = []
        self.responses = []
        self.decisions = []
        self.pushouts = []
        self.returns = []
        self.checks = 0
        self.core_reset()

    # Resets

    def core_reset(self):
        self.state = [Circuit() for _ in range(INDEXES)]
        self.next = [None] * SLOTS
        self.prev = [None] * SLOTS
        self.eof = [False] * SLOTS
        self.clp = [False] * SLOTS
        self.owner = [None] * SLOTS
        self.free_stack = []
        self.fill = 0
        self.held = set()

        self.receiving = None
        self.crossing = deque()
        self.hold = deque()
        self.east = deque()
        self.to_link = deque()

        self.dequeue_request = None
        self.dequeue_cell_time = None
        self.release_request = None
        self.release_cell_time = None

        self.command = None
        self.response = None
        self.pushout = None
        self.settle_until = 0

        self.dropped = 0
        self.pushed_out = 0
        self.sampled = (0, 0)
        self.control = 1
        self.cycle_count = 0

        self.init_left = INIT_CYCLES
        self.phase = 0
        self.cell_time = 0
        self.changed = True

    def line_reset(self):
        self.receiving = None

    # West port

    def initializing(self):
        return self.init_left > 0

    def cin_ready(self):
        if self.initializing():
            return False
        return self.receiving is not None or len(self.crossing) < CROSSING_CELLS

    def west_word(self, first, circuit, data):
        if not self.cin_ready():
            return False
        if first:
            self.receiving = (circuit, [data & WORD_MASK])
        elif self.receiving is not None:
            self.receiving[1].append(data & WORD_MASK)
        if self.receiving is not None and len(self.receiving[1]) == CELL_WORDS:
            circuit, words = self.receiving
            self.crossing.append((Cell(circuit, words), self.cycle + CROSSING_DELAY))
            self.receiving = None
        return True

    def offer_cell(self, circuit, words):
        if not self.cin_ready():
            return False
        for index, word in enumerate(words):
            self.west_word(index == 0, circuit, word)
        return True

    # North port

    def sch_deq_ready(self):
        if self.initializing() or self.dequeue_request is not None:
            return False
        if self.dequeue_cell_time == self.cell_time:
            return False
        return self._next_phase(DEQUEUE_PHASE, self.cycle + 1) + RESPONSE_DELAY <= self.cycle + RESPONSE_LIMIT

    def request_dequeue(self, circuit):
        if not self.sch_deq_ready():
            return False
        self.dequeue_request = (circuit, self.cycle)
        self.dequeue_cell_time = self.cell_time
        return True

    def sch_rel_ready(self):
        if self.initializing() or self.release_request is not None:
            return False
        return self.release_cell_time != self.cell_time

    def request_release(self, slot):
        if not self.sch_rel_ready():
            return False
        if slot not in self.held:
            raise SchedulerError(f"release of slot {slot}, which the scheduler does not hold")
        self.release_request = (slot, self.cycle)
        self.release_cell_time = self.cell_time
        return True

    # Registers

    def free_count(self):
        return len(self.free_stack) + SLOTS - self.fill

    def depth(self, circuit):
        return self.state[circuit].depth if circuit < self.circuits else 0

    def queue(self, circuit):
        slots = []
        slot = self.state[circuit].head
        while slot is not None:
            slots.append(slot)
            slot = self.next[slot]
        return slots

    # Clock

    def _next_phase(self, phase, cycle):
        first = self.cycle + self.init_left if self.initializing() else self.cycle - self.phase
        cycle = max(cycle, first)
        return cycle + (phase - (cycle - first)) % CELL_TIME

    def tick(self):
        if self.initializing():
            self.init_left -= 1
            self._advance(count_phase=False)
            return

        # Hold the counters as they stand before this cycle's events
        self.sampled = (self.dropped, self.pushed_out)

        if self.phase == 0:
            self._take_from_crossing()
        for phase, engine in ENGINES:
            if phase == self.phase:
                getattr(self, engine)()
        if self.pushout is not None and self.pushout.next_step == self.cycle:
            self._walk_step()
        self._east()

        if self.changed:
            self.check()
            self.changed = False
        self._advance(count_phase=True)

    def _advance(self, count_phase):
        self.cycle += 1
        self.cycle_count = (self.cycle_count + 1) & WORD_MASK
        if count_phase:
            self.phase += 1
            if self.phase == CELL_TIME:
                self.phase = 0
                self.cell_time += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.tick()

    # Crossing and holding FIFO

    def _take_from_crossing(self):
        if not self.crossing or self.crossing[0][1] > self.cycle:
            return
        if len(self.hold) + len(self.east) >= HOLD_CELLS:
            return
        cell, _ = self.crossing.popleft()
        self.hold.append(cell)
        self.changed = True

    # Admission

    def _admission(self):
        if len(self.east) >= EAST_BACKLOG or (self.response is None and not self.hold):
            return
        self.changed = True

        # A response cell goes ahead of the holding FIFO
        if self.response is not None:
            self._decide(self.response, from_hold=False)
            return
        cell = self.hold[0]
        if cell.circuit == 0:
            self.hold.popleft()
            self.command = cell
            self._log(cell, "management")
        elif cell.circuit >= self.circuits:
            self.hold.popleft()
            self._count_drop()
            self._log(cell, "discard")
        else:
            self._decide(cell, from_hold=True)

    def _decide(self, cell, from_hold):
        state = self.state[cell.circuit]
        first = not state.mid_frame
        eof = cell.eof

        if state.discarding:
            if eof and state.keep_eof:
                outcome = self._admit_or_wait(cell, from_hold, closing=True)
            else:
                outcome = self._discard(cell, from_hold)
                if eof:
                    state.discarding = False
                    state.keep_eof = False
        elif first and state.under_pushout:
            outcome = self._discard(cell, from_hold)
            state.discarding = not eof
            state.keep_eof = False
        elif first and state.depth >= state.threshold:
            outcome = self._discard(cell, from_hold)
            state.discarding = not eof
            state.keep_eof = False
        elif state.depth >= state.threshold:
            if eof:
                outcome = self._admit_or_wait(cell, from_hold)
            else:
                outcome = self._discard(cell, from_hold)
                state.discarding = True
                state.keep_eof = True
        else:
            outcome = self._admit_or_wait(cell, from_hold)

        if outcome != "wait":
            state.mid_frame = not eof
        self._log(cell, outcome)

    def _discard(self, cell, from_hold):
        self._count_drop()
        self._take_cell(from_hold)
        return "discard"

    def _count_drop(self):
        self.dropped = (self.dropped + 1) & WORD_MASK

    def _take_cell(self, from_hold):
        if from_hold:
            self.hold.popleft()
        else:
            self.response = None

    def _admit_or_wait(self, cell, from_hold, closing=False):
        if self.free_count() == 0:
            self._start_pushout()
            return "wait"
        state = self.state[cell.circuit]
        if closing:
            state.discarding = False
            state.keep_eof = False
        slot = self._allocate()
        self.owner[slot] = cell.circuit
        state.depth += 1
        state.unlinked += 1
        self.east.append([cell, slot, self.cycle - ADMISSION_PHASE + EAST_LATENCY, 0])
        self._take_cell(from_hold)
        return "admit"

    def _allocate(self):
        if self.free_stack:
            return self.free_stack.pop()
        slot = self.fill
        self.fill += 1
        return slot

    def _free(self, slot):
        self.owner[slot] = None
        self.next[slot] = None
        self.prev[slot] = None
        self.free_stack.append(slot)

    def _log(self, cell, outcome):
        self.decisions.append(Decision(self.cycle, cell.circuit, cell.words, outcome))

    # East port

    def _east(self):
        if not self.east:
            return
        entry = self.east[0]
        cell, slot, start, sent = entry
        if start > self.cycle:
            return
        ready = self.cm_ready(self.cycle) if callable(self.cm_ready) else self.cm_ready
        if not ready:
            return
        entry[3] = sent + 1
        if entry[3] == CELL_WORDS:
            self.east.popleft()
            self.transfers.append(Transfer(self.cycle, slot, cell.circuit, list(cell.words)))
            self.to_link.append((cell, slot, self.cycle))
            self.changed = True

    # Linking

    def _link(self):
        for index, (cell, slot, done) in enumerate(self.to_link):
            if done >= self.cycle:
                continue

            # Link a cell of the victim only after the walk's closing write
            if self.state[cell.circuit].under_pushout:
                continue
            del self.to_link[index]
            self._append(cell, slot)
            self.changed = True
            return

    def _append(self, cell, slot):
        state = self.state[cell.circuit]
        self.prev[slot] = state.tail
        self.next[slot] = None
        self.eof[slot] = cell.eof
        self.clp[slot] = cell.clp
        if state.tail is None:
            state.head = slot
        else:
            self.next[state.tail] = slot
        state.tail = slot
        state.frames += int(cell.eof)
        state.unlinked -= 1

    # Dequeue and release

    def _dequeue(self):
        if self.dequeue_request is None or self.dequeue_request[1] >= self.cycle:
            return
        circuit, accepted = self.dequeue_request
        self.dequeue_request = None
        self.changed = True
        response_cycle = self.cycle + RESPONSE_DELAY
        if response_cycle - accepted > RESPONSE_LIMIT:
            raise ModelError(f"cycle {self.cycle}: response {response_cycle - accepted} cycles after the request")

        state = self.state[circuit] if circuit < self.circuits else None
        walking = self.pushout is not None and self.pushout.victim == circuit and self.pushout.stage == "walking"
        if state is None or state.head is None or (walking and state.head == self.pushout.frame_start):
            self.responses.append(Response(response_cycle, circuit, 0, False, False, True))
            return

        slot = state.head
        state.head = self.next[slot]
        if state.head is None:
            state.tail = None
        else:
            self.prev[state.head] = None
        self.next[slot] = None
        state.depth -= 1
        state.frames -= int(self.eof[slot])
        state.partly_dequeued = not self.eof[slot]
        if walking:
            self.pushout.live_count -= 1
        self.held.add(slot)
        self.responses.append(Response(response_cycle, circuit, slot, self.eof[slot], self.clp[slot], False))

    def _release(self):
        if self.release_request is None or self.release_request[1] >= self.cycle:
            return
        slot, _ = self.release_request
        self.release_request = None
        self.held.remove(slot)
        self._free(slot)
        self.changed = True

    # Push-out

    def _start_pushout(self):
        if not self.control & 1 or self.pushout is not None or self.cycle < self.settle_until:
            return
        victim = None
        for circuit in range(1, self.circuits):
            depth = self.state[circuit].depth
            if depth > 0 and (victim is None or depth > self.state[victim].depth):
                victim = circuit
        if victim is not None:
            self.pushout = PushOut(victim, self.cycle)

    def _pushout_slot(self):
        pushout = self.pushout
        if pushout is None:
            return
        if pushout.stage == "waiting" and self.state[pushout.victim].unlinked == 0:
            self._capture(pushout)
            self.changed = True
        elif pushout.stage == "closing":
            self._close(pushout)
            self.changed = True

    def _capture(self, pushout):
        state = self.state[pushout.victim]
        pushout.captured = self.cycle
        self.pushouts.append(pushout)

        # End at once on a victim that the scheduler has emptied meanwhile
        if state.head is None:
            pushout.stage = "closing"
            self._close(pushout)
            return

        tail = state.tail
        tail_eof = self.eof[tail]
        frames_before_tail = state.frames - int(tail_eof)
        partly = state.partly_dequeued and frames_before_tail == 0
        state.under_pushout = True

        if not tail_eof:
            if not state.mid_frame:
                raise ModelError(f"circuit {pushout.victim}: tail without EOF and no frame arriving")
            state.discarding = True
            state.keep_eof = partly
            pushout.discard_set = True

        if tail_eof and partly:
            pushout.kept = tail
            pushout.pointer = self.prev[tail]
        else:
            pushout.pointer = tail
        pushout.first = pushout.pointer
        pushout.live_count = state.depth - (1 if pushout.kept is not None else 0)

        # Find the first cell of the tail frame unless the scheduler has started it
        if not partly:
            slot = tail
            while self.prev[slot] is not None and not self.eof[self.prev[slot]]:
                slot = self.prev[slot]
            pushout.frame_start = slot

        pushout.stage = "walking"
        pushout.next_step = self.cycle + WALK_DELAY

    def _walk_step(self):
        pushout = self.pushout
        state = self.state[pushout.victim]
        slot = pushout.pointer
        self.changed = True

        if pushout.live_count == 0 or slot is None or (self.eof[slot] and slot != pushout.first):
            pushout.stage = "closing"
            pushout.next_step = None
            return

        before = self.prev[slot]
        after = self.next[slot]
        if before is None:
            state.head = after
        else:
            self.next[before] = after
        if after is None:
            state.tail = before
        else:
            self.prev[after] = before
        state.frames -= int(self.eof[slot])
        state.depth -= 1
        pushout.live_count -= 1
        self.pushed_out = (self.pushed_out + 1) & WORD_MASK
        self._free(slot)
        pushout.returned.append((self.cycle, slot))
        self.returns.append(Return(self.cycle, pushout.victim, slot))
        pushout.pointer = before
        pushout.next_step = self.cycle + schedule.WALK_STEP
        self.settle_until = self.cycle + TREE_SETTLE

    def _close(self, pushout):
        self.state[pushout.victim].under_pushout = False
        pushout.closed = self.cycle
        pushout.stage = "closed"
        self.pushout = None

    # Management

    def _management(self):
        cell = self.command
        if cell is None:
            return
        self.command = None
        self.changed = True
        word = cell.words[1]
        opcode = word >> 28
        circuit = word >> 15 & 0x1FF
        value = word & FIELD_MASK
        if opcode == OPCODE_THRESHOLD:
            self.state[circuit].threshold = value
        elif opcode == OPCODE_CONTROL:
            self.control = value & 1
        elif opcode in (OPCODE_READ, OPCODE_READ_CLEAR):
            self.response = Cell(0, self.response_words(word))

        # Clear what the response returns, so that an event of the sample
        # cycle stays in the register
        if opcode == OPCODE_READ_CLEAR:
            dropped, pushed_out = self.sampled
            self.dropped = (self.dropped - dropped) & WORD_MASK
            self.pushed_out = (self.pushed_out - pushed_out) & WORD_MASK

    def response_words(self, command):
        circuit = command >> 15 & 0x1FF
        state = self.state[circuit]
        empty = state.head is None
        tail_eof = not empty and self.eof[state.tail]
        words = [RESPONSE_HEADER, command]
        words.append(0 if empty else (state.head << 16) | state.tail)
        words.append((state.frames << 16) | state.threshold)
        words.append((int(empty) << 31) | (int(state.mid_frame) << 30) | (int(state.discarding) << 29)
                     | (int(state.keep_eof) << 28) | (int(state.under_pushout) << 27)
                     | (int(state.partly_dequeued) << 26) | (int(tail_eof) << 25) | self.depth(circuit))
        words += self.sampled
        words.append(self.free_count())
        words.append(self.control)
        words.append(self.cycle_count)
        words += [0] * (CELL_WORDS - len(words))
        return words

    # Slot conservation

    def _misplaced(self):
        where = {}
        places = [(slot, "the free list") for slot in self.free_stack]
        places += [(slot, "the scheduler's hands") for slot in self.held]
        places += [(slot, "the east port") for _, slot, _, _ in self.east]
        places += [(slot, "the link queue") for _, slot, _ in self.to_link]
        for circuit in range(INDEXES):
            places += [(slot, f"circuit {circuit}") for slot in self.queue(circuit)]
        for slot, label in places:
            if slot in where:
                return f"slot {slot} is in {where[slot]} and in {label}"
            if slot >= self.fill:
                return f"slot {slot} in {label} was never allocated"
            where[slot] = label
        lost = sorted(set(range(self.fill)) - set(where))
        return f"{len(lost)} slots lost, first {lost[:4]}"

    def check(self):
        self.checks += 1
        placed = list(self.free_stack)
        placed.extend(self.held)

        unlinked = [0] * INDEXES
        for cell, slot, _, _ in self.east:
            placed.append(slot)
            unlinked[cell.circuit] += 1
        for cell, slot, done in self.to_link:
            placed.append(slot)
            unlinked[cell.circuit] += 1
            if self.cycle - done > LINK_LIMIT and not self.state[cell.circuit].under_pushout:
                raise ModelError(f"cycle {self.cycle}: slot {slot} not linked {LINK_LIMIT} cycles after word 12")

        following = self.next
        previous = self.prev
        for circuit, state in enumerate(self.state):
            length = 0
            eofs = 0
            before = None
            slot = state.head
            while slot is not None:
                if previous[slot] != before or self.owner[slot] != circuit or length > SLOTS:
                    raise ModelError(f"cycle {self.cycle}: circuit {circuit} list broken at slot {slot}")
                placed.append(slot)
                length += 1
                eofs += self.eof[slot]
                before = slot
                slot = following[slot]
            if before != state.tail:
                raise ModelError(f"cycle {self.cycle}: circuit {circuit} tail {state.tail}, list ends at {before}")
            if state.depth != length + unlinked[circuit] or state.unlinked != unlinked[circuit]:
                raise ModelError(f"cycle {self.cycle}: circuit {circuit} depth {state.depth}, "
                                 f"{length} queued and {unlinked[circuit]} not linked")
            if state.frames != eofs:
                raise ModelError(f"cycle {self.cycle}: circuit {circuit} counts {state.frames} frames, holds {eofs}")
            if circuit >= self.circuits and (length or state.depth):
                raise ModelError(f"cycle {self.cycle}: circuit {circuit} is out of range and holds cells")

        # Every slot below the fill counter is in exactly one place
        if len(placed) != self.fill or len(set(placed)) != len(placed) or (placed and max(placed) >= self.fill):
            raise ModelError(f"cycle {self.cycle}: " + self._misplaced())

        # Hold the walk's count to the cells from the live head to the walk
        pushout = self.pushout
        if pushout is not None and pushout.stage == "walking" and pushout.live_count > 0:
            count = 0
            slot = self.state[pushout.victim].head
            while slot is not None:
                count += 1
                if slot == pushout.pointer:
                    break
                slot = self.next[slot]
            if slot is None or count != pushout.live_count:
                raise ModelError(f"cycle {self.cycle}: walk count {pushout.live_count}, "
                                 f"{count} cells from the head to the walk")

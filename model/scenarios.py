# Review case scenarios on the reference model

import copy
import random
import sys
from collections import deque

from .qm_model import (CELL_WORDS, OPCODE_CONTROL, OPCODE_READ, OPCODE_READ_CLEAR, OPCODE_THRESHOLD, RESPONSE_DELAY,
                       RESPONSE_HEADER, SLOTS, WORD_MASK, QueueManager, SchedulerError, command_cell, command_word,
                       header_word)

LINE_GAP = 17
BASE_FREE = 30
FIELD = 0x1FFF


class Bench:
    def __init__(self, circuits=512):
        self.qm = QueueManager(circuits)
        self.pending = deque()
        self.next_offer = 0
        self.tag = 0
        self.frame_count = 0
        self.open_frames = {}
        self.sent = {}
        self.slot_of = {}
        self.controller = {}
        self.transfers_seen = 0
        self.responses_seen = 0
        self.answers = []
        self.dequeued = {}
        self.held = {}
        self.empty_with_unlinked = 0
        self.empty_while_queued = 0
        self.run_until(lambda: not self.qm.initializing(), 1000, "end of initialization")

    # Line side

    def frame(self, circuit, length, complete=True, clp=False):
        if circuit not in self.open_frames:
            self.frame_count += 1
            self.open_frames[circuit] = (self.frame_count, 0)
        number, start = self.open_frames.pop(circuit)
        tags = []
        for index in range(start, start + length):
            eof = complete and index == start + length - 1
            self.tag += 1
            words = [header_word(circuit & 0xFF, self.tag, eof, clp), self.tag]
            words += [(self.tag * CELL_WORDS + word) & WORD_MASK for word in range(2, CELL_WORDS)]
            self.sent[self.tag] = (circuit, number, index, eof)
            self.pending.append((circuit, words))
            tags.append(self.tag)
        if not complete:
            self.open_frames[circuit] = (number, start + length)
        return tags

    def command(self, opcode, circuit=0, value=0, tag=0):
        self.pending.append((0, command_cell(opcode, circuit, value, tag)))

    # Clock

    def tick(self):
        qm = self.qm
        if self.pending and qm.cycle >= self.next_offer:
            circuit, words = self.pending[0]
            if qm.offer_cell(circuit, words):
                self.pending.popleft()
                self.next_offer = qm.cycle + LINE_GAP
        qm.tick()

        while self.transfers_seen < len(qm.transfers):
            transfer = qm.transfers[self.transfers_seen]
            self.transfers_seen += 1
            if transfer.slot in self.held:
                raise AssertionError(f"slot {transfer.slot} sent east while the scheduler holds it")
            self.controller[transfer.slot] = transfer.words
            if transfer.circuit != 0:
                self.slot_of[transfer.words[1]] = transfer.slot

        while self.responses_seen < len(qm.responses):
            response = qm.responses[self.responses_seen]
            self.responses_seen += 1
            self._answer(response)

    def run(self, cycles):
        for _ in range(cycles):
            self.tick()

    def run_until(self, condition, limit, what):
        for _ in range(limit):
            if condition():
                return
            self.tick()
        raise AssertionError(f"no {what} within {limit} cycles")

    def run_requesting(self, circuit, condition, limit, what):
        for _ in range(limit):
            if condition():
                return
            self.qm.request_dequeue(circuit)
            self.tick()
        raise AssertionError(f"no {what} within {limit} cycles")

    def drain_line(self):
        self.run_until(lambda: not self.pending and not self.qm.crossing and not self.qm.hold,
                       (len(self.pending) + 45) * 40, "empty line")
        self.run(3 * CELL_WORDS)

    # Scheduler side

    def _answer(self, response):
        qm = self.qm
        if response.empty:
            self.answers.append((response, None))
            if response.circuit < qm.circuits:
                self.empty_with_unlinked += qm.state[response.circuit].unlinked > 0
                self.empty_while_queued += qm.state[response.circuit].head is not None
            return

        # Check the slot against the cell that the controller received in it
        words = self.controller.get(response.slot)
        if words is None:
            raise AssertionError(f"dequeue of circuit {response.circuit} returned slot {response.slot}, "
                                 "which the controller never received")
        if response.eof != bool(words[0] >> 1 & 1) or response.clp != bool(words[0] & 1):
            raise AssertionError(f"slot {response.slot}: EOF or CLP differs from the cell")
        tag = words[1]
        if response.circuit != 0:
            if self.sent[tag][0] != response.circuit:
                raise AssertionError(f"dequeue of circuit {response.circuit} returned a cell of circuit "
                                     f"{self.sent[tag][0]}")
            previous = self.dequeued.get(response.circuit)
            if previous and previous[-1] >= tag:
                raise AssertionError(f"circuit {response.circuit}: cell {tag} after cell {previous[-1]}")
        self.dequeued.setdefault(response.circuit, []).append(tag)
        self.held[response.slot] = self.qm.cycle
        self.answers.append((response, tag))

    def dequeue(self, circuit):
        self.run_until(self.qm.sch_deq_ready, 2 * CELL_WORDS, "dequeue ready")
        count = len(self.answers)
        self.qm.request_dequeue(circuit)
        self.run_until(lambda: len(self.answers) > count, 3 * CELL_WORDS, "dequeue response")
        return self.answers[-1]

    def release(self, slot):
        self.run_until(self.qm.sch_rel_ready, 2 * CELL_WORDS, "release ready")
        self.qm.request_release(slot)
        del self.held[slot]

    def drain(self, circuit):
        while self.qm.state[circuit].head is not None or self.qm.state[circuit].unlinked:
            response, _ = self.dequeue(circuit)
            if not response.empty:
                self.release(response.slot)

    def read(self, circuit, tag=0, opcode=OPCODE_READ):
        qm = self.qm
        expect(qm.state[0].head is None and not qm.state[0].unlinked, "circuit 0 busy before a read")
        command = command_word(opcode, circuit, tag=tag)
        self.command(opcode, circuit, tag=tag)
        count = len(qm.decisions)

        # Wait for the response cell's own admission decision
        def decided():
            return any(decision.circuit == 0 and decision.words[1] == command
                       and decision.outcome in ("admit", "discard") for decision in qm.decisions[count:])

        self.run_until(decided, (len(self.pending) + 45) * 40, "management response")
        if qm.decisions[-1].outcome == "discard":
            return None
        self.run_until(lambda: qm.state[0].head is not None, 4 * CELL_WORDS, "linked response")
        response, got = self.dequeue(0)
        expect(got == command, "response to another command")
        words = self.controller[response.slot]
        self.release(response.slot)
        return words

    # Frames at the scheduler

    def frames(self, circuit):
        frames = []
        current = []
        for tag in self.dequeued.get(circuit, []):
            current.append(tag)
            if self.sent[tag][3]:
                frames.append(current)
                current = []
        if current:
            frames.append(current)
        return frames

    def check_frames(self, circuit):
        for frame in self.frames(circuit):
            sources = {self.sent[tag][1] for tag in frame}
            if len(sources) > 1:
                raise AssertionError(f"circuit {circuit}: cells {frame} join frames {sorted(sources)}")

    def outcome(self, tag):
        for decision in reversed(self.qm.decisions):
            if decision.circuit != 0 and decision.words[1] == tag and decision.outcome != "wait":
                return decision.outcome
        return None


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def say(text):
    print(f"    {text}")


def slots_of(bench, tags):
    return [bench.slot_of[tag] for tag in tags]


def returned_slots(pushout):
    return [slot for _, slot in pushout.returned]


def send_filler(bench, cells, first_circuit=11, per_circuit=5):
    circuit = first_circuit
    while cells > 0:
        for _ in range(min(cells, per_circuit)):
            bench.frame(circuit, 1)
        cells -= per_circuit
        circuit += 1


_base = None


def base_copy():
    # Leave BASE_FREE slots free and every other slot in the scheduler's hands
    global _base
    if _base is None:
        say(f"building the base: {SLOTS - BASE_FREE} slots in the scheduler's hands")
        bench = Bench()
        count = SLOTS - BASE_FREE
        for _ in range(count):
            bench.frame(2, 1)
        bench.run_requesting(2, lambda: len(bench.held) == count, 40 * count, "base")
        expect(bench.qm.free_count() == BASE_FREE, f"base has {bench.qm.free_count()} free slots")
        _base = bench
    return copy.deepcopy(_base)


# Scenarios

def scenario_r2():
    bench = Bench()
    qm = bench.qm
    say("circuit 5 gets 331 frames of 6, circuit 7 a frame of 10 and a frame of 2,151")
    for _ in range(331):
        bench.frame(5, 6)
    first = bench.frame(7, 10)
    long_frame = bench.frame(7, 2151)
    bench.run_until(lambda: qm.pushouts, 200000, "push-out")
    pushout = qm.pushouts[0]
    bench.run_until(lambda: pushout.closed is not None and not bench.pending, 200000, "end of push-out")
    bench.drain_line()

    # The slots ran out with 2,100 cells of the long frame queued
    queued = long_frame[:2100]
    rest = long_frame[2100:]
    last = [item.cycle for item in qm.transfers if item.words[1] == queued[-1]][0]
    say(f"victim {pushout.victim}, captured in cycle {pushout.captured}, {len(pushout.returned)} slots returned")
    expect(pushout.victim == 7, f"victim {pushout.victim}, expected 7")
    expect(pushout.captured > last, "capture came before the victim's last cell was linked")
    expect(pushout.discard_set, "capture did not set discarding on the arriving frame")
    expect(returned_slots(pushout) == slots_of(bench, reversed(queued)),
           "push-out did not return exactly the queued part of the arriving frame")
    expect(all(bench.outcome(tag) == "discard" for tag in rest),
           "a cell of the pushed-out frame was queued after capture")
    expect(qm.queue(7) == slots_of(bench, first), "circuit 7 lost its complete frame")
    expect(qm.state[7].depth == 10, f"depth of circuit 7 is {qm.state[7].depth}")
    steps = {later - earlier for (earlier, _), (later, _) in zip(pushout.returned, pushout.returned[1:])}
    expect(steps == {2}, f"walk steps of {sorted(steps)} cycles")
    say("walk rate 2.00 cycles per slot over 2,100 slots")

    say("drain circuits 5 and 7 and read the counters")
    bench.drain(5)
    bench.drain(7)
    bench.check_frames(5)
    bench.check_frames(7)
    words = bench.read(7)
    expect(words[5] == 51, f"dropped cells {words[5]}, expected 51")
    expect(words[6] == 2100, f"pushed-out slots {words[6]}, expected 2100")
    expect(words[7] == SLOTS, f"free slots {words[7]} after draining")


def r3_run(length, before):
    bench = base_copy()
    qm = bench.qm
    send_filler(bench, BASE_FREE - length)
    frame = bench.frame(20, length)
    bench.drain_line()
    for _ in range(before):
        bench.dequeue(20)
    bench.frame(9, 1)
    bench.run_until(lambda: qm.pushouts, 200, "capture")

    # Ask for a dequeue of the victim in every cell time of the walk
    bench.run_requesting(20, lambda: qm.pushouts and qm.pushouts[0].closed and qm.state[20].head is None,
                         1000, "end of walk and queue")
    pushout = qm.pushouts[0]
    returned = returned_slots(pushout)
    taken = bench.dequeued.get(20, [])
    expect(pushout.victim == 20, f"victim {pushout.victim}")
    expect(not set(returned) & set(slots_of(bench, taken)), "a slot was dequeued and pushed out")
    expect(sorted(returned + slots_of(bench, taken)) == sorted(slots_of(bench, frame)), "slots missing")
    bench.check_frames(20)
    return bench, pushout, frame, taken


def scenario_r3():
    say("frame partly dequeued: lengths 10 to 22 move the meeting through 13 cycle offsets")
    offsets = set()
    for length in range(10, 23):
        bench, pushout, frame, taken = r3_run(length, 2)
        expect(pushout.kept == bench.slot_of[frame[-1]], "the EOF cell was not kept")
        expect(taken == frame[:len(taken) - 1] + frame[-1:], f"frame of {length}: dequeued {taken}")
        during = [response.cycle - RESPONSE_DELAY for response, tag in bench.answers
                  if tag in frame[2:-1]]
        expect(during, f"frame of {length}: no dequeue during the walk")
        offset = pushout.returned[-1][0] - during[-1]
        offsets.add(offset)
        say(f"frame of {length}: {len(during)} dequeued during the walk, {len(pushout.returned)} pushed out, "
            f"last slot returned {offset:+d} cycles from the last dequeue")
    expect(len(offsets) == 13, f"dequeues met the walk at only {len(offsets)} offsets")

    say("frame not dequeued: every dequeue during the walk answers empty")
    for length in (10, 11):
        bench, pushout, frame, taken = r3_run(length, 0)
        expect(not taken and len(pushout.returned) == length, f"frame of {length}: dequeued {taken}")
        expect(bench.empty_while_queued > 0, "no dequeue met the walk")


def scenario_r4():
    bench = Bench()
    qm = bench.qm
    qm.cm_ready = lambda cycle: (cycle // 5) % 3 != 0
    tags = bench.frame(30, 2, clp=True) + bench.frame(30, 2) + bench.frame(30, 2, clp=True)
    say("six cells on circuit 30, the controller ready two cycles in three, a dequeue every cell time")
    bench.run_requesting(30, lambda: len(bench.dequeued.get(30, [])) == len(tags), 5000, "six cells")
    expect(bench.empty_with_unlinked > 0, "no dequeue came while a cell was admitted and not linked")
    say(f"{bench.empty_with_unlinked} empty answers while a cell was not yet linked")

    say("controller stalled for 300 cycles with one cell admitted")
    qm.cm_ready = False
    stalled = bench.frame(30, 1)[0]
    bench.run_until(lambda: qm.east, 200, "admission")
    answers = len(bench.answers)
    stop = qm.cycle + 300
    bench.run_requesting(30, lambda: qm.cycle >= stop, 310, "end of the stall")
    expect(all(response.empty for response, _ in bench.answers[answers:]), "a cell was dequeued before linking")
    qm.cm_ready = True
    bench.run_until(lambda: qm.state[30].head is not None, 100, "linking")
    response, tag = bench.dequeue(30)
    expect(tag == stalled, "the stalled cell was not dequeued after linking")
    bench.check_frames(30)

    say("controller stalled while eight cells arrive, then the holding FIFO drains")
    qm.cm_ready = False
    for _ in range(8):
        bench.frame(31, 1)
    bench.run_until(lambda: not bench.pending and not qm.crossing, 400, "line")
    expect(len(qm.hold) >= 4, f"only {len(qm.hold)} cells wait in the holding FIFO")
    count = len(qm.transfers)
    qm.cm_ready = True
    bench.run_until(lambda: len(qm.transfers) == count + 8, 200, "east port")
    cycles = [item.cycle for item in qm.transfers[count:]]
    gaps = {later - earlier for earlier, later in zip(cycles[2:], cycles[3:])}
    expect(gaps == {CELL_WORDS}, f"cells left the holding FIFO {sorted(gaps)} cycles apart")
    say("the holding FIFO drained one cell every 13 cycles")


def scenario_r6():
    bench = Bench()
    qm = bench.qm
    say("line reset in word 5 of a cell while a cell waits in the crossing")
    kept = bench.frame(12, 1) + bench.frame(12, 1)
    bench.run_until(lambda: not bench.pending, 100, "line")
    expect(qm.crossing, "no cell in the crossing at the line reset")
    for word in range(5):
        qm.west_word(word == 0, 12, 0xDEAD0000 + word)
    qm.line_reset()
    later = bench.frame(12, 1)
    bench.drain_line()

    say("framing faults: stray words, then a cell cut short by an early first word")
    for word in range(3):
        qm.west_word(False, 12, 0xBAD00000 + word)
    qm.west_word(True, 12, 0xBAD10000)
    qm.west_word(False, 12, 0xBAD10001)
    after = bench.frame(12, 1)
    bench.drain_line()
    expect(len(qm.queue(12)) == 4, f"circuit 12 holds {len(qm.queue(12))} cells, expected 4")
    for tag in kept + later + after:
        response, got = bench.dequeue(12)
        expect(got == tag, f"circuit 12 returned cell {got}, expected {tag}")
    expect(qm.dropped == 0, "a framing fault was counted")

    say("core reset with cells queued, held, crossing and arriving, a threshold and push-out off")
    bench.frame(3, 4)
    bench.frame(4, 2)
    bench.command(OPCODE_THRESHOLD, 3, 100)
    bench.command(OPCODE_CONTROL, 0, 0)
    bench.drain_line()
    bench.dequeue(4)
    bench.frame(3, 1)
    bench.tick()
    qm.west_word(True, 3, 0x12340000)
    expect(qm.crossing and qm.state[3].threshold == 100 and qm.control == 0 and bench.held, "setup incomplete")
    qm.core_reset()
    bench.held.clear()
    start = qm.cycle
    while qm.initializing():
        expect(not (qm.cin_ready() or qm.sch_deq_ready() or qm.sch_rel_ready()), "a port is ready in reset")
        bench.tick()
    expect(qm.sch_rel_ready() and qm.phase == 0, "phase 0 is not the cycle in which release ready rises")
    expect(not qm.crossing and not qm.hold and qm.receiving is None, "the reset left cells in the core")
    say(f"initialization took {qm.cycle - start} cycles")

    words = bench.read(3)
    expect(words[4] & FIELD == 0 and words[4] >> 31, "circuit 3 not empty after the core reset")
    expect(words[3] & FIELD == 4096, f"threshold {words[3] & FIELD} after the core reset")
    expect(words[5] == 0 and words[6] == 0, "counters survive the core reset")
    expect(words[7] == SLOTS, f"free slots {words[7]} after the core reset")
    expect(words[8] == 1, "push-out enable not restored")
    response, _ = bench.dequeue(4)
    expect(response.empty, "circuit 4 kept a cell through the core reset")
    tag = bench.frame(3, 1)[0]
    bench.drain_line()
    response, got = bench.dequeue(3)
    expect(got == tag, "traffic after the core reset failed")


def scenario_r7():
    bench = Bench()
    qm = bench.qm
    say("threshold 10 on circuit 40, frames of 6, 20, 3 and 1 cells")
    bench.command(OPCODE_THRESHOLD, 40, 10)
    whole = bench.frame(40, 6)
    long_frame = bench.frame(40, 20)
    late = bench.frame(40, 3)
    single = bench.frame(40, 1)
    bench.drain_line()
    expect([bench.outcome(tag) for tag in long_frame] == ["admit"] * 4 + ["discard"] * 15 + ["admit"],
           "partial packet discard does not keep exactly the first four cells and the EOF cell")
    expect(all(bench.outcome(tag) == "discard" for tag in late + single), "early packet discard missed a frame")
    expect(qm.dropped == 19, f"dropped {qm.dropped}, expected 19")

    bench.drain(40)
    expect(bench.dequeued[40] == whole + long_frame[:4] + long_frame[-1:], "wrong cells at the scheduler")
    expect(len(bench.frames(40)) == 2, "frame boundaries lost")
    bench.check_frames(40)
    say("frames at the scheduler: 6 cells, then 4 cells and the EOF cell")

    again = bench.frame(40, 3)
    bench.drain_line()
    bench.drain(40)
    expect(bench.dequeued[40][-3:] == again, "a whole frame below the threshold was not queued")
    bench.check_frames(40)


def scenario_case1():
    bench = base_copy()
    qm = bench.qm
    say("the victim's one-cell frame takes the last slot and stays on the east port")
    bench.frame(20, 6)
    bench.frame(20, 6)
    bench.frame(20, 6)
    send_filler(bench, BASE_FREE - 19)
    bench.drain_line()
    qm.cm_ready = False
    last = bench.frame(20, 1)[0]
    bench.frame(9, 1)
    bench.run_until(lambda: qm.pushout is not None, 200, "victim choice")
    bench.run(100)
    expect(not qm.pushouts, "push-out captured the victim while its cell was not linked")
    qm.cm_ready = True
    bench.run_until(lambda: qm.pushouts and qm.pushouts[0].closed is not None, 300, "push-out")
    pushout = qm.pushouts[0]
    transfer = [item for item in qm.transfers if item.words[1] == last][0]
    expect(pushout.captured > transfer.cycle, "capture came before the cell reached the controller")
    expect(returned_slots(pushout) == [bench.slot_of[last]], "push-out did not return the one-cell frame")
    say(f"victim chosen in cycle {pushout.chosen}, cell received in {transfer.cycle}, "
        f"captured in {pushout.captured}, its slot returned")
    bench.run(60)
    expect(qm.state[9].depth == 1, "the waiting cell was not admitted")


def scenario_case2():
    say("arriving frame, partly dequeued: the EOF cell is queued when it arrives")
    bench = base_copy()
    qm = bench.qm
    opening = bench.frame(20, 12, complete=False)
    send_filler(bench, BASE_FREE - 12)
    bench.drain_line()
    bench.dequeue(20)
    bench.dequeue(20)
    rest = bench.frame(20, 8)
    bench.run_until(lambda: not bench.pending and qm.pushouts and qm.pushouts[0].closed, 1000, "push-out")
    bench.drain_line()
    pushout = qm.pushouts[0]
    expect(pushout.discard_set, "capture did not set discarding")
    expect(returned_slots(pushout) == slots_of(bench, reversed(opening[2:])), "push-out removed the wrong cells")
    expect([bench.outcome(tag) for tag in rest] == ["discard"] * 7 + ["admit"], "the EOF cell was not kept")
    following = bench.frame(20, 3)
    bench.drain_line()
    bench.drain(20)
    expect(bench.dequeued[20] == opening[:2] + rest[-1:] + following, f"dequeued {bench.dequeued[20]}")
    bench.check_frames(20)
    say("the scheduler saw 2 cells and the EOF cell, then the next frame whole")

    say("two complete frames: a dequeue during the walk never starts the frame being removed")
    bench = base_copy()
    qm = bench.qm
    first = bench.frame(20, 1)
    bench.frame(20, 20)
    send_filler(bench, BASE_FREE - 21)
    bench.drain_line()
    bench.frame(9, 1)
    bench.run_until(lambda: qm.pushouts, 200, "capture")
    bench.run_requesting(20, lambda: qm.pushouts[0].closed, 500, "end of push-out")
    expect(bench.dequeued[20] == first, f"dequeued {bench.dequeued[20]}")
    expect(bench.empty_while_queued > 0, "no dequeue met the walk")
    expect(qm.queue(20) == [], "the removed frame is still queued")
    after = bench.frame(20, 2)
    bench.drain_line()
    bench.drain(20)
    bench.check_frames(20)
    expect(bench.dequeued[20] == first + after, "frames joined at the scheduler")
    say(f"{bench.empty_while_queued} empty answers while the walk removed the frame")


def scenario_case4():
    bench = Bench()
    qm = bench.qm
    say("release of a slot held across a core reset")
    bench.frame(6, 3)
    bench.drain_line()
    bench.dequeue(6)
    bench.dequeue(6)
    stale = list(bench.held)
    qm.core_reset()
    bench.held.clear()
    bench.run_until(qm.sch_rel_ready, 1000, "release ready")
    try:
        qm.request_release(stale[0])
    except SchedulerError as error:
        say(f"refused: {error}")
    else:
        raise AssertionError("a stale release was accepted after the core reset")

    say("release of one slot twice")
    bench.frame(6, 1)
    bench.drain_line()
    response, _ = bench.dequeue(6)
    bench.release(response.slot)
    bench.run_until(qm.sch_rel_ready, 2 * CELL_WORDS, "release ready")
    try:
        qm.request_release(response.slot)
    except SchedulerError as error:
        say(f"refused: {error}")
    else:
        raise AssertionError("a second release of one slot was accepted")


def scenario_case5():
    bench = Bench(circuits=200)
    qm = bench.qm
    say("200 circuits: cells on 200, 300 and 511 are dropped, 199 is queued")
    for circuit in (200, 300, 511):
        bench.frame(circuit, 1)
    good = bench.frame(199, 1)
    bench.command(OPCODE_THRESHOLD, 300, 7)
    bench.drain_line()
    expect(qm.dropped == 3, f"dropped {qm.dropped}, expected 3")
    expect([item.circuit for item in qm.transfers] == [199], "an out-of-range cell went east")
    for circuit in (200, 300, 511):
        response, _ = bench.dequeue(circuit)
        expect(response.empty, f"dequeue of circuit {circuit} returned a cell")
    words = bench.read(300)
    expect(words[3] & FIELD == 7 and words[4] & FIELD == 0 and words[4] >> 31,
           "circuit 300 does not read as its stored threshold, depth 0 and empty")
    words = bench.read(199)
    expect(words[4] & FIELD == 1, "circuit 199 depth is not 1")
    response, tag = bench.dequeue(199)
    expect(tag == good[0], "circuit 199 lost its cell")


def scenario_management():
    bench = Bench()
    qm = bench.qm
    say("read response format, unknown opcodes, two reads back to back")
    bench.frame(50, 3)
    bench.command(OPCODE_THRESHOLD, 50, 33)
    bench.command(7, 50, 1)
    bench.command(0, 50, 1)
    bench.command(OPCODE_READ, 50, tag=5)
    bench.command(OPCODE_READ, 0, tag=6)
    bench.drain_line()
    expect(qm.state[0].depth == 2, f"circuit 0 holds {qm.state[0].depth} responses, expected 2")
    first, _ = bench.dequeue(0)
    second, _ = bench.dequeue(0)
    words = bench.controller[first.slot]
    queue = qm.queue(50)
    expect(words[0] == RESPONSE_HEADER and words[1] == command_word(OPCODE_READ, 50, tag=5),
           "response header or command word wrong")
    expect(words[2] == (queue[0] << 16) | queue[-1], "head or tail wrong")
    expect(words[3] == (1 << 16) | 33, "frame count or threshold wrong")
    expect(words[4] == (1 << 25) | 3, f"flags and depth {words[4]:#x}, expected tail EOF and depth 3")
    expect(words[5:9] == [0, 0, SLOTS - 3, 1], f"counters {words[5:9]}")
    expect(words[10:] == [0, 0, 0], "words 10 to 12 not zero")
    later = bench.controller[second.slot]
    expect(later[9] - words[9] >= CELL_WORDS, "second read not answered in a later cell time")
    expect(later[4] & FIELD == 1, "circuit 0 depth in the second response is not 1")
    bench.release(first.slot)
    bench.release(second.slot)

    say("a response that circuit 0's threshold drops is counted")
    bench.command(OPCODE_THRESHOLD, 0, 0)
    expect(bench.read(50) is None, "a response passed threshold 0")
    bench.command(OPCODE_THRESHOLD, 0, 4096)
    words = bench.read(50)
    expect(words[5] == 1, f"dropped cells {words[5]}, expected 1")

    say("push-out off: a cell waits for a release instead")
    bench = base_copy()
    qm = bench.qm
    bench.command(OPCODE_CONTROL, 0, 0)
    bench.frame(20, BASE_FREE)
    waiting = bench.frame(9, 1)[0]
    bench.run_until(lambda: not bench.pending and not qm.crossing, 1000, "line")
    bench.run(300)
    expect(not qm.pushouts and bench.outcome(waiting) is None, "push-out ran while disabled")
    bench.release(next(iter(bench.held)))
    bench.run(60)
    expect(bench.outcome(waiting) == "admit", "the waiting cell did not take the released slot")


def scenario_read_clear():
    bench = Bench()
    qm = bench.qm
    say("three drops, two plain reads, an ignored opcode 5, then read and clear")
    bench.command(OPCODE_THRESHOLD, 40, 0)
    for _ in range(3):
        bench.frame(40, 1)
    first = bench.read(50)
    second = bench.read(50)
    bench.command(5, 50, 0)
    cleared = bench.read(50, opcode=OPCODE_READ_CLEAR)
    after = bench.read(50)
    expect(first[5] == 3 and second[5] == 3, f"dropped cells {first[5]} and {second[5]} from plain reads, expected 3")
    expect(cleared[1] >> 28 == OPCODE_READ_CLEAR and cleared[5] == 3,
           f"read and clear returned opcode {cleared[1] >> 28} and {cleared[5]} dropped cells")
    expect(after[5] == 0, f"dropped cells {after[5]} after the clear")
    expect(after[9] - cleared[9] >= CELL_WORDS, "the cycle count did not go on across the clear")

    say("read and clear whose response circuit 0's threshold drops")
    bench.frame(40, 1)
    bench.command(OPCODE_THRESHOLD, 0, 0)
    expect(bench.read(50, opcode=OPCODE_READ_CLEAR) is None, "a response passed threshold 0")
    bench.command(OPCODE_THRESHOLD, 0, 4096)
    words = bench.read(50)
    expect(words[5] == 1, f"dropped cells {words[5]}, expected 1 for the dropped response alone")


def scenario_read_clear_walk():
    bench = base_copy()
    qm = bench.qm
    length = 200
    say(f"walk of {length} slots with reads and clears, drops and cells between them")
    spare = sorted(bench.held)[:length - 30]
    for slot in spare:
        bench.release(slot)
    bench.run(3 * CELL_WORDS)
    bench.command(OPCODE_THRESHOLD, 40, 0)
    bench.frame(20, length)
    bench.drain_line()
    expect(qm.free_count() == 0, f"{qm.free_count()} slots free before the trigger")
    first_drop = len(qm.decisions)
    bench.frame(9, 1)
    for index in range(16):
        for filler in range(index % 4):
            bench.frame(40 if filler % 2 == 0 else 11, 1)
        bench.command(OPCODE_READ if index % 4 == 2 else OPCODE_READ_CLEAR, 20, tag=index % 16)
    bench.run_until(lambda: qm.pushouts and qm.pushouts[0].closed and not bench.pending, 20000, "end of the walk")
    bench.drain_line()
    bench.drain(0)
    final = bench.read(50)

    # Each response counts the events from the previous clear's sample cycle
    # up to the cycle before its own
    offset = qm.cycle - qm.cycle_count
    steps = [cycle for cycle, _ in qm.pushouts[0].returned]
    drops = [decision.cycle for decision in qm.decisions[first_drop:] if decision.outcome == "discard"]
    answers = [transfer.words for transfer in qm.transfers if transfer.circuit == 0 and transfer.words[1] >> 15 & 0x1FF == 20]
    expect(len(answers) == 16, f"{len(answers)} responses, expected 16")
    start = 0
    met = 0
    between = 0
    for words in answers:
        sample = words[9] + offset
        expect(words[6] == sum(start <= cycle < sample for cycle in steps),
               f"response sampled in cycle {sample} returned {words[6]} pushed-out slots")
        expect(words[5] == sum(start <= cycle < sample for cycle in drops),
               f"response sampled in cycle {sample} returned {words[5]} dropped cells")
        if words[1] >> 28 == OPCODE_READ_CLEAR:
            start = sample
            if steps[0] < sample <= steps[-1]:
                met += sample in steps
                between += sample not in steps
    returned = sum(words[6] for words in answers if words[1] >> 28 == OPCODE_READ_CLEAR) + final[6]
    dropped = sum(words[5] for words in answers if words[1] >> 28 == OPCODE_READ_CLEAR) + final[5]
    say(f"{met} reads and clears met a step in their sample cycle, {between} fell between steps; "
        f"{returned} slots and {dropped} drops returned in all")
    expect(met > 0 and between > 0, "the samples did not meet the steps at both parities")
    expect(returned == length and dropped == len(drops), "counts returned by the clears and the final read differ")


def scenario_soak():
    bench = base_copy()
    qm = bench.qm
    base_slots = set(bench.held)
    generator = random.Random(7)
    circuits = list(range(20, 28))
    say("random frames on 8 circuits with 30 free slots, random dequeues and releases, 60,000 cycles")
    removed = set()
    returns_seen = 0
    checks = qm.checks
    for _ in range(60000):
        if len(bench.pending) < 4:
            bench.frame(generator.choice(circuits), generator.randint(1, 12))
        if generator.random() < 0.6:
            qm.request_dequeue(generator.choice(circuits))

        # Release each slot some time after its response
        due = [slot for slot, cycle in bench.held.items() if cycle <= qm.cycle and slot not in base_slots]
        if due and qm.sch_rel_ready():
            qm.request_release(due[0])
            del bench.held[due[0]]

        answers = len(bench.answers)
        bench.tick()
        for response, _ in bench.answers[answers:]:
            if not response.empty:
                bench.held[response.slot] = qm.cycle + generator.randint(0, 200)
        while returns_seen < len(qm.returns):
            removed.add(bench.controller[qm.returns[returns_seen].slot][1])
            returns_seen += 1

    taken = {tag for circuit in circuits for tag in bench.dequeued.get(circuit, [])}
    expect(not taken & removed, "a pushed-out cell reached the scheduler")
    for circuit in circuits:
        bench.check_frames(circuit)
    say(f"{len(qm.pushouts)} push-outs, {qm.pushed_out} slots pushed out, {qm.dropped} cells dropped, "
        f"{len(taken)} cells dequeued, slots checked after {qm.checks - checks} steps")
    expect(len(qm.pushouts) > 10 and qm.dropped > 0, "the traffic never reached push-out")


SCENARIOS = (
    ("R2 push-out while the victim's frame arrives", scenario_r2),
    ("R3 dequeues during the walk of a one-frame queue", scenario_r3),
    ("R4 no dequeue before linking", scenario_r4),
    ("R6 line reset and core reset", scenario_r6),
    ("R7 early and partial packet discard", scenario_r7),
    ("case 1 the victim's cell is linked before the walk", scenario_case1),
    ("case 2 EOF kept, frames never joined", scenario_case2),
    ("case 4 stale release after a core reset", scenario_case4),
    ("case 5 circuit index at or above CIRCUITS", scenario_case5),
    ("management reads, writes and control", scenario_management),
    ("read and clear beside plain reads", scenario_read_clear),
    ("read and clear during a walk", scenario_read_clear_walk),
    ("random traffic with push-out", scenario_soak),
)


def main(names):
    passed = 0
    failed = 0
    for name, function in SCENARIOS:
        if names and not any(name.startswith(wanted) for wanted in names):
            continue
        print(f"scenario {name}")
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"  FAIL {name}: {error}")
        except Exception as error:
            failed += 1
            print(f"  FAIL {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"  pass {name}")
    print(f"scenarios: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

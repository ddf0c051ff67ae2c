diff -ruN a/model/qm_model.py b/model/qm_model.py
--- a/model/qm_model.py
+++ b/model/qm_model.py
@@ -28,6 +28,7 @@
 OPCODE_THRESHOLD = 1
 OPCODE_CONTROL = 2
 OPCODE_READ = 3
+OPCODE_READ_CLEAR = 4
 RESPONSE_HEADER = 0x00000002
 
 CELL_TIME = schedule.CELL_TIME
@@ -183,6 +184,7 @@
 
         self.dropped = 0
         self.pushed_out = 0
+        self.sampled = (0, 0)
         self.control = 1
         self.cycle_count = 0
 
@@ -283,6 +285,9 @@
             self._advance(count_phase=False)
             return
 
+        # Hold the counters as they stand before this cycle's events
+        self.sampled = (self.dropped, self.pushed_out)
+
         if self.phase == 0:
             self._take_from_crossing()
         for phase, engine in ENGINES:
@@ -635,9 +640,16 @@
             self.state[circuit].threshold = value
         elif opcode == OPCODE_CONTROL:
             self.control = value & 1
-        elif opcode == OPCODE_READ:
+        elif opcode in (OPCODE_READ, OPCODE_READ_CLEAR):
             self.response = Cell(0, self.response_words(word))
 
+        # Clear what the response returns, so that an event of the sample
+        # cycle stays in the register
+        if opcode == OPCODE_READ_CLEAR:
+            dropped, pushed_out = self.sampled
+            self.dropped = (self.dropped - dropped) & WORD_MASK
+            self.pushed_out = (self.pushed_out - pushed_out) & WORD_MASK
+
     def response_words(self, command):
         circuit = command >> 15 & 0x1FF
         state = self.state[circuit]
@@ -649,8 +661,7 @@
         words.append((int(empty) << 31) | (int(state.mid_frame) << 30) | (int(state.discarding) << 29)
                      | (int(state.keep_eof) << 28) | (int(state.under_pushout) << 27)
                      | (int(state.partly_dequeued) << 26) | (int(tail_eof) << 25) | self.depth(circuit))
-        words.append(self.dropped)
-        words.append(self.pushed_out)
+        words += self.sampled
         words.append(self.free_count())
         words.append(self.control)
         words.append(self.cycle_count)
diff -ruN a/model/scenarios.py b/model/scenarios.py
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -5,8 +5,9 @@
 import sys
 from collections import deque
 
-from .qm_model import (CELL_WORDS, OPCODE_CONTROL, OPCODE_READ, OPCODE_THRESHOLD, RESPONSE_DELAY, RESPONSE_HEADER,
-                       SLOTS, WORD_MASK, QueueManager, SchedulerError, command_cell, command_word, header_word)
+from .qm_model import (CELL_WORDS, OPCODE_CONTROL, OPCODE_READ, OPCODE_READ_CLEAR, OPCODE_THRESHOLD, RESPONSE_DELAY,
+                       RESPONSE_HEADER, SLOTS, WORD_MASK, QueueManager, SchedulerError, command_cell, command_word,
+                       header_word)
 
 LINE_GAP = 17
 BASE_FREE = 30
@@ -153,11 +154,11 @@
             if not response.empty:
                 self.release(response.slot)
 
-    def read(self, circuit, tag=0):
+    def read(self, circuit, tag=0, opcode=OPCODE_READ):
         qm = self.qm
         expect(qm.state[0].head is None and not qm.state[0].unlinked, "circuit 0 busy before a read")
-        command = command_word(OPCODE_READ, circuit, tag=tag)
-        self.command(OPCODE_READ, circuit, tag=tag)
+        command = command_word(opcode, circuit, tag=tag)
+        self.command(opcode, circuit, tag=tag)
         count = len(qm.decisions)
 
         # Wait for the response cell's own admission decision
@@ -642,6 +643,86 @@
     expect(bench.outcome(waiting) == "admit", "the waiting cell did not take the released slot")
 
 
+def scenario_read_clear():
+    bench = Bench()
+    qm = bench.qm
+    say("three drops, two plain reads, an ignored opcode 5, then read and clear")
+    bench.command(OPCODE_THRESHOLD, 40, 0)
+    for _ in range(3):
+        bench.frame(40, 1)
+    first = bench.read(50)
+    second = bench.read(50)
+    bench.command(5, 50, 0)
+    cleared = bench.read(50, opcode=OPCODE_READ_CLEAR)
+    after = bench.read(50)
+    expect(first[5] == 3 and second[5] == 3, f"dropped cells {first[5]} and {second[5]} from plain reads, expected 3")
+    expect(cleared[1] >> 28 == OPCODE_READ_CLEAR and cleared[5] == 3,
+           f"read and clear returned opcode {cleared[1] >> 28} and {cleared[5]} dropped cells")
+    expect(after[5] == 0, f"dropped cells {after[5]} after the clear")
+    expect(after[9] - cleared[9] >= CELL_WORDS, "the cycle count did not go on across the clear")
+
+    say("read and clear whose response circuit 0's threshold drops")
+    bench.frame(40, 1)
+    bench.command(OPCODE_THRESHOLD, 0, 0)
+    expect(bench.read(50, opcode=OPCODE_READ_CLEAR) is None, "a response passed threshold 0")
+    bench.command(OPCODE_THRESHOLD, 0, 4096)
+    words = bench.read(50)
+    expect(words[5] == 1, f"dropped cells {words[5]}, expected 1 for the dropped response alone")
+
+
+def scenario_read_clear_walk():
+    bench = base_copy()
+    qm = bench.qm
+    length = 200
+    say(f"walk of {length} slots with reads and clears, drops and cells between them")
+    spare = sorted(bench.held)[:length - 30]
+    for slot in spare:
+        bench.release(slot)
+    bench.run(3 * CELL_WORDS)
+    bench.command(OPCODE_THRESHOLD, 40, 0)
+    bench.frame(20, length)
+    bench.drain_line()
+    expect(qm.free_count() == 0, f"{qm.free_count()} slots free before the trigger")
+    first_drop = len(qm.decisions)
+    bench.frame(9, 1)
+    for index in range(16):
+        for filler in range(index % 4):
+            bench.frame(40 if filler % 2 == 0 else 11, 1)
+        bench.command(OPCODE_READ if index % 4 == 2 else OPCODE_READ_CLEAR, 20, tag=index % 16)
+    bench.run_until(lambda: qm.pushouts and qm.pushouts[0].closed and not bench.pending, 20000, "end of the walk")
+    bench.drain_line()
+    bench.drain(0)
+    final = bench.read(50)
+
+    # Each response counts the events from the previous clear's sample cycle
+    # up to the cycle before its own
+    offset = qm.cycle - qm.cycle_count
+    steps = [cycle for cycle, _ in qm.pushouts[0].returned]
+    drops = [decision.cycle for decision in qm.decisions[first_drop:] if decision.outcome == "discard"]
+    answers = [transfer.words for transfer in qm.transfers if transfer.circuit == 0 and transfer.words[1] >> 15 & 0x1FF == 20]
+    expect(len(answers) == 16, f"{len(answers)} responses, expected 16")
+    start = 0
+    met = 0
+    between = 0
+    for words in answers:
+        sample = words[9] + offset
+        expect(words[6] == sum(start <= cycle < sample for cycle in steps),
+               f"response sampled in cycle {sample} returned {words[6]} pushed-out slots")
+        expect(words[5] == sum(start <= cycle < sample for cycle in drops),
+               f"response sampled in cycle {sample} returned {words[5]} dropped cells")
+        if words[1] >> 28 == OPCODE_READ_CLEAR:
+            start = sample
+            if steps[0] < sample <= steps[-1]:
+                met += sample in steps
+                between += sample not in steps
+    returned = sum(words[6] for words in answers if words[1] >> 28 == OPCODE_READ_CLEAR) + final[6]
+    dropped = sum(words[5] for words in answers if words[1] >> 28 == OPCODE_READ_CLEAR) + final[5]
+    say(f"{met} reads and clears met a step in their sample cycle, {between} fell between steps; "
+        f"{returned} slots and {dropped} drops returned in all")
+    expect(met > 0 and between > 0, "the samples did not meet the steps at both parities")
+    expect(returned == length and dropped == len(drops), "counts returned by the clears and the final read differ")
+
+
 def scenario_soak():
     bench = base_copy()
     qm = bench.qm
@@ -693,6 +774,8 @@
     ("case 4 stale release after a core reset", scenario_case4),
     ("case 5 circuit index at or above CIRCUITS", scenario_case5),
     ("management reads, writes and control", scenario_management),
+    ("read and clear beside plain reads", scenario_read_clear),
+    ("read and clear during a walk", scenario_read_clear_walk),
     ("random traffic with push-out", scenario_soak),
 )
 

diff -ruN a/tb/dharana_qm_tb.sv b/tb/dharana_qm_tb.sv
--- a/tb/dharana_qm_tb.sv
+++ b/tb/dharana_qm_tb.sv
@@ -15,6 +15,7 @@
   localparam int FILL_HIGH = 131;
   localparam int TRIGGER = 132;
   localparam int SIDE = 133;
+  localparam int DROP = 40;
 
   // Ports
   logic        clk_core;
@@ -315,6 +316,10 @@
     return send_management(OP_READ, circuit, random.range(0, 8191));
   endfunction
 
+  function automatic qm_cell start_read_clear(int circuit);
+    return send_management(OP_READ_CLEAR, circuit, random.range(0, 8191));
+  endfunction
+
   task automatic wait_response(qm_cell request, int limit = 6000);
     int waited;
     waited = 0;
@@ -332,6 +337,13 @@
     response = request.response;
   endtask
 
+  task automatic read_clear_circuit(int circuit, output qm_response response);
+    qm_cell request;
+    request = start_read_clear(circuit);
+    wait_response(request);
+    response = request.response;
+  endtask
+
   task automatic wait_decided(qm_cell entry, int limit = 6000);
     int waited;
     waited = 0;
@@ -429,9 +441,14 @@
     read_circuit(1, response);
     if (response != null) begin
       board.check_free(response, SLOTS);
-      board.check(response.pushed() == board.pushes,
-                  $sformatf("pushed-out slots %0d at the end, the bench saw %0d", response.pushed(), board.pushes));
+      board.check(response.pushed_total() == board.pushes,
+                  $sformatf("pushed-out slots %0d and %0d returned by reads and clears at the end, the bench saw %0d",
+                            response.pushed(), response.pushed_before, board.pushes));
       say($sformatf("free %0d, dropped %0d, pushed out %0d", response.free_slots(), response.dropped(), response.pushed()));
+      if (board.cleared_drops > 0 || board.cleared_pushes > 0) begin
+        say($sformatf("reads and clears returned %0d dropped cells and %0d pushed-out slots before the final read",
+                      board.cleared_drops, board.cleared_pushes));
+      end
     end
 
     say("depth of every circuit used");
diff -ruN a/tb/qm_bench_pkg.sv b/tb/qm_bench_pkg.sv
--- a/tb/qm_bench_pkg.sv
+++ b/tb/qm_bench_pkg.sv
@@ -20,6 +20,7 @@
   localparam int OP_THRESHOLD = 1;
   localparam int OP_CONTROL = 2;
   localparam int OP_READ = 3;
+  localparam int OP_READ_CLEAR = 4;
 
   // Expected outcome at admission
   localparam int EXPECT_ANY = 0;
@@ -90,6 +91,7 @@
     bit clp;
     bit management;
     bit read;
+    bit clear;
     word_t command;
     word_t words[WORDS];
     int frame = -1;
@@ -172,6 +174,10 @@
     longint consume_high;
     qm_cell request;
 
+    // Counts returned by earlier reads and clears since the core reset
+    longint dropped_before;
+    longint pushed_before;
+
     function int head_slot();
       return int'(words[2][27:16]);
     endfunction
@@ -214,6 +220,12 @@
     function longint unsigned pushed();
       return longint'(words[6]);
     endfunction
+    function longint dropped_total();
+      return dropped_before + longint'(words[5]);
+    endfunction
+    function longint pushed_total();
+      return pushed_before + longint'(words[6]);
+    endfunction
     function int free_slots();
       return int'(words[7][12:0]);
     endfunction
diff -ruN a/tb/qm_bench_tests.svh b/tb/qm_bench_tests.svh
--- a/tb/qm_bench_tests.svh
+++ b/tb/qm_bench_tests.svh
@@ -221,8 +221,8 @@
         first = reads[i].response;
         second = reads[j].response;
         if (first == null || second == null) continue;
-        pushed_first = longint'(first.pushed()) - base;
-        pushed_second = longint'(second.pushed()) - base;
+        pushed_first = first.pushed_total() - base;
+        pushed_second = second.pushed_total() - base;
         if (pushed_first <= 0 || pushed_second >= length || pushed_second <= pushed_first) continue;
         cycles = longint'(second.cycles()) - longint'(first.cycles());
         // An even number of cell times is a whole number of two-cycle steps.
@@ -247,7 +247,7 @@
       longint pushed;
       response = reads[i].response;
       if (response == null) continue;
-      pushed = longint'(response.pushed()) - base;
+      pushed = response.pushed_total() - base;
       if (pushed > 0 && pushed < length) begin
         board.check(response.under_pushout(), $sformatf("read %0d during the walk: victim not under push-out", i));
         board.check(response.depth() <= start_depth - pushed + slack && response.depth() + slack + dequeued >= start_depth - pushed,
@@ -318,7 +318,7 @@
     read_circuit(VICTIM, response);
     if (response != null) begin
       board.check_free(response, free_before);
-      base = longint'(response.pushed());
+      base = response.pushed_total();
     end
     wait_free(free_before);
 
@@ -548,7 +548,7 @@
       u_west.send(trigger);
       if (length >= 60) begin
         for (int k = 0; k < 3; k++) begin
-          reads.push_back(start_read(VICTIM));
+          reads.push_back(k == 1 ? start_read_clear(VICTIM) : start_read(VICTIM));
           for (int i = 0; i < 3; i++) send_cell(FILL_LOW + i, 1, EXPECT_ADMIT);
         end
       end
@@ -722,9 +722,109 @@
       end
       say($sformatf("length %0d: %0d dequeued, %0d pushed out", length, dequeued, board.pushes - base));
     end
+
+    say("reads and clears while the walk returns slots, with drops between them");
+    void'(write_threshold(DROP, 0));
+    for (int round = 0; round < 2; round++) read_clear_walk(200, round);
     finish_run();
   endtask
 
+  // Slots that a walk of count steps from cycle first has returned by cycle last
+  function automatic longint steps_by(longint first, int count, longint last);
+    longint steps;
+    if (last < first) return 0;
+    steps = (last - first) / 2 + 1;
+    return steps < count ? steps : count;
+  endfunction
+
+  // Reads and clears against one walk. The walk returns a slot every two
+  // cycles and a cell time is odd, so reads whose sample cycles (word 9) lie
+  // an odd number of cycles apart fall on opposite parities of the steps.
+  // Every response must then fit one walk that counts the steps before its
+  // sample cycle and leaves a step in the sample cycle to the next read.
+  task automatic read_clear_walk(int length, int round);
+    qm_cell frame[$];
+    qm_cell reads[$];
+    qm_cell trigger;
+    qm_response response;
+    longint base;
+    longint low;
+    longint high;
+    longint fits[$];
+    settle();
+    if (board.free_estimate() < length) release_to(length);
+    fill_exact(length);
+    send_frame(VICTIM, length, EXPECT_ADMIT, frame);
+    wait_decided(frame[$]);
+    wait_core(LINK_WINDOW + 4);
+
+    // Trigger, then reads and clears with none to three cells between them
+    trigger = make_cell(TRIGGER, 1, EXPECT_ADMIT);
+    u_west.send(trigger);
+    for (int k = 0; k < 16; k++) begin
+      for (int i = 0; i < (k + round) % 4; i++) begin
+        if (i % 2 == 0) send_cell(DROP, 1, EXPECT_DISCARD);
+        else send_cell(FILL_LOW + i, 1, EXPECT_ADMIT);
+      end
+      reads.push_back(k % 4 == 2 ? start_read(VICTIM) : start_read_clear(VICTIM));
+    end
+    wait_decided(trigger);
+    foreach (reads[i]) wait_response(reads[i]);
+    drain_circuit(VICTIM);
+    foreach (frame[i]) board.check(frame[i].pushed, $sformatf("round %0d: %s was not pushed out", round, frame[i].name()));
+
+    // Take the count before the walk from a read after it
+    read_circuit(VICTIM, response);
+    if (response == null) return;
+    base = response.pushed_total() - length;
+
+    // Try every first step around the samples
+    low = -1;
+    high = -1;
+    foreach (reads[i]) begin
+      longint sample;
+      if (reads[i].response == null) return;
+      sample = longint'(reads[i].response.cycles());
+      if (low < 0 || sample < low) low = sample;
+      if (sample > high) high = sample;
+    end
+    for (longint first = low - 2 * length - 2; first <= high + 2; first++) begin
+      bit fit;
+      fit = 1;
+      foreach (reads[i]) begin
+        qm_response seen;
+        seen = reads[i].response;
+        if (seen.pushed_total() - base != steps_by(first, length, longint'(seen.cycles()) - 1)) fit = 0;
+      end
+      if (fit) fits.push_back(first);
+    end
+    board.check(fits.size() > 0, $sformatf("round %0d: the pushed-out slots of %0d responses fit no walk of %0d slots",
+                                           round, reads.size(), length));
+
+    // Count the samples inside the walk that met a step and that did not
+    foreach (fits[f]) begin
+      int met;
+      int between;
+      int plain;
+      met = 0;
+      between = 0;
+      plain = 0;
+      foreach (reads[i]) begin
+        longint sample;
+        sample = longint'(reads[i].response.cycles());
+        if (sample < fits[f] || sample > fits[f] + 2 * (length - 1) + 1) continue;
+        if (!reads[i].clear) plain++;
+        else if ((sample - fits[f]) % 2 == 0) met++;
+        else between++;
+      end
+      say($sformatf("round %0d: walk of %0d slots from cycle count %0d", round, length, fits[f]));
+      say($sformatf("round %0d: inside it %0d reads and clears met a step in their sample cycle, %0d fell between steps, %0d plain reads",
+                    round, met, between, plain));
+      board.check(met > 0 && between > 0 && plain > 0,
+                  $sformatf("round %0d: the samples inside the walk did not cover both parities and a plain read", round));
+    end
+  endtask
+
   // Read a circuit until push-out has finished with it
   task automatic read_after_pushout(int circuit, output qm_response response);
     for (int attempt = 0; attempt < 8; attempt++) begin
@@ -927,9 +1027,96 @@
     wait_core(CELL_TIME + 2);
   endtask
 
+  // Read and clear beside plain reads, in a steady stream of drops, and
+  // with its response dropped
+  task automatic read_clear_checks();
+    qm_response first;
+    qm_response second;
+    qm_response cleared;
+    qm_response after;
+    qm_cell requests[$];
+    qm_cell request;
+    int gaps[$];
+    int expected[$];
+    int since;
+    string spacing;
+
+    say("read and clear beside plain reads");
+    quiet();
+    for (int i = 0; i < 3; i++) send_cell(DROP, 1, EXPECT_DISCARD);
+    read_circuit(DROP, first);
+    read_circuit(DROP, second);
+    read_clear_circuit(DROP, cleared);
+    read_circuit(DROP, after);
+    if (first != null && second != null && cleared != null && after != null) begin
+      longint drift;
+      board.check(first.dropped() >= 3 && second.dropped() == first.dropped(),
+                  $sformatf("dropped cells %0d, then %0d after a plain read", first.dropped(), second.dropped()));
+      board.check(cleared.dropped() == first.dropped() && cleared.words[1][31:28] == OP_READ_CLEAR,
+                  $sformatf("read and clear returned %0d dropped cells with opcode %0d, expected %0d and 4", cleared.dropped(),
+                            cleared.words[1][31:28], first.dropped()));
+      board.check(after.dropped() == 0 && after.pushed() == 0,
+                  $sformatf("dropped cells %0d after a read and clear, expected 0", after.dropped()));
+      drift = longint'(after.cycles()) - longint'(second.cycles()) - (after.first_cycle - second.first_cycle);
+      board.check(drift >= -CELL_TIME && drift <= CELL_TIME,
+                  $sformatf("the cycle count moved %0d cycles across a read and clear", drift));
+    end
+
+    // Hold admission with cm_ready low and two cells admitted, queue the
+    // stream in the holding FIFO, then let admission decide in every cell time.
+    say("reads and clears in a steady stream of drops");
+    quiet();
+    u_east.ready_mode = 2;
+    for (int i = 0; i < 2; i++) send_cell(14, 1, EXPECT_ADMIT);
+    gaps = '{1, 0, 2, 0, 3, 1, 0, 2, 1, 3, 0, 1};
+    since = 0;
+    foreach (gaps[k]) begin
+      for (int i = 0; i < gaps[k]; i++) send_cell(DROP, 1, EXPECT_DISCARD);
+      since += gaps[k];
+      requests.push_back(k % 5 == 3 ? start_read(DROP) : start_read_clear(DROP));
+      expected.push_back(since);
+      if (requests[$].clear) since = 0;
+    end
+    for (int i = 0; i < 2; i++) send_cell(DROP, 1, EXPECT_DISCARD);
+    u_west.wait_idle();
+    wait_core(3 * CELL_TIME);
+    u_east.ready_mode = 0;
+    foreach (requests[k]) begin
+      wait_response(requests[k]);
+      if (requests[k].response != null) begin
+        board.check(requests[k].response.dropped() == expected[k],
+                    $sformatf("%s %0d of the stream returned %0d dropped cells, expected %0d", choose(requests[k].clear, "read and clear",
+                              "read"), k, requests[k].response.dropped(), expected[k]));
+      end
+    end
+    foreach (requests[k]) begin
+      if (k > 0 && requests[k].response != null && requests[k - 1].response != null) begin
+        spacing = {spacing, $sformatf(" %0d", (requests[k].response.cycles() - requests[k - 1].response.cycles()) / CELL_TIME)};
+      end
+    end
+    say($sformatf("%0d reads and clears answered, sample cycles apart in cell times:%s", requests.size(), spacing));
+
+    say("a read and clear whose response circuit 0's threshold drops");
+    quiet();
+    for (int i = 0; i < 2; i++) send_cell(DROP, 1, EXPECT_DISCARD);
+    void'(write_threshold(0, 0));
+    request = start_read_clear(DROP);
+    request.expect_response = 0;
+    wait_core(200);
+    board.check(request.response == null, "a response passed the threshold of circuit 0");
+    void'(write_threshold(0, 4096));
+    read_circuit(DROP, after);
+    if (after != null) begin
+      board.check(after.dropped() == 1, $sformatf("dropped cells %0d after the read and clear, expected 1 for its own response",
+                                                   after.dropped()));
+    end
+    quiet();
+  endtask
+
   // Management commands, every word of the response, and the discards
   task automatic test_management();
     qm_response response;
+    qm_response baseline;
     qm_cell cells[$];
     qm_cell request;
     qm_request dequeue;
@@ -975,12 +1162,19 @@
     end
 
     say("opcode 0 and unknown opcodes change nothing and answer nothing");
+    void'(write_threshold(DROP, 0));
+    for (int i = 0; i < 2; i++) send_cell(DROP, 1, EXPECT_DISCARD);
+    read_circuit(1, baseline);
     for (int op = 0; op < 16; op++) begin
-      if (op == OP_THRESHOLD || op == OP_CONTROL || op == OP_READ) continue;
+      if (op == OP_THRESHOLD || op == OP_CONTROL || op == OP_READ || op == OP_READ_CLEAR) continue;
       void'(send_management(op, 1, 1234));
       void'(send_management(op, 0, 0));
     end
     read_circuit(1, response);
+    if (baseline != null && response != null) begin
+      board.check(baseline.dropped() == 2 && response.dropped() == 2,
+                  $sformatf("dropped cells %0d and %0d around the unknown opcodes, expected 2", baseline.dropped(), response.dropped()));
+    end
     quiet();
 
     say("state words of a queue");
@@ -1039,6 +1233,7 @@
     quiet();
 
     discard_checks();
+    read_clear_checks();
     finish_run();
   endtask
 
diff -ruN a/tb/qm_scoreboard_pkg.sv b/tb/qm_scoreboard_pkg.sv
--- a/tb/qm_scoreboard_pkg.sv
+++ b/tb/qm_scoreboard_pkg.sv
@@ -67,9 +67,14 @@
     longint uncertain_count = 0;
     longint dropped_responses = 0;
     longint push_evidence[$];
+
     bit pushed_circuit[512];
     bit pushed_circuit_ever[512];
 
+    // Counts that reads and clears returned and took out of the registers
+    longint cleared_drops = 0;
+    longint cleared_pushes = 0;
+
     // Enqueue latency
     int latency_max = -1;
     int latency_count = 0;
@@ -172,7 +177,8 @@
       entry.circuit = 0;
       entry.management = 1;
       entry.command = command_word(opcode, tag, circuit, value);
-      entry.read = opcode == OP_READ;
+      entry.read = opcode == OP_READ || opcode == OP_READ_CLEAR;
+      entry.clear = opcode == OP_READ_CLEAR;
       for (int i = 0; i < WORDS; i++) entry.words[i] = random.word();
       entry.words[1] = entry.command;
       entry.words[WORDS - 1][0] = 1'b1;
@@ -213,6 +219,8 @@
       pushes = 0;
       uncertain_count = 0;
       dropped_responses = 0;
+      cleared_drops = 0;
+      cleared_pushes = 0;
       push_evidence.delete();
       phase0 = -1;
       core_reset_active = 1;
@@ -426,6 +434,7 @@
         if (reads[0].expect_response && !reads[0].uncertain) begin
           error($sformatf("%s got no response", reads[0].name()));
         end else if (!reads[0].uncertain) begin
+          if (reads[0].clear) clear_unanswered(reads[0]);
           dropped_responses++;
         end
         void'(reads.pop_front());
@@ -462,8 +471,26 @@
       response.request = request;
       response.consume_low = request.avail_edge >= 0 && phase0 >= 0 ? next_phase0(request.avail_edge + 2) : 0;
       response.consume_high = first_cycle;
+      response.dropped_before = cleared_drops;
+      response.pushed_before = cleared_pushes;
       check_response(response);
       request.response = response;
+
+      // Take what a read and clear returned out of the expected registers
+      if (request.clear) begin
+        cleared_drops += longint'(response.dropped());
+        cleared_pushes += longint'(response.pushed());
+      end
+    endfunction
+
+    // A read and clear whose response circuit 0's threshold dropped has
+    // still cleared the counters, with every cell ahead of it counted. The
+    // bench sees push-outs late, so it can account for this only before any.
+    function void clear_unanswered(qm_cell request);
+      resolve_until(request);
+      check(pushes == 0 && free_exact, $sformatf("%s lost its response after a push-out", request.name()));
+      cleared_drops = discards + dropped_responses;
+      cleared_pushes = pushes;
     endfunction
 
     // Checks that hold for every response
@@ -473,6 +500,7 @@
       longint low;
       longint high;
       int earlier;
+      longint dropped;
       request = response.request;
       target = int'(request.command[23:15]);
       check(response.words[0] == 32'h2, $sformatf("response word 0 is %08h", response.words[0]));
@@ -488,19 +516,20 @@
       if (target >= CIRCUITS) begin
         check(response.depth() == 0, $sformatf("circuit %0d reads depth %0d, expected 0", target, response.depth()));
       end
+      dropped = discards + dropped_responses - cleared_drops;
       if (uncertain_count == 0 || uncertain_never_discarded) begin
-        check(response.dropped() == discards + dropped_responses,
-              $sformatf("dropped cells %0d, expected %0d", response.dropped(), discards + dropped_responses));
+        check(response.dropped() == dropped,
+              $sformatf("%s: dropped cells %0d, expected %0d", request.name(), response.dropped(), dropped));
       end else begin
-        check(response.dropped() >= discards + dropped_responses &&
-              response.dropped() <= discards + dropped_responses + uncertain_count,
-              $sformatf("dropped cells %0d, expected %0d to %0d", response.dropped(), discards + dropped_responses,
-                        discards + dropped_responses + uncertain_count));
+        check(response.dropped() >= dropped && response.dropped() <= dropped + uncertain_count,
+              $sformatf("%s: dropped cells %0d, expected %0d to %0d", request.name(), response.dropped(), dropped,
+                        dropped + uncertain_count));
       end
       earlier = 0;
       foreach (push_evidence[i]) if (push_evidence[i] <= response.consume_low) earlier++;
-      check(response.pushed() >= earlier,
-            $sformatf("pushed-out slots %0d, but %0d pushed-out slots were seen before the read", response.pushed(), earlier));
+      check(response.pushed_total() >= earlier,
+            $sformatf("%s: pushed-out slots %0d and %0d returned by reads and clears, but %0d were seen before the read",
+                      request.name(), response.pushed(), response.pushed_before, earlier));
       check(response.free_slots() <= SLOTS, $sformatf("free slots %0d", response.free_slots()));
       if (reset_end_cycle >= 0) begin
         low = response.consume_low - reset_end_cycle - 4;
@@ -823,7 +852,8 @@
         end
         if (member.dequeued && !seen_pushed) dequeued_before_push = 1;
       end
-      if (seen_discard && discards_need_pushout && entry.circuit < CIRCUITS && !pushed_circuit_ever[entry.circuit]) begin
+      if (seen_discard && discards_need_pushout && entry.circuit < CIRCUITS && !pushed_circuit_ever[entry.circuit] &&
+          threshold_model[entry.circuit] == THRESHOLD_RESET) begin
         error($sformatf("circuit %0d frame %0d lost cells (%s) without a threshold or a push-out", entry.circuit, entry.frame, pattern));
       end
       if (complete && segment_ended_badly(members)) begin

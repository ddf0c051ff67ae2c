diff -ruN a/tests/unit/run_mgmt.sh b/tests/unit/run_mgmt.sh
--- a/tests/unit/run_mgmt.sh
+++ b/tests/unit/run_mgmt.sh
@@ -0,0 +1,57 @@
+#!/usr/bin/env bash
+# Management unit test
+
+set -u
+
+root=$(cd "$(dirname "$0")/../.." && pwd)
+build=${BUILD_DIR:-$root/build/unit_mgmt}
+rtl=${RTL_DIR:-$root/rtl}
+jobs=${JOBS:-4}
+seeds=${SEEDS:-"1 2"}
+test_seeds=${TEST_SEEDS:-"3 4"}
+result=0
+
+mkdir -p "$build"
+
+# Build the testbench
+echo "build: tb_qm_mgmt"
+if ! verilator --binary --timing -j "$jobs" --Mdir "$build/obj" --timescale 1ns/1ps \
+    --top-module tb_qm_mgmt -Wno-fatal -Wno-lint -Wno-style \
+    "$root/tests/unit/sdlclkp_model.sv" \
+    "$rtl/qm_clock_gate.sv" \
+    "$rtl/qm_mgmt.sv" \
+    "$root/tests/unit/tb_qm_mgmt.sv" \
+    > "$build/build.log" 2>&1; then
+  tail -n 20 "$build/build.log"
+  echo "FAIL: management testbench does not build"
+  exit 1
+fi
+
+# Run one seed and expect PASS
+run() {
+  local name=$1
+  shift
+  echo "run: $name"
+  "$build/obj/Vtb_qm_mgmt" "$@" > "$build/$name.log" 2>&1
+  local status=$?
+  cat "$build/$name.log"
+  if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$build/$name.log"; then
+    echo "FAIL: $name"
+    result=1
+  fi
+}
+
+# Functional mode, then test mode with every clock gate open
+for seed in $seeds; do
+  run "seed$seed" "+seed=$seed"
+done
+for seed in $test_seeds; do
+  run "test_seed$seed" "+seed=$seed" +test_enable
+done
+
+if [ "$result" -eq 0 ]; then
+  echo "PASS: management unit"
+else
+  echo "FAIL: management unit"
+fi
+exit "$result"
diff -ruN a/tests/unit/run_mgmt_planted.sh b/tests/unit/run_mgmt_planted.sh
--- a/tests/unit/run_mgmt_planted.sh
+++ b/tests/unit/run_mgmt_planted.sh
@@ -0,0 +1,97 @@
+#!/usr/bin/env bash
+# Planted read-and-clear faults
+
+set -u
+
+root=$(cd "$(dirname "$0")/../.." && pwd)
+build=${BUILD_DIR:-$root/build/unit_mgmt_planted}
+rtl=${RTL_DIR:-$root/rtl}
+result=0
+
+mkdir -p "$build"
+
+# Plant one fault in a copy of the RTL and expect the management unit test
+# to fail with every message named in its logs
+plant() {
+  local name=$1
+  local from=$2
+  local to=$3
+  shift 3
+  local copy=$build/$name
+
+  rm -rf "$copy"
+  mkdir -p "$copy"
+  cp -rL "$rtl" "$copy/rtl"
+  if ! python3 - "$copy/rtl/qm_mgmt.sv" "$from" "$to" <<'PY'
+import sys
+
+path, old, new = sys.argv[1:4]
+text = open(path).read()
+if text.count(old) != 1:
+    sys.exit(f"plant: '{old}' found {text.count(old)} times in {path}, expected once")
+open(path, "w").write(text.replace(old, new))
+PY
+  then
+    echo "FAIL: $name could not be planted"
+    result=1
+    return 1
+  fi
+
+  echo "plant: $name, '$from' becomes '$to'"
+  RTL_DIR=$copy/rtl BUILD_DIR=$copy/build bash "$root/tests/unit/run_mgmt.sh" > "$copy/run.log" 2>&1
+  if [ $? -eq 0 ]; then
+    echo "FAIL: $name passed run_mgmt.sh"
+    result=1
+    return 1
+  fi
+  for message in "$@"; do
+    if ! grep -qs -- "$message" "$copy/run.log"; then
+      echo "FAIL: $name failed run_mgmt.sh without '$message' (log $copy/run.log)"
+      result=1
+      return 1
+    fi
+  done
+  echo "ok: $name caught: $(grep -m1 '^ERROR' "$copy/run.log" | cut -c1-160)"
+}
+
+# Opcode 4 ignored, as in release 1.1
+plant ignored "assign read_opcode = opcode == OPCODE_READ || opcode == OPCODE_READ_CLEAR;" \
+  "assign read_opcode = opcode == OPCODE_READ;" \
+  "response_pending 0, expected 1" "FAIL: seed1" "FAIL: test_seed3"
+
+# An event in the sample cycle lost by the clear
+plant drop_lost "dropped_q <= 32'(drop);" "dropped_q <= '0;" "word 5:" "FAIL: seed1" "FAIL: test_seed3"
+plant pushout_lost "pushed_out_q <= 32'(pushout);" "pushed_out_q <= '0;" "word 6:" "FAIL: seed1" "FAIL: test_seed3"
+
+# An event in the sample cycle returned and also kept after the clear
+plant drop_twice "dropped_sample_q <= dropped_q;" "dropped_sample_q <= dropped_q + 32'(drop && counter_clear);" \
+  "word 5:" "FAIL: seed1" "FAIL: test_seed3"
+plant pushout_twice "pushed_out_sample_q <= pushed_out_q;" \
+  "pushed_out_sample_q <= pushed_out_q + 32'(pushout && counter_clear);" "word 6:" "FAIL: seed1" "FAIL: test_seed3"
+
+# Gate enables without the clear, which the open gates of test mode hide
+plant drop_gate ".enable      (drop || counter_clear)," ".enable      (drop)," \
+  "u_dropped_gate: 0 pulses, expected 1" "word 5:" "FAIL: seed1" "PASS: management unit, seed 3, test enable 1"
+plant pushout_gate ".enable      (pushout || counter_clear)," ".enable      (pushout)," \
+  "u_pushed_out_gate: 0 pulses, expected 1" "word 6:" "FAIL: seed1" "PASS: management unit, seed 3, test enable 1"
+
+# Clear ignored in test mode, which only the test mode runs show
+plant test_mode_clear "assign counter_clear = gather && opcode == OPCODE_READ_CLEAR;" \
+  "assign counter_clear = gather && opcode == OPCODE_READ_CLEAR && !test_enable;" \
+  "word 5:" "FAIL: test_seed3" "PASS: management unit, seed 1, test enable 0"
+
+# Counter that counts every gated edge, which only test mode shows
+plant drop_hold "dropped_q <= dropped_q + 32'(drop);" "dropped_q <= dropped_q + 32'd1;" \
+  "word 5:" "FAIL: test_seed3" "PASS: management unit, seed 1, test enable 0"
+
+# Response kept through a core reset
+plant pending_reset $'      response_pending <= 1\'b0;\n    end else if (gather)' \
+  $'      response_pending <= response_pending;\n    end else if (gather)' \
+  "response_pending high in reset" "FAIL: seed1"
+
+if [ "$result" -eq 0 ]; then
+  echo "PASS: every planted read-and-clear fault was caught"
+else
+  echo "FAIL: planted read-and-clear faults"
+fi
+exit "$result"
diff -ruN a/tests/unit/run_planted.sh b/tests/unit/run_planted.sh
--- a/tests/unit/run_planted.sh
+++ b/tests/unit/run_planted.sh
@@ -95,7 +95,7 @@
   run_depth_tree.sh "level 8 node 1 (circuits from 256): 1 pulses, expected 0"
 
 # Management and east port gates, in the random scenario of the core test
-for gate in dropped:drop pushed_out:pushout command:command_load gather:gather; do
+for gate in "dropped:drop || counter_clear" "pushed_out:pushout || counter_clear" command:command_load gather:gather; do
   name=${gate%%:*}
   enable=${gate#*:}
   plant "mgmt_${name}_high" qm_mgmt.sv ".enable      ($enable)," ".enable      (1'b1)," run_core.sh \
diff -ruN a/tests/unit/tb_core.sv b/tests/unit/tb_core.sv
--- a/tests/unit/tb_core.sv
+++ b/tests/unit/tb_core.sv
@@ -287,14 +287,14 @@
   endtask
 
   // Read a circuit through a management cell and return the response
-  task automatic mgmt_read(input logic [8:0] circuit, output cell_t response);
+  task automatic mgmt_request(input logic [3:0] opcode, input logic [8:0] circuit, output cell_t response);
     logic        empty;
     logic [11:0] slot;
     logic        eof;
     int          count_before;
     int          waited;
     count_before = responses.size();
-    send_mgmt(4'd3, 4'd5, circuit, 13'd0);
+    send_mgmt(opcode, opcode == 4'd4 ? 4'd6 : 4'd5, circuit, 13'd0);
     waited = 0;
     while (responses.size() == count_before && waited < 20000) begin
       @(posedge clk_core);
@@ -315,6 +315,14 @@
     void'(responses.pop_front());
   endtask
 
+  task automatic mgmt_read(input logic [8:0] circuit, output cell_t response);
+    mgmt_request(4'd3, circuit, response);
+  endtask
+
+  task automatic mgmt_read_clear(input logic [8:0] circuit, output cell_t response);
+    mgmt_request(4'd4, circuit, response);
+  endtask
+
   // Walk rate from the push-out claims, one walk at a time
   longint last_claim = 0;
   longint walk_start = 0;
@@ -870,6 +878,18 @@
   logic        last_eof [RANDOM_CIRCUITS + 1];
   logic        random_mode = 1'b0;
   int          random_dequeued = 0;
+  int          random_clears = 0;
+  longint      random_cleared_drops = 0;
+  longint      random_cleared_slots = 0;
+  longint      drops = 0;
+
+  always @(posedge clk_core or negedge dut.core_rst_n) begin
+    if (!dut.core_rst_n) begin
+      drops <= 0;
+    end else if (dut.drop) begin
+      drops <= drops + 1;
+    end
+  end
 
   // Slot ownership: 0 free, 1 queued or on its way, 2 held by the scheduler
   always @(posedge clk_core) begin
@@ -979,6 +999,14 @@
             send_random_cell(circuit, i == length - 1);
             sent++;
           end
+          // Send reads and clears in pairs, so that the second can be
+          // consumed while push-out still frees slots for the first's response
+          if ($urandom % 8 == 0) begin
+            repeat (2) begin
+              send_mgmt(4'd4, 4'(random_clears), 9'(1 + $urandom % RANDOM_CIRCUITS), 13'd0);
+              random_clears++;
+            end
+          end
           if (sent % 500 < length) begin
             $display("random: %0d cells sent, %0d dequeued, %0d slots pushed out", sent,
                      random_dequeued, claims);
@@ -1011,7 +1039,38 @@
     repeat (400) @(posedge clk_core);
     wait_pushout_idle();
 
-    $display("random: drain");
+    $display("random: drain, %0d reads and clears sent", random_clears);
+    begin
+      int          answered;
+      logic        empty;
+      logic [11:0] slot;
+      logic        eof;
+      longint      cleared_drops;
+      longint      cleared_slots;
+      answered = 0;
+      cleared_drops = 0;
+      cleared_slots = 0;
+      do begin
+        dequeue(9'd0, empty, slot, eof);
+        if (!empty) begin
+          response = memory[slot];
+          if (response[0] != 32'h0000_0002 || response[1][31:24] != {4'd4, 4'(answered)}) begin
+            fail($sformatf("response %0d to a read and clear: words 0 and 1 %h %h", answered, response[0],
+                           response[1]));
+          end
+          cleared_drops += longint'(response[5]);
+          cleared_slots += longint'(response[6]);
+          slot_owner[slot] = 2;
+          held.push_back(slot);
+          answered++;
+        end
+      end while (!empty);
+      if (answered != random_clears) begin
+        fail($sformatf("%0d responses to %0d reads and clears", answered, random_clears));
+      end
+      random_cleared_drops = cleared_drops;
+      random_cleared_slots = cleared_slots;
+    end
     for (int c = 1; c <= RANDOM_CIRCUITS; c++) begin
       int dequeued_before;
       do begin
@@ -1029,6 +1088,12 @@
     mgmt_read(9'd1, response);
     $display("random: %0d dequeued, %0d pushed out, dropped %0d, free %0d", random_dequeued,
              claims, response[5], response[7]);
+    $display("random: reads and clears returned %0d drops and %0d slots, the read %0d and %0d, the bench saw %0d and %0d",
+             random_cleared_drops, random_cleared_slots, response[5], response[6], drops, claims);
+    if (random_cleared_drops + longint'(response[5]) != drops
+        || random_cleared_slots + longint'(response[6]) != longint'(claims)) begin
+      fail("random: counts returned by the reads and clears and the final read do not add up to the events");
+    end
     if (response[7] != 32'd4096) begin
       fail($sformatf("free slots %0d after the drain, expected 4096", response[7]));
     end
@@ -1246,6 +1311,18 @@
       fail("test_stalls: command word, threshold or free count read back in test mode");
     end
     release_all();
+
+    $display("test_stalls: test mode, read and clear, then a read");
+    begin
+      cell_t cleared;
+      mgmt_read_clear(9'd61, cleared);
+      mgmt_read(9'd61, response);
+      if (cleared[1][31:28] != 4'd4 || cleared[3][12:0] != 13'd11 || response[5] != 32'd0 || response[6] != 32'd0) begin
+        fail($sformatf("test_stalls: read and clear %h, %0d, %0d, then a read %0d, %0d", cleared[1], cleared[5],
+                       cleared[6], response[5], response[6]));
+      end
+    end
+    release_all();
   endtask
 
   task automatic run_smoke();
@@ -1395,6 +1472,23 @@
     end
     release_all();
 
+    $display("smoke: read and clear, then a read");
+    begin
+      cell_t cleared;
+      mgmt_read_clear(9'd7, cleared);
+      mgmt_read(9'd7, response);
+      $display("smoke: read and clear returned dropped %0d, pushed out %0d; the read after it %0d and %0d",
+               cleared[5], cleared[6], response[5], response[6]);
+      if (cleared[1][31:24] != 8'h46 || cleared[5] != 32'd0 || cleared[6] != 32'd296) begin
+        fail($sformatf("read and clear: command word %h, dropped %0d, pushed out %0d, expected opcode 4, tag 6, 0 and 296",
+                       cleared[1], cleared[5], cleared[6]));
+      end
+      if (response[5] != 32'd0 || response[6] != 32'd0) begin
+        fail($sformatf("dropped %0d and pushed out %0d after the read and clear", response[5], response[6]));
+      end
+    end
+    release_all();
+
   endtask
 
   initial begin
diff -ruN a/tests/unit/tb_core_gates.sv b/tests/unit/tb_core_gates.sv
--- a/tests/unit/tb_core_gates.sv
+++ b/tests/unit/tb_core_gates.sv
@@ -6,6 +6,7 @@
 
   localparam int GATES = 6;
   localparam logic [3:0] OPCODE_READ = 4'd3;
+  localparam logic [3:0] OPCODE_READ_CLEAR = 4'd4;
 
   typedef enum int {
     DROPPED,
@@ -30,6 +31,8 @@
   longint pulses_seen [GATES];
   longint loads_skipped [GATES];
   int     shown = 0;
+  int     clears = 0;
+  int     clears_with_event = 0;
 
   always @(posedge tb_core.dut.u_mgmt.dropped_clk) pulses[DROPPED]++;
   always @(posedge tb_core.dut.u_mgmt.pushed_out_clk) pulses[PUSHED_OUT]++;
@@ -57,7 +60,8 @@
   wire        live = tb_core.dut.u_mgmt.victim_active && tb_core.dut.u_mgmt.victim_circuit == circuit;
   wire [31:0] state0 = tb_core.dut.u_mgmt.state_read_data0;
   wire [31:0] state1 = tb_core.dut.u_mgmt.state_read_data1;
-  wire        gather = busy && phase == 4'd10 && command[31:28] == OPCODE_READ;
+  wire        gather = busy && phase == 4'd10 && (command[31:28] == OPCODE_READ || command[31:28] == OPCODE_READ_CLEAR);
+  wire        clear = gather && command[31:28] == OPCODE_READ_CLEAR;
 
   // East port signals
   wire        consume = tb_core.dut.u_east_out.consume;
@@ -91,16 +95,22 @@
       logic [1:0]  fill;
 
       // Note what each gate must pass at this edge
-      expected[DROPPED] = test_enable || drop;
-      expected[PUSHED_OUT] = test_enable || pushout;
+      expected[DROPPED] = test_enable || drop || clear;
+      expected[PUSHED_OUT] = test_enable || pushout || clear;
       expected[COMMAND] = test_enable || (busy && phase == 4'd6);
       expected[GATHER] = test_enable || gather;
       expected[FIFO] = test_enable || (consume && fifo_count != 2'd0) || (word_valid && !(consume && fifo_count == 2'd0));
       expected[SKID] = test_enable || (!load_port && consume);
       judged = 1'b1;
+      if (clear) begin
+        clears++;
+        if (drop || pushout) clears_with_event++;
+      end
 
-      dropped_copy <= dropped_copy + 32'(drop);
-      pushed_out_copy <= pushed_out_copy + 32'(pushout);
+      // A read and clear restarts the counters from the events of its
+      // sample cycle
+      dropped_copy <= clear ? 32'(drop) : dropped_copy + 32'(drop);
+      pushed_out_copy <= clear ? 32'(pushout) : pushed_out_copy + 32'(pushout);
 
       if (busy && phase == 4'd6) begin
         command_copy <= read_data;
@@ -202,6 +212,7 @@
     for (int g = 0; g < GATES; g++) begin
       $display("gate figures: %s pulses %0d skipped %0d", names[g], pulses_seen[g], loads_skipped[g]);
     end
+    $display("clear figures: %0d reads and clears, %0d with an event in the sample cycle", clears, clears_with_event);
   end
 
 endmodule
diff -ruN a/tests/unit/tb_qm_mgmt.sv b/tests/unit/tb_qm_mgmt.sv
--- a/tests/unit/tb_qm_mgmt.sv
+++ b/tests/unit/tb_qm_mgmt.sv
@@ -0,0 +1,524 @@
+// Management unit testbench
+
+`timescale 1ns / 1ps
+
+module tb_qm_mgmt;
+
+  localparam realtime PERIOD = 10.0;
+  localparam int INIT_CYCLES = 20;
+  localparam int RESET_CYCLES = 8;
+  localparam int ERROR_LIMIT = 20;
+  localparam int WORDS = 13;
+
+  localparam logic [3:0] OPCODE_NONE = 4'd0;
+  localparam logic [3:0] OPCODE_THRESHOLD = 4'd1;
+  localparam logic [3:0] OPCODE_CONTROL = 4'd2;
+  localparam logic [3:0] OPCODE_READ = 4'd3;
+  localparam logic [3:0] OPCODE_READ_CLEAR = 4'd4;
+
+  // Events of one cycle: bit 0 a drop, bit 1 a push-out slot, -1 random
+  localparam int RANDOM = -1;
+  localparam int NEITHER = 0;
+  localparam int BOTH = 3;
+
+  // Cycles from the consume at phase 4 to the phases of its cell time
+  localparam int AT_READ = 1;
+  localparam int AT_LOAD = 2;
+  localparam int AT_RELEASE = 3;
+  localparam int AT_SAMPLE = 6;
+  localparam int AT_LAST = 8;
+  localparam int AT_NEXT_DECIDE = 13;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic test_enable = 1'b0;
+
+  always #(PERIOD / 2) clk = !clk;
+
+  // Phase counter as the core runs it, held at 0 while it initializes
+  logic [3:0] phase;
+  logic       running;
+  int         init_count;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      phase <= '0;
+      running <= 1'b0;
+      init_count <= 0;
+    end else if (!running) begin
+      init_count <= init_count + 1;
+      running <= init_count == INIT_CYCLES - 1;
+    end else begin
+      phase <= (phase == 4'd12) ? 4'd0 : phase + 4'd1;
+    end
+  end
+
+  // Unit under test
+  logic        consume = 1'b0;
+  logic [5:0]  consume_region = '0;
+  logic [8:0]  consume_base = '0;
+  logic        read_valid;
+  logic [8:0]  read_address;
+  logic [31:0] read_data = '0;
+  logic        region_release;
+  logic [5:0]  region;
+  logic        state_read_valid;
+  logic [8:0]  state_read_circuit;
+  logic [31:0] state_read_data0 = '0;
+  logic [31:0] state_read_data1 = '0;
+  logic [12:0] read_depth = '0;
+  logic        state_write_valid;
+  logic [8:0]  state_write_circuit;
+  logic [7:0]  state_write_mask;
+  logic [63:0] state_write_data;
+  logic        victim_active = 1'b0;
+  logic [8:0]  victim_circuit = '0;
+  logic [11:0] victim_head = '0;
+  logic        victim_empty = 1'b0;
+  logic        victim_partly = 1'b0;
+  logic [12:0] victim_frames = '0;
+  logic        drop = 1'b0;
+  logic        pushout = 1'b0;
+  logic [12:0] free_count = '0;
+  logic        pushout_enable;
+  logic        response_pending;
+  logic        response_done = 1'b0;
+  logic [3:0]  response_word = '0;
+  logic [31:0] response_data;
+
+  qm_mgmt dut (.*);
+
+  // Errors
+  int errors = 0;
+
+  function automatic void fail(string message);
+    errors++;
+    if (errors <= ERROR_LIMIT) begin
+      $display("ERROR %0t: %s", $time, message);
+    end
+  endfunction
+
+  // Pulses of the gated clocks between two checks
+  int dropped_pulses = 0;
+  int pushed_out_pulses = 0;
+  int gather_pulses = 0;
+  int command_pulses = 0;
+
+  always @(posedge dut.dropped_clk) dropped_pulses++;
+  always @(posedge dut.pushed_out_clk) pushed_out_pulses++;
+  always @(posedge dut.gather_clk) gather_pulses++;
+  always @(posedge dut.command_clk) command_pulses++;
+
+  // Commands, consumed in order at the first phase 4 that allows one
+  typedef struct {
+    logic [31:0] word;
+    logic [5:0]  region;
+    logic [8:0]  base;
+    int          done_delay;
+    int          plan [3];
+    int          reset_offset;
+  } command_t;
+
+  command_t queue [$];
+  command_t current;
+  bit       tracking = 1'b0;
+  int       offset = 0;
+  bit       response_due = 1'b0;
+  int       response_wait = 0;
+  bit       reading = 1'b0;
+  int       read_word = 0;
+  int       reset_hold = 0;
+
+  // What the cycle now driven must do at its closing edge
+  typedef struct {
+    bit          drop;
+    bit          pushout;
+    bit          sample;
+    bit          clear;
+    bit          load;
+    bit          done;
+    logic [12:0] free;
+    logic [31:0] word;
+  } cycle_t;
+
+  cycle_t now;
+
+  // Counts kept from the events driven, since the core reset
+  longint      drop_total = 0;
+  longint      pushout_total = 0;
+  longint      drop_base = 0;
+  longint      pushout_base = 0;
+  longint      cycle_total = 0;
+  bit          control = 1'b1;
+  bit          pending = 1'b0;
+  logic [31:0] expected [WORDS];
+  bit          checked [WORDS];
+  logic [31:0] response_command;
+  logic [31:0] observed [WORDS];
+  longint      drop_sampled = 0;
+  longint      pushout_sampled = 0;
+  longint      drop_returned = 0;
+  longint      pushout_returned = 0;
+
+  // Coverage of the sample cycle and of the resets
+  int sample_cases [2][4];
+  int reset_offsets [AT_NEXT_DECIDE + 1];
+  int opcodes [16];
+  int responses = 0;
+
+  function automatic bit is_read(logic [31:0] word);
+    return word[31:28] == OPCODE_READ || word[31:28] == OPCODE_READ_CLEAR;
+  endfunction
+
+  function automatic int events_of(int plan);
+    return plan == RANDOM ? int'($urandom_range(3)) : plan;
+  endfunction
+
+  // Everything a core reset clears
+  task automatic forget();
+    tracking = 1'b0;
+    response_due = 1'b0;
+    reading = 1'b0;
+    drop_total = 0;
+    pushout_total = 0;
+    drop_base = 0;
+    pushout_base = 0;
+    cycle_total = 0;
+    control = 1'b1;
+    pending = 1'b0;
+    drop_returned = 0;
+    pushout_returned = 0;
+  endtask
+
+  // Judge the edge that closed the cycle driven last
+  task automatic check_edge();
+    if (!rst_n) begin
+      if (response_pending !== 1'b0) begin
+        fail("response_pending high in reset");
+      end
+    end else begin
+      if (dropped_pulses != int'(test_enable || now.drop || now.clear)) begin
+        fail($sformatf("u_dropped_gate: %0d pulses, expected %0d (drop %0d, clear %0d)", dropped_pulses,
+                       int'(test_enable || now.drop || now.clear), now.drop, now.clear));
+      end
+      if (pushed_out_pulses != int'(test_enable || now.pushout || now.clear)) begin
+        fail($sformatf("u_pushed_out_gate: %0d pulses, expected %0d (push-out %0d, clear %0d)", pushed_out_pulses,
+                       int'(test_enable || now.pushout || now.clear), now.pushout, now.clear));
+      end
+      if (gather_pulses != int'(test_enable || now.sample)) begin
+        fail($sformatf("u_gather_gate: %0d pulses, expected %0d", gather_pulses, int'(test_enable || now.sample)));
+      end
+      if (command_pulses != int'(test_enable || now.load)) begin
+        fail($sformatf("u_command_gate: %0d pulses, expected %0d", command_pulses, int'(test_enable || now.load)));
+      end
+
+      // Words 5 and 6 hold the events before the sample cycle, and a read
+      // and clear starts the registers again from the sample cycle's events
+      if (now.sample) begin
+        expected[0] = 32'h0000_0002;
+        expected[1] = now.word;
+        expected[5] = 32'(drop_total - drop_base);
+        expected[6] = 32'(pushout_total - pushout_base);
+        expected[7] = {19'd0, now.free};
+        expected[9] = 32'(cycle_total);
+        for (int w = 10; w < WORDS; w++) begin
+          expected[w] = '0;
+        end
+        checked = '{1, 1, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1};
+        response_command = now.word;
+        drop_sampled = drop_total;
+        pushout_sampled = pushout_total;
+        if (now.clear) begin
+          drop_base = drop_total;
+          pushout_base = pushout_total;
+        end
+        pending = 1'b1;
+      end
+      if (now.done) begin
+        pending = 1'b0;
+      end
+      drop_total += longint'(now.drop);
+      pushout_total += longint'(now.pushout);
+      cycle_total++;
+
+      if (response_pending !== pending) begin
+        fail($sformatf("response_pending %b, expected %0d", response_pending, pending));
+      end
+    end
+    dropped_pulses = 0;
+    pushed_out_pulses = 0;
+    gather_pulses = 0;
+    command_pulses = 0;
+  endtask
+
+  // Drive the cycle that has just started
+  task automatic drive_cycle();
+    bit fall;
+    int events;
+
+    now = '{default: 0};
+    consume = 1'b0;
+    response_done = 1'b0;
+    fall = 1'b0;
+    free_count = 13'($urandom);
+    read_data = $urandom;
+    state_read_data0 = $urandom;
+    state_read_data1 = $urandom;
+    read_depth = 13'($urandom);
+    events = $urandom_range(15) < 5 ? events_of(RANDOM) : NEITHER;
+
+    // Hold and release the core reset
+    if (reset_hold > 0) begin
+      reset_hold--;
+      if (reset_hold == 0) begin
+        rst_n = 1'b1;
+      end
+    end
+
+    if (rst_n && running) begin
+      if (tracking) begin
+        offset++;
+        fall = offset == current.reset_offset;
+        if (fall) begin
+          reset_offsets[offset]++;
+        end
+        if (offset == AT_NEXT_DECIDE) begin
+          tracking = 1'b0;
+        end
+      end
+
+      // Admit the response at phase 4 and read it out one word a cycle
+      if (phase == 4'd4 && response_due) begin
+        if (response_wait == 0) begin
+          response_due = 1'b0;
+          response_done = 1'b1;
+          now.done = 1'b1;
+          reading = 1'b1;
+          read_word = 0;
+        end else begin
+          response_wait--;
+        end
+      end
+
+      // Consume the next command, 13 cycles after the last one at the
+      // closest, or once its response has been read out
+      if (phase == 4'd4 && !tracking && !fall && !response_due && !reading && queue.size() != 0) begin
+        current = queue.pop_front();
+        consume = 1'b1;
+        consume_region = current.region;
+        consume_base = current.base;
+        tracking = 1'b1;
+        offset = 0;
+        opcodes[current.word[31:28]]++;
+        fall = current.reset_offset == 0;
+        if (fall) begin
+          reset_offsets[0]++;
+        end
+      end
+
+      if (tracking) begin
+        if (offset == AT_READ) begin
+          if (read_valid !== 1'b1 || read_address !== current.base + 9'd1) begin
+            fail($sformatf("phase 5: read_valid %b, address %0d, expected 1 and %0d", read_valid, read_address,
+                           current.base + 9'd1));
+          end
+        end else if (read_valid !== 1'b0) begin
+          fail($sformatf("read_valid high at phase %0d", phase));
+        end
+        if (region_release !== 1'(offset == AT_RELEASE) || (offset == AT_RELEASE && region !== current.region)) begin
+          fail($sformatf("phase %0d: region_release %b, region %0d", phase, region_release, region));
+        end
+        if (offset == AT_LOAD) begin
+          read_data = current.word;
+          now.load = 1'b1;
+        end
+        if (offset >= AT_SAMPLE - 1 && offset <= AT_SAMPLE + 1) begin
+          events = events_of(current.plan[offset - AT_SAMPLE + 1]);
+        end
+        if (offset == AT_SAMPLE && is_read(current.word)) begin
+          now.sample = 1'b1;
+          now.clear = current.word[31:28] == OPCODE_READ_CLEAR;
+          now.word = current.word;
+          now.free = free_count;
+          response_due = 1'b1;
+          response_wait = current.done_delay;
+          sample_cases[now.clear][events]++;
+        end
+        if (offset == AT_LAST && current.word[31:28] == OPCODE_CONTROL) begin
+          control = current.word[0];
+        end
+      end else if (read_valid !== 1'b0 || region_release !== 1'b0) begin
+        fail($sformatf("read_valid %b, region_release %b with no command", read_valid, region_release));
+      end
+
+      now.drop = events[0];
+      now.pushout = events[1];
+    end
+    drop = now.drop;
+    pushout = now.pushout;
+
+    // Check the response word by word while the counters move on
+    if (reading) begin
+      response_word = 4'(read_word);
+      #1;
+      if (read_word == 8) begin
+        expected[8] = {31'd0, control};
+      end
+      observed[read_word] = response_data;
+      if (checked[read_word] && response_data !== expected[read_word]) begin
+        fail($sformatf("response to %h, word %0d: %h, expected %h", response_command, read_word, response_data,
+                       expected[read_word]));
+      end
+      if (read_word == 5 && response_command[31:28] == OPCODE_READ_CLEAR) begin
+        drop_returned += longint'(response_data);
+      end
+      if (read_word == 6 && response_command[31:28] == OPCODE_READ_CLEAR) begin
+        pushout_returned += longint'(response_data);
+      end
+      read_word++;
+      if (read_word == WORDS) begin
+        reading = 1'b0;
+        responses++;
+      end
+    end else begin
+      response_word = 4'($urandom);
+    end
+
+    // Assert the core reset within this cycle, ahead of its closing edge
+    if (fall) begin
+      #2;
+      rst_n = 1'b0;
+      reset_hold = RESET_CYCLES;
+      forget();
+    end
+  endtask
+
+  task automatic next_cycle();
+    @(negedge clk);
+    check_edge();
+    drive_cycle();
+  endtask
+
+  task automatic add_command(logic [3:0] opcode, int earlier = RANDOM, int sample = RANDOM, int later = RANDOM,
+                             int done_delay = 0, int reset_offset = -1);
+    command_t command;
+    command.word = {opcode, 4'($urandom), 9'($urandom), 2'b00, 13'($urandom)};
+    command.region = 6'($urandom);
+    command.base = 9'($urandom_range(498));
+    command.done_delay = done_delay;
+    command.plan = '{earlier, sample, later};
+    command.reset_offset = reset_offset;
+    queue.push_back(command);
+  endtask
+
+  task automatic wait_idle();
+    do begin
+      next_cycle();
+    end while (queue.size() != 0 || tracking || response_due || reading || !rst_n || !running);
+    repeat (5) next_cycle();
+  endtask
+
+  // Read both counters and check them against the reads and clears so far
+  task automatic check_totals(string name);
+    add_command(OPCODE_READ, NEITHER, NEITHER, NEITHER);
+    wait_idle();
+    if (drop_returned + longint'(observed[5]) != drop_sampled
+        || pushout_returned + longint'(observed[6]) != pushout_sampled) begin
+      fail($sformatf("%s: reads and clears returned %0d and %0d and the read %0d and %0d, after %0d drops and %0d slots",
+                     name, drop_returned, pushout_returned, observed[5], observed[6], drop_sampled, pushout_sampled));
+    end
+    $display("%s: %0d drops and %0d push-out slots since the reset, %0d and %0d returned by reads and clears", name,
+             drop_sampled, pushout_sampled, drop_returned, pushout_returned);
+  endtask
+
+  initial begin
+    int seed;
+    int opcode;
+
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    void'($urandom(seed));
+    test_enable = $test$plusargs("test_enable");
+    $display("run: seed %0d, test enable %0d", seed, test_enable);
+    reset_hold = RESET_CYCLES;
+    wait_idle();
+
+    // Each pair of events in the sample cycle and in the cycles on either
+    // side, each read and clear followed by a read
+    $display("sample: drop, push-out, both or neither at phases 9, 10 and 11");
+    for (int sample = NEITHER; sample <= BOTH; sample++) begin
+      for (int earlier = NEITHER; earlier <= BOTH; earlier++) begin
+        for (int later = NEITHER; later <= BOTH; later++) begin
+          add_command(OPCODE_READ_CLEAR, earlier, sample, later);
+          add_command(OPCODE_READ);
+        end
+      end
+      add_command(OPCODE_READ, RANDOM, sample, RANDOM);
+    end
+    wait_idle();
+    check_totals("sample");
+
+    // Commands at the closest spacing, responses admitted late at random
+    $display("back to back: 300 commands of every opcode");
+    for (int i = 0; i < 300; i++) begin
+      case ($urandom_range(9))
+        0, 1, 2, 3: opcode = OPCODE_READ_CLEAR;
+        4, 5: opcode = OPCODE_READ;
+        6: opcode = OPCODE_CONTROL;
+        7: opcode = OPCODE_THRESHOLD;
+        8: opcode = OPCODE_NONE;
+        default: opcode = $urandom_range(15, 5);
+      endcase
+      add_command(4'(opcode), RANDOM, RANDOM, RANDOM, $urandom_range(3) == 0 ? $urandom_range(3, 1) : 0);
+    end
+    wait_idle();
+    check_totals("back to back");
+
+    // A core reset in each cycle from the consume to the response's
+    // admission, then a read as the first command after the reset
+    $display("reset: core reset in each phase from 4 to phase 4 of the next cell time");
+    for (int reset_offset = 0; reset_offset <= AT_NEXT_DECIDE; reset_offset++) begin
+      add_command(OPCODE_READ_CLEAR, RANDOM, RANDOM, RANDOM, 0, reset_offset);
+      wait_idle();
+      add_command(OPCODE_READ);
+      add_command(OPCODE_READ_CLEAR);
+      wait_idle();
+    end
+    check_totals("reset");
+
+    // Every case must have been reached
+    $display("coverage: sample cycle of a read and clear: neither %0d, drop %0d, push-out %0d, both %0d",
+             sample_cases[1][0], sample_cases[1][1], sample_cases[1][2], sample_cases[1][3]);
+    $display("coverage: sample cycle of a read: neither %0d, drop %0d, push-out %0d, both %0d",
+             sample_cases[0][0], sample_cases[0][1], sample_cases[0][2], sample_cases[0][3]);
+    $display("coverage: %0d responses, %0d reads and clears, %0d reads", responses, opcodes[OPCODE_READ_CLEAR],
+             opcodes[OPCODE_READ]);
+    for (int c = 0; c < 2; c++) begin
+      for (int e = 0; e < 4; e++) begin
+        if (sample_cases[c][e] == 0) begin
+          fail($sformatf("no %0s with events %0d in its sample cycle", c ? "read and clear" : "read", e));
+        end
+      end
+    end
+    for (int r = 0; r <= AT_NEXT_DECIDE; r++) begin
+      if (reset_offsets[r] == 0) begin
+        fail($sformatf("no core reset %0d cycles after a consume", r));
+      end
+    end
+
+    if (errors == 0) begin
+      $display("PASS: management unit, seed %0d, test enable %0d", seed, test_enable);
+    end else begin
+      $display("FAIL: management unit, seed %0d, test enable %0d, %0d errors", seed, test_enable, errors);
+    end
+    $finish;
+  end
+
+  initial begin
+    #5ms;
+    $display("FAIL: management unit, watchdog");
+    $finish;
+  end
+
+endmodule

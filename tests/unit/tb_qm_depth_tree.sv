// Depth counter and comparison tree testbench

`timescale 1ns / 1ps

module tb_qm_depth_tree #(
  parameter int CIRCUITS = 512,
  parameter int SEED = 1
);

  localparam int LIMIT = 4096;
  localparam int READ_LATENCY = 2;
  localparam int ERROR_LIMIT = 10;

  typedef struct {
    bit valid;
    int circuit;
  } request_t;

  typedef struct {
    request_t enqueue;
    request_t dequeue;
    request_t pushout;
  } update_t;

  typedef struct {
    int circuit;
    int depth;
  } maximum_t;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   enqueue_valid = 1'b0;
  logic [8:0]             enqueue_circuit = '0;
  logic                   dequeue_valid = 1'b0;
  logic [8:0]             dequeue_circuit = '0;
  logic                   pushout_valid = 1'b0;
  logic [8:0]             pushout_circuit = '0;
  logic [8:0]             read_circuit = '0;
  logic [12:0]            read_depth;
  logic [CIRCUITS*13-1:0] depth;
  logic [CIRCUITS-1:0]    updating;
  logic [8:0]             max_circuit;
  logic [12:0]            max_depth;
  logic                   test_enable = 1'b0;

  always #5 clk = ~clk;

  qm_depth #(
    .CIRCUITS (CIRCUITS)
  ) u_depth (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .enqueue_valid   (enqueue_valid),
    .enqueue_circuit (enqueue_circuit),
    .dequeue_valid   (dequeue_valid),
    .dequeue_circuit (dequeue_circuit),
    .pushout_valid   (pushout_valid),
    .pushout_circuit (pushout_circuit),
    .read_circuit    (read_circuit),
    .read_depth      (read_depth),
    .depth           (depth),
    .updating        (updating)
  );

  qm_max_tree #(
    .CIRCUITS (CIRCUITS)
  ) u_max_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .depth       (depth),
    .updating    (updating),
    .max_circuit (max_circuit),
    .max_depth   (max_depth)
  );

  // Counters named on the buses at the last edge
  logic [CIRCUITS-1:0] named_q = '0;

  function automatic logic [CIRCUITS-1:0] named_now();
    logic [CIRCUITS-1:0] named;
    named = '0;
    if (enqueue_valid && int'(enqueue_circuit) < CIRCUITS) named |= CIRCUITS'(1) << enqueue_circuit;
    if (dequeue_valid && int'(dequeue_circuit) < CIRCUITS) named |= CIRCUITS'(1) << dequeue_circuit;
    if (pushout_valid && int'(pushout_circuit) < CIRCUITS) named |= CIRCUITS'(1) << pushout_circuit;
    return named;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      named_q <= '0;
    end else begin
      named_q <= named_now();
    end
  end

  // Check that updating shows exactly the counters that load at the next edge
  longint updates_seen = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      updates_seen += longint'($countones(updating));
      if (updating !== named_q) begin
        for (int c = 0; c < CIRCUITS; c++) begin
          if (updating[c] !== named_q[c]) begin
            fail("updating", $sformatf("updating of circuit %0d is %b, expected %b", c, updating[c], named_q[c]));
            break;
          end
        end
      end
    end
  end

  // Stage gates of the tree
  // Every stage register has an ungated copy here that loads the node's
  // winner on every edge, as the registers did before they were gated, and
  // must equal it at every falling edge. A stage loads in the cycle after a
  // counter or a stage below it has loaded, so its gate must pass one pulse
  // exactly at the edge that comes as many cycles after a counter update
  // under it as there are stages up to and including it, or while the test
  // enable is high. Circuit 0 is masked and never loads a stage.
  localparam int TREE_LEVELS = $clog2(CIRCUITS);
  localparam int TREE_LEAVES = 1 << TREE_LEVELS;

  longint stage_cycles = 0;
  longint stage_pulses = 0;
  longint stage_loads_skipped = 0;
  int     stage_count = 0;

  for (genvar l = 2; l <= TREE_LEVELS; l++) begin : g_check_level
    for (genvar j = 0; j < (TREE_LEAVES >> l); j++) begin : g_check_node
      localparam int FIRST = j << l;
      localparam int SPAN = 1 << l;
      localparam int USED = (CIRCUITS - FIRST < SPAN) ? CIRCUITS - FIRST : SPAN;
      localparam int WIDTH = $clog2(USED);
      localparam int STAGES = l / 2 + l % 2;

      if (FIRST < CIRCUITS && (l % 2 == 0 || l == TREE_LEVELS)) begin : g_stage
        logic [12:0] winner_depth;
        logic [8:0]  winner_index;
        logic [12:0] held_depth;
        logic [8:0]  held_index;
        logic [12:0] reference_depth;
        logic [8:0]  reference_index;
        bit          expected = 1'b0;
        bit          judged = 1'b0;
        int          pulses = 0;
        logic [STAGES-1:0] updates = '0;
        logic [USED-1:0]   unmasked;

        assign unmasked = (FIRST == 0) ? ~USED'(1) : '1;

        assign winner_depth = u_max_tree.g_level[l].g_node[j].g_compare.winner_depth;
        assign winner_index = u_max_tree.g_level[l].g_node[j].g_compare.winner_index;
        assign held_depth = u_max_tree.g_level[l].g_node[j].g_compare.g_stage.depth_q;
        if (WIDTH > 0) begin : g_index
          assign held_index = 9'(FIRST) | 9'(u_max_tree.g_level[l].g_node[j].g_compare.g_stage.g_index.index_q);
        end else begin : g_single
          assign held_index = 9'(FIRST);
        end

        initial stage_count++;

        always @(posedge u_max_tree.g_level[l].g_node[j].g_compare.g_stage.stage_clk) pulses++;

        // Load the copy on every edge and note what the gate must pass
        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            reference_depth <= '0;
            reference_index <= 9'(FIRST);
            updates = '0;
            judged = 1'b0;
          end else begin
            reference_depth <= winner_depth;
            reference_index <= winner_index;
            expected = test_enable || updates[STAGES-1];
            updates = STAGES'({updates, |(named_q[FIRST +: USED] & unmasked)});
            judged = 1'b1;
          end
        end

        always @(negedge clk) begin
          if (rst_n && judged) begin
            stage_cycles++;
            stage_pulses += longint'(pulses);
            if (!expected) stage_loads_skipped++;
            if (pulses != int'(expected)) begin
              fail("gate", $sformatf("stage gate of level %0d node %0d (circuits from %0d): %0d pulses, expected %0d",
                                     l, j, FIRST, pulses, int'(expected)));
            end
            if (held_depth !== reference_depth || held_index !== reference_index) begin
              fail("stage", $sformatf("stage of level %0d node %0d holds circuit %0d depth %0d, ungated copy circuit %0d depth %0d",
                                      l, j, held_index, held_depth, reference_index, reference_depth));
            end
          end
          pulses = 0;
          judged = 1'b0;
        end
      end
    end
  end

  // Reference state
  int       model [512];
  update_t  pending [$];
  maximum_t expected_maximum [$];
  int       expected_read [$];
  int       cycle = 0;
  int       checked_cycles = 0;
  int       errors = 0;
  bit       checking = 1'b0;
  int       tree_latency;

  // Cases seen, so that a run that misses one fails
  int       seen_three_on_one = 0;
  int       seen_two_on_one = 0;
  int       seen_group_boundary = 0;
  int       seen_out_of_range = 0;
  int       seen_tie = 0;
  int       seen_full = 0;

  // Report a mismatch, the first few of each kind in full
  int errors_of [string];

  function automatic void fail(string kind, string message);
    errors++;
    errors_of[kind] = errors_of.exists(kind) ? errors_of[kind] + 1 : 1;
    if (errors_of[kind] <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors_of[kind] == ERROR_LIMIT) begin
      $display("ERROR further %0s mismatches not shown", kind);
    end
  endfunction

  // Find the longest queue, lowest index on ties, circuit 0 left out
  function automatic maximum_t model_maximum();
    maximum_t result;
    bit       tie;
    result.circuit = 0;
    result.depth = 0;
    tie = 1'b0;
    for (int c = 1; c < CIRCUITS; c++) begin
      if (model[c] > result.depth) begin
        result.circuit = c;
        result.depth = model[c];
        tie = 1'b0;
      end else if (model[c] == result.depth && result.depth > 0) begin
        tie = 1'b1;
      end
    end
    if (tie) seen_tie++;
    if (result.depth == LIMIT) seen_full++;
    return result;
  endfunction

  // Count the collisions that an update makes
  function automatic void note_cases(update_t update);
    int circuits [$];
    if (update.enqueue.valid) circuits.push_back(update.enqueue.circuit);
    if (update.dequeue.valid) circuits.push_back(update.dequeue.circuit);
    if (update.pushout.valid) circuits.push_back(update.pushout.circuit);
    foreach (circuits[i]) begin
      if (circuits[i] >= CIRCUITS) seen_out_of_range++;
      foreach (circuits[j]) begin
        if (j > i && circuits[i] == circuits[j] && circuits[i] < CIRCUITS) seen_two_on_one++;
        if (circuits[j] == circuits[i] + 1 && circuits[j] % 16 == 0 && circuits[j] < CIRCUITS) seen_group_boundary++;
      end
    end
    if (circuits.size() == 3 && circuits[0] == circuits[1] && circuits[1] == circuits[2] && circuits[0] < CIRCUITS) begin
      seen_three_on_one++;
    end
  endfunction

  // Read a depth as the read port gives it
  function automatic int model_read(int circuit);
    return (circuit < CIRCUITS) ? model[circuit] : 0;
  endfunction

  // Apply the net change of one cycle
  function automatic void apply(update_t update);
    if (update.enqueue.valid && update.enqueue.circuit < CIRCUITS) begin
      model[update.enqueue.circuit]++;
    end
    if (update.dequeue.valid && update.dequeue.circuit < CIRCUITS) begin
      model[update.dequeue.circuit]--;
    end
    if (update.pushout.valid && update.pushout.circuit < CIRCUITS) begin
      model[update.pushout.circuit]--;
    end
  endfunction

  // Depth of a circuit once every update already issued has landed
  function automatic int committed(int circuit);
    int value;
    value = model[circuit];
    foreach (pending[i]) begin
      if (pending[i].enqueue.valid && pending[i].enqueue.circuit == circuit) value++;
      if (pending[i].dequeue.valid && pending[i].dequeue.circuit == circuit) value--;
      if (pending[i].pushout.valid && pending[i].pushout.circuit == circuit) value--;
    end
    return value;
  endfunction

  // Sum the three buses for one circuit
  function automatic int net_change(update_t update, int circuit);
    int change;
    change = 0;
    if (update.enqueue.valid && update.enqueue.circuit == circuit) change++;
    if (update.dequeue.valid && update.dequeue.circuit == circuit) change--;
    if (update.pushout.valid && update.pushout.circuit == circuit) change--;
    return change;
  endfunction

  // Drop requests that would take a counter out of 0 to 4096
  function automatic update_t make_legal(update_t update);
    int circuits [3];
    circuits[0] = update.enqueue.circuit;
    circuits[1] = update.dequeue.circuit;
    circuits[2] = update.pushout.circuit;
    foreach (circuits[i]) begin
      int c;
      c = circuits[i];
      if (c >= CIRCUITS) continue;
      if (committed(c) + net_change(update, c) < 0 && update.pushout.valid && update.pushout.circuit == c) begin
        update.pushout.valid = 1'b0;
      end
      if (committed(c) + net_change(update, c) < 0 && update.dequeue.valid && update.dequeue.circuit == c) begin
        update.dequeue.valid = 1'b0;
      end
      if (committed(c) + net_change(update, c) > LIMIT && update.enqueue.valid && update.enqueue.circuit == c) begin
        update.enqueue.valid = 1'b0;
      end
    end
    return update;
  endfunction

  function automatic request_t idle_request();
    request_t request;
    request.valid = 1'b0;
    request.circuit = 0;
    return request;
  endfunction

  function automatic update_t idle_update();
    update_t update;
    update.enqueue = idle_request();
    update.dequeue = idle_request();
    update.pushout = idle_request();
    return update;
  endfunction

  function automatic request_t request(bit valid, int circuit);
    request_t result;
    result.valid = valid;
    result.circuit = circuit;
    return result;
  endfunction

  // Compare every output with the model, then drive the next cycle
  task automatic step(update_t update, int read);
    @(negedge clk);
    cycle++;
    if (checking) begin
      maximum_t expected;
      int       read_value;

      apply(pending.pop_front());

      for (int c = 0; c < CIRCUITS; c++) begin
        if (depth[c * 13 +: 13] !== 13'(model[c])) begin
          fail("depth", $sformatf("depth of circuit %0d is %0d, model %0d", c, depth[c * 13 +: 13], model[c]));
        end
      end

      expected_maximum.push_back(model_maximum());
      expected = expected_maximum.pop_front();
      if (max_circuit !== 9'(expected.circuit) || max_depth !== 13'(expected.depth)) begin
        fail("maximum", $sformatf("maximum is circuit %0d depth %0d, model circuit %0d depth %0d",
                                  max_circuit, max_depth, expected.circuit, expected.depth));
      end

      read_value = expected_read.pop_front();
      if (read_value >= 0 && read_depth !== 13'(read_value)) begin
        fail("read", $sformatf("read_depth is %0d, model %0d", read_depth, read_value));
      end

      checked_cycles++;
      update = make_legal(update);
      note_cases(update);
      pending.push_back(update);
    end else begin
      update = idle_update();
    end

    enqueue_valid = update.enqueue.valid;
    enqueue_circuit = 9'(update.enqueue.circuit);
    dequeue_valid = update.dequeue.valid;
    dequeue_circuit = 9'(update.dequeue.circuit);
    pushout_valid = update.pushout.valid;
    pushout_circuit = 9'(update.pushout.circuit);
    read_circuit = 9'(read);

    // Expect this read two cycles from now
    if (checking) begin
      expected_read.push_back(model_read(read));
    end
  endtask

  // Hold the buses idle, reading at random
  task automatic idle(int cycles);
    repeat (cycles) step(idle_update(), $urandom_range(511));
  endtask

  // Enqueue cells on one circuit, one a cycle
  task automatic enqueue(int circuit, int count);
    update_t update;
    update = idle_update();
    update.enqueue = request(1'b1, circuit);
    repeat (count) step(update, circuit);
  endtask

  // Settle the pipelines, then check the tree result directly
  task automatic expect_maximum(int circuit, int depth_value);
    idle(tree_latency + 3);
    if (max_circuit !== 9'(circuit) || max_depth !== 13'(depth_value)) begin
      fail("maximum", $sformatf("expected maximum circuit %0d depth %0d, got circuit %0d depth %0d",
                                circuit, depth_value, max_circuit, max_depth));
    end
  endtask

  // Remove every cell with dequeue and push-out together
  task automatic drain();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      update_t update;
      int      first;
      int      second;
      first = -1;
      second = -1;
      for (int c = 0; c < CIRCUITS; c++) begin
        if (committed(c) > 0) begin
          if (first < 0) first = c;
          else if (second < 0) second = c;
        end
      end
      busy = (first >= 0);
      update = idle_update();
      if (first >= 0) begin
        update.dequeue = request(1'b1, first);
        update.pushout = request(1'b1, second >= 0 ? second : first);
      end
      step(update, first >= 0 ? first : 0);
    end
    idle(4);
  endtask

  // Clear the design and the model together
  task automatic reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    checking = 1'b0;
    foreach (model[c]) model[c] = 0;
    pending.delete();
    expected_maximum.delete();
    expected_read.delete();
    idle(cycles);

    // Release the reset and prime the model pipelines
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (2) pending.push_back(idle_update());
    repeat (tree_latency) expected_maximum.push_back('{circuit: 0, depth: 0});
    repeat (READ_LATENCY) expected_read.push_back(-1);
  endtask

  // Choose a circuit, mostly from the hot list if asked
  function automatic int pick(int hot [], int hot_percent);
    if ($urandom_range(99) < hot_percent) begin
      return hot[$urandom_range(hot.size() - 1)];
    end
    return $urandom_range(511);
  endfunction

  // Random traffic on all three buses
  task automatic random_traffic(int cycles, int enqueue_percent, int dequeue_percent,
                                int pushout_percent, int hot [], int hot_percent, int same_percent);
    repeat (cycles) begin
      update_t update;
      update.enqueue = request($urandom_range(99) < enqueue_percent, pick(hot, hot_percent));
      update.dequeue = request($urandom_range(99) < dequeue_percent, pick(hot, hot_percent));
      update.pushout = request($urandom_range(99) < pushout_percent, pick(hot, hot_percent));
      if ($urandom_range(99) < same_percent) begin
        update.dequeue.circuit = update.enqueue.circuit;
        update.pushout.circuit = update.enqueue.circuit;
      end
      step(update, pick(hot, hot_percent));
    end
  endtask

  task automatic directed();
    update_t update;

    $display("test: one cell on every circuit, ties go to circuit 1");
    for (int c = 0; c < 512; c++) begin
      enqueue(c, 1);
    end
    expect_maximum(1, 1);
    drain();
    expect_maximum(0, 0);

    // Give each circuit alone two cells in consecutive cycles and then a -2.
    // A lone update and back-to-back updates of every leaf must reach the
    // maximum in exactly the tree latency, which every cycle compares.
    $display("test: each circuit alone is the longest queue");
    for (int c = 1; c < CIRCUITS; c++) begin
      enqueue(c, 2);
      update = idle_update();
      update.dequeue = request(1'b1, c);
      update.pushout = request(1'b1, c);
      step(update, c);
      idle(1);
    end
    expect_maximum(0, 0);

    $display("test: circuit 0 is masked");
    enqueue(0, 9);
    expect_maximum(0, 0);
    enqueue(CIRCUITS - 1, 2);
    expect_maximum(CIRCUITS - 1, 2);
    enqueue(5, 2);
    expect_maximum(5, 2);
    enqueue(CIRCUITS - 1, 1);
    expect_maximum(CIRCUITS - 1, 3);
    drain();

    $display("test: three buses on one circuit and on neighbours");
    enqueue(17, 4);
    update = idle_update();
    update.enqueue = request(1'b1, 17);
    update.dequeue = request(1'b1, 17);
    update.pushout = request(1'b1, 17);
    repeat (2) step(update, 17);
    update.enqueue = request(1'b0, 17);
    step(update, 17);
    expect_maximum(0, 0);
    enqueue(16, 3);
    enqueue(18, 3);
    update = idle_update();
    update.enqueue = request(1'b1, 17);
    update.dequeue = request(1'b1, 16);
    update.pushout = request(1'b1, 18);
    repeat (2) step(update, 16);
    expect_maximum(17, 2);
    drain();

    $display("test: group boundaries");
    for (int g = 1; g < (CIRCUITS + 15) / 16; g++) begin
      update = idle_update();
      update.enqueue = request(1'b1, g * 16 - 1);
      step(update, g * 16 - 1);
      update.enqueue = request(1'b1, g * 16);
      update.dequeue = request(1'b1, g * 16 - 1);
      update.pushout = request(1'b0, 0);
      step(update, g * 16);
      update.enqueue = request(1'b1, g * 16 - 1);
      update.dequeue = request(1'b1, g * 16);
      step(update, g * 16 - 1);
    end
    drain();

    $display("test: indexes at and above CIRCUITS");
    for (int c = CIRCUITS; c < 512; c++) begin
      update = idle_update();
      update.enqueue = request(1'b1, c);
      update.dequeue = request(1'b1, c);
      update.pushout = request(1'b1, (c + 1) % 512);
      step(update, c);
    end
    expect_maximum(0, 0);

    // Ties that move only the index of the partial nodes: at 352 circuits
    // the level 6 node of 320 to 351, the level 8 node of 256 to 351 and
    // the root
    begin
      int last_node;
      int middle;
      last_node = ((CIRCUITS - 1) >> 6) << 6;
      middle = TREE_LEAVES / 2;
      $display("test: ties in the last level 6 node (%0d and %0d) and across the halves of the root (%0d and %0d)",
               last_node, CIRCUITS - 1, middle - 1, middle);
      enqueue(CIRCUITS - 1, 9);
      expect_maximum(CIRCUITS - 1, 9);
      enqueue(last_node, 9);
      expect_maximum(last_node, 9);
      enqueue(middle, 9);
      expect_maximum(middle, 9);
      enqueue(middle - 1, 9);
      expect_maximum(middle - 1, 9);
      drain();
    end

    $display("test: full counters, tie at %0d", LIMIT);
    enqueue(CIRCUITS - 1, LIMIT);
    expect_maximum(CIRCUITS - 1, LIMIT);
    enqueue(CIRCUITS / 2 + 1, LIMIT);
    expect_maximum(CIRCUITS / 2 + 1, LIMIT);
    enqueue(CIRCUITS - 1, 1);
    expect_maximum(CIRCUITS / 2 + 1, LIMIT);
    update = idle_update();
    update.dequeue = request(1'b1, CIRCUITS / 2 + 1);
    step(update, CIRCUITS / 2 + 1);
    expect_maximum(CIRCUITS - 1, LIMIT);
    drain();
  endtask

  initial begin
    int hot [];
    int seed;

    tree_latency = u_max_tree.LATENCY;
    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("start: CIRCUITS %0d, tree latency %0d, seed %0d", CIRCUITS, tree_latency, seed);

    reset(4);

    // Take a counter below zero on purpose to show the assertion firing
    if ($test$plusargs("underflow")) begin
      $display("test: dequeue from an empty circuit, the assertion must fire");
      checking = 1'b0;
      dequeue_valid = 1'b1;
      dequeue_circuit = 9'd3;
      @(negedge clk);
      dequeue_valid = 1'b0;
      repeat (4) @(negedge clk);
      $display("FAIL: no assertion");
      $finish;
    end

    // Take a counter past 4096 on purpose to show the assertion firing
    if ($test$plusargs("overflow")) begin
      $display("test: enqueue %0d cells on one circuit, the assertion must fire", LIMIT + 1);
      checking = 1'b0;
      enqueue_valid = 1'b1;
      enqueue_circuit = 9'd3;
      repeat (LIMIT + 1) @(negedge clk);
      enqueue_valid = 1'b0;
      repeat (4) @(negedge clk);
      $display("FAIL: no assertion");
      $finish;
    end

    directed();
    $display("directed: %0d cycles checked, %0d errors", checked_cycles, errors);

    hot = '{1, 2, 15, 16, 17, 31, 32, CIRCUITS / 2, CIRCUITS - 2, CIRCUITS - 1, 0};

    $display("test: uniform random traffic");
    random_traffic(4000, 70, 30, 20, hot, 0, 5);

    $display("test: test enable high, every stage gate open");
    test_enable = 1'b1;
    random_traffic(500, 70, 30, 20, hot, 50, 5);
    test_enable = 1'b0;

    $display("test: hot circuits with ties");
    random_traffic(6000, 60, 40, 15, hot, 90, 10);

    $display("test: reset in mid-traffic");
    reset(3);
    random_traffic(3000, 80, 30, 10, hot, 50, 10);

    $display("test: drain at full rate");
    random_traffic(2000, 20, 70, 70, hot, 60, 20);
    drain();
    expect_maximum(0, 0);

    $display("random: %0d cycles checked in all, %0d errors", checked_cycles, errors);
    $display("stage gates: %0d stages, %0d stage cycles judged, %0d pulses, %0d loads skipped, %0d counter updates",
             stage_count, stage_cycles, stage_pulses, stage_loads_skipped, updates_seen);
    if (stage_pulses == 0 || stage_loads_skipped == 0 || updates_seen == 0) begin
      fail("coverage", "no stage gate pulse, skipped load or counter update was judged");
    end
    $display("cases: three on one circuit %0d, two on one circuit %0d, group boundary %0d, out of range %0d, tie %0d, full %0d",
             seen_three_on_one, seen_two_on_one, seen_group_boundary, seen_out_of_range, seen_tie, seen_full);
    if (seen_three_on_one == 0 || seen_two_on_one == 0 || seen_group_boundary == 0 || seen_tie == 0 || seen_full == 0
        || (CIRCUITS < 512 && seen_out_of_range == 0)) begin
      fail("coverage", "a case was never reached");
    end
    foreach (errors_of[kind]) begin
      $display("errors: %0d of kind %0s", errors_of[kind], kind);
    end
    if (errors == 0) begin
      $display("PASS: CIRCUITS %0d, %0d cycles checked", CIRCUITS, checked_cycles);
    end else begin
      $display("FAIL: CIRCUITS %0d, %0d errors", CIRCUITS, errors);
    end
    $finish;
  end

endmodule

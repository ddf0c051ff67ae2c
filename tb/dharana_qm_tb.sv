// dharana_qm top-level testbench

`timescale 1ns / 1ps

module dharana_qm_tb;

  import qm_bench_pkg::*;
  import qm_scoreboard_pkg::*;

  // Test circuits
  localparam int TOP = CIRCUITS - 1;
  localparam int VICTIM = 60;
  localparam int HEAVY = 61;
  localparam int FILL_LOW = 100;
  localparam int FILL_HIGH = 131;
  localparam int TRIGGER = 132;
  localparam int SIDE = 133;
  localparam int DROP = 40;

  // Ports
  logic        clk_core;
  logic        clk_line;
  logic        rst_core_n = 1'b1;
  logic        rst_line_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out = 0;
  logic        cin_valid = 0;
  logic        cin_ready = 0;
  logic        cin_first = 0;
  logic [8:0]  cin_circuit = 0;
  logic [31:0] cin_data = 0;
  logic        cm_valid = 0;
  logic        cm_ready = 0;
  logic        cm_first = 0;
  logic [11:0] cm_slot = 0;
  logic [31:0] cm_data = 0;
  logic        sch_deq_valid = 0;
  logic        sch_deq_ready = 0;
  logic [8:0]  sch_deq_circuit = 0;
  logic        sch_rsp_valid = 0;
  logic [11:0] sch_rsp_slot = 0;
  logic        sch_rsp_eof = 0;
  logic        sch_rsp_clp = 0;
  logic        sch_rsp_empty = 0;
  logic        sch_rel_valid = 0;
  logic        sch_rel_ready = 0;
  logic [11:0] sch_rel_slot = 0;

  dharana_qm dut (
    .clk_core        (clk_core),
    .clk_line        (clk_line),
    .rst_core_n      (rst_core_n),
    .rst_line_n      (rst_line_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cin_valid       (cin_valid),
    .cin_ready       (cin_ready),
    .cin_first       (cin_first),
    .cin_circuit     (cin_circuit),
    .cin_data        (cin_data),
    .cm_valid        (cm_valid),
    .cm_ready        (cm_ready),
    .cm_first        (cm_first),
    .cm_slot         (cm_slot),
    .cm_data         (cm_data),
    .sch_deq_valid   (sch_deq_valid),
    .sch_deq_ready   (sch_deq_ready),
    .sch_deq_circuit (sch_deq_circuit),
    .sch_rsp_valid   (sch_rsp_valid),
    .sch_rsp_slot    (sch_rsp_slot),
    .sch_rsp_eof     (sch_rsp_eof),
    .sch_rsp_clp     (sch_rsp_clp),
    .sch_rsp_empty   (sch_rsp_empty),
    .sch_rel_valid   (sch_rel_valid),
    .sch_rel_ready   (sch_rel_ready),
    .sch_rel_slot    (sch_rel_slot)
  );

  qm_bench_clock u_core_clock (
    .clk (clk_core)
  );

  qm_bench_clock u_line_clock (
    .clk (clk_line)
  );

  qm_west_driver u_west (
    .clk_line    (clk_line),
    .rst_line_n  (rst_line_n),
    .rst_core_n  (rst_core_n),
    .cin_ready   (cin_ready),
    .cin_valid   (cin_valid),
    .cin_first   (cin_first),
    .cin_circuit (cin_circuit),
    .cin_data    (cin_data)
  );

  qm_east_controller u_east (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cm_valid   (cm_valid),
    .cm_first   (cm_first),
    .cm_slot    (cm_slot),
    .cm_data    (cm_data),
    .cm_ready   (cm_ready)
  );

  qm_scheduler u_scheduler (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .sch_deq_valid   (sch_deq_valid),
    .sch_deq_ready   (sch_deq_ready),
    .sch_deq_circuit (sch_deq_circuit),
    .sch_rsp_valid   (sch_rsp_valid),
    .sch_rsp_slot    (sch_rsp_slot),
    .sch_rsp_eof     (sch_rsp_eof),
    .sch_rsp_clp     (sch_rsp_clp),
    .sch_rsp_empty   (sch_rsp_empty),
    .sch_rel_valid   (sch_rel_valid),
    .sch_rel_ready   (sch_rel_ready),
    .sch_rel_slot    (sch_rel_slot)
  );

  string     test = "workload";
  int        seed = 1;
  real       period_ns = 10.0;
  real       line_ns = 12.86;
  longint    core_high_ps = 0;
  longint    core_low_ps = 0;
  longint    line_high_ps = 0;
  longint    line_low_ps = 0;
  real       watchdog_us = 30000.0;
  qm_random  random;
  int        tag = 0;
  longint    core_release_ps = 0;

  // Clocks
  initial begin
    string text;
    longint period_ps;
    longint line_ps;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if ($value$plusargs("test=%s", text)) test = text;
    if ($value$plusargs("seed=%d", seed)) ;
    random = new(longint'(seed) * 7919 + 17);
    period_ps = longint'(period_ns * 1000.0);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;

    // Keep the line clock within 0.4% of 12.86 ns, a little different per seed.
    line_ps = 12860 + random.range(-50, 50);
    line_high_ps = line_ps / 2;
    line_low_ps = line_ps - line_high_ps;
    line_ns = real'(line_ps) / 1000.0;

    board = new();
    board.core_t0_ps = core_low_ps;
    board.core_period_ps = period_ps;
    board.line_period_ps = line_ps;
    u_west.seed(longint'(seed) * 31 + 1);
    u_east.seed(longint'(seed) * 37 + 2);
    u_scheduler.seed(longint'(seed) * 41 + 3);
    u_core_clock.start_ps = core_low_ps;
    u_core_clock.high_ps = core_high_ps;
    u_core_clock.low_ps = core_low_ps;
    u_core_clock.running = 1;

    // Start the line clock at an odd offset from the core clock.
    u_line_clock.start_ps = 3170;
    u_line_clock.high_ps = line_high_ps;
    u_line_clock.low_ps = line_low_ps;
    u_line_clock.running = 1;
  end

  // Watchdog
  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0) #1000;
    $display("BENCH FAIL watchdog: test %s still running at %0.1f ns", test, $realtime);
    $finish;
  end

  // Core reset release seen at the next edge
  always @(posedge clk_core) begin
    if (rst_core_n && board.core_reset_active && $realtime * 1000.0 > real'(core_release_ps)) begin
      board.core_reset_released(board.sample_cycle() + 1);
    end
  end

  // Progress
  function automatic void say(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test, message);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_line(int cycles);
    repeat (cycles) @(posedge clk_line);
  endtask

  // Last edge of each clock
  realtime core_edge_ns = 0.0;
  realtime line_edge_ns = 0.0;

  always @(posedge clk_core or negedge clk_core) core_edge_ns = $realtime;
  always @(posedge clk_line or negedge clk_line) line_edge_ns = $realtime;

  function automatic bit near_edge(realtime last_ns, bit level, longint high_ps, longint low_ps);
    realtime next_ns;
    next_ns = last_ns + real'(level ? high_ps : low_ps) / 1000.0;
    return $realtime - last_ns < 1.0 || next_ns - $realtime < 1.0;
  endfunction

  // In test mode the reset pins reach the flops with no synchronizer, so a
  // release waits until it is at least 1 ns clear of every clock edge.
  task automatic clear_of_edges();
    while (test_mode && (near_edge(core_edge_ns, clk_core, core_high_ps, core_low_ps) ||
                         near_edge(line_edge_ns, clk_line, line_high_ps, line_low_ps))) begin
      #0.25;
    end
  endtask

  // Resets
  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    board.core_reset();
  endtask

  task automatic release_core_reset();
    clear_of_edges();
    rst_core_n = 1'b1;
    core_release_ps = board.now_ps();
  endtask

  task automatic assert_line_reset();
    rst_line_n = 1'b0;
    board.line_reset(board.now_ps());
  endtask

  task automatic release_line_reset();
    clear_of_edges();
    rst_line_n = 1'b1;
  endtask

  // Wait for every ready after a core reset
  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while ((board.phase0 < 0 || !cin_ready) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) board.error("the block did not become ready after reset");
  endtask

  task automatic start_run();
    say($sformatf("seed %0d, clk_core %0.3f ns, clk_line %0.3f ns, CIRCUITS %0d", seed, period_ns, line_ns, CIRCUITS));
    // Pulse both resets twice, so that every synchronized reset falls at
    // least once even when the flops start at random values.
    for (int pulse = 0; pulse < 2; pulse++) begin
      assert_core_reset();
      assert_line_reset();
      wait_line(12);
      #1.3;
      release_line_reset();
      release_core_reset();
      if (pulse == 0) wait_core(8);
    end
    wait_ready();
    say("out of reset");
  endtask

  // Cells
  function automatic qm_cell make_cell(int circuit, bit eof, int outcome = EXPECT_ANY);
    qm_cell entry;
    entry = board.new_cell(circuit, eof, random.chance(25), random);
    entry.outcome = outcome;
    return entry;
  endfunction

  task automatic send_cell(int circuit, bit eof, int outcome = EXPECT_ANY);
    u_west.send(make_cell(circuit, eof, outcome));
  endtask

  function automatic void send_frame(int circuit, int length, int outcome, ref qm_cell cells[$]);
    qm_cell entry;
    for (int i = 0; i < length; i++) begin
      entry = make_cell(circuit, i == length - 1, outcome);
      cells.push_back(entry);
      u_west.send(entry);
    end
  endfunction

  function automatic qm_cell send_management(int opcode, int circuit, int value);
    qm_cell entry;
    entry = board.new_management(opcode, tag++, circuit, value, random);
    u_west.send(entry);
    return entry;
  endfunction

  function automatic qm_cell write_threshold(int circuit, int value);
    return send_management(OP_THRESHOLD, circuit, value);
  endfunction

  function automatic qm_cell write_control(int value);
    return send_management(OP_CONTROL, 0, value);
  endfunction

  function automatic qm_cell start_read(int circuit);
    return send_management(OP_READ, circuit, random.range(0, 8191));
  endfunction

  function automatic qm_cell start_read_clear(int circuit);
    return send_management(OP_READ_CLEAR, circuit, random.range(0, 8191));
  endfunction

  task automatic wait_response(qm_cell request, int limit = 6000);
    int waited;
    waited = 0;
    while (request.response == null && request.fate != FATE_VOID && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (request.response == null && request.fate != FATE_VOID) board.error($sformatf("no response to %s", request.name()));
  endtask

  task automatic read_circuit(int circuit, output qm_response response);
    qm_cell request;
    request = start_read(circuit);
    wait_response(request);
    response = request.response;
  endtask

  task automatic read_clear_circuit(int circuit, output qm_response response);
    qm_cell request;
    request = start_read_clear(circuit);
    wait_response(request);
    response = request.response;
  endtask

  task automatic wait_decided(qm_cell entry, int limit = 6000);
    int waited;
    waited = 0;
    while (entry.fate == FATE_PENDING && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (entry.fate == FATE_PENDING) board.error($sformatf("%s never left east", entry.name()));
  endtask

  // Send a cell and wait until it is seen east, which settles every cell ahead of it
  task automatic send_marker(int circuit);
    qm_cell entry;
    entry = make_cell(circuit, 1, EXPECT_ADMIT);
    u_west.send(entry);
    wait_decided(entry);
  endtask

  // Dequeue a circuit until it answers empty after its cells are linked
  task automatic drain_circuit(int circuit);
    qm_request request;
    int passes;
    passes = 0;
    while (passes < 4) begin
      int count;
      count = board.queue[circuit].size() + 1;
      for (int i = 0; i < count; i++) request = u_scheduler.dequeue(circuit);
      u_scheduler.wait_request(request);
      if (request.empty && board.queue[circuit].size() > 0 &&
          board.queue[circuit][$].east_last + LINK_WINDOW < request.accept_cycle) begin
        board.settle_drained(circuit);
      end
      if (board.queue[circuit].size() == 0 && request.empty) break;
      wait_core(LINK_WINDOW + 4);
      passes++;
    end
    if (board.queue[circuit].size() > 0) board.error($sformatf("circuit %0d did not drain", circuit));
  endtask

  task automatic drain_all();
    bit any;
    int rounds;
    rounds = 0;
    do begin
      qm_request last[int];
      any = 0;
      wait_core(LINK_WINDOW + 4);
      for (int c = 1; c < CIRCUITS; c++) begin
        if (board.queue[c].size() > 0) begin
          any = 1;
          for (int i = 0; i <= board.queue[c].size(); i++) last[c] = u_scheduler.dequeue(c);
        end
      end
      foreach (last[c]) u_scheduler.wait_request(last[c]);
      foreach (last[c]) begin
        if (last[c].empty && board.queue[c].size() > 0 && board.queue[c][$].east_last + LINK_WINDOW < last[c].accept_cycle) begin
          board.settle_drained(c);
        end
      end
      rounds++;
    end while (any && rounds < 6);
  endtask

  // Wait until the scheduler returned every slot
  task automatic wait_released(int limit = 80000);
    int waited;
    waited = 0;
    u_scheduler.release_all();
    while ((board.held_count > 0 || board.queue[0].size() > 0 || u_scheduler.pending() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) board.error($sformatf("slots still held after the drain: %0d held, %0d responses queued",
                                               board.held_count, board.queue[0].size()));
  endtask

  // Drain, read back and audit
  task automatic finish_checks();
    qm_response response;
    qm_cell reads[$];
    say("drain");
    u_west.wait_idle();
    u_west.idle_percent = 0;
    u_east.ready_mode = 0;
    u_scheduler.auto_percent = 0;
    u_scheduler.back_to_back = 0;
    u_scheduler.release_all();
    u_scheduler.wait_requests();
    drain_all();
    read_circuit(1, response);
    drain_all();
    wait_released();

    say("final read");
    read_circuit(1, response);
    if (response != null) begin
      board.check_free(response, SLOTS);
      board.check(response.pushed_total() == board.pushes,
                  $sformatf("pushed-out slots %0d and %0d returned by reads and clears at the end, the bench saw %0d",
                            response.pushed(), response.pushed_before, board.pushes));
      say($sformatf("free %0d, dropped %0d, pushed out %0d", response.free_slots(), response.dropped(), response.pushed()));
      if (board.cleared_drops > 0 || board.cleared_pushes > 0) begin
        say($sformatf("reads and clears returned %0d dropped cells and %0d pushed-out slots before the final read",
                      board.cleared_drops, board.cleared_pushes));
      end
    end

    say("depth of every circuit used");
    for (int c = 1; c < CIRCUITS; c++) begin
      if (board.used[c]) begin
        reads.push_back(start_read(c));
        // Read one circuit at a time in test mode, where a waiting cell loses its descriptor
        if (test_mode) wait_response(reads[$]);
      end
    end
    foreach (reads[i]) begin
      wait_response(reads[i]);
      if (reads[i].response != null) begin
        int circuit;
        circuit = int'(reads[i].command[23:15]);
        board.check(reads[i].response.depth() == 0 && reads[i].response.empty(),
                    $sformatf("circuit %0d depth %0d after the drain", circuit, reads[i].response.depth()));
      end
    end
    wait_released();

    board.audit_frames();
    for (int s = 0; s < SLOTS; s++) begin
      if (board.slot_state[s] != SLOT_FREE) board.error($sformatf("slot %0d not free at the end (state %0d)", s, board.slot_state[s]));
    end
  endtask

  // Give the verdict
  task automatic verdict();
    say($sformatf("%0d cells committed, %0d dropped at the west port, %0d discarded, %0d pushed out, %0d dequeued, %0d checks",
                  board.commit_count, u_west.cells_dropped, board.discards, board.pushes, u_scheduler.responses - u_scheduler.empties,
                  board.checks));
    say($sformatf("accepted in the first cycle of ready: %0d cell words, %0d dequeue requests, %0d releases",
                  u_west.first_transfer_after_rise, u_scheduler.first_cycle_requests, u_scheduler.first_cycle_releases));
    if (board.errors > 0) begin
      $display("BENCH FAIL %0d errors, first: %s", board.errors, board.first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic finish_run();
    finish_checks();
    verdict();
  endtask

  `include "qm_bench_tests.svh"

  // Test selection. The resets fall before the first clock edge, so that
  // every asynchronous reset acts before any output is judged.
  initial begin
    #0.5;
    case (test)
      "workload":   test_workload();
      "latency":    test_latency();
      "pushout":    test_pushout();
      "walk":       test_walk();
      "link":       test_link();
      "circuits":   test_circuits();
      "contention": test_contention();
      "management": test_management();
      "reset_line": test_reset_line();
      "reset_core": test_reset_core();
      "reset_random": test_reset_random();
      "test_mode":  test_test_mode();
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
  end

endmodule

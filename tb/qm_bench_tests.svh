// Tests of the top-level testbench

  // Count the arrival phases seen by latency probes
  function automatic int fewest_phase();
    int fewest;
    fewest = 1 << 30;
    for (int p = 0; p < CELL_TIME; p++) if (board.latency_phase_seen[p] < fewest) fewest = board.latency_phase_seen[p];
    return fewest;
  endfunction

  // Probe cells, each sent once the block is empty
  task automatic run_probes(int minimum, int per_phase, int low, int high);
    int probes;
    probes = 0;
    while (probes < 400 && (probes < minimum || fewest_phase() < per_phase)) begin
      qm_cell entry;
      wait_core(random.range(0, 12));
      #(real'(random.range(0, 999)) / 100.0);
      entry = make_cell(probes % 5 == 4 ? TOP : random.range(low, high), 1, EXPECT_ADMIT);
      entry.probe = 1;
      u_west.send(entry);
      wait_decided(entry);
      wait_core(6);
      probes++;
    end
    say($sformatf("%0d probes, %0d counted, %0d of them left at the later of two possible phases 0, largest latency %0d cycles",
                  probes, board.latency_count, board.latency_late_exits, board.latency_max));
    for (int p = 0; p < CELL_TIME; p++) begin
      board.check(board.latency_phase_seen[p] >= per_phase,
                  $sformatf("only %0d latency probes arrived at phase %0d", board.latency_phase_seen[p], p));
    end
  endtask

  // Framing mistakes at the west port
  task automatic framing_errors();
    qm_cell entry;
    say("early cin_first at every word, and stray words");
    for (int k = 1; k < WORDS; k++) begin
      entry = make_cell(3, 1);
      entry.truncate_at = k;
      u_west.send(entry);
      send_cell(4, 1, EXPECT_ADMIT);
    end
    for (int k = 1; k <= 3; k++) begin
      entry = new();
      entry.circuit = -1;
      entry.truncate_at = k;
      u_west.send(entry);
      send_cell(5, 1, EXPECT_ADMIT);
    end
    u_west.wait_idle();
  endtask

  // R1: cell arrivals at each of the 13 phases
  task automatic test_latency();
    watchdog_us = 300.0;
    start_run();
    u_scheduler.auto_low = 1;
    u_scheduler.auto_high = 12;
    u_scheduler.auto_percent = 30;
    say("probes at every arrival phase");
    run_probes(52, 3, 1, 12);
    $display("FIGURE enqueue_latency_cycles %0d", board.latency_max);
    framing_errors();
    say("cells back to back with cm_ready toggling");
    u_east.ready_mode = 1;
    u_east.ready_percent = 60;
    for (int i = 0; i < 40; i++) send_cell(random.range(1, 12), random.chance(60));
    u_west.wait_idle();
    finish_run();
  endtask

  // Interleaved frames on a range of circuits
  int frame_left[512];

  task automatic send_mixed_cell(int low, int high, int longest, int outcome = EXPECT_ANY);
    int circuit;
    circuit = random.range(low, high);
    if (frame_left[circuit] == 0) frame_left[circuit] = random.range(1, longest);
    frame_left[circuit]--;
    u_west.send(make_cell(circuit, frame_left[circuit] == 0, outcome));
  endtask

  task automatic close_frames(int outcome = EXPECT_ANY);
    for (int c = 0; c < 512; c++) begin
      while (frame_left[c] > 0) begin
        frame_left[c]--;
        u_west.send(make_cell(c, frame_left[c] == 0, outcome));
      end
    end
  endtask

  // Keep the west queue short so that the tests can react
  task automatic throttle(int backlog);
    while (u_west.backlog() > backlog) @(posedge clk_line);
  endtask

  // Wait until every cell sent so far has been decided. Each cell at the head
  // is decided within a cell time, so a quiet east port for longer than the
  // cells still undecided means that those were discarded or consumed.
  task automatic settle();
    int quiet;
    u_west.wait_idle();
    quiet = 0;
    while (board.pending.size() > 0 && quiet < (board.pending.size() + 3) * CELL_TIME) begin
      @(posedge clk_core);
      quiet = cm_valid ? 0 : quiet + 1;
    end
    board.resolve_until(null);
    wait_core(4);
  endtask

  // Scheduler takes every cell of the fill circuits and keeps it
  task automatic keep_fill_cells();
    u_scheduler.auto_low = FILL_LOW;
    u_scheduler.auto_high = SIDE;
    u_scheduler.auto_percent = 100;
    u_scheduler.back_to_back = 1;
    u_scheduler.pick_any = 0;
    u_scheduler.hold = 1;
  endtask

  // Fill the slots until about target are free
  task automatic fill_to(int target);
    int expected;
    keep_fill_cells();
    forever begin
      expected = board.free_estimate() - board.pending.size() - u_west.backlog();
      for (int c = FILL_LOW; c <= FILL_HIGH; c++) expected -= frame_left[c];
      if (expected <= target + 45) break;
      if (u_west.cells_committed % 1000 == 999) say($sformatf("filling: %0d free, %0d to go", board.free_estimate(), expected - target));
      send_mixed_cell(FILL_LOW, FILL_HIGH, 40, EXPECT_ADMIT);
      throttle(4);
    end
    close_frames(EXPECT_ADMIT);
    say("filling: closing frames");
    settle();
    say($sformatf("filling: %0d free", board.free_estimate()));
    fill_exact(target);
  endtask

  // Send one-cell frames until exactly target slots are free. Slots that a
  // push-out returned stay unseen until they are used again, so the free
  // count is read from the block whenever the bench may be short of it.
  task automatic fill_exact(int target);
    qm_cell last;
    qm_response response;
    int count;
    int free_slots;
    settle();
    wait_management_released();
    free_slots = board.free_estimate();
    if (board.pushes_unseen() && free_slots > 0) begin
      read_circuit(SIDE, response);
      wait_management_released();
      if (response != null) free_slots = response.free_slots();
      if (free_slots == board.free_estimate()) board.free_exact = 1;
    end
    count = free_slots - target;
    for (int i = 0; i < count; i++) begin
      last = make_cell(FILL_LOW + i % 32, 1, EXPECT_ADMIT);
      u_west.send(last);
    end
    if (last != null) wait_decided(last);
    wait_core(4);
    if (!board.pushes_unseen()) begin
      board.check(board.free_estimate() == target,
                  $sformatf("bench counts %0d free slots, expected %0d", board.free_estimate(), target));
    end
  endtask

  // Wait until every response cell has been dequeued and released
  task automatic wait_management_released(int limit = 3000);
    int waited;
    waited = 0;
    while ((board.queue[0].size() > 0 || u_scheduler.held_slot.size() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    wait_core(CELL_TIME + 2);
  endtask

  // Release kept slots until target are free
  task automatic release_to(int target);
    int waited;
    if (board.free_estimate() < target) u_scheduler.release_now(target - board.free_estimate());
    waited = 0;
    while (board.free_estimate() < target && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_core(CELL_TIME + 2);
  endtask

  // Wait for slots to come back without releasing kept ones
  task automatic wait_free(int target, int limit = 5000);
    int waited;
    waited = 0;
    while (board.free_estimate() < target && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (board.free_estimate() < target) board.error($sformatf("only %0d slots free, waited for %0d", board.free_estimate(), target));
    wait_core(CELL_TIME + 2);
  endtask

  // Walk rate from reads taken while it ran
  function automatic real walk_rate(qm_cell reads[$], longint base, int length, output bit exact, output longint span);
    real rate;
    rate = -1.0;
    exact = 0;
    span = 0;
    foreach (reads[i]) begin
      for (int j = i + 1; j < reads.size(); j++) begin
        qm_response first;
        qm_response second;
        longint pushed_first;
        longint pushed_second;
        longint cycles;
        bit even;
        first = reads[i].response;
        second = reads[j].response;
        if (first == null || second == null) continue;
        pushed_first = first.pushed_total() - base;
        pushed_second = second.pushed_total() - base;
        if (pushed_first <= 0 || pushed_second >= length || pushed_second <= pushed_first) continue;
        cycles = longint'(second.cycles()) - longint'(first.cycles());
        // An even number of cell times is a whole number of two-cycle steps.
        even = cycles % (2 * CELL_TIME) == 0;
        if ((even && !exact) || (even == exact && cycles > span)) begin
          exact = even;
          span = cycles;
          rate = real'(cycles) / real'(pushed_second - pushed_first);
        end
      end
    end
    return rate;
  endfunction

  // Reads taken during a walk see the victim under push-out. The depth word
  // may lag or lead the push-out counter by the slots of one cell time.
  task automatic check_walk_reads(qm_cell reads[$], longint base, int length, int start_depth, int dequeued);
    int slack;
    slack = CELL_TIME / 2 + 1;
    foreach (reads[i]) begin
      qm_response response;
      longint pushed;
      response = reads[i].response;
      if (response == null) continue;
      pushed = response.pushed_total() - base;
      if (pushed > 0 && pushed < length) begin
        board.check(response.under_pushout(), $sformatf("read %0d during the walk: victim not under push-out", i));
        board.check(response.depth() <= start_depth - pushed + slack && response.depth() + slack + dequeued >= start_depth - pushed,
                    $sformatf("read %0d during the walk: depth %0d with %0d slots returned of %0d", i, response.depth(), pushed,
                              start_depth));
      end
    end
  endtask

  // Workload: sustained traffic, the figures and the activity for power
  task automatic test_workload();
    qm_cell reads[$];
    qm_cell victim[$];
    qm_cell trigger;
    qm_response response;
    real rate;
    bit exact;
    longint span;
    longint base;
    int free_before;
    int waited;
    watchdog_us = 8000.0;
    start_run();
    board.discards_need_pushout = 1;

    say("light traffic, enqueue latency");
    u_scheduler.auto_low = 1;
    u_scheduler.auto_high = 47;
    u_scheduler.auto_percent = 20;
    run_probes(39, 2, 1, 47);
    $display("FIGURE enqueue_latency_cycles %0d", board.latency_max);

    say("controller stalled until the holding FIFO is full");
    u_east.ready_mode = 2;
    for (int i = 0; i < 80; i++) send_mixed_cell(1, 47, 3);
    waited = 0;
    while (!(u_west.backlog() > 0 && !cin_ready) && waited < 3000) begin
      @(posedge clk_line);
      waited++;
    end
    board.check(!cin_ready, "cin_ready never fell with the controller stalled");
    wait_core(60);
    say("controller ready, draining the full holding FIFO");
    u_east.word0_cycles.delete();
    u_east.record_word0 = 1;
    u_east.ready_mode = 0;
    waited = 0;
    while (u_east.word0_cycles.size() < 36 && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    u_east.record_word0 = 0;
    if (u_east.word0_cycles.size() >= 36) begin
      rate = real'(u_east.word0_cycles[35] - u_east.word0_cycles[5]) / 30.0;
      $display("FIGURE enqueue_cycles_per_cell %0.2f", rate);
      board.check(rate <= 13.0, $sformatf("%0.2f cycles per cell draining the holding FIFO, limit 13", rate));
    end else begin
      board.error("too few cells left east while draining the holding FIFO");
    end
    close_frames();
    settle();
    drain_all();

    say("fill the slots; the scheduler keeps what it dequeues");
    u_scheduler.auto_percent = 0;
    fill_to(200);
    free_before = board.free_estimate();
    read_circuit(VICTIM, response);
    if (response != null) begin
      board.check_free(response, free_before);
      base = response.pushed_total();
    end
    wait_free(free_before);

    say("victim frame of 150 cells, then the last free slots");
    send_frame(VICTIM, 150, EXPECT_ADMIT, victim);
    wait_decided(victim[$]);
    fill_exact(0);

    say("a waiting cell starts push-out; reads during the walk");
    trigger = make_cell(TRIGGER, 1, EXPECT_ADMIT);
    u_west.send(trigger);
    for (int k = 0; k < 4; k++) begin
      reads.push_back(start_read(VICTIM));
      for (int i = 0; i < 4; i++) send_cell(FILL_LOW + i, 1, EXPECT_ADMIT);
    end
    foreach (reads[i]) wait_response(reads[i]);
    rate = walk_rate(reads, base, 150, exact, span);
    check_walk_reads(reads, base, 150, 150, 0);
    if (rate > 0.0) begin
      $display("FIGURE pushout_cycles_per_slot %0.2f", rate);
      say($sformatf("walk of 150 slots: %0.3f cycles per slot over %0d cycles%s", rate, span, choose(exact, "", " (odd span)")));
      board.check(rate <= 2.0 || !exact, $sformatf("push-out walk takes %0.3f cycles per slot, limit 2", rate));
    end else begin
      board.error("no two reads fell inside the walk");
    end
    reads.delete();
    settle();

    say("sustained mixed traffic with repeated push-out");
    u_east.ready_mode = 1;
    u_east.ready_percent = 92;
    u_scheduler.hold = 0;
    u_scheduler.auto_low = 1;
    u_scheduler.auto_high = 47;
    u_scheduler.back_to_back = 0;
    u_scheduler.auto_percent = 3;
    u_scheduler.release_delay_min = 40;
    u_scheduler.release_delay_max = 400;
    base = board.pushes;
    $display("FIGURE traffic_start_ns %0.0f", $realtime);
    for (int i = 0; i < 2400; i++) begin
      send_mixed_cell(1, 47, 40);
      if (i % 150 == 75) reads.push_back(start_read(random.range(1, 47)));
      if (i % 600 == 599) say($sformatf("%0d cells sent, %0d pushed out and %0d discarded so far", i + 1, board.pushes, board.discards));
      throttle(6);
    end
    close_frames();
    settle();
    foreach (reads[i]) wait_response(reads[i]);
    $display("FIGURE traffic_end_ns %0.0f", $realtime);

    say("back-to-back dequeue requests");
    u_east.ready_mode = 0;
    u_scheduler.response_cycles.delete();
    u_scheduler.record_responses = 1;
    u_scheduler.back_to_back = 1;
    u_scheduler.auto_percent = 100;
    waited = 0;
    while (u_scheduler.response_cycles.size() < 41 && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    u_scheduler.record_responses = 0;
    u_scheduler.auto_percent = 0;
    u_scheduler.back_to_back = 0;
    if (u_scheduler.response_cycles.size() >= 41) begin
      rate = real'(u_scheduler.response_cycles[40] - u_scheduler.response_cycles[0]) / 40.0;
      $display("FIGURE dequeue_cycles_per_cell %0.2f", rate);
      board.check(rate <= 13.0, $sformatf("%0.2f cycles per dequeue response, limit 13", rate));
    end else begin
      board.error("too few dequeue responses with back-to-back requests");
    end
    drain_all();
    say($sformatf("%0d slots pushed out during the mixed traffic", board.pushes - base));
    board.check(board.pushes - base >= 100, "push-out did not recur during the mixed traffic");
    finish_run();
  endtask

  // R2 and the victim's last cell still streaming; a response and a disabled push-out
  task automatic test_pushout();
    qm_cell victim[$];
    qm_cell heavy_first[$];
    qm_cell heavy[$];
    qm_cell heavy_last[$];
    qm_cell lone;
    qm_cell trigger;
    qm_cell waiting;
    qm_cell request;
    int slot;
    int pushed_before;
    int waited;
    watchdog_us = 6000.0;
    start_run();
    board.discards_need_pushout = 1;

    say("fill the slots");
    fill_to(60);

    say("victim's last one-cell frame still streaming when push-out starts");
    for (int k = 0; k < 3; k++) send_frame(VICTIM, 10, EXPECT_ADMIT, victim);
    wait_decided(victim[$]);
    fill_exact(1);
    u_east.ready_mode = 2;
    lone = make_cell(VICTIM, 1, EXPECT_ADMIT);
    u_west.send(lone);
    wait_core(60);
    trigger = make_cell(TRIGGER, 1, EXPECT_ADMIT);
    u_west.send(trigger);
    wait_core(300);
    board.check(trigger.fate == FATE_PENDING, "a cell was admitted with no slot free");
    u_east.ready_mode = 0;
    wait_decided(trigger);
    board.check(lone.pushed && trigger.slot == lone.slot,
                $sformatf("push-out did not return the one-cell frame's slot %0d (trigger got slot %0d)", lone.slot, trigger.slot));

    say("heavy circuit mid-frame when the slots run out");
    settle();
    release_to(40);
    send_frame(HEAVY, 5, EXPECT_ADMIT, heavy_first);
    wait_decided(heavy_first[$]);
    for (int i = 0; i < 60; i++) begin
      qm_cell entry;
      entry = make_cell(HEAVY, i == 59);
      heavy.push_back(entry);
      u_west.send(entry);
      if (i % 3 == 2) send_cell(SIDE, 1, EXPECT_ADMIT);
    end
    settle();
    wait_core(600);
    send_frame(HEAVY, 3, EXPECT_ADMIT, heavy_last);
    settle();

    say("a response cell waiting for a slot starts push-out");
    fill_exact(0);
    request = start_read(SIDE);
    wait_response(request);
    settle();

    say("push-out disabled: a waiting cell waits for a release");
    wait_management_released();
    void'(write_control(0));
    fill_exact(0);
    pushed_before = board.pushes;
    waiting = make_cell(TRIGGER, 1, EXPECT_ADMIT);
    u_west.send(waiting);
    wait_core(500);
    board.check(waiting.fate == FATE_PENDING, "a cell was admitted with push-out disabled and no slot free");
    slot = u_scheduler.kept_slot[0];
    u_scheduler.release_now(1);
    wait_decided(waiting);
    board.check(waiting.slot == slot, $sformatf("the waiting cell took slot %0d, the only free one was %0d", waiting.slot, slot));
    board.check(board.pushes == pushed_before, "push-out ran while disabled");

    say("push-out enabled again");
    void'(write_control(1));
    fill_exact(0);
    waiting = make_cell(TRIGGER, 1, EXPECT_ADMIT);
    u_west.send(waiting);
    wait_decided(waiting);

    finish_checks();
    say("check the frames that push-out removed");
    foreach (victim[i]) begin
      if (i < 10) board.check(victim[i].dequeued, $sformatf("%s should have stayed queued", victim[i].name()));
      else board.check(victim[i].pushed, $sformatf("%s should have been pushed out", victim[i].name()));
    end
    foreach (heavy_first[i]) board.check(heavy_first[i].dequeued, $sformatf("%s should have stayed queued", heavy_first[i].name()));
    foreach (heavy_last[i]) board.check(heavy_last[i].dequeued, $sformatf("%s should have been admitted", heavy_last[i].name()));
    waited = 0;
    foreach (heavy[i]) begin
      board.check(!heavy[i].dequeued, $sformatf("%s of the frame arriving at push-out was dequeued", heavy[i].name()));
      if (heavy[i].pushed) waited++;
    end
    board.check(waited > 0, "the arriving heavy frame had no cell pushed out");
    board.check(heavy[$].fate == FATE_DISCARDED, "the EOF of the pushed-out arriving frame was not discarded");
    verdict();
  endtask

  // R3, R5 and the kept EOF: push-out of a one-frame queue with dequeues racing the walk
  task automatic test_walk();
    real rate;
    real worst;
    bit exact;
    longint span;
    int measured;
    watchdog_us = 8000.0;
    start_run();
    board.discards_need_pushout = 1;
    say("fill the slots");
    fill_to(120);
    worst = 0.0;
    measured = 0;
    for (int iteration = 0; iteration < 26; iteration++) begin
      qm_cell frame[$];
      qm_cell reads[$];
      qm_request requests[$];
      qm_request request;
      qm_cell trigger;
      longint base;
      longint exit_cycle;
      int length;
      int dequeued;
      longint first_taken;
      bit partly;
      length = 20 + (iteration * 37) % 91;
      partly = iteration % 2;

      // Exactly enough room for the victim's frame
      settle();
      if (board.free_estimate() < length) release_to(length);
      fill_exact(length);
      send_frame(VICTIM, length, EXPECT_ADMIT, frame);
      wait_decided(frame[$]);
      board.check(board.free_estimate() == 0, "slots left free before the trigger");
      wait_core(LINK_WINDOW + 4);
      if (partly) begin
        request = u_scheduler.dequeue(VICTIM);
        request = u_scheduler.dequeue(VICTIM);
        u_scheduler.wait_request(request);
      end
      base = board.pushes;

      // Trigger at a varying phase, reads, and dequeues at a cycle offset
      wait_core(iteration % CELL_TIME);
      #(real'(random.range(0, 99)) / 10.0);
      trigger = make_cell(TRIGGER, 1, EXPECT_ADMIT);
      u_west.send(trigger);
      if (length >= 60) begin
        for (int k = 0; k < 3; k++) begin
          reads.push_back(k == 1 ? start_read_clear(VICTIM) : start_read(VICTIM));
          for (int i = 0; i < 3; i++) send_cell(FILL_LOW + i, 1, EXPECT_ADMIT);
        end
      end
      while (trigger.commit_ps < 0) @(posedge clk_core);
      exit_cycle = board.next_phase0(trigger.avail_edge + 1);
      for (int k = 0; k < 6; k++) requests.push_back(u_scheduler.dequeue(VICTIM, k == 0 ? exit_cycle + iteration : -1));
      wait_decided(trigger);
      foreach (reads[i]) wait_response(reads[i]);
      foreach (requests[i]) u_scheduler.wait_request(requests[i]);

      // A dequeue that takes the frame's first cell must come before the walk
      dequeued = partly ? 2 : 0;
      first_taken = -1;
      foreach (requests[i]) begin
        if (!requests[i].empty) dequeued++;
        if (!partly && !requests[i].empty && first_taken < 0) first_taken = requests[i].accept_cycle;
      end
      if (first_taken >= 0) begin
        board.check(first_taken < trigger.east_first,
                    $sformatf("walk %0d: a dequeue at cycle %0d started the frame being removed (trigger admitted at %0d)",
                              iteration, first_taken, trigger.east_first));
      end
      drain_circuit(VICTIM);
      if (partly || first_taken >= 0) begin
        board.check(frame[$].dequeued, $sformatf("walk %0d: the EOF of the partly dequeued frame was not kept", iteration));
      end else begin
        foreach (frame[i]) board.check(frame[i].pushed, $sformatf("walk %0d: %s was not pushed out", iteration, frame[i].name()));
      end

      // Rate
      rate = walk_rate(reads, base, board.pushes - base, exact, span);
      check_walk_reads(reads, base, board.pushes - base, length - (partly ? 2 : 0), dequeued);
      say($sformatf("walk %0d: %0d cells%s, dequeue offset %0d, trigger arrival phase %0d, %0d pushed out, %0d dequeued%s",
                    iteration, length, choose(partly, " (partly dequeued)", ""), iteration,
                    board.phase_of(trigger.avail_edge + 1), board.pushes - base, dequeued,
                    choose(rate > 0.0, $sformatf(", %0.3f cycles per slot over %0d cycles%s", rate, span, choose(exact, "", " (odd span)")), "")));
      if (rate > 0.0 && exact) begin
        measured++;
        if (rate > worst) worst = rate;
        board.check(rate <= 2.0, $sformatf("walk %0d: %0.3f cycles per slot, limit 2", iteration, rate));
      end
    end
    say($sformatf("%0d walks measured over an even number of cell times, slowest %0.3f cycles per slot", measured, worst));
    board.check(measured >= 6, "too few walks measured");

    say("a short frame queued ahead of the frame being removed");
    for (int round = 0; round < 3; round++) begin
      qm_cell ahead[$];
      qm_cell frame[$];
      qm_request requests[$];
      qm_cell trigger;
      longint exit_cycle;
      settle();
      if (board.free_estimate() < 52) release_to(52);
      fill_exact(52);
      send_frame(VICTIM, 2, EXPECT_ADMIT, ahead);
      send_frame(VICTIM, 50, EXPECT_ADMIT, frame);
      wait_decided(frame[$]);
      wait_core(LINK_WINDOW + 4);
      trigger = make_cell(TRIGGER, 1, EXPECT_ADMIT);
      u_west.send(trigger);
      while (trigger.commit_ps < 0) @(posedge clk_core);
      exit_cycle = board.next_phase0(trigger.avail_edge + 2);
      for (int k = 0; k < 5; k++) requests.push_back(u_scheduler.dequeue(VICTIM, k == 0 ? exit_cycle + 4 * round : -1));
      wait_decided(trigger);
      foreach (requests[i]) u_scheduler.wait_request(requests[i]);
      foreach (requests[i]) begin
        if (requests[i].entry == frame[0]) begin
          board.check(requests[i].accept_cycle < trigger.east_first,
                      $sformatf("a dequeue at cycle %0d started the frame being removed", requests[i].accept_cycle));
        end
      end
      drain_circuit(VICTIM);
      foreach (ahead[i]) board.check(ahead[i].dequeued, $sformatf("%s ahead of the removed frame was lost", ahead[i].name()));
      say($sformatf("round %0d: %0d of the 50 cells pushed out", round, count_pushed(frame)));
    end

    say("a victim holding only the kept EOF of a partly dequeued frame");
    begin
      qm_cell frame[$];
      qm_request request;
      qm_cell trigger;
      int slot;
      longint pushed_before;
      settle();
      if (board.free_estimate() < 3) release_to(3);
      fill_exact(3);
      send_frame(VICTIM, 3, EXPECT_ADMIT, frame);
      wait_decided(frame[$]);
      wait_core(LINK_WINDOW + 4);
      request = u_scheduler.dequeue(VICTIM);
      request = u_scheduler.dequeue(VICTIM);
      u_scheduler.wait_request(request);
      wait_core(4 * CELL_TIME);
      pushed_before = board.pushes;
      trigger = make_cell(TRIGGER, 1, EXPECT_ADMIT);
      u_west.send(trigger);
      wait_core(400);
      board.check(trigger.fate == FATE_PENDING, "a cell was admitted although push-out could remove nothing");
      slot = u_scheduler.kept_slot[0];
      u_scheduler.release_now(1);
      wait_decided(trigger);
      board.check(trigger.slot == slot, $sformatf("the waiting cell took slot %0d, the only free one was %0d", trigger.slot, slot));
      board.check(board.pushes == pushed_before, "push-out returned a slot of a victim with only its kept EOF");
      drain_circuit(VICTIM);
      board.check(frame[2].dequeued, "the kept EOF was not dequeued");
    end

    say("two one-cell frames ahead of the frame being removed, then new cells on the victim");
    begin
      qm_cell ahead[$];
      qm_cell frame[$];
      qm_cell after[$];
      qm_cell trigger;
      qm_response response;
      settle();
      if (board.free_estimate() < 32) release_to(32);
      fill_exact(32);
      send_frame(VICTIM, 1, EXPECT_ADMIT, ahead);
      send_frame(VICTIM, 1, EXPECT_ADMIT, ahead);
      send_frame(VICTIM, 30, EXPECT_ADMIT, frame);
      wait_decided(frame[$]);
      wait_core(LINK_WINDOW + 4);
      trigger = make_cell(TRIGGER, 1, EXPECT_ADMIT);
      u_west.send(trigger);
      wait_decided(trigger);

      // The whole tail frame goes, so the second one-cell frame is the new tail.
      read_after_pushout(VICTIM, response);
      foreach (frame[i]) if (!frame[i].pushed) board.remove_pushed(frame[i], board.sample_cycle());
      if (response != null) board.check_state(response, VICTIM, 0, 0);
      send_frame(VICTIM, 3, EXPECT_ADMIT, after);
      wait_decided(after[$]);
      drain_circuit(VICTIM);
      foreach (ahead[i]) board.check(ahead[i].dequeued, $sformatf("%s ahead of the removed frame was lost", ahead[i].name()));
      foreach (after[i]) board.check(after[i].dequeued, $sformatf("%s queued after the push-out was lost", after[i].name()));
    end

    // The scheduler dequeues the victim back to back from before push-out
    // starts, so that for some length the walk and a dequeue meet at the
    // frame's last linked cell.
    say("back-to-back dequeues meet the walk at the frame's last cell");
    for (int length = 6; length <= 30; length++) begin
      qm_cell frame[$];
      qm_request requests[$];
      qm_request request;
      qm_cell trigger;
      longint base;
      int dequeued;
      settle();
      if (board.free_estimate() < length) release_to(length);
      fill_exact(length);
      send_frame(VICTIM, length, EXPECT_ADMIT, frame);
      wait_decided(frame[$]);
      wait_core(LINK_WINDOW + 4);
      request = u_scheduler.dequeue(VICTIM);
      u_scheduler.wait_request(request);
      base = board.pushes;
      trigger = make_cell(TRIGGER, 1, EXPECT_ADMIT);
      u_west.send(trigger);
      for (int k = 0; k < length; k++) requests.push_back(u_scheduler.dequeue(VICTIM));
      wait_decided(trigger);
      foreach (requests[i]) u_scheduler.wait_request(requests[i]);
      drain_circuit(VICTIM);
      board.check(frame[$].dequeued, $sformatf("length %0d: the EOF of the partly dequeued frame was not kept", length));
      dequeued = 0;
      foreach (frame[i]) begin
        dequeued += frame[i].dequeued;
        board.check(frame[i].dequeued != frame[i].pushed, $sformatf("%s: dequeued %0d, pushed out %0d", frame[i].name(),
                                                                   frame[i].dequeued, frame[i].pushed));
      end
      say($sformatf("length %0d: %0d dequeued, %0d pushed out", length, dequeued, board.pushes - base));
    end

    say("reads and clears while the walk returns slots, with drops between them");
    void'(write_threshold(DROP, 0));
    for (int round = 0; round < 2; round++) read_clear_walk(200, round);
    finish_run();
  endtask

  // Slots that a walk of count steps from cycle first has returned by cycle last
  function automatic longint steps_by(longint first, int count, longint last);
    longint steps;
    if (last < first) return 0;
    steps = (last - first) / 2 + 1;
    return steps < count ? steps : count;
  endfunction

  // Reads and clears against one walk. The walk returns a slot every two
  // cycles and a cell time is odd, so reads whose sample cycles (word 9) lie
  // an odd number of cycles apart fall on opposite parities of the steps.
  // Every response must then fit one walk that counts the steps before its
  // sample cycle and leaves a step in the sample cycle to the next read.
  task automatic read_clear_walk(int length, int round);
    qm_cell frame[$];
    qm_cell reads[$];
    qm_cell trigger;
    qm_response response;
    longint base;
    longint low;
    longint high;
    longint fits[$];
    settle();
    if (board.free_estimate() < length) release_to(length);
    fill_exact(length);
    send_frame(VICTIM, length, EXPECT_ADMIT, frame);
    wait_decided(frame[$]);
    wait_core(LINK_WINDOW + 4);

    // Trigger, then reads and clears with none to three cells between them
    trigger = make_cell(TRIGGER, 1, EXPECT_ADMIT);
    u_west.send(trigger);
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < (k + round) % 4; i++) begin
        if (i % 2 == 0) send_cell(DROP, 1, EXPECT_DISCARD);
        else send_cell(FILL_LOW + i, 1, EXPECT_ADMIT);
      end
      reads.push_back(k % 4 == 2 ? start_read(VICTIM) : start_read_clear(VICTIM));
    end
    wait_decided(trigger);
    foreach (reads[i]) wait_response(reads[i]);
    drain_circuit(VICTIM);
    foreach (frame[i]) board.check(frame[i].pushed, $sformatf("round %0d: %s was not pushed out", round, frame[i].name()));

    // Take the count before the walk from a read after it
    read_circuit(VICTIM, response);
    if (response == null) return;
    base = response.pushed_total() - length;

    // Try every first step around the samples
    low = -1;
    high = -1;
    foreach (reads[i]) begin
      longint sample;
      if (reads[i].response == null) return;
      sample = longint'(reads[i].response.cycles());
      if (low < 0 || sample < low) low = sample;
      if (sample > high) high = sample;
    end
    for (longint first = low - 2 * length - 2; first <= high + 2; first++) begin
      bit fit;
      fit = 1;
      foreach (reads[i]) begin
        qm_response seen;
        seen = reads[i].response;
        if (seen.pushed_total() - base != steps_by(first, length, longint'(seen.cycles()) - 1)) fit = 0;
      end
      if (fit) fits.push_back(first);
    end
    board.check(fits.size() > 0, $sformatf("round %0d: the pushed-out slots of %0d responses fit no walk of %0d slots",
                                           round, reads.size(), length));

    // Count the samples inside the walk that met a step and that did not
    foreach (fits[f]) begin
      int met;
      int between;
      int plain;
      met = 0;
      between = 0;
      plain = 0;
      foreach (reads[i]) begin
        longint sample;
        sample = longint'(reads[i].response.cycles());
        if (sample < fits[f] || sample > fits[f] + 2 * (length - 1) + 1) continue;
        if (!reads[i].clear) plain++;
        else if ((sample - fits[f]) % 2 == 0) met++;
        else between++;
      end
      say($sformatf("round %0d: walk of %0d slots from cycle count %0d", round, length, fits[f]));
      say($sformatf("round %0d: inside it %0d reads and clears met a step in their sample cycle, %0d fell between steps, %0d plain reads",
                    round, met, between, plain));
      board.check(met > 0 && between > 0 && plain > 0,
                  $sformatf("round %0d: the samples inside the walk did not cover both parities and a plain read", round));
    end
  endtask

  // Read a circuit until push-out has finished with it
  task automatic read_after_pushout(int circuit, output qm_response response);
    for (int attempt = 0; attempt < 8; attempt++) begin
      read_circuit(circuit, response);
      if (response == null || !response.under_pushout()) return;
      wait_core(4 * CELL_TIME);
    end
    board.error($sformatf("circuit %0d still under push-out after eight reads", circuit));
  endtask

  function automatic int count_pushed(qm_cell cells[$]);
    int count;
    count = 0;
    foreach (cells[i]) count += cells[i].pushed;
    return count;
  endfunction

  // R4: dequeues while the circuit's first cell streams east, cm_ready toggling
  task automatic test_link();
    int early;
    int window;
    watchdog_us = 3000.0;
    start_run();
    u_east.ready_mode = 1;
    u_east.ready_percent = 50;
    u_scheduler.auto_low = 1;
    u_scheduler.auto_high = 12;
    u_scheduler.pick_any = 1;
    u_scheduler.back_to_back = 1;
    u_scheduler.auto_percent = 100;
    u_scheduler.record_requests = 1;
    say("cells on twelve circuits, back-to-back dequeues, cm_ready toggling");
    for (int i = 0; i < 300; i++) begin
      send_mixed_cell(1, 12, 3);
      if (i % 50 == 49) begin
        u_east.ready_percent = random.range(25, 90);
        say($sformatf("%0d cells, cm_ready high %0d%% of cycles", i + 1, u_east.ready_percent));
      end
      if (i % 70 == 35) begin
        u_east.ready_mode = 2;
        wait_core(random.range(20, 80));
        u_east.ready_mode = 1;
      end
      throttle(3);
    end
    close_frames();
    settle();
    u_scheduler.record_requests = 0;
    u_scheduler.auto_percent = 0;
    u_scheduler.back_to_back = 0;

    // Count dequeues that met a cell between word 0 and its link
    early = 0;
    window = 0;
    foreach (board.all_cells[i]) begin
      qm_cell entry;
      entry = board.all_cells[i];
      if (entry.fate != FATE_ADMITTED || entry.circuit == 0) continue;
      foreach (u_scheduler.request_log[j]) begin
        qm_request request;
        request = u_scheduler.request_log[j];
        if (request.circuit != entry.circuit) continue;
        if (request.accept_cycle >= entry.east_first && request.accept_cycle <= entry.east_last) early++;
        if (request.accept_cycle > entry.east_last && request.accept_cycle <= entry.east_last + LINK_WINDOW) window++;
      end
    end
    say($sformatf("%0d dequeues while a cell of the circuit streamed east, %0d within its link window", early, window));
    board.check(early >= 20 && window >= 20, "too few dequeues met a streaming or unlinked cell");
    finish_run();
  endtask

  // Read a circuit with the west port paused, and check its whole state
  task automatic read_state(int circuit, bit discarding, bit keeps_eof);
    qm_response response;
    settle();
    read_circuit(circuit, response);
    if (response != null) board.check_state(response, circuit, discarding, keeps_eof);
  endtask

  // R7 and circuit indexes at or above CIRCUITS
  task automatic discard_checks();
    qm_cell cells[$];
    qm_cell request;
    qm_request dequeue;

    say("threshold 10, depth 6, a 20-cell frame: partial packet discard keeps the EOF");
    void'(write_threshold(20, 10));
    send_frame(20, 6, EXPECT_ADMIT, cells);
    for (int i = 0; i < 8; i++) begin
      cells.push_back(make_cell(20, 0, i < 4 ? EXPECT_ADMIT : EXPECT_DISCARD));
      u_west.send(cells[$]);
    end
    read_state(20, 1, 1);
    for (int i = 8; i < 20; i++) begin
      cells.push_back(make_cell(20, i == 19, i == 19 ? EXPECT_ADMIT : EXPECT_DISCARD));
      u_west.send(cells[$]);
    end
    read_state(20, 0, 0);

    say("the next whole frame meets the threshold: early packet discard");
    for (int i = 0; i < 2; i++) send_cell(20, 0, EXPECT_DISCARD);
    read_state(20, 1, 0);
    for (int i = 2; i < 5; i++) send_cell(20, i == 4, EXPECT_DISCARD);
    read_state(20, 0, 0);

    say("dequeue, then a frame fits again");
    drain_circuit(20);
    send_frame(20, 5, EXPECT_ADMIT, cells);
    read_state(20, 0, 0);

    say("threshold reached exactly at the EOF cell");
    void'(write_threshold(21, 10));
    send_frame(21, 11, EXPECT_ADMIT, cells);
    read_state(21, 0, 0);
    send_cell(21, 1, EXPECT_DISCARD);
    read_state(21, 0, 0);

    say("threshold 0 discards every frame");
    void'(write_threshold(22, 0));
    send_cell(22, 1, EXPECT_DISCARD);
    for (int i = 0; i < 3; i++) send_cell(22, i == 2, EXPECT_DISCARD);
    read_state(22, 0, 0);

    say("a threshold write acts on the cells behind it only");
    u_east.ready_mode = 2;
    for (int i = 0; i < 3; i++) send_cell(23, 1, EXPECT_ADMIT);
    void'(write_threshold(23, 0));
    send_cell(23, 1, EXPECT_DISCARD);
    void'(write_threshold(23, 4096));
    send_cell(23, 1, EXPECT_ADMIT);
    u_west.wait_idle();
    wait_core(300);
    u_east.ready_mode = 0;
    settle();

    say("circuit indexes at or above CIRCUITS");
    send_frame(TOP, 3, EXPECT_ADMIT, cells);
    if (CIRCUITS < 512) begin
      send_cell(CIRCUITS, 1, EXPECT_DISCARD);
      for (int i = 0; i < 4; i++) send_cell(511, i == 3, EXPECT_DISCARD);
      void'(write_threshold(511, 77));
      read_state(511, 0, 0);
      request = start_read(CIRCUITS);
      wait_response(request);
      dequeue = u_scheduler.dequeue(511);
      u_scheduler.wait_request(dequeue);
      board.check(dequeue.empty, "dequeue of circuit 511 was not empty");
      dequeue = u_scheduler.dequeue(CIRCUITS);
      u_scheduler.wait_request(dequeue);
      board.check(dequeue.empty, $sformatf("dequeue of circuit %0d was not empty", CIRCUITS));
    end else begin
      say("CIRCUITS is 512, so no index lies at or above it");
    end
    settle();

    say("back-to-back cells alternate between a circuit at threshold 0 and one at 4096");
    void'(write_threshold(24, 0));
    for (int i = 0; i < 30; i++) send_cell(24 + i % 2, 1, i % 2 == 1 ? EXPECT_ADMIT : EXPECT_DISCARD);
    read_state(24, 0, 0);
    read_state(25, 0, 0);
  endtask

  // R8: enqueue, dequeue and management back to back on one circuit
  task automatic test_contention();
    watchdog_us = 2000.0;
    start_run();
    u_scheduler.auto_low = 7;
    u_scheduler.auto_high = 7;
    u_scheduler.pick_any = 1;
    u_scheduler.back_to_back = 1;
    u_scheduler.auto_percent = 100;
    u_scheduler.record_responses = 1;
    say("cells, dequeues, reads and threshold writes on circuit 7");
    for (int i = 0; i < 320; i++) begin
      send_mixed_cell(7, 7, 8);
      if (i % 6 == 3) void'(start_read(7));
      if (i % 40 == 20) void'(write_threshold(7, (i / 40) % 2 == 0 ? 2 : 4096));
      if (i % 80 == 79) say($sformatf("%0d cells, %0d discarded so far", i + 1, board.discards));
      throttle(2);
    end
    close_frames();
    void'(write_threshold(7, 4096));
    settle();
    u_scheduler.record_responses = 0;
    u_scheduler.auto_percent = 0;
    u_scheduler.back_to_back = 0;
    say($sformatf("%0d responses to back-to-back requests", u_scheduler.response_cycles.size()));
    finish_run();
  endtask

  // Wait until no response cell or released slot is outstanding
  task automatic quiet();
    int waited;
    settle();
    waited = 0;
    while ((board.queue[0].size() > 0 || u_scheduler.held_slot.size() > 0 || u_scheduler.pending() > 0) && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_core(CELL_TIME + 2);
  endtask

  // Read and clear beside plain reads, in a steady stream of drops, and
  // with its response dropped
  task automatic read_clear_checks();
    qm_response first;
    qm_response second;
    qm_response cleared;
    qm_response after;
    qm_cell requests[$];
    qm_cell request;
    int gaps[$];
    int expected[$];
    int since;
    string spacing;

    say("read and clear beside plain reads");
    quiet();
    for (int i = 0; i < 3; i++) send_cell(DROP, 1, EXPECT_DISCARD);
    read_circuit(DROP, first);
    read_circuit(DROP, second);
    read_clear_circuit(DROP, cleared);
    read_circuit(DROP, after);
    if (first != null && second != null && cleared != null && after != null) begin
      longint drift;
      board.check(first.dropped() >= 3 && second.dropped() == first.dropped(),
                  $sformatf("dropped cells %0d, then %0d after a plain read", first.dropped(), second.dropped()));
      board.check(cleared.dropped() == first.dropped() && cleared.words[1][31:28] == OP_READ_CLEAR,
                  $sformatf("read and clear returned %0d dropped cells with opcode %0d, expected %0d and 4", cleared.dropped(),
                            cleared.words[1][31:28], first.dropped()));
      board.check(after.dropped() == 0 && after.pushed() == 0,
                  $sformatf("dropped cells %0d after a read and clear, expected 0", after.dropped()));
      drift = longint'(after.cycles()) - longint'(second.cycles()) - (after.first_cycle - second.first_cycle);
      board.check(drift >= -CELL_TIME && drift <= CELL_TIME,
                  $sformatf("the cycle count moved %0d cycles across a read and clear", drift));
    end

    // Hold admission with cm_ready low and two cells admitted, queue the
    // stream in the holding FIFO, then let admission decide in every cell time.
    say("reads and clears in a steady stream of drops");
    quiet();
    u_east.ready_mode = 2;
    for (int i = 0; i < 2; i++) send_cell(14, 1, EXPECT_ADMIT);
    gaps = '{1, 0, 2, 0, 3, 1, 0, 2, 1, 3, 0, 1};
    since = 0;
    foreach (gaps[k]) begin
      for (int i = 0; i < gaps[k]; i++) send_cell(DROP, 1, EXPECT_DISCARD);
      since += gaps[k];
      requests.push_back(k % 5 == 3 ? start_read(DROP) : start_read_clear(DROP));
      expected.push_back(since);
      if (requests[$].clear) since = 0;
    end
    for (int i = 0; i < 2; i++) send_cell(DROP, 1, EXPECT_DISCARD);
    u_west.wait_idle();
    wait_core(3 * CELL_TIME);
    u_east.ready_mode = 0;
    foreach (requests[k]) begin
      wait_response(requests[k]);
      if (requests[k].response != null) begin
        board.check(requests[k].response.dropped() == expected[k],
                    $sformatf("%s %0d of the stream returned %0d dropped cells, expected %0d", choose(requests[k].clear, "read and clear",
                              "read"), k, requests[k].response.dropped(), expected[k]));
      end
    end
    foreach (requests[k]) begin
      if (k > 0 && requests[k].response != null && requests[k - 1].response != null) begin
        spacing = {spacing, $sformatf(" %0d", (requests[k].response.cycles() - requests[k - 1].response.cycles()) / CELL_TIME)};
      end
    end
    say($sformatf("%0d reads and clears answered, sample cycles apart in cell times:%s", requests.size(), spacing));

    say("a read and clear whose response circuit 0's threshold drops");
    quiet();
    for (int i = 0; i < 2; i++) send_cell(DROP, 1, EXPECT_DISCARD);
    void'(write_threshold(0, 0));
    request = start_read_clear(DROP);
    request.expect_response = 0;
    wait_core(200);
    board.check(request.response == null, "a response passed the threshold of circuit 0");
    void'(write_threshold(0, 4096));
    read_circuit(DROP, after);
    if (after != null) begin
      board.check(after.dropped() == 1, $sformatf("dropped cells %0d after the read and clear, expected 1 for its own response",
                                                   after.dropped()));
    end
    quiet();
  endtask

  // Management commands, every word of the response, and the discards
  task automatic test_management();
    qm_response response;
    qm_response baseline;
    qm_cell cells[$];
    qm_cell request;
    qm_request dequeue;
    longint first_count;
    longint first_cycle;
    int free_before;
    watchdog_us = 4000.0;
    start_run();

    say("reset values");
    read_circuit(5, response);
    if (response != null) begin
      board.check_state(response, 5, 0, 0);
      board.check_free(response, SLOTS);
      first_count = longint'(response.cycles());
      first_cycle = response.first_cycle;
    end
    quiet();

    say("threshold writes and reads");
    void'(write_threshold(1, 100));
    void'(write_threshold(7, 8191));
    void'(write_threshold(TOP, 5));
    read_circuit(1, response);
    read_circuit(7, response);
    read_circuit(TOP, response);
    if (CIRCUITS < 512) begin
      void'(write_threshold(CIRCUITS, 300));
      read_circuit(CIRCUITS, response);
    end

    say("control writes");
    void'(write_control(0));
    read_circuit(1, response);
    void'(write_control(2));
    read_circuit(1, response);
    void'(write_control(3));
    read_circuit(1, response);
    if (response != null) begin
      longint drift;
      drift = longint'(response.cycles()) - first_count - (response.first_cycle - first_cycle);
      board.check(drift >= -CELL_TIME && drift <= CELL_TIME, $sformatf("the cycle count drifts %0d cycles from clk_core", drift));
    end

    say("opcode 0 and unknown opcodes change nothing and answer nothing");
    void'(write_threshold(DROP, 0));
    for (int i = 0; i < 2; i++) send_cell(DROP, 1, EXPECT_DISCARD);
    read_circuit(1, baseline);
    for (int op = 0; op < 16; op++) begin
      if (op == OP_THRESHOLD || op == OP_CONTROL || op == OP_READ || op == OP_READ_CLEAR) continue;
      void'(send_management(op, 1, 1234));
      void'(send_management(op, 0, 0));
    end
    read_circuit(1, response);
    if (baseline != null && response != null) begin
      board.check(baseline.dropped() == 2 && response.dropped() == 2,
                  $sformatf("dropped cells %0d and %0d around the unknown opcodes, expected 2", baseline.dropped(), response.dropped()));
    end
    quiet();

    say("state words of a queue");
    send_frame(9, 3, EXPECT_ADMIT, cells);
    send_cell(9, 0, EXPECT_ADMIT);
    send_cell(9, 0, EXPECT_ADMIT);
    read_state(9, 0, 0);
    dequeue = u_scheduler.dequeue(9);
    dequeue = u_scheduler.dequeue(9);
    u_scheduler.wait_request(dequeue);
    read_state(9, 0, 0);
    dequeue = u_scheduler.dequeue(9);
    u_scheduler.wait_request(dequeue);
    read_state(9, 0, 0);
    send_cell(9, 1, EXPECT_ADMIT);
    read_state(9, 0, 0);
    drain_circuit(9);
    read_state(9, 0, 0);

    say("discard flags");
    void'(write_threshold(11, 2));
    for (int i = 0; i < 3; i++) send_cell(11, 0, i < 2 ? EXPECT_ADMIT : EXPECT_DISCARD);
    read_state(11, 1, 1);
    send_cell(11, 1, EXPECT_ADMIT);
    read_state(11, 0, 0);
    void'(write_threshold(12, 0));
    for (int i = 0; i < 2; i++) send_cell(12, 0, EXPECT_DISCARD);
    read_state(12, 1, 0);
    send_cell(12, 1, EXPECT_DISCARD);
    read_state(12, 0, 0);

    say("a response dropped by the threshold of circuit 0");
    quiet();
    void'(write_threshold(0, 0));
    request = start_read(3);
    request.expect_response = 0;
    wait_core(200);
    board.check(request.response == null, "a response passed the threshold of circuit 0");
    void'(write_threshold(0, 4096));
    read_circuit(3, response);

    say("free slots with cells queued and slots held");
    quiet();
    send_frame(13, 7, EXPECT_ADMIT, cells);
    settle();
    u_scheduler.hold = 1;
    dequeue = u_scheduler.dequeue(13);
    dequeue = u_scheduler.dequeue(13);
    u_scheduler.wait_request(dequeue);
    wait_core(CELL_TIME);
    free_before = board.free_estimate();
    read_circuit(13, response);
    if (response != null) board.check_free(response, free_before);
    u_scheduler.hold = 0;
    u_scheduler.release_all();
    quiet();

    discard_checks();
    read_clear_checks();
    finish_run();
  endtask

  // Background traffic for the reset tests
  bit traffic_on;
  int traffic_low = 1;
  int traffic_high = 8;
  int traffic_longest = 1;

  initial begin
    traffic_on = 0;
    forever begin
      @(posedge clk_line);
      if (traffic_on && u_west.backlog() < 3) begin
        send_mixed_cell(traffic_low, traffic_high, traffic_longest, EXPECT_ADMIT);
      end
    end
  end

  // Wait until word `word` of a west cell has just been accepted
  task automatic wait_west_word(int word);
    longint committed;
    committed = u_west.cells_committed;
    forever begin
      @(posedge clk_line);
      #0.5;
      if (word == WORDS - 1 && u_west.cells_committed != committed) break;
      if (word < WORDS - 1 && u_west.current != null && u_west.current.circuit > 0 && u_west.word_index == word + 1 &&
          u_west.current.fate == FATE_PENDING) break;
      committed = u_west.cells_committed;
    end
  endtask

  // Wait until word `word` of an east cell is offered
  task automatic wait_east_word(int word, int limit = 4000);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(posedge clk_core);
      #0.5;
      waited++;
      if (cm_valid && u_east.index == word && (word > 0 || cm_first)) break;
    end
  endtask

  // Hold a reset for the minimum length or a little more
  function automatic real reset_length_ns(bit minimum);
    return line_ns * (minimum ? 8.0 : 8.0 + real'(random.range(0, 12)));
  endfunction

  // One line reset
  task automatic line_reset(bit minimum);
    real length;
    length = reset_length_ns(minimum);
    assert_line_reset();
    #(length);
    release_line_reset();
  endtask

  // One core reset, with a read and a dequeue waiting for the first cycle after it
  task automatic core_reset(bit minimum, bit with_line, bit check_after);
    real length;
    qm_cell request;
    qm_request dequeue;
    qm_response response;
    int voided;
    bit ahead;
    length = reset_length_ns(minimum);
    voided = board.held_count;
    assert_core_reset();
    if (with_line) assert_line_reset();
    traffic_on = 0;
    request = null;
    if (check_after) begin
      u_west.send_queue.delete();
      request = board.new_management(OP_READ, tag++, 30, 0, random);
      u_west.send_queue.push_front(request);
      dequeue = u_scheduler.dequeue(1);
    end
    wait_line(2);
    ahead = u_west.current != null && u_west.current != request;
    #(length - 2.0 * line_ns);
    if (with_line && random.chance(50)) begin
      release_line_reset();
      #(line_ns * real'(random.range(1, 4)));
      release_core_reset();
    end else if (with_line) begin
      release_core_reset();
      #(line_ns * real'(random.range(0, 4)));
      release_line_reset();
    end else begin
      release_core_reset();
    end
    wait_ready();
    if (check_after) begin
      wait_response(request);
      u_scheduler.wait_request(dequeue);
      board.check(dequeue.empty, "the first dequeue after a core reset returned a slot");
      if (request.response != null) begin
        board.check_free(request.response, SLOTS - ahead);
        board.check_state(request.response, 30, 0, 0);
        board.check(request.response.dropped() == 0 && request.response.pushed() == 0, "counters not cleared by the core reset");
      end
    end
    say($sformatf("core reset of %0.1f ns%s; the scheduler voided %0d slots", length, choose(with_line, " with the line reset", ""),
                  voided));
    traffic_on = 1;
  endtask

  // Line reset alone, at every word and in every cycle of a crossing transfer
  task automatic test_reset_line();
    longint first_before;
    int resets;
    watchdog_us = 2000.0;
    start_run();
    board.uncertain_never_discarded = 1;
    u_scheduler.auto_low = 1;
    u_scheduler.auto_high = 8;
    u_scheduler.auto_percent = 30;
    traffic_on = 1;
    first_before = u_west.first_transfer_after_rise;
    resets = 0;

    say("line reset after each word of a cell");
    for (int word = 0; word < WORDS; word++) begin
      wait_west_word(word);
      #(real'(random.range(5, 100)) / 10.0);
      line_reset(word % 3 == 0);
      resets++;
      wait_line(random.range(20, 60));
    end

    say("line reset in each cycle of a crossing transfer");
    for (int delay = 0; delay < 21; delay++) begin
      wait_west_word(WORDS - 1);
      wait_line(delay);
      #(real'(random.range(5, 100)) / 10.0);
      line_reset(delay % 4 == 0);
      resets++;
      wait_line(random.range(20, 60));
    end

    say("line reset of minimum length while the core side streams and dequeues");
    u_east.ready_mode = 2;
    wait_core(400);
    u_east.ready_mode = 1;
    u_east.ready_percent = 70;
    assert_line_reset();
    first_before = u_east.words_accepted;
    #(line_ns * 8.0);
    release_line_reset();
    board.check(u_east.words_accepted > first_before, "no word left east during the line reset");
    u_east.ready_mode = 0;
    resets++;
    wait_line(100);
    traffic_on = 0;
    framing_errors();
    say($sformatf("%0d line resets, %0d words accepted in the first cycle of cin_ready", resets, u_west.first_transfer_after_rise));
    board.check(u_west.first_transfer_after_rise >= resets - 2, "too few words accepted in the first cycle after a reset");
    settle();
    finish_run();
  endtask

  // Core reset alone and with the line reset
  task automatic test_reset_core();
    watchdog_us = 3000.0;
    start_run();
    u_scheduler.auto_low = 1;
    u_scheduler.auto_high = 8;
    u_scheduler.auto_percent = 40;
    u_scheduler.release_delay_min = 100;
    u_scheduler.release_delay_max = 400;
    traffic_longest = 4;
    void'(write_threshold(30, 50));
    void'(write_control(0));
    traffic_on = 1;
    wait_core(600);

    say("core reset after each word of a west cell");
    for (int word = 0; word < WORDS; word++) begin
      wait_west_word(word);
      #(real'(random.range(5, 100)) / 10.0);
      core_reset(word % 4 == 0, 0, word % 2 == 0);
      wait_core(random.range(100, 300));
    end

    say("core reset at each word of an east cell");
    u_east.ready_mode = 0;
    for (int word = 0; word < WORDS; word++) begin
      wait_core(random.range(50, 150));
      wait_east_word(word);
      #(real'(random.range(5, 90)) / 10.0);
      core_reset(word % 4 == 1, 0, word % 2 == 1);
    end

    say("core reset in each cycle of a crossing transfer");
    for (int delay = 0; delay < 18; delay++) begin
      wait_core(random.range(100, 200));
      wait_west_word(WORDS - 1);
      wait_core(delay);
      #(real'(random.range(5, 90)) / 10.0);
      core_reset(delay == 0, 0, 0);
    end

    say("both resets together");
    for (int round = 0; round < 6; round++) begin
      wait_core(random.range(100, 300));
      wait_west_word(random.range(0, WORDS - 1));
      #(real'(random.range(5, 100)) / 10.0);
      core_reset(round < 2, 1, round % 2 == 0);
    end
    traffic_on = 0;
    settle();
    finish_run();
  endtask

  // Random traffic with resets at random points
  task automatic test_reset_random();
    watchdog_us = 3000.0;
    start_run();
    board.uncertain_never_discarded = 1;
    u_scheduler.auto_low = 1;
    u_scheduler.auto_high = 16;
    u_scheduler.auto_percent = 25;
    u_east.ready_mode = 1;
    u_east.ready_percent = 80;
    traffic_high = 16;
    traffic_on = 1;
    for (int round = 0; round < 14; round++) begin
      int kind;
      wait_core(random.range(200, 1200));
      #(real'(random.range(1, 99)) / 10.0);
      kind = random.range(0, 9);
      if (kind < 5) begin
        say("line reset");
        line_reset(random.chance(40));
        wait_line(10);
      end else begin
        core_reset(random.chance(40), kind >= 8, random.chance(50));
      end
    end
    traffic_on = 0;
    settle();
    finish_run();
  endtask

  // Test mode with scan_en low: both resets come straight from the pins.
  // Every clock gate is open in test mode, so the descriptor registers of
  // the holding FIFO take a new value in every cycle. The run keeps cells
  // from waiting behind the head: cm_ready stays high, the line rate is
  // below one cell a cell time, and management cells go only to a quiet block.
  task automatic test_test_mode();
    qm_cell cells[$];
    qm_request dequeue;
    watchdog_us = 600.0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    start_run();
    board.uncertain_never_discarded = 1;
    u_scheduler.auto_low = 1;
    u_scheduler.auto_high = 8;
    u_scheduler.auto_percent = 40;
    u_scheduler.release_delay_min = 100;
    u_scheduler.release_delay_max = 400;
    traffic_longest = 4;

    say("cells, dequeues, releases and reads after the release from the pins");
    send_frame(30, 6, EXPECT_ADMIT, cells);
    send_frame(31, 3, EXPECT_ADMIT, cells);
    for (int i = 0; i < 20; i++) send_mixed_cell(1, 8, 3, EXPECT_ADMIT);
    close_frames(EXPECT_ADMIT);
    read_state(30, 0, 0);
    read_state(31, 0, 0);

    say("line reset alone in the middle of a cell");
    traffic_on = 1;
    for (int round = 0; round < 3; round++) begin
      wait_west_word(random.range(1, WORDS - 2));
      #(real'(random.range(5, 100)) / 10.0);
      line_reset(round == 0);
      wait_line(random.range(20, 60));
    end
    traffic_on = 0;
    read_state(30, 0, 0);

    say("registers written, a discard under way and slots held before the core reset");
    void'(write_threshold(30, 50));
    void'(write_threshold(32, 2));
    void'(write_control(0));
    for (int i = 0; i < 3; i++) send_cell(32, 0, i < 2 ? EXPECT_ADMIT : EXPECT_DISCARD);
    read_state(32, 1, 1);
    u_scheduler.hold = 1;
    dequeue = u_scheduler.dequeue(31);
    u_scheduler.wait_request(dequeue);
    board.check(board.held_count > 0, "the scheduler holds no slot before the core reset");

    say("core reset alone");
    #(real'(random.range(5, 90)) / 10.0);
    core_reset(1, 0, 1);
    traffic_on = 0;
    u_scheduler.hold = 0;
    read_state(32, 0, 0);
    read_state(31, 0, 0);

    say("both resets, with cells queued and a register written");
    void'(write_control(0));
    settle();
    send_frame(30, 4, EXPECT_ADMIT, cells);
    settle();
    #(real'(random.range(5, 90)) / 10.0);
    core_reset(0, 1, 1);

    say("resets at random points under traffic");
    traffic_on = 1;
    for (int round = 0; round < 6; round++) begin
      wait_core(random.range(200, 800));
      #(real'(random.range(1, 99)) / 10.0);
      if (random.chance(50)) begin
        say("line reset");
        line_reset(random.chance(40));
        wait_line(10);
      end else begin
        core_reset(random.chance(40), random.chance(50), 1);
      end
    end
    traffic_on = 0;
    settle();
    finish_run();
  endtask

  // Every circuit: counters, read selects and the longest-queue search
  int victim_count[512];
  int read_target = 0;

  // Victim by the specification's rule: largest depth, lowest index on ties
  function automatic int longest_queue();
    int longest;
    longest = -1;
    for (int c = 1; c < CIRCUITS; c++) begin
      if (board.queue[c].size() > 0 && (longest < 0 || board.queue[c].size() > board.queue[longest].size())) longest = c;
    end
    return longest;
  endfunction

  function automatic bit depths_equal();
    for (int c = 2; c < CIRCUITS; c++) begin
      if (board.queue[c].size() != board.queue[1].size()) return 0;
    end
    return 1;
  endfunction

  // Read the circuits in turn, from the top down
  function automatic int next_read_target();
    read_target = read_target <= 1 ? CIRCUITS - 1 : read_target - 1;
    return read_target;
  endfunction

  // Read a circuit while no slot is free. Its response waits for a slot and
  // starts push-out, so it must get the tail slot of the predicted victim.
  // Every queue holds one-cell frames, so the tail frame is the tail cell.
  task automatic read_pushing_out(int circuit);
    qm_cell request;
    qm_cell tail;
    qm_response response;
    int tail_circuit[int];
    int victim;
    int depth;
    int head_slot;
    int tail_slot;
    int loser;
    victim = longest_queue();
    if (victim < 0) begin
      board.error("no queued cell left for push-out");
      return;
    end
    tail = board.queue[victim][$];
    for (int c = 1; c < CIRCUITS; c++) if (board.queue[c].size() > 0) tail_circuit[board.queue[c][$].slot] = c;
    depth = board.queue[circuit].size();
    head_slot = depth > 0 ? board.queue[circuit][0].slot : 0;
    tail_slot = depth > 0 ? board.queue[circuit][$].slot : 0;

    request = start_read(circuit);
    wait_response(request);
    response = request.response;
    if (response == null) return;
    loser = tail_circuit.exists(response.slot) ? tail_circuit[response.slot] : -1;
    board.check(tail.pushed && response.slot == tail.slot,
                $sformatf("push-out chose circuit %0d (slot %0d), expected circuit %0d of depth %0d (slot %0d)",
                          loser, response.slot, victim, board.queue[victim].size() + tail.pushed, tail.slot));
    board.check(response.depth() == depth && response.empty() == (depth == 0),
                $sformatf("circuit %0d reads depth %0d (empty %0d), expected %0d", circuit, response.depth(), response.empty(),
                          depth));
    if (depth > 0) begin
      board.check(response.head_slot() == head_slot && response.tail_slot() == tail_slot && response.frames() == depth,
                  $sformatf("circuit %0d reads head %0d, tail %0d, %0d frames; expected %0d, %0d, %0d", circuit,
                            response.head_slot(), response.tail_slot(), response.frames(), head_slot, tail_slot, depth));
    end
    board.check_free(response, 0);
    victim_count[victim]++;
    wait_core(2 * CELL_TIME);
  endtask

  // Fill every slot with one-cell frames: every circuit gets an equal share,
  // and the rest go to the odd circuits first and then to the lowest even ones
  task automatic fill_every_circuit();
    int share;
    int rest;
    int count[512];
    qm_cell last;
    share = SLOTS / (CIRCUITS - 1);
    rest = SLOTS % (CIRCUITS - 1);
    for (int c = 1; c < CIRCUITS; c++) count[c] = share;
    for (int c = 1; c < CIRCUITS && rest > 0; c += 2) begin
      count[c]++;
      rest--;
    end
    for (int c = 2; c < CIRCUITS && rest > 0; c += 2) begin
      count[c]++;
      rest--;
    end
    board.check(board.free_estimate() == SLOTS, $sformatf("%0d slots free before the fill", board.free_estimate()));
    for (int round = 0; round <= share; round++) begin
      for (int c = 1; c < CIRCUITS; c++) begin
        if (round < count[c]) begin
          last = make_cell(c, 1, EXPECT_ADMIT);
          u_west.send(last);
          throttle(4);
        end
      end
      say($sformatf("filling: round %0d of %0d sent", round + 1, share + 1));
    end
    wait_decided(last);
    wait_core(LINK_WINDOW + 4);
    board.check(board.free_estimate() == 0, $sformatf("%0d slots free after the fill", board.free_estimate()));
  endtask

  // Add cells to a set of circuits without push-out, in slots that the
  // scheduler frees by dequeuing and releasing response cells
  task automatic raise_circuits(int circuits[$], int cells);
    qm_request request;
    qm_cell last;
    int count;
    int waited;
    count = circuits.size() * cells;
    board.check(board.queue[0].size() >= count, $sformatf("only %0d response cells to free %0d slots", board.queue[0].size(), count));
    for (int i = 0; i < count; i++) request = u_scheduler.dequeue(0);
    u_scheduler.wait_request(request);
    waited = 0;
    while ((board.held_count > 0 || u_scheduler.held_slot.size() > 0) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    // A released slot can take two cell times to be allocated again.
    wait_core(3 * CELL_TIME);
    board.check(board.free_estimate() == count, $sformatf("%0d slots free, expected %0d", board.free_estimate(), count));
    foreach (circuits[i]) begin
      for (int k = 0; k < cells; k++) begin
        last = make_cell(circuits[i], 1, EXPECT_ADMIT);
        u_west.send(last);
        throttle(4);
      end
    end
    wait_decided(last);
    wait_core(LINK_WINDOW + 4);
    board.check(board.free_estimate() == 0, $sformatf("%0d slots free after raising %0d circuits", board.free_estimate(),
                                                      circuits.size()));
  endtask

  // Counters, reads and push-out victims of every circuit
  task automatic test_circuits();
    qm_cell reads[$];
    int steps;
    int missed;
    watchdog_us = 9000.0;
    start_run();
    u_scheduler.drain_management = 0;
    u_scheduler.release_delay_min = 1;
    u_scheduler.release_delay_max = 8;

    say("fill every slot, no dequeues");
    fill_every_circuit();

    say("reads with no slot free: each response pushes out the longest queue");
    steps = 0;
    while (!depths_equal() && steps < SLOTS) begin
      read_pushing_out(next_read_target());
      steps++;
    end
    say($sformatf("%0d reads until every circuit holds %0d cells; now each circuit in turn at equal depths", steps,
                  board.queue[1].size()));
    foreach (victim_count[c]) victim_count[c] = 0;
    for (int c = 1; c < CIRCUITS; c++) read_pushing_out(next_read_target());
    missed = 0;
    for (int c = 1; c < CIRCUITS; c++) missed += victim_count[c] == 0;
    board.check(missed == 0, $sformatf("%0d circuits were never the victim at equal depths", missed));

    // Raise the first circuit of every right half at one level of the
    // search, two cells above the rest, then read until they are level again.
    for (int level = 2; (1 << (level - 1)) < CIRCUITS; level++) begin
      int raised[$];
      for (int c = 1 << (level - 1); c < CIRCUITS; c += 1 << level) raised.push_back(c);
      say($sformatf("level %0d: circuits %0d, %0d and up two cells deeper than the rest", level, raised[0],
                    raised.size() > 1 ? raised[1] : raised[0]));
      raise_circuits(raised, 2);
      for (int i = 0; i < 2 * raised.size(); i++) read_pushing_out(next_read_target());
      board.check(depths_equal(), $sformatf("level %0d: depths differ after the raised circuits were pushed out", level));
    end

    say("core reset");
    u_scheduler.drain_management = 1;
    u_scheduler.release_delay_min = 20;
    u_scheduler.release_delay_max = 200;
    wait_core(2);
    #2.5;
    assert_core_reset();
    wait_line(12);
    release_core_reset();
    wait_ready();

    say("thresholds 1 to 7, and one cell past the threshold on every circuit");
    for (int c = 1; c < CIRCUITS; c++) begin
      void'(write_threshold(c, 1 + c % 7));
      throttle(4);
    end
    for (int round = 0; round <= 7; round++) begin
      for (int c = 1; c < CIRCUITS; c++) begin
        if (round <= 1 + c % 7) begin
          send_cell(c, 1, round < 1 + c % 7 ? EXPECT_ADMIT : EXPECT_DISCARD);
          throttle(4);
        end
      end
    end
    settle();

    say("state of every circuit");
    for (int c = 1; c < CIRCUITS; c++) begin
      reads.push_back(start_read(c));
      throttle(4);
    end
    foreach (reads[i]) begin
      wait_response(reads[i]);
      if (reads[i].response != null) board.check_state(reads[i].response, i + 1, 0, 0);
    end

    say("dequeue every circuit");
    drain_all();
    finish_run();
  endtask

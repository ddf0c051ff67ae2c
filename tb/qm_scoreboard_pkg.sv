// Reference model and scoreboard

`timescale 1ns / 1ps

package qm_scoreboard_pkg;

  import qm_bench_pkg::*;

  class qm_scoreboard;

    // Time base
    longint core_t0_ps = 0;
    longint core_period_ps = 10000;
    longint line_period_ps = 12860;
    longint phase0 = -1;
    longint reset_end_cycle = -1;
    bit core_reset_active = 1;
    int epoch = 0;

    // Result
    int errors = 0;
    int error_limit = 20;
    string first_error = "";
    int checks = 0;

    // Cells
    qm_cell by_id[int];
    qm_cell all_cells[$];
    qm_cell pending[$];
    qm_cell queue[512][$];
    qm_cell reads[$];
    int next_id = 1;
    int commit_count = 0;
    int response_count = 0;
    bit used[512];
    int in_flight[512];

    // Frames at the west port
    bit frame_open[512];
    int frame_of[512];
    int next_frame = 1;
    int frame_dequeued[int];
    int frame_first_admitted[int];

    // Frames at the scheduler
    bit segment_open[512];
    int segment_frame[512];

    // Slots
    int slot_state[SLOTS];
    qm_cell slot_cell[SLOTS];
    word_t slot_memory[SLOTS][WORDS];
    longint slot_complete[SLOTS];
    int held_count = 0;
    int busy_count = 0;
    bit free_exact = 1;

    // Registers as the bench expects them
    int threshold_model[512];
    int control_model = 1;
    int control_at_read[int];
    int threshold_at_read[int];

    // Counters since the last core reset
    longint discards = 0;
    longint pushes = 0;
    longint uncertain_count = 0;
    longint dropped_responses = 0;
    longint push_evidence[$];

    bit pushed_circuit[512];
    bit pushed_circuit_ever[512];

    // Counts that reads and clears returned and took out of the registers
    longint cleared_drops = 0;
    longint cleared_pushes = 0;

    // Enqueue latency
    int latency_max = -1;
    int latency_count = 0;
    int latency_late_exits = 0;
    int latency_phase_seen[13];
    longint cm_ready_low_cycle = -1;

    // Options set by the tests
    bit discards_need_pushout = 0;
    bit uncertain_never_discarded = 0;

    function new();
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] = SLOT_FREE;
        slot_complete[s] = -1;
      end
      for (int c = 0; c < 512; c++) begin
        threshold_model[c] = THRESHOLD_RESET;
      end
    endfunction

    // Report a failed check
    function void error(string message);
      errors++;
      if (errors == 1) first_error = message;
      $display("ERROR %0.1f ns: %s", $realtime, message);
      if (errors >= error_limit) begin
        $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
        $finish;
      end
    endfunction

    function void check(bit condition, string message);
      checks++;
      if (!condition) error(message);
    endfunction

    // Time base helpers
    function longint now_ps();
      return longint'($realtime * 1000.0);
    endfunction

    function longint edge_index(longint t_ps);
      if (t_ps < core_t0_ps) return -1;
      return (t_ps - core_t0_ps) / core_period_ps;
    endfunction

    // Cycle that ends at the current core edge
    function longint sample_cycle();
      return edge_index(now_ps()) - 1;
    endfunction

    function int phase_of(longint cycle);
      longint offset;
      if (phase0 < 0) return -1;
      offset = (cycle - phase0) % CELL_TIME;
      if (offset < 0) offset += CELL_TIME;
      return int'(offset);
    endfunction

    function longint cell_time_of(longint cycle);
      longint offset;
      offset = cycle - phase0;
      if (offset < 0) return -1;
      return offset / CELL_TIME;
    endfunction

    function longint next_phase0(longint cycle);
      int phase;
      phase = phase_of(cycle);
      if (phase == 0) return cycle;
      return cycle + CELL_TIME - phase;
    endfunction

    // Push-out may have returned slots that the bench has not seen yet
    function bit pushes_unseen();
      return !free_exact;
    endfunction

    // Bench view of the free slots: a lower bound while push-outs are unseen
    function int free_estimate();
      return SLOTS - busy_count - held_count;
    endfunction

    function qm_cell new_cell(int circuit, bit eof, bit clp, qm_random random);
      qm_cell entry;
      entry = new();
      entry.id = next_id++;
      entry.circuit = circuit;
      entry.eof = eof;
      entry.clp = clp;
      fill_data_words(entry, random);
      return entry;
    endfunction

    function qm_cell new_management(int opcode, int tag, int circuit, int value, qm_random random);
      qm_cell entry;
      entry = new();
      entry.id = next_id++;
      entry.circuit = 0;
      entry.management = 1;
      entry.command = command_word(opcode, tag, circuit, value);
      entry.read = opcode == OP_READ || opcode == OP_READ_CLEAR;
      entry.clear = opcode == OP_READ_CLEAR;
      for (int i = 0; i < WORDS; i++) entry.words[i] = random.word();
      entry.words[1] = entry.command;
      entry.words[WORDS - 1][0] = 1'b1;
      if (opcode == OP_THRESHOLD) begin
        entry.threshold_circuit = circuit;
        entry.threshold_value = value & 16'h1fff;
      end
      if (opcode == OP_CONTROL) entry.control_value = value & 1;
      return entry;
    endfunction

    // Core reset: every queue, slot and register returns to reset
    function void core_reset();
      epoch++;
      foreach (pending[i]) pending[i].fate = FATE_VOID;
      pending.delete();
      foreach (reads[i]) reads[i].fate = FATE_VOID;
      reads.delete();
      for (int c = 0; c < 512; c++) begin
        foreach (queue[c][i]) queue[c][i].fate = FATE_VOID;
        queue[c].delete();
        frame_open[c] = 0;
        segment_open[c] = 0;
        threshold_model[c] = THRESHOLD_RESET;
        pushed_circuit[c] = 0;
        in_flight[c] = 0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_cell[s] != null && slot_state[s] == SLOT_HELD) slot_cell[s].fate = FATE_VOID;
        slot_state[s] = SLOT_FREE;
        slot_cell[s] = null;
      end
      held_count = 0;
      busy_count = 0;
      free_exact = 1;
      control_model = 1;
      discards = 0;
      pushes = 0;
      uncertain_count = 0;
      dropped_responses = 0;
      cleared_drops = 0;
      cleared_pushes = 0;
      push_evidence.delete();
      phase0 = -1;
      core_reset_active = 1;
    endfunction

    function void core_reset_released(longint cycle);
      reset_end_cycle = cycle;
      core_reset_active = 0;
    endfunction

    function void set_phase0(longint cycle);
      phase0 = cycle;
      $display("[%0.1f ns] phase 0 at cycle %0d", $realtime, cycle);
    endfunction

    // Line reset: cells committed just before it may be lost whole
    function void line_reset(longint t_ps);
      foreach (pending[i]) begin
        if (pending[i].commit_ps > t_ps - 4 * line_period_ps) pending[i].uncertain = 1;
      end
    endfunction

    // West port: word 12 accepted
    function void commit(qm_cell entry, longint t_ps);
      entry.commit_ps = t_ps;
      entry.avail_edge = edge_index(t_ps) + 1;
      commit_count++;
      entry.epoch = epoch;
      if (!by_id.exists(entry.id)) all_cells.push_back(entry);
      by_id[entry.id] = entry;
      if (entry.management) begin
        if (entry.threshold_circuit >= 0) threshold_model[entry.threshold_circuit] = entry.threshold_value;
        if (entry.control_value >= 0) control_model = entry.control_value;
        if (entry.read) reads.push_back(entry);
      end else begin
        if (!frame_open[entry.circuit]) begin
          frame_of[entry.circuit] = next_frame++;
          entry.first_of_frame = 1;
        end
        entry.frame = frame_of[entry.circuit];
        frame_open[entry.circuit] = !entry.eof;
        used[entry.circuit] = 1;
      end
      pending.push_back(entry);
    endfunction

    // Decide a cell that never reached the east port
    function void resolve_missing(qm_cell entry);
      if (entry.management) begin
        entry.fate = FATE_CONSUMED;
        if (entry.read && entry.expect_response) begin
          foreach (reads[i]) begin
            if (reads[i] == entry) error($sformatf("%s: a later cell left east before its response", entry.name()));
          end
        end
        return;
      end
      if (entry.uncertain) begin
        entry.fate = FATE_LINE_DROPPED;
        uncertain_count++;
        return;
      end
      entry.fate = FATE_DISCARDED;
      discards++;
      if (entry.outcome == EXPECT_ADMIT) error($sformatf("%s was discarded, expected admitted", entry.name()));
    endfunction

    function void resolve_until(qm_cell entry);
      while (pending.size() > 0 && pending[0] != entry) begin
        resolve_missing(pending.pop_front());
      end
    endfunction

    function bit is_pending(qm_cell entry);
      foreach (pending[i]) if (pending[i] == entry) return 1;
      return 0;
    endfunction

    // East port: word 0 offered with its slot
    function void east_offer(int slot, longint cycle);
      if (slot_state[slot] == SLOT_HELD) begin
        error($sformatf("slot %0d sent east while the scheduler holds it", slot));
      end else if (slot_state[slot] == SLOT_STREAMING) begin
        error($sformatf("slot %0d sent east twice", slot));
      end else if (slot_state[slot] == SLOT_QUEUED) begin
        infer_pushed(slot_cell[slot], cycle, "its slot was allocated again");
      end
      if (slot_state[slot] != SLOT_STREAMING) begin
        slot_state[slot] = SLOT_STREAMING;
        slot_cell[slot] = null;
        busy_count++;
      end
      if (free_estimate() <= 0) free_exact = 0;
    endfunction

    // East port: word written into the controller
    function void east_word(int slot, int index, word_t data, longint cycle);
      slot_memory[slot][index] = data;
      if (index == 0) slot_complete[slot] = -1;
      if (index == WORDS - 1) slot_complete[slot] = cycle;
    endfunction

    // East port: a whole cell accepted
    function void east_cell(int slot, word_t words[WORDS], longint first_cycle, longint last_cycle);
      qm_cell entry;
      int id;
      bit response;
      response = words[0] == 32'h2 && words[10] == 0 && words[11] == 0 && words[12] == 0;
      if (response) begin
        east_response(slot, words, first_cycle, last_cycle);
        return;
      end
      id = int'(words[1]);
      if (!by_id.exists(id) || by_id[id].management) begin
        error($sformatf("unknown cell at the east port on slot %0d (word 1 %08h)", slot, words[1]));
        release_streaming(slot);
        return;
      end
      entry = by_id[id];
      for (int i = 0; i < WORDS; i++) begin
        if (words[i] != entry.words[i]) begin
          error($sformatf("%s: word %0d is %08h at the east port, sent %08h", entry.name(), i, words[i], entry.words[i]));
          break;
        end
      end
      if (entry.fate == FATE_VOID) begin
        error($sformatf("%s from before a core reset left east", entry.name()));
        release_streaming(slot);
        return;
      end
      if (entry.fate != FATE_PENDING || !is_pending(entry)) begin
        error($sformatf("%s left east out of order or twice (fate %0d)", entry.name(), entry.fate));
        release_streaming(slot);
        return;
      end
      if (entry.circuit == 0 || entry.circuit >= CIRCUITS) begin
        error($sformatf("%s left east, but its circuit index must be discarded", entry.name()));
      end
      resolve_until(entry);
      void'(pending.pop_front());
      entry.fate = FATE_ADMITTED;
      entry.slot = slot;
      entry.east_first = first_cycle;
      entry.east_last = last_cycle;
      if (entry.outcome == EXPECT_DISCARD) error($sformatf("%s was admitted, expected discarded", entry.name()));
      if (!frame_first_admitted.exists(entry.frame)) frame_first_admitted[entry.frame] = entry.id;
      measure_latency(entry);
      slot_state[slot] = SLOT_QUEUED;
      slot_cell[slot] = entry;
      queue[entry.circuit].push_back(entry);
    endfunction

    function void release_streaming(int slot);
      if (slot_state[slot] == SLOT_STREAMING) begin
        slot_state[slot] = SLOT_FREE;
        busy_count--;
      end
    endfunction

    // Enqueue latency from the phase 0 at which the cell left the crossing
    function void measure_latency(qm_cell entry);
      longint early;
      longint late;
      longint previous_end;
      int latency;
      int arrival;
      bit qualified;
      if (!entry.probe) return;
      if (phase0 < 0 || entry.avail_edge < 0) return;
      // Available in the cycle that starts at the third to fifth core edge after word 12
      early = next_phase0(entry.avail_edge + 2);
      late = next_phase0(entry.avail_edge + 4);
      arrival = phase_of(entry.avail_edge + 2);
      previous_end = -1;
      qualified = cm_ready_low_cycle < early && reads.size() == 0;
      if (entry.previous != null && entry.previous.epoch == entry.epoch) begin
        if (entry.previous.fate != FATE_ADMITTED || entry.previous.east_last >= early) qualified = 0;
      end
      if (!qualified) begin
        if (entry.probe) $display("[%0.1f ns] note: %s not counted for latency (port busy)", $realtime, entry.name());
        return;
      end
      // A cell seen after the later possible exit can only have left then.
      latency = int'(entry.east_first < late ? entry.east_first - early : entry.east_first - late);
      if (late != early && entry.east_first >= late) latency_late_exits++;
      latency_count++;
      latency_phase_seen[arrival]++;
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_LIMIT) begin
        error($sformatf("%s: enqueue latency %0d cycles (arrival phase %0d, exit cycle %0d, word 0 at %0d), limit %0d",
                        entry.name(), latency, arrival, early, entry.east_first, LATENCY_LIMIT));
      end
    endfunction

    // Response cell at the east port
    function void east_response(int slot, word_t words[WORDS], longint first_cycle, longint last_cycle);
      qm_cell request;
      qm_cell entry;
      qm_response response;
      int found;
      found = -1;
      foreach (reads[i]) begin
        if (found < 0 && reads[i].command == words[1]) found = i;
      end
      if (found < 0) begin
        error($sformatf("response cell on slot %0d for no outstanding read (word 1 %08h)", slot, words[1]));
        release_streaming(slot);
        return;
      end
      for (int i = 0; i < found; i++) begin
        if (reads[0].expect_response && !reads[0].uncertain) begin
          error($sformatf("%s got no response", reads[0].name()));
        end else if (!reads[0].uncertain) begin
          if (reads[0].clear) clear_unanswered(reads[0]);
          dropped_responses++;
        end
        void'(reads.pop_front());
      end
      request = reads.pop_front();
      if (!request.expect_response) error($sformatf("%s answered, expected its response dropped", request.name()));
      resolve_until(request);
      if (pending.size() > 0 && pending[0] == request) void'(pending.pop_front());
      request.fate = FATE_CONSUMED;

      // Queue the response on circuit 0
      entry = new();
      entry.id = -(++response_count);
      entry.circuit = 0;
      entry.eof = 1;
      entry.frame = next_frame++;
      entry.first_of_frame = 1;
      entry.fate = FATE_ADMITTED;
      entry.slot = slot;
      entry.east_first = first_cycle;
      entry.east_last = last_cycle;
      entry.epoch = epoch;
      for (int i = 0; i < WORDS; i++) entry.words[i] = words[i];
      frame_first_admitted[entry.frame] = entry.id;
      slot_state[slot] = SLOT_QUEUED;
      slot_cell[slot] = entry;
      queue[0].push_back(entry);
      all_cells.push_back(entry);

      response = new();
      for (int i = 0; i < WORDS; i++) response.words[i] = words[i];
      response.slot = slot;
      response.first_cycle = first_cycle;
      response.request = request;
      response.consume_low = request.avail_edge >= 0 && phase0 >= 0 ? next_phase0(request.avail_edge + 2) : 0;
      response.consume_high = first_cycle;
      response.dropped_before = cleared_drops;
      response.pushed_before = cleared_pushes;
      check_response(response);
      request.response = response;

      // Take what a read and clear returned out of the expected registers
      if (request.clear) begin
        cleared_drops += longint'(response.dropped());
        cleared_pushes += longint'(response.pushed());
      end
    endfunction

    // A read and clear whose response circuit 0's threshold dropped has
    // still cleared the counters, with every cell ahead of it counted. The
    // bench sees push-outs late, so it can account for this only before any.
    function void clear_unanswered(qm_cell request);
      resolve_until(request);
      check(pushes == 0 && free_exact, $sformatf("%s lost its response after a push-out", request.name()));
      cleared_drops = discards + dropped_responses;
      cleared_pushes = pushes;
    endfunction

    // Checks that hold for every response
    function void check_response(qm_response response);
      qm_cell request;
      int target;
      longint low;
      longint high;
      int earlier;
      longint dropped;
      request = response.request;
      target = int'(request.command[23:15]);
      check(response.words[0] == 32'h2, $sformatf("response word 0 is %08h", response.words[0]));
      check(response.words[1] == request.command, "response word 1 differs from the command");
      for (int i = 10; i < WORDS; i++) begin
        check(response.words[i] == 0, $sformatf("response word %0d is %08h, expected 0", i, response.words[i]));
      end
      check(response.control() == expected_control(request),
            $sformatf("response control %0d, expected %0d", response.control(), expected_control(request)));
      check(response.threshold() == expected_threshold(request, target),
            $sformatf("response threshold of circuit %0d is %0d, expected %0d", target, response.threshold(),
                      expected_threshold(request, target)));
      if (target >= CIRCUITS) begin
        check(response.depth() == 0, $sformatf("circuit %0d reads depth %0d, expected 0", target, response.depth()));
      end
      dropped = discards + dropped_responses - cleared_drops;
      if (uncertain_count == 0 || uncertain_never_discarded) begin
        check(response.dropped() == dropped,
              $sformatf("%s: dropped cells %0d, expected %0d", request.name(), response.dropped(), dropped));
      end else begin
        check(response.dropped() >= dropped && response.dropped() <= dropped + uncertain_count,
              $sformatf("%s: dropped cells %0d, expected %0d to %0d", request.name(), response.dropped(), dropped,
                        dropped + uncertain_count));
      end
      earlier = 0;
      foreach (push_evidence[i]) if (push_evidence[i] <= response.consume_low) earlier++;
      check(response.pushed_total() >= earlier,
            $sformatf("%s: pushed-out slots %0d and %0d returned by reads and clears, but %0d were seen before the read",
                      request.name(), response.pushed(), response.pushed_before, earlier));
      check(response.free_slots() <= SLOTS, $sformatf("free slots %0d", response.free_slots()));
      if (reset_end_cycle >= 0) begin
        low = response.consume_low - reset_end_cycle - 4;
        high = response.consume_high - reset_end_cycle + 4;
        check(longint'(response.cycles()) >= low && longint'(response.cycles()) <= high,
              $sformatf("%s: cycle count %0d, expected %0d to %0d (exit %0d, response %0d, reset end %0d)", request.name(),
                        response.cycles(), low, high, response.consume_low, response.consume_high, reset_end_cycle));
      end
    endfunction

    // Register values that a read must see, from the writes ahead of it
    function int expected_control(qm_cell request);
      return control_at_read.exists(request.id) ? control_at_read[request.id] : 1;
    endfunction

    function int expected_threshold(qm_cell request, int target);
      return threshold_at_read.exists(request.id) ? threshold_at_read[request.id] : THRESHOLD_RESET;
    endfunction

    function void note_read(qm_cell entry);
      control_at_read[entry.id] = control_model;
      threshold_at_read[entry.id] = threshold_model[int'(entry.command[23:15])];
    endfunction

    // Exact state of a circuit in a quiet moment
    function void check_state(qm_response response, int circuit, bit discarding, bit keeps_eof);
      int frames;
      int depth;
      depth = circuit < CIRCUITS ? queue[circuit].size() : 0;
      frames = 0;
      if (circuit < CIRCUITS) foreach (queue[circuit][i]) frames += queue[circuit][i].eof;
      check(response.depth() == depth, $sformatf("circuit %0d depth %0d, expected %0d", circuit, response.depth(), depth));
      if (circuit >= CIRCUITS) return;
      check(response.empty() == (depth == 0), $sformatf("circuit %0d empty flag %0d", circuit, response.empty()));
      if (depth > 0) begin
        check(response.head_slot() == queue[circuit][0].slot,
              $sformatf("circuit %0d head slot %0d, expected %0d", circuit, response.head_slot(), queue[circuit][0].slot));
        check(response.tail_slot() == queue[circuit][$].slot,
              $sformatf("circuit %0d tail slot %0d, expected %0d", circuit, response.tail_slot(), queue[circuit][$].slot));
        check(response.tail_eof() == queue[circuit][$].eof,
              $sformatf("circuit %0d tail EOF flag %0d", circuit, response.tail_eof()));
      end
      check(response.frames() == frames, $sformatf("circuit %0d queued EOF cells %0d, expected %0d", circuit, response.frames(), frames));
      check(response.arriving() == frame_open[circuit],
            $sformatf("circuit %0d frame-arriving flag %0d, expected %0d", circuit, response.arriving(), frame_open[circuit]));
      check(response.discarding() == discarding,
            $sformatf("circuit %0d discarding flag %0d, expected %0d", circuit, response.discarding(), discarding));
      if (discarding) begin
        check(response.keeps_eof() == keeps_eof,
              $sformatf("circuit %0d keeps-EOF flag %0d, expected %0d", circuit, response.keeps_eof(), keeps_eof));
      end
      check(!response.under_pushout(), $sformatf("circuit %0d under push-out in a quiet moment", circuit));
      check(response.partly_dequeued() == segment_open[circuit],
            $sformatf("circuit %0d partly-dequeued flag %0d, expected %0d", circuit, response.partly_dequeued(), segment_open[circuit]));
    endfunction

    function void check_free(qm_response response, int expected);
      check(response.free_slots() == expected,
            $sformatf("free slots %0d, expected %0d", response.free_slots(), expected));
    endfunction

    // Push-out seen through its effects
    function void infer_pushed(qm_cell entry, longint cycle, string reason);
      int circuit;
      int index;
      bit partly;
      qm_cell later[$];
      circuit = entry.circuit;
      if (circuit == 0) begin
        error($sformatf("response cell on slot %0d was pushed out (%s)", entry.slot, reason));
      end
      index = -1;
      foreach (queue[circuit][i]) if (queue[circuit][i] == entry) index = i;
      if (index < 0) begin
        error($sformatf("%s: pushed out (%s) but it is not queued", entry.name(), reason));
        return;
      end
      // A dequeue still in flight may have taken the frame's first cell before the capture.
      partly = frame_dequeued.exists(entry.frame) && frame_dequeued[entry.frame] > 0 || in_flight[circuit] > 0;

      // The walk passed every later cell of the frame, but a kept EOF
      for (int i = index + 1; i < queue[circuit].size(); i++) begin
        if (queue[circuit][i].frame == entry.frame && !(queue[circuit][i].eof && partly)) later.push_back(queue[circuit][i]);
      end
      foreach (later[i]) remove_pushed(later[i], cycle);
      remove_pushed(entry, cycle);

      // Mark the rest of the frame for removal
      foreach (queue[circuit][i]) begin
        if (queue[circuit][i].frame == entry.frame && !(queue[circuit][i].eof && partly) && !queue[circuit][i].doomed) begin
          queue[circuit][i].doomed = 1;
          queue[circuit][i].doomed_partly = partly;
        end
      end
    endfunction

    function void remove_pushed(qm_cell entry, longint cycle);
      int circuit;
      circuit = entry.circuit;
      foreach (queue[circuit][i]) begin
        if (queue[circuit][i] == entry) begin
          queue[circuit].delete(i);
          break;
        end
      end
      entry.pushed = 1;
      pushes++;
      push_evidence.push_back(cycle);
      pushed_circuit[circuit] = 1;
      pushed_circuit_ever[circuit] = 1;
      if (slot_state[entry.slot] == SLOT_QUEUED && slot_cell[entry.slot] == entry) begin
        slot_state[entry.slot] = SLOT_FREE;
        slot_cell[entry.slot] = null;
        busy_count--;
      end
    endfunction

    function void dequeue_accepted(int circuit);
      if (circuit < 512) in_flight[circuit]++;
    endfunction

    // Scheduler: one dequeue response
    function qm_cell dequeue_response(int circuit, bit empty, int slot, bit eof, bit clp, longint accept_cycle,
                                      longint response_cycle);
      qm_cell head;
      qm_cell entry;
      int index;
      qm_cell skipped[$];
      if (circuit < 512 && in_flight[circuit] > 0) in_flight[circuit]--;
      if (circuit >= CIRCUITS) begin
        check(empty, $sformatf("dequeue of circuit %0d (at or above CIRCUITS) returned slot %0d", circuit, slot));
        return null;
      end
      if (empty) begin
        check(slot == 0 && !eof && !clp, $sformatf("empty response for circuit %0d carries slot %0d EOF %0d CLP %0d",
                                                   circuit, slot, eof, clp));
        if (queue[circuit].size() == 0) return null;
        head = queue[circuit][0];
        if (head.east_last + LINK_WINDOW >= accept_cycle) return null;
        // An EOF that push-out keeps is linked only when push-out ends.
        if (head.eof && frame_dequeued.exists(head.frame)) return null;
        if (!head.must_be_pushed) begin
          head.must_be_pushed = 1;
          head.must_since = accept_cycle;
        end
        return null;
      end

      index = -1;
      foreach (queue[circuit][i]) if (index < 0 && queue[circuit][i].slot == slot) index = i;
      if (index < 0 && slot_state[slot] == SLOT_STREAMING) begin
        error($sformatf("dequeue of circuit %0d returned slot %0d, whose cell is still streaming east without its word 12",
                        circuit, slot));
        return null;
      end
      if (index < 0) begin
        string head_text;
        head_text = "";
        if (queue[circuit].size() > 0) begin
          head_text = $sformatf(" (head is %s on slot %0d)", queue[circuit][0].name(), queue[circuit][0].slot);
        end
        error($sformatf("dequeue of circuit %0d returned slot %0d, which holds no queued cell of it%s", circuit, slot, head_text));
        return null;
      end
      entry = queue[circuit][index];

      // Cells ahead of it must have been pushed out
      for (int i = 0; i < index; i++) skipped.push_back(queue[circuit][i]);
      foreach (skipped[i]) begin
        if (!skipped[i].pushed) infer_pushed(skipped[i], response_cycle, $sformatf("the dequeue passed it for slot %0d", slot));
      end
      if (skipped.size() > 0 && !entry.first_of_frame &&
          !(entry.eof && entry.frame == skipped[$].frame && frame_dequeued.exists(entry.frame))) begin
        error($sformatf("dequeue of circuit %0d returned %s after skipping %s, which is not a whole frame removed",
                        circuit, entry.name(), skipped[$].name()));
      end
      if (entry.pushed) begin
        error($sformatf("dequeue of circuit %0d returned %s on slot %0d, which push-out removed", circuit, entry.name(), slot));
        return null;
      end
      if (entry.must_be_pushed) begin
        error($sformatf("dequeue of circuit %0d returned %s, but an earlier dequeue (cycle %0d) answered empty while it was the linked head",
                        circuit, entry.name(), entry.must_since));
      end
      if (entry.doomed && !entry.doomed_partly) begin
        error($sformatf("dequeue of circuit %0d returned %s, which starts the frame being pushed out", circuit, entry.name()));
      end
      if (entry.east_last >= response_cycle) begin
        error($sformatf("dequeue returned slot %0d before its word 12 reached the controller", slot));
      end
      if (slot_complete[slot] < 0) begin
        error($sformatf("dequeue returned slot %0d, whose cell the controller has not received whole", slot));
      end else begin
        for (int i = 0; i < WORDS; i++) begin
          if (slot_memory[slot][i] != entry.words[i]) begin
            error($sformatf("dequeue of circuit %0d: slot %0d holds word %0d = %08h, %s has %08h", circuit, slot, i,
                            slot_memory[slot][i], entry.name(), entry.words[i]));
            break;
          end
        end
      end
      check(eof == entry.eof && clp == entry.clp,
            $sformatf("dequeue of %s: EOF %0d CLP %0d, expected %0d %0d", entry.name(), eof, clp, entry.eof, entry.clp));

      // Frames must stay apart at the scheduler
      if (segment_open[circuit] && segment_frame[circuit] != entry.frame) begin
        error($sformatf("circuit %0d: %s joins frame %0d, whose EOF never came", circuit, entry.name(), segment_frame[circuit]));
      end
      if (!segment_open[circuit] && frame_first_admitted[entry.frame] != entry.id) begin
        error($sformatf("circuit %0d: %s starts a frame at the scheduler without its first cell", circuit, entry.name()));
      end
      segment_open[circuit] = !entry.eof;
      segment_frame[circuit] = entry.frame;

      foreach (queue[circuit][i]) begin
        if (queue[circuit][i] == entry) begin
          queue[circuit].delete(i);
          break;
        end
      end
      entry.dequeued = 1;
      if (!frame_dequeued.exists(entry.frame)) frame_dequeued[entry.frame] = 0;
      frame_dequeued[entry.frame]++;
      slot_state[slot] = SLOT_HELD;
      busy_count--;
      held_count++;
      return entry;
    endfunction

    // Scheduler: one release
    function void release_slot(int slot);
      if (slot_state[slot] != SLOT_HELD) begin
        error($sformatf("scheduler released slot %0d, which it was not given since the last core reset", slot));
        return;
      end
      slot_state[slot] = SLOT_FREE;
      slot_cell[slot] = null;
      held_count--;
    endfunction

    function bit is_held(int slot);
      return slot_state[slot] == SLOT_HELD;
    endfunction

    // Cells still queued after the drain must have been pushed out
    function void settle_drained(int circuit);
      qm_cell rest[$];
      foreach (queue[circuit][i]) rest.push_back(queue[circuit][i]);
      foreach (rest[i]) begin
        if (!rest[i].pushed) begin
          bit partly;
          partly = frame_dequeued.exists(rest[i].frame) && frame_dequeued[rest[i].frame] > 0;
          if (!rest[i].must_be_pushed && !rest[i].doomed && !(rest[i].eof && frame_pushed(rest[i].frame) && !partly)) begin
            error($sformatf("%s on slot %0d is still queued after the drain", rest[i].name(), rest[i].slot));
          end
          infer_pushed(rest[i], sample_cycle(), "the drain found its circuit empty");
        end
      end
    endfunction

    function bit frame_pushed(int frame);
      foreach (all_cells[i]) if (all_cells[i].frame == frame && all_cells[i].pushed) return 1;
      return 0;
    endfunction

    // Frame audit over every cell of the run
    function void audit_frames();
      int members[int][$];
      int order[$];
      foreach (all_cells[i]) begin
        if (all_cells[i].management || all_cells[i].circuit == 0) continue;
        if (!members.exists(all_cells[i].frame)) order.push_back(all_cells[i].frame);
        members[all_cells[i].frame].push_back(i);
      end
      foreach (order[k]) audit_frame(members[order[k]]);
    endfunction

    function void audit_frame(int members[$]);
      qm_cell entry;
      bit any_void;
      bit seen_discard;
      bit seen_pushed;
      bit admitted_before_discard;
      bit dequeued_before_push;
      bit complete;
      string pattern;
      pattern = "";
      complete = 0;
      foreach (members[i]) begin
        entry = all_cells[members[i]];
        if (entry.fate == FATE_VOID || entry.fate == FATE_PENDING || entry.fate == FATE_LINE_DROPPED) any_void = 1;
        if (entry.eof) complete = 1;
        pattern = {pattern, choose(entry.fate == FATE_DISCARDED, "X", choose(entry.pushed, "P", choose(entry.dequeued, "D", "?")))};
      end
      if (any_void || members.size() == 0) return;
      entry = all_cells[members[0]];
      foreach (members[i]) begin
        qm_cell member;
        bit last;
        member = all_cells[members[i]];
        last = i == members.size() - 1;
        if (member.fate == FATE_DISCARDED) begin
          seen_discard = 1;
          continue;
        end
        if (!member.dequeued && !member.pushed) begin
          error($sformatf("%s was admitted but neither dequeued nor pushed out", member.name()));
          continue;
        end
        if (seen_discard && !(last && member.eof && admitted_before_discard)) begin
          error($sformatf("circuit %0d frame %0d: %s admitted after a discard in its frame (%s)", member.circuit,
                          member.frame, member.name(), pattern));
        end
        if (!seen_discard) admitted_before_discard = 1;
        if (member.pushed) begin
          seen_pushed = 1;
        end else if (seen_pushed && !(last && member.eof && dequeued_before_push)) begin
          error($sformatf("circuit %0d frame %0d: %s dequeued after a pushed-out cell of its frame (%s)", member.circuit,
                          member.frame, member.name(), pattern));
        end
        if (member.dequeued && !seen_pushed) dequeued_before_push = 1;
      end
      if (seen_discard && discards_need_pushout && entry.circuit < CIRCUITS && !pushed_circuit_ever[entry.circuit] &&
          threshold_model[entry.circuit] == THRESHOLD_RESET) begin
        error($sformatf("circuit %0d frame %0d lost cells (%s) without a threshold or a push-out", entry.circuit, entry.frame, pattern));
      end
      if (complete && segment_ended_badly(members)) begin
        error($sformatf("circuit %0d frame %0d reached the scheduler without its EOF (%s)", entry.circuit, entry.frame, pattern));
      end
    endfunction

    // A frame whose cells were partly dequeued must have its EOF dequeued
    function bit segment_ended_badly(int members[$]);
      bit any_dequeued;
      bit eof_dequeued;
      foreach (members[i]) begin
        if (all_cells[members[i]].dequeued) begin
          any_dequeued = 1;
          if (all_cells[members[i]].eof) eof_dequeued = 1;
        end
      end
      return any_dequeued && !eof_dequeued;
    endfunction

  endclass

  qm_scoreboard board;

endpackage

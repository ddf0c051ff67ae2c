// Scheduler model on the north port

`timescale 1ns / 1ps

module qm_scheduler (
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        sch_deq_valid,
  input  logic        sch_deq_ready,
  output logic [8:0]  sch_deq_circuit,
  input  logic        sch_rsp_valid,
  input  logic [11:0] sch_rsp_slot,
  input  logic        sch_rsp_eof,
  input  logic        sch_rsp_clp,
  input  logic        sch_rsp_empty,
  output logic        sch_rel_valid,
  input  logic        sch_rel_ready,
  output logic [11:0] sch_rel_slot
);

  import qm_bench_pkg::*;
  import qm_scoreboard_pkg::*;

  qm_request requests[$];
  qm_request outstanding[$];
  qm_request offered;
  qm_random  random = new(3);

  // Policy
  bit        hold = 0;
  int        release_delay_min = 20;
  int        release_delay_max = 200;
  bit        drain_management = 1;
  int        auto_percent = 0;
  int        auto_low = 1;
  int        auto_high = 1;
  bit        back_to_back = 0;
  bit        pick_any = 0;

  // Slots given to the scheduler: kept ones wait for release_now
  int        held_slot[$];
  longint    held_due[$];
  int        kept_slot[$];
  int        releasing = -1;

  // Statistics
  longint    responses = 0;
  longint    empties = 0;
  longint    first_cycle_requests = 0;
  longint    first_cycle_releases = 0;
  logic      deq_ready_before = 0;
  logic      rel_ready_before = 0;
  longint    last_accept_cell = -1;
  longint    last_release_cell = -1;
  longint    response_cycles[$];
  bit        record_responses = 0;
  longint    management_next = 0;
  bit        record_requests = 0;
  longint    edges = 0;
  qm_request request_log[$];

  initial begin
    sch_deq_valid = 1'b0;
    sch_deq_circuit = '0;
    sch_rel_valid = 1'b0;
    sch_rel_slot = '0;
  end

  function automatic void seed(longint unsigned value);
    random = new(value);
  endfunction

  function automatic qm_request dequeue(int circuit, longint not_before = -1);
    qm_request request;
    request = new();
    request.circuit = circuit;
    request.not_before = not_before;
    requests.push_back(request);
    return request;
  endfunction

  task automatic wait_request(qm_request request, int limit = 20000);
    int waited;
    waited = 0;
    while (!request.done && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!request.done) board.error($sformatf("dequeue request for circuit %0d never answered", request.circuit));
  endtask

  function automatic int pending();
    return requests.size() + outstanding.size() + (offered != null ? 1 : 0);
  endfunction

  task automatic wait_requests(int limit = 20000);
    int waited;
    waited = 0;
    while (pending() > 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (pending() > 0) board.error("dequeue requests never answered");
  endtask

  // Release the oldest kept slots now
  function automatic void release_now(int count);
    while (count > 0 && kept_slot.size() > 0) begin
      held_slot.push_back(kept_slot.pop_front());
      held_due.push_back(0);
      count--;
    end
  endfunction

  function automatic void release_all();
    release_now(kept_slot.size());
    foreach (held_due[i]) held_due[i] = 0;
    hold = 0;
  endfunction

  // Circuit chosen by the scheduler itself
  function automatic int pick_circuit();
    int candidates[$];
    if (pick_any) return random.range(auto_low, auto_high);
    for (int c = auto_low; c <= auto_high; c++) begin
      if (board.queue[c].size() > 0) candidates.push_back(c);
    end
    if (candidates.size() == 0) return back_to_back ? auto_low : -1;
    return candidates[random.range(0, candidates.size() - 1)];
  endfunction

  always @(posedge clk_core) begin
    longint cycle;
    bit initializing;
    cycle = board.sample_cycle();
    initializing = !rst_core_n || board.core_reset_active;

    // Phase 0 is the first cycle with sch_rel_ready high
    if (!initializing && board.phase0 < 0 && sch_rel_ready) board.set_phase0(cycle);
    edges++;
    if ((initializing || board.phase0 < 0) && edges > 3) begin
      if (sch_rel_ready && initializing) board.error("sch_rel_ready high in reset");
      if (sch_deq_ready && !(board.phase0 >= 0 || sch_rel_ready)) board.error("sch_deq_ready high in reset or initialization");
      if (sch_rsp_valid) board.error("sch_rsp_valid high in reset or initialization");
    end

    if (initializing) begin
      // Every slot held before a core reset is void.
      foreach (outstanding[i]) begin
        outstanding[i].done = 1;
        outstanding[i].empty = 1;
      end
      outstanding.delete();
      held_slot.delete();
      held_due.delete();
      kept_slot.delete();
      releasing = -1;
      last_accept_cell = -1;
      last_release_cell = -1;
      if (offered != null) begin
        requests.push_front(offered);
        offered = null;
      end
      sch_rel_valid <= 1'b0;
    end else if (board.phase0 >= 0) begin
      // Accepted request
      if (sch_deq_valid && sch_deq_ready && offered != null) begin
        if (board.cell_time_of(cycle) == last_accept_cell) board.error("two dequeue requests accepted in one cell time");
        last_accept_cell = board.cell_time_of(cycle);
        offered.accept_cycle = cycle;
        board.dequeue_accepted(offered.circuit);
        if (!deq_ready_before) first_cycle_requests++;
        outstanding.push_back(offered);
        offered = null;
      end

      // Response
      if (sch_rsp_valid) begin
        if (outstanding.size() == 0) begin
          board.error("dequeue response without a request");
        end else begin
          qm_request request;
          request = outstanding.pop_front();
          request.response_cycle = cycle;
          if (cycle - request.accept_cycle > RESPONSE_LIMIT) begin
            board.error($sformatf("dequeue response %0d cycles after the request, limit %0d", cycle - request.accept_cycle,
                                  RESPONSE_LIMIT));
          end
          request.empty = sch_rsp_empty;
          request.slot = sch_rsp_empty ? -1 : int'(sch_rsp_slot);
          request.entry = board.dequeue_response(request.circuit, sch_rsp_empty, int'(sch_rsp_slot), sch_rsp_eof, sch_rsp_clp,
                                                request.accept_cycle, cycle);
          request.done = 1;
          if (record_requests) request_log.push_back(request);
          responses++;
          if (record_responses) response_cycles.push_back(cycle);
          if (sch_rsp_empty) empties++;
          if (request.entry != null && hold && request.circuit != 0) begin
            kept_slot.push_back(int'(sch_rsp_slot));
          end else if (request.entry != null) begin
            held_slot.push_back(int'(sch_rsp_slot));
            held_due.push_back(cycle + random.range(release_delay_min, release_delay_max));
          end
          if (request.circuit == 0 && !sch_rsp_empty) management_next = cycle;
        end
      end

      // Accepted release
      if (sch_rel_valid && sch_rel_ready) begin
        if (board.cell_time_of(cycle) == last_release_cell) board.error("two releases accepted in one cell time");
        last_release_cell = board.cell_time_of(cycle);
        board.release_slot(int'(sch_rel_slot));
        if (!rel_ready_before) first_cycle_releases++;
        releasing = -1;
      end
    end

    deq_ready_before = sch_deq_ready;
    rel_ready_before = sch_rel_ready;

    // Queue response cells and scheduler-chosen circuits
    if (!initializing && board.phase0 >= 0) begin
      if (drain_management && board.queue[0].size() > 0 && !circuit_requested(0) &&
          board.queue[0][0].east_last + LINK_WINDOW < cycle && cycle > management_next + 2) begin
        void'(dequeue(0));
      end
      if (auto_percent > 0 && requests.size() == 0 && (back_to_back || random.chance(auto_percent))) begin
        int circuit;
        circuit = pick_circuit();
        if (circuit >= 0) void'(dequeue(circuit));
      end
    end

    // Offer the next request
    if (offered == null && requests.size() > 0 && (requests[0].not_before < 0 || requests[0].not_before <= cycle + 1)) begin
      offered = requests.pop_front();
    end
    sch_deq_valid <= offered != null;
    sch_deq_circuit <= offered != null ? offered.circuit[8:0] : random.word() & 9'h1ff;

    // Offer the next release
    if (!initializing && releasing < 0) begin
      for (int i = 0; i < held_due.size(); i++) begin
        if (held_due[i] <= cycle) begin
          releasing = held_slot[i];
          held_slot.delete(i);
          held_due.delete(i);
          if (!board.is_held(releasing)) board.error($sformatf("scheduler model would release slot %0d, which it does not hold", releasing));
          break;
        end
      end
    end
    sch_rel_valid <= !initializing && releasing >= 0;
    sch_rel_slot <= releasing >= 0 ? releasing[11:0] : random.word() & 12'hfff;
  end

  function automatic bit circuit_requested(int circuit);
    foreach (requests[i]) if (requests[i].circuit == circuit) return 1;
    foreach (outstanding[i]) if (outstanding[i].circuit == circuit) return 1;
    if (offered != null && offered.circuit == circuit) return 1;
    return 0;
  endfunction

endmodule

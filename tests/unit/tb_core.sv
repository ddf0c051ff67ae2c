// Directed checks of the whole block

`timescale 1ns / 1ps

module tb_core;

  parameter int CIRCUITS = 512;

  logic        clk_core = 1'b0;
  logic        clk_line = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_line_n = 1'b0;
  logic        cin_valid = 1'b0;
  logic        cin_ready;
  logic        cin_first = 1'b0;
  logic [8:0]  cin_circuit = '0;
  logic [31:0] cin_data = '0;
  logic        cm_valid;
  logic        cm_ready = 1'b1;
  logic        cm_ready_next = 1'b1;
  logic        cm_first;
  logic [11:0] cm_slot;
  logic [31:0] cm_data;
  logic        sch_deq_valid = 1'b0;
  logic        sch_deq_ready;
  logic [8:0]  sch_deq_circuit = '0;
  logic        sch_rsp_valid;
  logic [11:0] sch_rsp_slot;
  logic        sch_rsp_eof;
  logic        sch_rsp_clp;
  logic        sch_rsp_empty;
  logic        sch_rel_valid = 1'b0;
  logic        sch_rel_ready;
  logic [11:0] sch_rel_slot = '0;
  logic [15:0] scan_out;
  logic        test_mode = 1'b0;

  always #5 clk_core = !clk_core;
  always #6.43 clk_line = !clk_line;

  dharana_qm #(
    .CIRCUITS (CIRCUITS)
  ) dut (
    .clk_core        (clk_core),
    .clk_line        (clk_line),
    .rst_core_n      (rst_core_n),
    .rst_line_n      (rst_line_n),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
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

  int errors = 0;

  // Drive cm_ready from its own clocked block
  // A change that a task made at the rising edge reached the registers at
  // that same edge in the simulator, after the clock gates had latched the
  // old value. A port with an input delay never changes at the edge.
  always @(posedge clk_core) cm_ready <= cm_ready_next;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Cells sent, in order, and the cells expected per circuit
  typedef logic [12:0][31:0] cell_t;

  cell_t       east_expected [$];
  cell_t       queued [512][$];
  int          sequence_number = 0;

  function automatic cell_t make_cell(input logic [8:0] circuit, input logic eof,
                                      input logic clp);
    cell_t words;
    sequence_number++;
    words[0] = {4'd0, 8'(circuit), 16'(sequence_number), 2'b00, eof, clp};
    for (int w = 1; w < 13; w++) begin
      words[w] = {8'(w), 8'(circuit), 16'(sequence_number)};
    end
    return words;
  endfunction

  // West driver
  task automatic send_cell(input logic [8:0] circuit, input cell_t words);
    for (int w = 0; w < 13; w++) begin
      @(negedge clk_line);
      cin_valid <= 1'b1;
      cin_first <= w == 0;
      cin_circuit <= circuit;
      cin_data <= words[w];
      while (!cin_ready) begin
        @(negedge clk_line);
      end
      @(posedge clk_line);
    end
    @(negedge clk_line);
    cin_valid <= 1'b0;
    cin_first <= 1'b0;
  endtask

  task automatic send_data_cell(input logic [8:0] circuit, input logic eof);
    cell_t words;
    words = make_cell(circuit, eof, sequence_number[0]);
    east_expected.push_back(words);
    send_cell(circuit, words);
  endtask

  task automatic send_mgmt(input logic [3:0] opcode, input logic [3:0] tag,
                           input logic [8:0] circuit, input logic [12:0] value);
    cell_t words;
    words = make_cell(9'd0, 1'b1, 1'b0);
    words[1] = {opcode, tag, circuit, 2'b00, value};
    send_cell(9'd0, words);
  endtask

  // Controller model: cells by slot
  cell_t       memory [4096];
  logic [8:0]  slot_circuit [4096];
  cell_t       assembling;
  int          word_index = 0;
  logic [11:0] assembling_slot;
  int          cells_east = 0;
  cell_t       responses [$];
  longint      take_cycle [$];
  longint      cycle = 0;
  longint      worst_latency = 0;
  logic        measuring = 1'b1;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_core) begin
    if (dut.u_cdc_fifo.take) begin
      take_cycle.push_back(cycle);
    end
    if (cm_valid && cm_ready) begin
      if ((word_index == 0) != cm_first) begin
        fail($sformatf("cm_first %0d on word %0d", cm_first, word_index));
      end
      if (word_index == 0) begin
        assembling_slot = cm_slot;
      end else if (cm_slot != assembling_slot) begin
        fail("cm_slot changed inside a cell");
      end
      assembling[word_index] = cm_data;
      word_index++;
      if (word_index == 13) begin
        word_index = 0;
        memory[assembling_slot] = assembling;
        cells_east++;
        if (random_mode) begin
          slot_circuit[assembling_slot] = 9'(assembling[0][27:20]);
        end else if (assembling[0] == 32'h0000_0002) begin
          responses.push_back(assembling);
          slot_circuit[assembling_slot] = 9'd0;
        end else if (east_expected.size() == 0) begin
          fail("unexpected cell at the east port");
        end else begin
          cell_t expected;
          expected = east_expected.pop_front();
          if (assembling != expected) begin
            fail($sformatf("east cell mismatch: got %h expected %h", assembling, expected));
          end
          begin
            int circuit;
            circuit = int'(expected[0][27:20]);
            slot_circuit[assembling_slot] = 9'(circuit);
            queued[circuit].push_back(expected);
          end
        end
      end
    end
  end

  // Latency of word 0 from the phase 0 that took it, while the FIFO is empty
  always @(posedge clk_core) begin
    if (cm_valid && cm_first && take_cycle.size() != 0) begin
      longint latency;
      latency = cycle - take_cycle.pop_front();
      if (measuring && latency > worst_latency) begin
        worst_latency = latency;
      end
    end
  end

  // Scheduler
  logic [11:0] held [$];

  task automatic dequeue(input logic [8:0] circuit, output logic empty, output logic [11:0] slot,
                         output logic eof);
    longint accepted;
    @(negedge clk_core);
    sch_deq_valid <= 1'b1;
    sch_deq_circuit <= circuit;
    while (!sch_deq_ready) begin
      @(negedge clk_core);
    end
    accepted = cycle;
    @(negedge clk_core);
    sch_deq_valid <= 1'b0;
    while (!sch_rsp_valid) begin
      @(negedge clk_core);
    end
    if (cycle - accepted > 16) begin
      fail($sformatf("response %0d cycles after the request", cycle - accepted));
    end
    empty = sch_rsp_empty;
    slot = sch_rsp_slot;
    eof = sch_rsp_eof;
  endtask

  task automatic release_slot(input logic [11:0] slot);
    @(negedge clk_core);
    sch_rel_valid <= 1'b1;
    sch_rel_slot <= slot;
    while (!sch_rel_ready) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    sch_rel_valid <= 1'b0;
  endtask

  // Dequeue a circuit's cell and check it against the scoreboard
  task automatic dequeue_check(input logic [8:0] circuit, input logic expect_cell);
    logic        empty;
    logic [11:0] slot;
    logic        eof;
    dequeue(circuit, empty, slot, eof);
    if (!expect_cell) begin
      if (!empty) begin
        fail($sformatf("circuit %0d: cell in slot %0d, expected empty", circuit, slot));
      end
    end else if (empty) begin
      fail($sformatf("circuit %0d: empty, expected a cell", circuit));
    end else if (queued[circuit].size() == 0) begin
      fail($sformatf("circuit %0d: slot %0d with nothing queued", circuit, slot));
    end else begin
      cell_t expected;
      expected = queued[circuit].pop_front();
      if (memory[slot] != expected) begin
        fail($sformatf("circuit %0d: slot %0d holds %h, expected %h", circuit, slot,
                       memory[slot][0], expected[0]));
      end
      if (eof != expected[0][1]) begin
        fail($sformatf("circuit %0d: EOF %0d, expected %0d", circuit, eof, expected[0][1]));
      end
      held.push_back(slot);
    end
  endtask

  task automatic release_all();
    while (held.size() != 0) begin
      release_slot(held.pop_front());
    end
  endtask

  task automatic wait_east_idle();
    repeat (60) @(posedge clk_core);
    while (east_expected.size() != 0) begin
      @(posedge clk_core);
    end
    repeat (40) @(posedge clk_core);
  endtask

  // Read a circuit through a management cell and return the response
  task automatic mgmt_request(input logic [3:0] opcode, input logic [8:0] circuit, output cell_t response);
    logic        empty;
    logic [11:0] slot;
    logic        eof;
    int          count_before;
    int          waited;
    count_before = responses.size();
    send_mgmt(opcode, opcode == 4'd4 ? 4'd6 : 4'd5, circuit, 13'd0);
    waited = 0;
    while (responses.size() == count_before && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (responses.size() == count_before) begin
      fail($sformatf("no response to the read of circuit %0d after %0d cycles", circuit, waited));
      return;
    end
    repeat (40) @(posedge clk_core);
    dequeue(9'd0, empty, slot, eof);
    if (empty) begin
      fail("response cell not queued on circuit 0");
    end else begin
      response = memory[slot];
      held.push_back(slot);
    end
    void'(responses.pop_front());
  endtask

  task automatic mgmt_read(input logic [8:0] circuit, output cell_t response);
    mgmt_request(4'd3, circuit, response);
  endtask

  task automatic mgmt_read_clear(input logic [8:0] circuit, output cell_t response);
    mgmt_request(4'd4, circuit, response);
  endtask

  // Walk rate from the push-out claims, one walk at a time
  longint last_claim = 0;
  longint walk_start = 0;
  int     walk_claims = 0;
  int     longest_walk = 0;
  real    longest_walk_rate = 0.0;
  int     claims = 0;

  always @(posedge clk_core) begin
    if (dut.u_pushout.claim) begin
      claims++;
      if (walk_claims != 0 && cycle - last_claim > 2) begin
        fail($sformatf("push-out claims %0d cycles apart", cycle - last_claim));
      end
      if (walk_claims == 0) begin
        walk_start = cycle;
      end
      walk_claims++;
      last_claim = cycle;
      if (walk_claims > longest_walk) begin
        longest_walk = walk_claims;
        longest_walk_rate = real'(cycle - walk_start) / real'(walk_claims - 1);
      end
    end
    if (dut.u_pushout.state_q == dut.u_pushout.IDLE) begin
      walk_claims = 0;
    end
  end

  logic trace = 1'b0;
  logic tracestate = 1'b0;

  always @(posedge clk_core) begin
    if (trace && dut.u_state_mem.write_valid && dut.running && tracestate) begin
      $display("%0d ph%0d state write c%0d mask %b data %h", cycle, dut.phase,
               dut.u_state_mem.write_circuit, dut.u_state_mem.write_mask,
               dut.u_state_mem.write_data);
    end
    if (trace && dut.u_state_mem.read_valid && tracestate) begin
      $display("%0d ph%0d state read c%0d", cycle, dut.phase, dut.u_state_mem.read_circuit);
    end
    if (trace && dut.u_link_mem.request_valid && tracestate) begin
      $display("%0d ph%0d link p0 slot %0d write %0d mask %b data %h", cycle, dut.phase,
               dut.u_link_mem.request_slot, dut.u_link_mem.request_write,
               dut.u_link_mem.request_mask, dut.u_link_mem.request_data);
    end
  end

  always @(posedge clk_core) begin
    if (trace && dut.u_dequeue.decide) begin
      $display("%0d deq c%0d victim %0d empty %0d head %0d", cycle, dut.u_dequeue.circuit_q,
               dut.u_dequeue.is_victim, dut.u_dequeue.empty, dut.u_dequeue.head);
    end
    if (trace && dut.u_pushout.examine) begin
      $display("%0d walk slot %0d next %0d eof %0d count %0d claim %0d keep %0d stop %0d/%0d",
               cycle, dut.u_pushout.examined_q, dut.u_pushout.current,
               dut.u_pushout.examined_eof,
               dut.u_pushout.count_q, dut.u_pushout.claim, dut.u_pushout.keep_step,
               dut.u_pushout.stop_empty, dut.u_pushout.stop_eof);
    end
    if (trace && dut.u_pushout.capture) begin
      $display("%0d capture c%0d depth %0d data %h %h", cycle, dut.u_pushout.victim_circuit,
               dut.u_pushout.read_depth, dut.u_pushout.state_read_data0,
               dut.u_pushout.state_read_data1);
    end
  end

  initial begin
    if ($test$plusargs("trace")) begin
      trace = 1'b1;
    end
    if ($test$plusargs("trace_state")) begin
      tracestate = 1'b1;
    end
  end

  // Fill every slot and hold them all at the scheduler, so that free is 0
  task automatic fill_and_hold();
    $display("setup: fill every slot and hold it at the scheduler");
    fork
      begin
        for (int i = 0; i < 4096; i++) begin
          send_data_cell(9'd100, 1'b1);
        end
      end
      begin
        for (int i = 0; i < 4096; i++) begin
          while (queued[100].size() == 0) begin
            @(posedge clk_core);
          end
          repeat (30) @(posedge clk_core);
          dequeue_check(9'd100, 1'b1);
        end
      end
    join
    if (dut.u_free_list.free_count != 13'd0) begin
      fail($sformatf("free count %0d after filling", dut.u_free_list.free_count));
    end
  endtask

  task automatic release_some(input int count);
    repeat (count) begin
      release_slot(held.pop_front());
    end
  endtask

  task automatic send_discarded_cell(input logic [8:0] circuit, input logic eof);
    cell_t words;
    words = make_cell(circuit, eof, 1'b0);
    send_cell(circuit, words);
  endtask

  task automatic wait_pushout_idle();
    repeat (20) @(posedge clk_core);
    while (dut.u_pushout.state_q != dut.u_pushout.IDLE) begin
      @(posedge clk_core);
    end
  endtask

  // Take the rest of a circuit's queue; pushed-out cells are dropped from
  // the scoreboard's tail first
  task automatic drain_circuit(input logic [8:0] circuit, input int pushed_out);
    repeat (pushed_out) begin
      void'(queued[circuit].pop_back());
    end
    while (queued[circuit].size() != 0) begin
      dequeue_check(circuit, 1'b1);
    end
    dequeue_check(circuit, 1'b0);
  endtask

  // Hold every free slot again with cells of circuit 100
  task automatic hold_free_slots();
    int count;
    count = dut.u_free_list.free_count;
    repeat (count) begin
      send_data_cell(9'd100, 1'b1);
    end
    wait_east_idle();
    while (queued[100].size() != 0) begin
      dequeue_check(9'd100, 1'b1);
    end
  endtask

  // Push-out of a partly dequeued one-frame queue, with dequeues of the
  // victim starting at a given offset into the walk. The victim must give a
  // run of its middle cells in order, then the frame's EOF cell, and every
  // middle cell not given must have been pushed out.
  task automatic take_victim_cell(output logic empty, inout cell_t taken [$]);
    logic [11:0] slot;
    logic        eof;
    dequeue(9'd5, empty, slot, eof);
    if (!empty) begin
      taken.push_back(memory[slot]);
      held.push_back(slot);
    end
  endtask

  task automatic keep_complete(input int offset, input int cells);
    int    claims_before;
    cell_t middle [$];
    cell_t last;
    cell_t taken [$];
    logic  empty;
    release_some(cells);
    for (int i = 0; i < cells; i++) begin
      send_data_cell(9'd5, i == cells - 1);
    end
    wait_east_idle();
    dequeue_check(9'd5, 1'b1);
    dequeue_check(9'd5, 1'b1);
    middle = queued[5];
    last = middle.pop_back();
    queued[5].delete();
    claims_before = claims;
    fork
      send_data_cell(9'd9, 1'b1);
      begin
        while (dut.u_pushout.state_q != dut.u_pushout.WALK) begin
          @(posedge clk_core);
        end
        repeat (offset) @(posedge clk_core);
        repeat (6) begin
          take_victim_cell(empty, taken);
        end
      end
    join
    wait_east_idle();
    wait_pushout_idle();
    empty = 1'b0;
    while (!empty) begin
      take_victim_cell(empty, taken);
    end
    if (taken.size() == 0 || taken[taken.size() - 1] != last) begin
      fail($sformatf("offset %0d: the frame's EOF cell was not kept", offset));
    end else begin
      void'(taken.pop_back());
      if (taken.size() + claims - claims_before != middle.size()) begin
        fail($sformatf("offset %0d: %0d middle cells dequeued and %0d pushed out of %0d",
                       offset, taken.size(), claims - claims_before, middle.size()));
      end
      for (int i = 0; i < taken.size(); i++) begin
        if (taken[i] != middle[i]) begin
          fail($sformatf("offset %0d: middle cell %0d out of order", offset, i));
        end
      end
    end
    drain_circuit(9'd9, 0);
    begin
      cell_t response;
      mgmt_read(9'd5, response);
      if (response[4][31] != 1'b1 || response[4][26] != 1'b0) begin
        fail($sformatf("offset %0d: circuit 5 flags %b after the drain", offset,
                       response[4][31:25]));
      end
    end
    hold_free_slots();
  endtask

  task automatic run_keep_eof();
    cell_t response;
    fill_and_hold();

    $display("keep_eof: complete frame, partly dequeued");
    keep_complete(0, 40);
    $display("keep_eof: %0d slots pushed out so far", claims);

    $display("keep_eof: arriving frame, partly dequeued");
    begin
      int claims_before;
      release_some(30);
      for (int i = 0; i < 30; i++) begin
        send_data_cell(9'd5, 1'b0);
      end
      wait_east_idle();
      dequeue_check(9'd5, 1'b1);
      dequeue_check(9'd5, 1'b1);
      claims_before = claims;
      send_data_cell(9'd9, 1'b1);
      wait_east_idle();
      wait_pushout_idle();
      if (claims - claims_before != 28) begin
        fail($sformatf("%0d slots pushed out of the arriving frame, expected 28",
                       claims - claims_before));
      end
      repeat (28) begin
        void'(queued[5].pop_back());
      end
      dequeue_check(9'd5, 1'b0);
      mgmt_read(9'd5, response);
      $display("keep_eof: circuit 5 flags %b depth %0d", response[4][31:25], response[4][12:0]);
      if (response[4][31:25] != 7'b1111010) begin
        fail("circuit 5 flags after push-out of a partly dequeued arriving frame");
      end
      send_discarded_cell(9'd5, 1'b0);
      send_discarded_cell(9'd5, 1'b0);
      send_data_cell(9'd5, 1'b1);
      wait_east_idle();
      drain_circuit(9'd5, 0);
    end
  endtask

  task automatic run_walk_offsets();
    fill_and_hold();
    for (int step = 0; step < 26; step++) begin
      $display("walk_offsets: %0d cells, dequeues from cycle %0d of the walk", 8 + step,
               step % 13);
      keep_complete(step % 13, 8 + step);
    end
  endtask

  task automatic check_dequeue_eof(input logic [8:0] circuit, input logic eof_expected);
    logic [11:0] slot;
    logic        empty;
    logic        eof;
    dequeue(circuit, empty, slot, eof);
    if (empty) begin
      fail($sformatf("circuit %0d: empty, expected a cell", circuit));
    end else begin
      cell_t expected;
      expected = queued[circuit].pop_front();
      if (memory[slot] != expected || eof != eof_expected) begin
        fail($sformatf("circuit %0d: slot %0d holds %h eof %0d, expected %h eof %0d", circuit,
                       slot, memory[slot][0], eof, expected[0], eof_expected));
      end
      held.push_back(slot);
    end
  endtask

  // Early and partial packet discard on a threshold of 4
  task automatic run_thresholds();
    cell_t response;
    send_mgmt(4'd1, 4'd0, 9'd40, 13'd4);
    $display("thresholds: frame of 3 under the threshold");
    for (int i = 0; i < 3; i++) begin
      send_data_cell(9'd40, i == 2);
    end
    $display("thresholds: frame of 5 crosses it, the EOF closes it");
    send_data_cell(9'd40, 1'b0);
    send_discarded_cell(9'd40, 1'b0);
    send_discarded_cell(9'd40, 1'b0);
    send_discarded_cell(9'd40, 1'b0);
    send_data_cell(9'd40, 1'b1);
    $display("thresholds: frames of 2 and 1 at the threshold are dropped whole");
    send_discarded_cell(9'd40, 1'b0);
    send_discarded_cell(9'd40, 1'b1);
    send_discarded_cell(9'd40, 1'b1);
    wait_east_idle();
    mgmt_read(9'd40, response);
    $display("thresholds: depth %0d, frames %0d, dropped %0d", response[4][12:0],
             response[3][28:16], response[5]);
    if (response[4][12:0] != 13'd5 || response[3][28:16] != 13'd2 || response[5] != 32'd6) begin
      fail("circuit 40 depth, frames or dropped count");
    end
    check_dequeue_eof(9'd40, 1'b0);
    check_dequeue_eof(9'd40, 1'b0);
    check_dequeue_eof(9'd40, 1'b1);
    check_dequeue_eof(9'd40, 1'b0);
    check_dequeue_eof(9'd40, 1'b1);
    dequeue_check(9'd40, 1'b0);
    $display("thresholds: admitted again once dequeued");
    send_data_cell(9'd40, 1'b0);
    send_data_cell(9'd40, 1'b1);
    wait_east_idle();
    check_dequeue_eof(9'd40, 1'b0);
    check_dequeue_eof(9'd40, 1'b1);
    $display("thresholds: unknown opcode is ignored");
    send_mgmt(4'd7, 4'd0, 9'd40, 13'd1);
    mgmt_read(9'd40, response);
    if (response[3][12:0] != 13'd4) begin
      fail($sformatf("threshold %0d after an unknown opcode", response[3][12:0]));
    end
    release_all();
  endtask

  // Circuits at or above CIRCUITS
  task automatic run_range();
    cell_t response;
    logic [8:0] outside;
    outside = 9'(CIRCUITS + 50);
    $display("range: cells on circuit %0d are dropped", outside);
    send_discarded_cell(outside, 1'b0);
    send_discarded_cell(outside, 1'b1);
    send_data_cell(9'(CIRCUITS - 1), 1'b1);
    wait_east_idle();
    dequeue_check(outside, 1'b0);
    check_dequeue_eof(9'(CIRCUITS - 1), 1'b1);
    send_mgmt(4'd1, 4'd0, outside, 13'd9);
    mgmt_read(outside, response);
    $display("range: threshold %0d, depth %0d, dropped %0d", response[3][12:0],
             response[4][12:0], response[5]);
    if (response[3][12:0] != 13'd9 || response[4][12:0] != 13'd0 || response[5] != 32'd2) begin
      fail("circuit outside the range: threshold, depth or dropped count");
    end
    release_all();
  endtask

  // Full holding FIFO drains one cell every 13 cycles; back-to-back dequeues
  logic sender_done;

  task automatic run_rates();
    longint first_cycle;
    longint previous;
    int     starts;
    $display("rates: stall the east port until the holding FIFO is full");
    cm_ready_next = 1'b0;
    sender_done = 1'b0;
    fork
      begin
        for (int i = 0; i < 60; i++) begin
          send_data_cell(9'd30, 1'b1);
        end
        sender_done = 1'b1;
      end
    join_none
    repeat (3000) @(posedge clk_core);
    $display("rates: holding FIFO has %0d cells", dut.u_hold_fifo.queued_q);
    if (dut.u_hold_fifo.queued_q != 6'd39 - 6'd2) begin
      fail("holding FIFO not full");
    end
    cm_ready_next = 1'b1;
    starts = 0;
    previous = 0;
    while (starts < 40) begin
      @(posedge clk_core);
      if (cm_valid && cm_ready && cm_first) begin
        if (starts > 3 && cycle - previous != 13) begin
          fail($sformatf("cells %0d cycles apart while draining", cycle - previous));
        end
        if (starts == 3) begin
          first_cycle = cycle;
        end
        previous = cycle;
        starts++;
      end
    end
    $display("rates: %0.2f cycles a cell while draining",
             real'(previous - first_cycle) / real'(starts - 4));
    wait_east_idle();

    while (!sender_done) begin
      @(posedge clk_core);
    end
    wait_east_idle();
    $display("rates: back-to-back dequeues");
    fork
      begin
        @(negedge clk_core);
        sch_deq_valid <= 1'b1;
        sch_deq_circuit <= 9'd30;
        repeat (30) begin
          while (!sch_deq_ready) begin
            @(negedge clk_core);
          end
          @(negedge clk_core);
        end
        sch_deq_valid <= 1'b0;
      end
      begin
        int responses_seen;
        responses_seen = 0;
        while (responses_seen < 30) begin
          @(posedge clk_core);
          if (sch_rsp_valid) begin
            if (responses_seen > 0 && cycle - previous != 13) begin
              fail($sformatf("responses %0d cycles apart", cycle - previous));
            end
            if (sch_rsp_empty || memory[sch_rsp_slot] != queued[30][0]) begin
              fail("back-to-back dequeue returned the wrong cell");
            end
            void'(queued[30].pop_front());
            held.push_back(sch_rsp_slot);
            previous = cycle;
            responses_seen++;
          end
        end
      end
    join
    drain_circuit(9'd30, 0);
    release_all();
  endtask

  // Push-out disabled, and a victim whose last cell is still streaming
  task automatic run_pushout_wait();
    int claims_before;
    fill_and_hold();
    $display("pushout_wait: push-out disabled, a waiting cell stays");
    send_mgmt(4'd2, 4'd0, 9'd0, 13'd0);
    repeat (60) @(posedge clk_core);
    release_some(10);
    for (int i = 0; i < 10; i++) begin
      send_data_cell(9'd5, i == 9);
    end
    send_data_cell(9'd9, 1'b1);
    repeat (600) @(posedge clk_core);
    if (claims != 0 || queued[9].size() != 0) begin
      fail("push-out ran while disabled");
    end
    release_some(1);
    wait_east_idle();
    drain_circuit(9'd9, 0);
    send_mgmt(4'd2, 4'd0, 9'd0, 13'd1);
    repeat (60) @(posedge clk_core);
    hold_free_slots();

    $display("pushout_wait: the victim's last cell is still streaming");
    release_some(1);
    repeat (30) @(posedge clk_core);
    cm_ready_next = 1'b0;
    send_data_cell(9'd5, 1'b1);
    send_data_cell(9'd9, 1'b1);
    claims_before = claims;
    repeat (600) @(posedge clk_core);
    if (claims != claims_before || dut.u_pushout.state_q != dut.u_pushout.IDLE) begin
      fail("push-out started while the victim had a cell to link");
    end
    cm_ready_next = 1'b1;
    wait_east_idle();
    wait_pushout_idle();
    $display("pushout_wait: %0d slots pushed out", claims - claims_before);
    if (claims - claims_before != 1) begin
      fail($sformatf("%0d slots pushed out, expected the one-cell tail frame",
                     claims - claims_before));
    end
    drain_circuit(9'd5, 1);
    drain_circuit(9'd9, 0);
  endtask

  // Core reset in mid-traffic empties everything
  task automatic run_reset();
    cell_t response;
    $display("reset: traffic, then a core reset of 8 cycles");
    fork
      begin
        for (int i = 0; i < 20; i++) begin
          send_data_cell(9'(50 + i % 3), i % 4 == 3);
        end
      end
      begin
        repeat (150) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n <= 1'b0;
        repeat (8) @(negedge clk_core);
        rst_core_n <= 1'b1;
      end
    join_any
    disable fork;
    @(negedge clk_line);
    cin_valid <= 1'b0;
    east_expected.delete();
    for (int c = 0; c < CIRCUITS; c++) begin
      queued[c].delete();
    end
    held.delete();
    responses.delete();
    word_index = 0;
    while (!sch_rel_ready) begin
      @(posedge clk_core);
      if (!sch_rel_ready && (cin_ready || sch_deq_ready || cm_valid || sch_rsp_valid)) begin
        fail("port active in reset or initialization");
      end
    end
    $display("reset: traffic again");
    for (int i = 0; i < 5; i++) begin
      send_data_cell(9'd50, 1'b1);
    end
    wait_east_idle();
    for (int i = 0; i < 5; i++) begin
      check_dequeue_eof(9'd50, 1'b1);
    end
    dequeue_check(9'd51, 1'b0);
    release_all();
    mgmt_read(9'd50, response);
    $display("reset: free %0d, dropped %0d, pushed out %0d", response[7], response[5],
             response[6]);
    if (response[7] != 32'd4096 || response[5] != 32'd0) begin
      fail("state after the core reset");
    end
    release_all();
  endtask

  // Random traffic near a full slot pool. Cells carry their frame and index,
  // and every dequeued cell is checked against the frame rules: frames come
  // in order, start with their first cell, and a frame's cells only skip
  // ahead to its EOF cell.
  localparam int RANDOM_CIRCUITS = 6;

  int          slot_owner [4096];
  int          random_frame [RANDOM_CIRCUITS + 1];
  int          random_index [RANDOM_CIRCUITS + 1];
  int          last_frame [RANDOM_CIRCUITS + 1];
  int          last_index [RANDOM_CIRCUITS + 1];
  logic        last_eof [RANDOM_CIRCUITS + 1];
  logic        random_mode = 1'b0;
  int          random_dequeued = 0;
  int          random_clears = 0;
  longint      random_cleared_drops = 0;
  longint      random_cleared_slots = 0;
  longint      drops = 0;

  always @(posedge clk_core or negedge dut.core_rst_n) begin
    if (!dut.core_rst_n) begin
      drops <= 0;
    end else if (dut.drop) begin
      drops <= drops + 1;
    end
  end

  // Slot ownership: 0 free, 1 queued or on its way, 2 held by the scheduler
  always @(posedge clk_core) begin
    if (random_mode && cm_valid && cm_ready && cm_first) begin
      if (slot_owner[cm_slot] != 0) begin
        fail($sformatf("slot %0d sent east while still in use (%0d)", cm_slot,
                       slot_owner[cm_slot]));
      end
      slot_owner[cm_slot] = 1;
    end
    if (random_mode && dut.u_pushout.claim) begin
      if (slot_owner[dut.u_pushout.examined_q] != 1) begin
        fail($sformatf("push-out returned slot %0d that was not queued",
                       dut.u_pushout.examined_q));
      end
      slot_owner[dut.u_pushout.examined_q] = 0;
    end
  end

  task automatic send_random_cell(input int circuit, input logic eof);
    cell_t words;
    sequence_number++;
    words[0] = {4'd0, 8'(circuit), 8'(random_frame[circuit]), 8'(random_index[circuit]), 2'b00,
                eof, 1'(sequence_number)};
    for (int w = 1; w < 13; w++) begin
      words[w] = {8'(w), 24'(sequence_number)};
    end
    random_index[circuit]++;
    if (eof) begin
      random_frame[circuit]++;
      random_index[circuit] = 0;
    end
    send_cell(9'(circuit), words);
  endtask

  task automatic random_dequeue(input int circuit);
    logic        empty;
    logic [11:0] slot;
    logic        eof;
    dequeue(9'(circuit), empty, slot, eof);
    if (!empty) begin
      cell_t words;
      int    frame;
      int    index;
      words = memory[slot];
      frame = int'(words[0][19:12]);
      index = int'(words[0][11:4]);
      if (slot_owner[slot] != 1) begin
        fail($sformatf("dequeued slot %0d that was not queued (%0d)", slot, slot_owner[slot]));
      end
      slot_owner[slot] = 2;
      if (int'(words[0][27:20]) != circuit || eof != words[0][1]) begin
        fail($sformatf("circuit %0d: slot %0d holds a cell of circuit %0d", circuit, slot,
                       words[0][27:20]));
      end else if (last_eof[circuit]) begin
        if (index != 0 || frame <= last_frame[circuit] && last_frame[circuit] >= 0) begin
          fail($sformatf("circuit %0d: frame %0d cell %0d after the end of frame %0d", circuit,
                         frame, index, last_frame[circuit]));
        end
      end else if (frame != last_frame[circuit] || index <= last_index[circuit]
                   || (index != last_index[circuit] + 1 && !eof)) begin
        fail($sformatf("circuit %0d: frame %0d cell %0d after frame %0d cell %0d", circuit, frame,
                       index, last_frame[circuit], last_index[circuit]));
      end
      last_frame[circuit] = frame;
      last_index[circuit] = index;
      last_eof[circuit] = eof;
      held.push_back(slot);
      random_dequeued++;
    end
  endtask

  task automatic run_random();
    cell_t response;
    int    cells;
    int    seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cells = 3000;
    for (int c = 0; c <= RANDOM_CIRCUITS; c++) begin
      random_frame[c] = 0;
      random_index[c] = 0;
      last_frame[c] = -1;
      last_index[c] = -1;
      last_eof[c] = 1'b1;
    end
    send_mgmt(4'd1, 4'd0, 9'd3, 13'd40);
    fill_and_hold();
    random_mode = 1'b1;
    for (int s = 0; s < 4096; s++) begin
      slot_owner[s] = 2;
    end
    $display("random: %0d cells on %0d circuits, seed %0d", cells, RANDOM_CIRCUITS, seed);
    sender_done = 1'b0;
    fork
      begin
        int sent;
        sent = 0;
        while (sent < cells) begin
          int circuit;
          int length;
          circuit = 1 + $urandom % RANDOM_CIRCUITS;
          length = 1 + $urandom % 30;
          for (int i = 0; i < length && sent < cells; i++) begin
            send_random_cell(circuit, i == length - 1);
            sent++;
          end
          // Send reads and clears in pairs, so that the second can be
          // consumed while push-out still frees slots for the first's response
          if ($urandom % 8 == 0) begin
            repeat (2) begin
              send_mgmt(4'd4, 4'(random_clears), 9'(1 + $urandom % RANDOM_CIRCUITS), 13'd0);
              random_clears++;
            end
          end
          if (sent % 500 < length) begin
            $display("random: %0d cells sent, %0d dequeued, %0d slots pushed out", sent,
                     random_dequeued, claims);
          end
        end
        sender_done = 1'b1;
      end
      begin
        while (!sender_done) begin
          if ($urandom % 3 == 0) begin
            random_dequeue(1 + $urandom % RANDOM_CIRCUITS);
          end else if (held.size() > 3950) begin
            logic [11:0] slot;
            slot = held.pop_front();
            slot_owner[slot] = 0;
            release_slot(slot);
          end else begin
            repeat (13) @(posedge clk_core);
          end
        end
      end
      begin
        while (!sender_done) begin
          @(posedge clk_core);
          cm_ready_next = ($urandom % 8) != 0;
        end
        cm_ready_next = 1'b1;
      end
    join
    repeat (400) @(posedge clk_core);
    wait_pushout_idle();

    $display("random: drain, %0d reads and clears sent", random_clears);
    begin
      int          answered;
      logic        empty;
      logic [11:0] slot;
      logic        eof;
      longint      cleared_drops;
      longint      cleared_slots;
      answered = 0;
      cleared_drops = 0;
      cleared_slots = 0;
      do begin
        dequeue(9'd0, empty, slot, eof);
        if (!empty) begin
          response = memory[slot];
          if (response[0] != 32'h0000_0002 || response[1][31:24] != {4'd4, 4'(answered)}) begin
            fail($sformatf("response %0d to a read and clear: words 0 and 1 %h %h", answered, response[0],
                           response[1]));
          end
          cleared_drops += longint'(response[5]);
          cleared_slots += longint'(response[6]);
          slot_owner[slot] = 2;
          held.push_back(slot);
          answered++;
        end
      end while (!empty);
      if (answered != random_clears) begin
        fail($sformatf("%0d responses to %0d reads and clears", answered, random_clears));
      end
      random_cleared_drops = cleared_drops;
      random_cleared_slots = cleared_slots;
    end
    for (int c = 1; c <= RANDOM_CIRCUITS; c++) begin
      int dequeued_before;
      do begin
        dequeued_before = random_dequeued;
        random_dequeue(c);
      end while (random_dequeued != dequeued_before);
    end
    while (held.size() != 0) begin
      logic [11:0] slot;
      slot = held.pop_front();
      slot_owner[slot] = 0;
      release_slot(slot);
    end
    random_mode = 1'b0;
    mgmt_read(9'd1, response);
    $display("random: %0d dequeued, %0d pushed out, dropped %0d, free %0d", random_dequeued,
             claims, response[5], response[7]);
    $display("random: reads and clears returned %0d drops and %0d slots, the read %0d and %0d, the bench saw %0d and %0d",
             random_cleared_drops, random_cleared_slots, response[5], response[6], drops, claims);
    if (random_cleared_drops + longint'(response[5]) != drops
        || random_cleared_slots + longint'(response[6]) != longint'(claims)) begin
      fail("random: counts returned by the reads and clears and the final read do not add up to the events");
    end
    if (response[7] != 32'd4096) begin
      fail($sformatf("free slots %0d after the drain, expected 4096", response[7]));
    end
    for (int c = 1; c <= RANDOM_CIRCUITS; c++) begin
      if (dut.u_depth.depth[c * 13 +: 13] != 13'd0) begin
        fail($sformatf("circuit %0d depth %0d after the drain", c,
                       dut.u_depth.depth[c * 13 +: 13]));
      end
    end
    release_all();
  endtask

  // East port under strict alternation and under stalls in test mode
  bit     toggling = 1'b0;
  bit     alternating = 1'b0;
  bit     stalling = 1'b0;
  logic   ready_before = 1'b1;
  int     low_run = 0;
  longint window_cycles = 0;
  longint window_words = 0;
  longint window_skid_pulses = 0;
  longint window_fifo_pulses = 0;
  longint window_shifts = 0;
  longint window_gaps = 0;
  longint window_due = 0;
  longint long_stalls = 0;
  longint skid_holds = 0;

  wire        east_consume = dut.u_east_out.consume;
  wire        east_skid_valid = dut.u_east_out.skid_valid_q;
  wire [1:0]  east_fifo_count = dut.u_east_out.fifo_count_q;
  wire        east_word_valid = dut.u_east_out.word_valid_q;
  wire        east_upstream_valid = dut.u_east_out.upstream_valid;
  wire [45:0] east_upstream = dut.u_east_out.upstream;
  wire [45:0] east_skid = dut.u_east_out.skid_q;

  always @(posedge dut.u_east_out.skid_clk) if (alternating || stalling) window_skid_pulses++;
  always @(posedge dut.u_east_out.fifo_clk) if (alternating || stalling) window_fifo_pulses++;

  // Check the alternation and count what the window reached
  always @(posedge clk_core) begin
    if (alternating || stalling) begin
      window_cycles++;
      if (cm_valid && cm_ready) window_words++;
      if (east_consume && east_fifo_count != 2'd0 && !east_word_valid) window_shifts++;
      if (cm_ready && !cm_valid && window_words != 0 && window_words < window_due) window_gaps++;
    end
    if (alternating && cm_ready === ready_before) begin
      fail($sformatf("cm_ready %0d in two cycles running while alternating", cm_ready));
    end

    // A stall of two cycles or more, in which the skid register must keep its
    // word while a different one waits upstream
    low_run = (cm_valid && !cm_ready) ? low_run + 1 : 0;
    if (stalling && low_run == 2) long_stalls++;
    if (stalling && test_mode && low_run >= 2 && east_skid_valid && east_upstream_valid
        && east_upstream !== east_skid) begin
      skid_holds++;
    end
    ready_before = cm_ready;
  end

  task automatic clear_window(input int cells);
    window_due = 13 * cells;
    window_gaps = 0;
    window_cycles = 0;
    window_words = 0;
    window_skid_pulses = 0;
    window_fifo_pulses = 0;
    window_shifts = 0;
  endtask

  // Toggle cm_ready at every falling edge until told to stop
  task automatic alternate_ready();
    toggling = 1'b1;
    fork
      begin
        while (toggling) begin
          @(negedge clk_core);
          cm_ready_next = !cm_ready_next;
        end
        @(negedge clk_core);
        cm_ready_next = 1'b1;
      end
    join_none
    repeat (3) @(posedge clk_core);
    alternating = 1'b1;
  endtask

  task automatic stop_alternating();
    alternating = 1'b0;
    toggling = 1'b0;
    repeat (3) @(posedge clk_core);
  endtask

  // Send cells on four circuits, with a gap in clk_line cycles after each
  task automatic send_spaced(input int cells, input int first_circuit, input int gap,
                             input string name);
    int taken_before;
    taken_before = cells_east;
    for (int i = 0; i < cells; i++) begin
      send_data_cell(9'(first_circuit + i % 4), i % 3 == 2);
      repeat (gap) @(posedge clk_line);
      if (i % 10 == 9) begin
        $display("%s: %0d cells sent, %0d taken at the east port", name, i + 1, cells_east - taken_before);
      end
    end
  endtask

  task automatic drain_circuits(input int first_circuit);
    for (int c = first_circuit; c < first_circuit + 4; c++) begin
      drain_circuit(9'(c), 0);
    end
    release_all();
  endtask

  // Wait for every cell to leave the east port, and give up on a cell lost
  task automatic wait_east_sent(input string name);
    int waited;
    waited = 0;
    while (east_expected.size() != 0 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (east_expected.size() != 0) begin
      fail($sformatf("%s: %0d cells still expected at the east port after %0d cycles", name,
                     east_expected.size(), waited));
      east_expected.delete();
    end
    repeat (20) @(posedge clk_core);
  endtask

  // Judge the words taken in a window and the loads that the window needed
  task automatic check_window(input string name, input int cells);
    $display("%s: %0d cycles, %0d words taken, %0d skid pulses, %0d FIFO pulses, %0d FIFO shifts without a new word",
             name, window_cycles, window_words, window_skid_pulses, window_fifo_pulses, window_shifts);
    if (window_words != window_due) begin
      fail($sformatf("%s: %0d words taken in the window, expected %0d", name, window_words, window_due));
    end
    if (window_skid_pulses == 0 || window_shifts == 0) begin
      fail($sformatf("%s: no skid pulse or no FIFO shift without a new word", name));
    end
  endtask

  task automatic run_alternate();
    int cells;
    cells = 30;
    $display("alternate: %0d cells back to back, cm_ready 1, 0, 1, 0 from before the first word", cells);
    clear_window(cells);
    alternate_ready();
    send_spaced(cells, 70, 0, "alternate");
    wait_east_sent("alternate");
    stop_alternating();
    check_window("alternate", cells);
    $display("alternate: no word at the port in %0d cycles with cm_ready high between the first word and the last",
             window_gaps);
    if (window_gaps != 0) begin
      fail("alternate: the port missed a word with cm_ready high while cells were queued");
    end
    drain_circuits(70);
  endtask

  // Test mode from reset: every gate passes every edge, so the registers
  // hold through the load conditions kept in front of them. Cells are
  // spaced so that the holding FIFO never queues one, because its
  // descriptors have no such condition and take new values in test mode.
  task automatic run_test_stalls();
    cell_t response;
    int    cells;
    cells = 30;
    $display("test_stalls: test mode, %0d cells with cm_ready low for 2 to 5 cycles at a time", cells);
    clear_window(cells);
    sender_done = 1'b0;
    stalling = 1'b1;
    fork
      begin
        send_spaced(cells, 60, 30, "test_stalls");
        sender_done = 1'b1;
      end
      begin
        while (!sender_done || (east_expected.size() != 0 && window_cycles < 20000)) begin
          @(negedge clk_core);
          cm_ready_next = 1'b0;
          repeat (2 + $urandom % 4) @(negedge clk_core);
          cm_ready_next = 1'b1;
          repeat ($urandom % 3) @(negedge clk_core);
        end
      end
    join
    wait_east_sent("test_stalls");
    stalling = 1'b0;
    $display("test_stalls: %0d stalls of two cycles or more, skid register held against a new upstream word in %0d cycles",
             long_stalls, skid_holds);
    check_window("test_stalls", cells);
    if (skid_holds == 0) begin
      fail("test_stalls: the skid register never held a word through a stalled cycle");
    end
    drain_circuits(60);

    $display("test_stalls: test mode, %0d cells spaced out, cm_ready 1, 0, 1, 0", cells / 2);
    clear_window(cells / 2);
    alternate_ready();
    send_spaced(cells / 2, 64, 30, "test_stalls");
    wait_east_sent("test_stalls");
    stop_alternating();
    check_window("test_stalls", cells / 2);
    drain_circuits(64);

    $display("test_stalls: test mode, threshold write and read");
    send_mgmt(4'd1, 4'd2, 9'd61, 13'd11);
    mgmt_read(9'd61, response);
    $display("test_stalls: circuit 61 threshold %0d, depth %0d, free %0d", response[3][12:0],
             response[4][12:0], response[7]);
    if (response[1][31:28] != 4'd3 || response[3][12:0] != 13'd11 || response[7] != 32'd4096) begin
      fail("test_stalls: command word, threshold or free count read back in test mode");
    end
    release_all();

    $display("test_stalls: test mode, read and clear, then a read");
    begin
      cell_t cleared;
      mgmt_read_clear(9'd61, cleared);
      mgmt_read(9'd61, response);
      if (cleared[1][31:28] != 4'd4 || cleared[3][12:0] != 13'd11 || response[5] != 32'd0 || response[6] != 32'd0) begin
        fail($sformatf("test_stalls: read and clear %h, %0d, %0d, then a read %0d, %0d", cleared[1], cleared[5],
                       cleared[6], response[5], response[6]));
      end
    end
    release_all();
  endtask

  task automatic run_smoke();
    cell_t response;
    logic  empty;
    logic [11:0] slot;
    logic  eof;

    $display("smoke: single cells and a dequeue of each");
    for (int i = 0; i < 6; i++) begin
      send_data_cell(9'(10 + i % 3), 1'b1);
      repeat (30) @(posedge clk_line);
    end
    wait_east_idle();
    $display("smoke: worst enqueue latency %0d cycles", worst_latency);
    if (worst_latency > 8) begin
      fail($sformatf("enqueue latency %0d above 8", worst_latency));
    end
    measuring = 1'b0;
    for (int i = 0; i < 6; i++) begin
      dequeue_check(9'(10 + i % 3), 1'b1);
    end
    dequeue_check(9'd10, 1'b0);
    dequeue_check(9'd511, 1'b0);
    release_all();

    $display("smoke: frames back to back with cm_ready toggling");
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          send_data_cell(9'(20 + i % 4), (i % 5) == 4);
        end
      end
      begin
        repeat (300) begin
          @(posedge clk_core);
          cm_ready_next = ($urandom % 4) != 0;
        end
        cm_ready_next = 1'b1;
      end
    join
    wait_east_idle();
    for (int c = 20; c < 24; c++) begin
      while (queued[c].size() != 0) begin
        dequeue_check(9'(c), 1'b1);
      end
      dequeue_check(9'(c), 1'b0);
    end
    release_all();

    $display("smoke: management read and threshold write");
    send_mgmt(4'd1, 4'd1, 9'd33, 13'd7);
    mgmt_read(9'd33, response);
    if (response[1][31:28] != 4'd3 || response[1][27:24] != 4'd5) begin
      fail($sformatf("response command word %h", response[1]));
    end
    if (response[3][12:0] != 13'd7) begin
      fail($sformatf("threshold read back %0d, expected 7", response[3][12:0]));
    end
    if (response[4][31] != 1'b1) begin
      fail("circuit 33 not shown empty");
    end
    $display("smoke: free slots %0d, dropped %0d, control %0d", response[7], response[5],
             response[8]);
    if (response[7] != 32'd4096) begin
      fail($sformatf("free slots %0d, expected 4096", response[7]));
    end
    release_all();

    $display("smoke: fill every slot on circuit 7 with frames of 200 cells");
    for (int i = 0; i < 4096; i++) begin
      send_data_cell(9'd7, (i % 200) == 199);
    end
    wait_east_idle();

    // The response finds no slot, so the arriving tail frame of 96 cells goes
    mgmt_read(9'd7, response);
    $display("smoke: circuit 7 depth %0d, frames %0d, free %0d, pushed out %0d",
             response[4][12:0], response[3][28:16], response[7], response[6]);
    release_all();
    while (dut.u_pushout.state_q != dut.u_pushout.IDLE) begin
      @(posedge clk_core);
    end
    if (claims != 96) begin
      fail($sformatf("%0d slots pushed out, expected 96", claims));
    end

    // Cells on circuit 8 use those slots and then push out a whole frame,
    // while the scheduler dequeues circuit 7 from its head
    $display("smoke: push-out of a complete frame with dequeues of the victim");
    fork
      begin
        for (int i = 0; i < 120; i++) begin
          send_data_cell(9'd8, 1'b1);
        end
      end
      begin
        repeat (40) begin
          dequeue_check(9'd7, 1'b1);
        end
      end
    join
    wait_east_idle();
    $display("smoke: %0d slots pushed out, longest walk %0d slots at %0.2f cycles a slot",
             claims, longest_walk, longest_walk_rate);
    if (claims != 296) begin
      fail($sformatf("%0d slots pushed out, expected 296", claims));
    end
    if (longest_walk < 200 || longest_walk_rate != 2.0) begin
      fail("push-out walk slower than one slot every two cycles");
    end
    mgmt_read(9'd7, response);
    $display("smoke: circuit 7 depth %0d, frames %0d, flags %h, free %0d, pushed out %0d",
             response[4][12:0], response[3][28:16], response[4][31:25], response[7],
             response[6]);
    if (response[4][12:0] != 13'd3760 || response[3][28:16] != 13'd19
        || response[6] != 32'd296) begin
      fail("circuit 7 state after push-out");
    end
    release_all();

    $display("smoke: drain");
    for (int c = 7; c <= 8; c++) begin
      while (queued[c].size() != 0) begin
        logic [11:0] s;
        dequeue(9'(c), empty, s, eof);
        if (empty) begin
          break;
        end
        while (queued[c].size() != 0 && memory[s] != queued[c][0]) begin
          void'(queued[c].pop_front());
        end
        if (queued[c].size() == 0) begin
          fail($sformatf("circuit %0d: slot %0d not expected", c, s));
        end else begin
          void'(queued[c].pop_front());
        end
        release_slot(s);
      end
    end
    mgmt_read(9'd7, response);
    $display("smoke: after drain: depth %0d, free %0d, pushed out %0d, dropped %0d",
             response[4][12:0], response[7], response[6], response[5]);
    if (response[7] != 32'd4096 || response[4][12:0] != 13'd0) begin
      fail($sformatf("free slots %0d and depth %0d after drain, expected 4096 and 0",
                     response[7], response[4][12:0]));
    end
    release_all();

    $display("smoke: read and clear, then a read");
    begin
      cell_t cleared;
      mgmt_read_clear(9'd7, cleared);
      mgmt_read(9'd7, response);
      $display("smoke: read and clear returned dropped %0d, pushed out %0d; the read after it %0d and %0d",
               cleared[5], cleared[6], response[5], response[6]);
      if (cleared[1][31:24] != 8'h46 || cleared[5] != 32'd0 || cleared[6] != 32'd296) begin
        fail($sformatf("read and clear: command word %h, dropped %0d, pushed out %0d, expected opcode 4, tag 6, 0 and 296",
                       cleared[1], cleared[5], cleared[6]));
      end
      if (response[5] != 32'd0 || response[6] != 32'd0) begin
        fail($sformatf("dropped %0d and pushed out %0d after the read and clear", response[5], response[6]));
      end
    end
    release_all();

  endtask

  initial begin
    string scenario;
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "smoke";
    end
    test_mode = scenario == "test_stalls";

    $display("setup: reset");
    repeat (10) @(posedge clk_line);
    rst_core_n <= 1'b1;
    rst_line_n <= 1'b1;
    while (!sch_rel_ready) begin
      @(posedge clk_core);
      if (!sch_rel_ready && (cin_ready || sch_deq_ready || cm_valid || sch_rsp_valid)) begin
        fail("port active while initializing");
      end
    end
    if (dut.phase != 4'd0) begin
      fail($sformatf("sch_rel_ready rose at phase %0d", dut.phase));
    end
    $display("setup: ready after %0d core cycles", cycle);


    case (scenario)
      "smoke": run_smoke();
      "keep_eof": run_keep_eof();
      "walk_offsets": run_walk_offsets();
      "thresholds": run_thresholds();
      "range": run_range();
      "rates": run_rates();
      "pushout_wait": run_pushout_wait();
      "reset": run_reset();
      "random": run_random();
      "alternate": run_alternate();
      "test_stalls": run_test_stalls();
      default: fail({"unknown scenario ", scenario});
    endcase

    if (errors == 0) begin
      $display("PASS: core test %s", scenario);
    end else begin
      $display("FAIL: core test %s, %0d errors", scenario, errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: core test, watchdog");
    $finish;
  end

endmodule

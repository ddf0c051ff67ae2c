// Management unit testbench

`timescale 1ns / 1ps

module tb_qm_mgmt;

  localparam realtime PERIOD = 10.0;
  localparam int INIT_CYCLES = 20;
  localparam int RESET_CYCLES = 8;
  localparam int ERROR_LIMIT = 20;
  localparam int WORDS = 13;

  localparam logic [3:0] OPCODE_NONE = 4'd0;
  localparam logic [3:0] OPCODE_THRESHOLD = 4'd1;
  localparam logic [3:0] OPCODE_CONTROL = 4'd2;
  localparam logic [3:0] OPCODE_READ = 4'd3;
  localparam logic [3:0] OPCODE_READ_CLEAR = 4'd4;

  // Events of one cycle: bit 0 a drop, bit 1 a push-out slot, -1 random
  localparam int RANDOM = -1;
  localparam int NEITHER = 0;
  localparam int BOTH = 3;

  // Cycles from the consume at phase 4 to the phases of its cell time
  localparam int AT_READ = 1;
  localparam int AT_LOAD = 2;
  localparam int AT_RELEASE = 3;
  localparam int AT_SAMPLE = 6;
  localparam int AT_LAST = 8;
  localparam int AT_NEXT_DECIDE = 13;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // Phase counter as the core runs it, held at 0 while it initializes
  logic [3:0] phase;
  logic       running;
  int         init_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      running <= 1'b0;
      init_count <= 0;
    end else if (!running) begin
      init_count <= init_count + 1;
      running <= init_count == INIT_CYCLES - 1;
    end else begin
      phase <= (phase == 4'd12) ? 4'd0 : phase + 4'd1;
    end
  end

  // Unit under test
  logic        consume = 1'b0;
  logic [5:0]  consume_region = '0;
  logic [8:0]  consume_base = '0;
  logic        read_valid;
  logic [8:0]  read_address;
  logic [31:0] read_data = '0;
  logic        region_release;
  logic [5:0]  region;
  logic        state_read_valid;
  logic [8:0]  state_read_circuit;
  logic [31:0] state_read_data0 = '0;
  logic [31:0] state_read_data1 = '0;
  logic [12:0] read_depth = '0;
  logic        state_write_valid;
  logic [8:0]  state_write_circuit;
  logic [7:0]  state_write_mask;
  logic [63:0] state_write_data;
  logic        victim_active = 1'b0;
  logic [8:0]  victim_circuit = '0;
  logic [11:0] victim_head = '0;
  logic        victim_empty = 1'b0;
  logic        victim_partly = 1'b0;
  logic [12:0] victim_frames = '0;
  logic        drop = 1'b0;
  logic        pushout = 1'b0;
  logic [12:0] free_count = '0;
  logic        pushout_enable;
  logic        response_pending;
  logic        response_done = 1'b0;
  logic [3:0]  response_word = '0;
  logic [31:0] response_data;

  qm_mgmt dut (.*);

  // Errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // Pulses of the gated clocks between two checks
  int dropped_pulses = 0;
  int pushed_out_pulses = 0;
  int gather_pulses = 0;
  int command_pulses = 0;

  always @(posedge dut.dropped_clk) dropped_pulses++;
  always @(posedge dut.pushed_out_clk) pushed_out_pulses++;
  always @(posedge dut.gather_clk) gather_pulses++;
  always @(posedge dut.command_clk) command_pulses++;

  // Commands, consumed in order at the first phase 4 that allows one
  typedef struct {
    logic [31:0] word;
    logic [5:0]  region;
    logic [8:0]  base;
    int          done_delay;
    int          plan [3];
    int          reset_offset;
  } command_t;

  command_t queue [$];
  command_t current;
  bit       tracking = 1'b0;
  int       offset = 0;
  bit       response_due = 1'b0;
  int       response_wait = 0;
  bit       reading = 1'b0;
  int       read_word = 0;
  int       reset_hold = 0;

  // What the cycle now driven must do at its closing edge
  typedef struct {
    bit          drop;
    bit          pushout;
    bit          sample;
    bit          clear;
    bit          load;
    bit          done;
    logic [12:0] free;
    logic [31:0] word;
  } cycle_t;

  cycle_t now;

  // Counts kept from the events driven, since the core reset
  longint      drop_total = 0;
  longint      pushout_total = 0;
  longint      drop_base = 0;
  longint      pushout_base = 0;
  longint      cycle_total = 0;
  bit          control = 1'b1;
  bit          pending = 1'b0;
  logic [31:0] expected [WORDS];
  bit          checked [WORDS];
  logic [31:0] response_command;
  logic [31:0] observed [WORDS];
  longint      drop_sampled = 0;
  longint      pushout_sampled = 0;
  longint      drop_returned = 0;
  longint      pushout_returned = 0;

  // Coverage of the sample cycle and of the resets
  int sample_cases [2][4];
  int reset_offsets [AT_NEXT_DECIDE + 1];
  int opcodes [16];
  int responses = 0;

  function automatic bit is_read(logic [31:0] word);
    return word[31:28] == OPCODE_READ || word[31:28] == OPCODE_READ_CLEAR;
  endfunction

  function automatic int events_of(int plan);
    return plan == RANDOM ? int'($urandom_range(3)) : plan;
  endfunction

  // Everything a core reset clears
  task automatic forget();
    tracking = 1'b0;
    response_due = 1'b0;
    reading = 1'b0;
    drop_total = 0;
    pushout_total = 0;
    drop_base = 0;
    pushout_base = 0;
    cycle_total = 0;
    control = 1'b1;
    pending = 1'b0;
    drop_returned = 0;
    pushout_returned = 0;
  endtask

  // Judge the edge that closed the cycle driven last
  task automatic check_edge();
    if (!rst_n) begin
      if (response_pending !== 1'b0) begin
        fail("response_pending high in reset");
      end
    end else begin
      if (dropped_pulses != int'(test_enable || now.drop || now.clear)) begin
        fail($sformatf("u_dropped_gate: %0d pulses, expected %0d (drop %0d, clear %0d)", dropped_pulses,
                       int'(test_enable || now.drop || now.clear), now.drop, now.clear));
      end
      if (pushed_out_pulses != int'(test_enable || now.pushout || now.clear)) begin
        fail($sformatf("u_pushed_out_gate: %0d pulses, expected %0d (push-out %0d, clear %0d)", pushed_out_pulses,
                       int'(test_enable || now.pushout || now.clear), now.pushout, now.clear));
      end
      if (gather_pulses != int'(test_enable || now.sample)) begin
        fail($sformatf("u_gather_gate: %0d pulses, expected %0d", gather_pulses, int'(test_enable || now.sample)));
      end
      if (command_pulses != int'(test_enable || now.load)) begin
        fail($sformatf("u_command_gate: %0d pulses, expected %0d", command_pulses, int'(test_enable || now.load)));
      end

      // Words 5 and 6 hold the events before the sample cycle, and a read
      // and clear starts the registers again from the sample cycle's events
      if (now.sample) begin
        expected[0] = 32'h0000_0002;
        expected[1] = now.word;
        expected[5] = 32'(drop_total - drop_base);
        expected[6] = 32'(pushout_total - pushout_base);
        expected[7] = {19'd0, now.free};
        expected[9] = 32'(cycle_total);
        for (int w = 10; w < WORDS; w++) begin
          expected[w] = '0;
        end
        checked = '{1, 1, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1};
        response_command = now.word;
        drop_sampled = drop_total;
        pushout_sampled = pushout_total;
        if (now.clear) begin
          drop_base = drop_total;
          pushout_base = pushout_total;
        end
        pending = 1'b1;
      end
      if (now.done) begin
        pending = 1'b0;
      end
      drop_total += longint'(now.drop);
      pushout_total += longint'(now.pushout);
      cycle_total++;

      if (response_pending !== pending) begin
        fail($sformatf("response_pending %b, expected %0d", response_pending, pending));
      end
    end
    dropped_pulses = 0;
    pushed_out_pulses = 0;
    gather_pulses = 0;
    command_pulses = 0;
  endtask

  // Drive the cycle that has just started
  task automatic drive_cycle();
    bit fall;
    int events;

    now = '{default: 0};
    consume = 1'b0;
    response_done = 1'b0;
    fall = 1'b0;
    free_count = 13'($urandom);
    read_data = $urandom;
    state_read_data0 = $urandom;
    state_read_data1 = $urandom;
    read_depth = 13'($urandom);
    events = $urandom_range(15) < 5 ? events_of(RANDOM) : NEITHER;

    // Hold and release the core reset
    if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0) begin
        rst_n = 1'b1;
      end
    end

    if (rst_n && running) begin
      if (tracking) begin
        offset++;
        fall = offset == current.reset_offset;
        if (fall) begin
          reset_offsets[offset]++;
        end
        if (offset == AT_NEXT_DECIDE) begin
          tracking = 1'b0;
        end
      end

      // Admit the response at phase 4 and read it out one word a cycle
      if (phase == 4'd4 && response_due) begin
        if (response_wait == 0) begin
          response_due = 1'b0;
          response_done = 1'b1;
          now.done = 1'b1;
          reading = 1'b1;
          read_word = 0;
        end else begin
          response_wait--;
        end
      end

      // Consume the next command, 13 cycles after the last one at the
      // closest, or once its response has been read out
      if (phase == 4'd4 && !tracking && !fall && !response_due && !reading && queue.size() != 0) begin
        current = queue.pop_front();
        consume = 1'b1;
        consume_region = current.region;
        consume_base = current.base;
        tracking = 1'b1;
        offset = 0;
        opcodes[current.word[31:28]]++;
        fall = current.reset_offset == 0;
        if (fall) begin
          reset_offsets[0]++;
        end
      end

      if (tracking) begin
        if (offset == AT_READ) begin
          if (read_valid !== 1'b1 || read_address !== current.base + 9'd1) begin
            fail($sformatf("phase 5: read_valid %b, address %0d, expected 1 and %0d", read_valid, read_address,
                           current.base + 9'd1));
          end
        end else if (read_valid !== 1'b0) begin
          fail($sformatf("read_valid high at phase %0d", phase));
        end
        if (region_release !== 1'(offset == AT_RELEASE) || (offset == AT_RELEASE && region !== current.region)) begin
          fail($sformatf("phase %0d: region_release %b, region %0d", phase, region_release, region));
        end
        if (offset == AT_LOAD) begin
          read_data = current.word;
          now.load = 1'b1;
        end
        if (offset >= AT_SAMPLE - 1 && offset <= AT_SAMPLE + 1) begin
          events = events_of(current.plan[offset - AT_SAMPLE + 1]);
        end
        if (offset == AT_SAMPLE && is_read(current.word)) begin
          now.sample = 1'b1;
          now.clear = current.word[31:28] == OPCODE_READ_CLEAR;
          now.word = current.word;
          now.free = free_count;
          response_due = 1'b1;
          response_wait = current.done_delay;
          sample_cases[now.clear][events]++;
        end
        if (offset == AT_LAST && current.word[31:28] == OPCODE_CONTROL) begin
          control = current.word[0];
        end
      end else if (read_valid !== 1'b0 || region_release !== 1'b0) begin
        fail($sformatf("read_valid %b, region_release %b with no command", read_valid, region_release));
      end

      now.drop = events[0];
      now.pushout = events[1];
    end
    drop = now.drop;
    pushout = now.pushout;

    // Check the response word by word while the counters move on
    if (reading) begin
      response_word = 4'(read_word);
      #1;
      if (read_word == 8) begin
        expected[8] = {31'd0, control};
      end
      observed[read_word] = response_data;
      if (checked[read_word] && response_data !== expected[read_word]) begin
        fail($sformatf("response to %h, word %0d: %h, expected %h", response_command, read_word, response_data,
                       expected[read_word]));
      end
      if (read_word == 5 && response_command[31:28] == OPCODE_READ_CLEAR) begin
        drop_returned += longint'(response_data);
      end
      if (read_word == 6 && response_command[31:28] == OPCODE_READ_CLEAR) begin
        pushout_returned += longint'(response_data);
      end
      read_word++;
      if (read_word == WORDS) begin
        reading = 1'b0;
        responses++;
      end
    end else begin
      response_word = 4'($urandom);
    end

    // Assert the core reset within this cycle, ahead of its closing edge
    if (fall) begin
      #2;
      rst_n = 1'b0;
      reset_hold = RESET_CYCLES;
      forget();
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    check_edge();
    drive_cycle();
  endtask

  task automatic add_command(logic [3:0] opcode, int earlier = RANDOM, int sample = RANDOM, int later = RANDOM,
                             int done_delay = 0, int reset_offset = -1);
    command_t command;
    command.word = {opcode, 4'($urandom), 9'($urandom), 2'b00, 13'($urandom)};
    command.region = 6'($urandom);
    command.base = 9'($urandom_range(498));
    command.done_delay = done_delay;
    command.plan = '{earlier, sample, later};
    command.reset_offset = reset_offset;
    queue.push_back(command);
  endtask

  task automatic wait_idle();
    do begin
      next_cycle();
    end while (queue.size() != 0 || tracking || response_due || reading || !rst_n || !running);
    repeat (5) next_cycle();
  endtask

  // Read both counters and check them against the reads and clears so far
  task automatic check_totals(string name);
    add_command(OPCODE_READ, NEITHER, NEITHER, NEITHER);
    wait_idle();
    if (drop_returned + longint'(observed[5]) != drop_sampled
        || pushout_returned + longint'(observed[6]) != pushout_sampled) begin
      fail($sformatf("%s: reads and clears returned %0d and %0d and the read %0d and %0d, after %0d drops and %0d slots",
                     name, drop_returned, pushout_returned, observed[5], observed[6], drop_sampled, pushout_sampled));
    end
    $display("%s: %0d drops and %0d push-out slots since the reset, %0d and %0d returned by reads and clears", name,
             drop_sampled, pushout_sampled, drop_returned, pushout_returned);
  endtask

  initial begin
    int seed;
    int opcode;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    test_enable = $test$plusargs("test_enable");
    $display("run: seed %0d, test enable %0d", seed, test_enable);
    reset_hold = RESET_CYCLES;
    wait_idle();

    // Each pair of events in the sample cycle and in the cycles on either
    // side, each read and clear followed by a read
    $display("sample: drop, push-out, both or neither at phases 9, 10 and 11");
    for (int sample = NEITHER; sample <= BOTH; sample++) begin
      for (int earlier = NEITHER; earlier <= BOTH; earlier++) begin
        for (int later = NEITHER; later <= BOTH; later++) begin
          add_command(OPCODE_READ_CLEAR, earlier, sample, later);
          add_command(OPCODE_READ);
        end
      end
      add_command(OPCODE_READ, RANDOM, sample, RANDOM);
    end
    wait_idle();
    check_totals("sample");

    // Commands at the closest spacing, responses admitted late at random
    $display("back to back: 300 commands of every opcode");
    for (int i = 0; i < 300; i++) begin
      case ($urandom_range(9))
        0, 1, 2, 3: opcode = OPCODE_READ_CLEAR;
        4, 5: opcode = OPCODE_READ;
        6: opcode = OPCODE_CONTROL;
        7: opcode = OPCODE_THRESHOLD;
        8: opcode = OPCODE_NONE;
        default: opcode = $urandom_range(15, 5);
      endcase
      add_command(4'(opcode), RANDOM, RANDOM, RANDOM, $urandom_range(3) == 0 ? $urandom_range(3, 1) : 0);
    end
    wait_idle();
    check_totals("back to back");

    // A core reset in each cycle from the consume to the response's
    // admission, then a read as the first command after the reset
    $display("reset: core reset in each phase from 4 to phase 4 of the next cell time");
    for (int reset_offset = 0; reset_offset <= AT_NEXT_DECIDE; reset_offset++) begin
      add_command(OPCODE_READ_CLEAR, RANDOM, RANDOM, RANDOM, 0, reset_offset);
      wait_idle();
      add_command(OPCODE_READ);
      add_command(OPCODE_READ_CLEAR);
      wait_idle();
    end
    check_totals("reset");

    // Every case must have been reached
    $display("coverage: sample cycle of a read and clear: neither %0d, drop %0d, push-out %0d, both %0d",
             sample_cases[1][0], sample_cases[1][1], sample_cases[1][2], sample_cases[1][3]);
    $display("coverage: sample cycle of a read: neither %0d, drop %0d, push-out %0d, both %0d",
             sample_cases[0][0], sample_cases[0][1], sample_cases[0][2], sample_cases[0][3]);
    $display("coverage: %0d responses, %0d reads and clears, %0d reads", responses, opcodes[OPCODE_READ_CLEAR],
             opcodes[OPCODE_READ]);
    for (int c = 0; c < 2; c++) begin
      for (int e = 0; e < 4; e++) begin
        if (sample_cases[c][e] == 0) begin
          fail($sformatf("no %0s with events %0d in its sample cycle", c ? "read and clear" : "read", e));
        end
      end
    end
    for (int r = 0; r <= AT_NEXT_DECIDE; r++) begin
      if (reset_offsets[r] == 0) begin
        fail($sformatf("no core reset %0d cycles after a consume", r));
      end
    end

    if (errors == 0) begin
      $display("PASS: management unit, seed %0d, test enable %0d", seed, test_enable);
    end else begin
      $display("FAIL: management unit, seed %0d, test enable %0d, %0d errors", seed, test_enable, errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: management unit, watchdog");
    $finish;
  end

endmodule

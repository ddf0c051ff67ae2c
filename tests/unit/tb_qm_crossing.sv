// West port and clock crossing testbench

`timescale 1ns / 1ps

module tb_qm_crossing;

  localparam realtime CORE_PERIOD = 10.0;
  localparam realtime LINE_PERIOD = 12.86;
  localparam int WORDS = 13;
  localparam int CELLS = 4;
  localparam int ERROR_LIMIT = 20;

  // Reset lengths under test, one clk_line cycle for the core reset
  // because that covers a clk_core cycle as well
  localparam realtime LINE_RESET_MINIMUM = 2 * LINE_PERIOD;
  localparam realtime CORE_RESET_MINIMUM = LINE_PERIOD;

  // A line reset that spans exactly one clk_line edge, which is all that a
  // two-cycle pulse guarantees once setup and hold are taken off
  localparam realtime LINE_RESET_ONE_EDGE = LINE_PERIOD + 0.2;

  // A cell whose word 12 is accepted this close before a line reset may be
  // committed or dropped
  localparam realtime COMMIT_WINDOW = 4 * LINE_PERIOD;

  // clk_core edges from the accepting clk_line edge to the first cycle with
  // cell_available, and the take delay that must keep the port at full rate
  localparam int LATENCY_LIMIT = 5;
  localparam realtime TAKE_DEADLINE = 320.0;

  typedef struct {
    bit          first;
    logic [8:0]  circuit;
    logic [31:0] data;
    int          item;
  } word_t;

  typedef struct {
    logic [8:0]           circuit;
    logic [WORDS*32-1:0]  data;
    bit                   optional;
    realtime              done_time;
    longint               done_core_edge;
    int                   number;
  } cell_t;

  typedef enum {
    TAKE_RANDOM,
    TAKE_PHASE,
    TAKE_NOW,
    TAKE_STOP,
    TAKE_DELAYED
  } take_mode_t;

  // Clocks
  logic    clk_core = 1'b0;
  logic    clk_line = 1'b0;
  realtime line_offset;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    line_offset = real'($urandom_range(1285)) / 100.0;
    #(line_offset);
    forever #(LINE_PERIOD / 2) clk_line = ~clk_line;
  end

  // Resets as the top builds them
  logic rst_core_n = 1'b1;
  logic rst_line_n = 1'b1;
  logic core_rst_n;
  logic core_rst_line_n;

  qm_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  qm_reset_sync u_core_line_reset_sync (
    .clk       (clk_line),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_line_n)
  );

  // Core initialization
  int   init_cycles = 20;
  int   init_count;
  logic core_ready;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_count <= 0;
      core_ready <= 1'b0;
    end else if (init_count < init_cycles) begin
      init_count <= init_count + 1;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Units under test
  logic        test_enable = 1'b0;
  logic        cin_valid = 1'b0;
  logic        cin_ready;
  logic        cin_first = 1'b0;
  logic [8:0]  cin_circuit = '0;
  logic [31:0] cin_data = '0;
  logic        write_enable;
  logic [3:0]  write_word;
  logic [31:0] write_data;
  logic [8:0]  write_circuit;
  logic        write_commit;
  logic [2:0]  stored_cells;
  logic        cell_available;
  logic [8:0]  cell_circuit;
  logic        take;
  logic [31:0] cell_data;
  logic [3:0]  cell_word;
  logic        cell_data_valid;

  qm_cell_in u_cell_in (
    .clk_line        (clk_line),
    .rst_line_n      (rst_line_n),
    .core_rst_line_n (core_rst_line_n),
    .test_mode       (1'b0),
    .core_ready      (core_ready),
    .cin_valid       (cin_valid),
    .cin_ready       (cin_ready),
    .cin_first       (cin_first),
    .cin_circuit     (cin_circuit),
    .cin_data        (cin_data),
    .stored_cells    (stored_cells),
    .write_enable    (write_enable),
    .write_word      (write_word),
    .write_data      (write_data),
    .write_circuit   (write_circuit),
    .write_commit    (write_commit)
  );

  qm_cdc_fifo u_cdc_fifo (
    .clk_line        (clk_line),
    .core_rst_line_n (core_rst_line_n),
    .test_enable     (test_enable),
    .write_enable    (write_enable),
    .write_word      (write_word),
    .write_data      (write_data),
    .write_circuit   (write_circuit),
    .write_commit    (write_commit),
    .stored_cells    (stored_cells),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .cell_available  (cell_available),
    .cell_circuit    (cell_circuit),
    .take            (take),
    .cell_data       (cell_data),
    .cell_word       (cell_word),
    .cell_data_valid (cell_data_valid)
  );

  // Results
  int errors = 0;
  int cells_sent = 0;
  int cells_received = 0;
  int optional_received = 0;
  int optional_dropped = 0;
  int early_drops = 0;
  int late_drops = 0;
  int reset_drops = 0;
  int core_reset_drops = 0;
  int line_resets = 0;
  int core_resets = 0;
  int both_resets = 0;
  int first_cycle_transfers = 0;
  int first_cycle_takes = 0;
  int latency_samples = 0;
  int latency_min_edges = 1000;
  int latency_max_edges = 0;
  realtime latency_min_ns = 1000.0;
  realtime latency_max_ns = 0.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %0.2f ns: %s", $realtime, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("ERROR further errors not shown");
    end
  endfunction

  // Word gates of the crossing buffers
  // An ungated copy of the buffers, written by the port's write signals
  // and a pointer of its own, must equal the buffers at every clk_line
  // falling edge. Each word gate must pass one pulse exactly in the cycles
  // whose write names its buffer and word, or in every cycle while the test
  // enable is high.
  logic [31:0] reference_words [CELLS][WORDS];
  logic [8:0]  reference_circuits [CELLS];
  bit          reference_known [CELLS][WORDS];
  logic [1:0]  reference_pointer;
  int          gate_pulses [CELLS][WORDS];
  bit          gate_expected [CELLS][WORDS];
  bit          gate_armed = 1'b0;
  longint      gate_cycles = 0;
  longint      gate_pulses_seen = 0;
  longint      words_compared = 0;
  int          pulse_errors = 0;
  int          copy_errors = 0;

  // Show the first few of each kind, whatever came before
  function automatic void fail_shown(inout int count, input string message);
    count++;
    if (count <= 5 && errors >= ERROR_LIMIT) begin
      $display("ERROR %0.2f ns: %s", $realtime, message);
    end
    fail(message);
  endfunction

  always @(posedge clk_line or negedge core_rst_line_n) begin
    if (!core_rst_line_n) begin
      reference_pointer <= '0;
    end else if (write_commit) begin
      reference_pointer <= reference_pointer + 2'd1;
    end
  end

  for (genvar s = 0; s < CELLS; s++) begin : g_reference_cell
    for (genvar w = 0; w < WORDS; w++) begin : g_reference_word
      always @(posedge u_cdc_fifo.g_cell[s].g_word[w].word_clk) begin
        gate_pulses[s][w]++;
      end
    end
  end

  // Sample the write that each gate latches, then write the copy
  always @(posedge clk_line) begin
    bit write_expected;
    for (int s = 0; s < CELLS; s++) begin
      for (int w = 0; w < WORDS; w++) begin
        write_expected = write_enable === 1'b1 && reference_pointer == 2'(s) && write_word == 4'(w);
        gate_expected[s][w] = test_enable || write_expected;
        if (write_expected) begin
          reference_words[s][w] <= write_data;
          reference_known[s][w] <= 1'b1;
          if (w == 0) reference_circuits[s] <= write_circuit;
        end
      end
    end
  end

  // Compare pulses and buffers once a clk_line cycle
  always @(negedge clk_line) begin
    if (gate_armed) begin
      gate_cycles++;
      for (int s = 0; s < CELLS; s++) begin
        for (int w = 0; w < WORDS; w++) begin
          gate_pulses_seen += longint'(gate_pulses[s][w]);
          if (gate_pulses[s][w] != int'(gate_expected[s][w])) begin
            fail_shown(pulse_errors, $sformatf("buffer %0d word %0d gate: %0d pulses, expected %0d", s, w, gate_pulses[s][w],
                           int'(gate_expected[s][w])));
          end
          if (reference_known[s][w]) begin
            words_compared++;
            if (u_cdc_fifo.cell_words[s][w] !== reference_words[s][w]) begin
              fail_shown(copy_errors, $sformatf("buffer %0d word %0d holds %h, ungated copy %h", s, w, u_cdc_fifo.cell_words[s][w],
                             reference_words[s][w]));
            end
            if (w == 0 && u_cdc_fifo.cell_circuits[s] !== reference_circuits[s]) begin
              fail_shown(copy_errors, $sformatf("buffer %0d circuit %0d, ungated copy %0d", s, u_cdc_fifo.cell_circuits[s],
                             reference_circuits[s]));
            end
          end
        end
      end
    end
    foreach (gate_pulses[s, w]) gate_pulses[s][w] = 0;
    gate_armed = $realtime > 2 * LINE_PERIOD;
  end

  // Core side state
  take_mode_t take_mode = TAKE_NOW;
  int         take_percent = 50;
  realtime    take_delay = 0.0;
  logic       take_enable = 1'b0;
  logic       receiving = 1'b0;
  int         phase = 0;
  int         word_index = 0;
  cell_t      received;
  longint     core_edges = 0;
  realtime    last_delivery_time = -1000.0;
  realtime    previous_core_edge_time = 0.0;
  logic       available_before = 1'b0;
  bit         latency_pending = 1'b0;
  bit         awaiting_available = 1'b0;
  int         latency_edges;
  realtime    latency_ns;

  // Reset events, taken up by the monitors at their next clock edge
  bit      line_reset_event = 1'b0;
  bit      core_reset_event_line = 1'b0;
  bit      core_reset_event_core = 1'b0;
  realtime line_reset_time = -1000.0;
  realtime core_reset_time = -1000.0;

  always @(negedge rst_line_n) begin
    line_reset_event = 1'b1;
    line_reset_time = $realtime;
  end

  always @(negedge rst_core_n) begin
    core_reset_event_line = 1'b1;
    core_reset_event_core = 1'b1;
    core_reset_time = $realtime;
  end

  // Sender
  word_t send_queue [$];
  bit    sender_enable = 1'b0;
  int    gap_percent = 0;
  int    error_percent = 0;
  int    item_count = 0;
  int    last_item = -1;
  longint line_cycles = 0;
  longint stalled_cycles = 0;
  longint accepted_words = 0;

  function automatic void push_word(bit first, logic [8:0] circuit);
    word_t word;
    word.first = first;
    word.circuit = circuit;
    word.data = $urandom;
    word.item = item_count;
    send_queue.push_back(word);
  endfunction

  // Queue a whole cell, a cell cut short or words without a first
  function automatic void generate_item();
    int         kind;
    int         length;
    logic [8:0] circuit;
    kind = $urandom_range(99);
    circuit = 9'($urandom);
    if (kind < error_percent / 2) begin
      length = $urandom_range(1, WORDS - 1);
      for (int i = 0; i < length; i++) push_word(i == 0, circuit);
    end else if (kind < error_percent) begin
      length = $urandom_range(1, WORDS - 1);
      for (int i = 0; i < length; i++) push_word(1'b0, circuit);
    end else begin
      for (int i = 0; i < WORDS; i++) push_word(i == 0, circuit);
    end
    item_count++;
  endfunction

  // Drop what is left of the item that was being sent
  function automatic void flush_item();
    while (send_queue.size() != 0 && send_queue[0].item == last_item) begin
      void'(send_queue.pop_front());
    end
  endfunction

  // Port model, framing from the accepted words
  cell_t expected [$];
  bit    model_in_cell = 1'b0;
  int    model_length = 0;
  cell_t model_cell;
  event  cell_started;

  function automatic void port_accept(word_t word);
    accepted_words++;
    last_item = word.item;
    if (word.first) begin
      if (model_in_cell) early_drops++;
      model_cell.circuit = word.circuit;
      model_cell.data = '0;
      model_cell.data[31:0] = word.data;
      model_length = 1;
      model_in_cell = 1'b1;
      -> cell_started;
    end else if (!model_in_cell) begin
      late_drops++;
    end else begin
      model_cell.data[model_length * 32 +: 32] = word.data;
      model_length++;
      if (model_length == WORDS) begin
        model_cell.optional = 1'b0;
        model_cell.done_time = $realtime;
        model_cell.done_core_edge = core_edges;
        model_cell.number = cells_sent;
        cells_sent++;
        expected.push_back(model_cell);
        model_in_cell = 1'b0;
      end
    end
  endfunction

  bit awaiting_ready = 1'b0;
  bit flushed;

  always @(posedge clk_line) begin
    line_cycles++;

    // Ready must stay high inside a cell
    if (model_in_cell && !line_reset_event && !core_reset_event_line && rst_line_n && rst_core_n
        && !cin_ready) begin
      fail($sformatf("cin_ready low inside a cell after word %0d", model_length - 1));
    end

    // Count a transfer in the first cycle that ready is high after a reset
    if (awaiting_ready && cin_ready) begin
      awaiting_ready = 1'b0;
      if (cin_valid) first_cycle_transfers++;
    end

    // Take the word that the port accepted
    if (cin_valid && cin_ready) begin
      port_accept(send_queue.pop_front());
    end else if (cin_valid && sender_enable) begin
      stalled_cycles++;
    end

    // Apply a reset seen since the last edge
    if (line_reset_event || core_reset_event_line) begin
      if (model_in_cell) reset_drops++;
      model_in_cell = 1'b0;
      if (core_reset_event_line) begin
        core_reset_drops += expected.size();
        expected.delete();
      end else begin
        foreach (expected[i]) begin
          if (expected[i].done_time >= line_reset_time - COMMIT_WINDOW) expected[i].optional = 1'b1;
        end
      end
      line_reset_event = 1'b0;
      core_reset_event_line = 1'b0;
      flushed = 1'b0;
      if ($urandom_range(1) == 0) begin
        flush_item();
        flushed = 1'b1;
      end
      awaiting_ready = 1'b1;
    end else begin
      flushed = 1'b0;
    end

    // Drive the next word or hold the one not taken
    if (sender_enable && send_queue.size() < 2 * WORDS) generate_item();
    if (flushed || !(cin_valid && !cin_ready)) begin
      if (send_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
        cin_valid <= 1'b1;
        cin_first <= send_queue[0].first;
        cin_circuit <= send_queue[0].circuit;
        cin_data <= send_queue[0].data;
      end else begin
        cin_valid <= 1'b0;
        cin_first <= 1'($urandom);
        cin_circuit <= 9'($urandom);
        cin_data <= $urandom;
      end
    end
  end

  // No transfer while either reset is asserted or the core initializes
  // Skip the instant of a reset edge, and power-up, where a random start
  // state meets a reset that has no edge yet
  function automatic bit settled();
    return $realtime > 2 * LINE_PERIOD && $realtime > line_reset_time + 0.01
           && $realtime > core_reset_time + 0.01;
  endfunction

  always @(posedge clk_line or posedge clk_core) begin
    if (settled() && cin_ready && (!rst_line_n || !rst_core_n || !core_ready)) begin
      fail("cin_ready high during a reset or before core_ready");
    end
  end

  // Control outputs are never unknown once a reset has been applied
  always @(posedge clk_line or posedge clk_core) begin
    if ($realtime > 2 * LINE_PERIOD
        && $isunknown({cin_ready, write_enable, write_commit, stored_cells, cell_available, cell_word,
                       cell_data_valid})) begin
      fail("control output unknown");
    end
  end

  always @(negedge rst_line_n or negedge rst_core_n) begin
    #0.001;
    if ($realtime > 2 * LINE_PERIOD) begin
      if (cin_ready) fail("cin_ready still high just after a reset was asserted");
      if (!rst_core_n && (cell_available || cell_data_valid)) begin
        fail("core side still active just after the core reset was asserted");
      end
    end
  end

  // Core side
  assign take = take_enable && cell_available && !receiving;

  function automatic bit same_cell(cell_t a, cell_t b);
    return a.circuit == b.circuit && a.data == b.data;
  endfunction

  // Match a received cell against the oldest cells sent
  function automatic void deliver(cell_t arrived);
    while (expected.size() != 0) begin
      if (same_cell(expected[0], arrived)) begin
        if (expected[0].optional) optional_received++;
        if (latency_pending) begin
          latency_samples++;
          if (latency_edges < latency_min_edges) latency_min_edges = latency_edges;
          if (latency_edges > latency_max_edges) latency_max_edges = latency_edges;
          if (latency_ns < latency_min_ns) latency_min_ns = latency_ns;
          if (latency_ns > latency_max_ns) latency_max_ns = latency_ns;
          if (latency_edges > LATENCY_LIMIT) begin
            fail($sformatf("cell %0d available %0d clk_core edges after word 12", expected[0].number,
                           latency_edges));
          end
        end
        void'(expected.pop_front());
        cells_received++;
        latency_pending = 1'b0;
        return;
      end
      if (!expected[0].optional) break;
      optional_dropped++;
      void'(expected.pop_front());
    end
    latency_pending = 1'b0;

    // Report a cell lost on the way and line up again behind it
    foreach (expected[i]) begin
      if (same_cell(expected[i], arrived)) begin
        fail($sformatf("cell %0d on circuit %0d lost, cell %0d received after it", expected[0].number,
                       expected[0].circuit, expected[i].number));
        for (int j = 0; j <= i; j++) void'(expected.pop_front());
        cells_received++;
        return;
      end
    end
    fail($sformatf("cell on circuit %0d received, never sent whole", arrived.circuit));
  endfunction

  always @(posedge clk_core) begin
    core_edges++;

    if (core_reset_event_core || !rst_core_n) begin
      core_reset_event_core = 1'b0;
      awaiting_available = 1'b1;
      receiving <= 1'b0;
      latency_pending = 1'b0;
      if (settled() && !rst_core_n && (cell_available || cell_data_valid)) begin
        fail("core side active during the core reset");
      end
    end else begin
      // Note the first cycle of a cell that crossed an empty, idle buffer
      if (cell_available && !available_before && !receiving && expected.size() != 0
          && !expected[0].optional && expected[0].done_time > last_delivery_time) begin
        latency_pending = 1'b1;
        latency_edges = int'(core_edges - 1 - expected[0].done_core_edge);
        latency_ns = previous_core_edge_time - expected[0].done_time;
      end

      // Count a take in the first cycle that a cell is available after a reset
      if (awaiting_available && cell_available) begin
        awaiting_available = 1'b0;
        if (take) first_cycle_takes++;
      end

      // Collect the 13 words of a transfer
      if (receiving) begin
        if (!cell_data_valid || int'(cell_word) != word_index) begin
          fail($sformatf("transfer word %0d: cell_data_valid %b, cell_word %0d", word_index,
                         cell_data_valid, cell_word));
        end
        received.data[word_index * 32 +: 32] = cell_data;
        if (word_index == WORDS - 1) begin
          receiving <= 1'b0;
          last_delivery_time = $realtime;
          deliver(received);
        end
        word_index++;
      end else if (take) begin
        if (!cell_data_valid || cell_word != 4'd0) begin
          fail($sformatf("take cycle: cell_data_valid %b, cell_word %0d", cell_data_valid, cell_word));
        end
        received.circuit = cell_circuit;
        received.data = '0;
        received.data[31:0] = cell_data;
        receiving <= 1'b1;
        word_index = 1;
      end else if (cell_data_valid) begin
        fail("cell_data_valid high outside a transfer");
      end
    end
    available_before = cell_available;
    previous_core_edge_time = $realtime;

    // Choose take for the next cycle
    phase = (!core_rst_n || phase == WORDS - 1) ? 0 : phase + 1;
    case (take_mode)
      TAKE_RANDOM: take_enable <= $urandom_range(99) < take_percent;
      TAKE_PHASE: take_enable <= phase == 0;
      TAKE_NOW: take_enable <= 1'b1;
      TAKE_STOP: take_enable <= 1'b0;
      TAKE_DELAYED: take_enable <= expected.size() != 0 && $realtime >= expected[0].done_time + take_delay;
      default: take_enable <= 1'b0;
    endcase
  end

  // Wait until every cell sent has been received
  task automatic drain(string name);
    int quiet;
    sender_enable = 1'b0;
    take_mode = TAKE_NOW;
    wait (send_queue.size() == 0);
    quiet = 0;
    while (quiet < 100) begin
      @(posedge clk_core);
      if (cell_available || receiving) quiet = 0;
      else quiet++;
    end
    foreach (expected[i]) begin
      if (expected[i].optional) begin
        optional_dropped++;
      end else begin
        fail($sformatf("%s: cell %0d on circuit %0d never received", name, expected[i].number,
                       expected[i].circuit));
      end
    end
    expected.delete();
    $display("check: %s done, %0d cells sent, %0d received, %0d errors", name, cells_sent,
             cells_received, errors);
  endtask

  task automatic wait_ready();
    wait (core_ready && cin_ready);
  endtask

  task automatic wait_cells(int count);
    int target;
    target = cells_sent + count;
    while (cells_sent < target) @(posedge clk_line);
  endtask

  // Wait for a first word to be accepted
  task automatic wait_cell_start();
    @(cell_started);
  endtask

  // Note the time first, so that a monitor at the same instant knows of it
  task automatic pulse_line_reset(realtime length);
    line_reset_time = $realtime;
    rst_line_n = 1'b0;
    #(length);
    rst_line_n = 1'b1;
  endtask

  task automatic pulse_core_reset(realtime length);
    core_reset_time = $realtime;
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  // Assert both resets, the second up to one clk_line cycle after the first
  task automatic pulse_both_resets(realtime line_length, realtime core_length);
    realtime skew;
    skew = real'($urandom_range(1286)) / 100.0;
    fork
      pulse_line_reset(line_length);
      begin
        #(skew);
        pulse_core_reset(core_length);
      end
    join
  endtask

  // Assert a reset a set time after a cell starts, then let traffic resume
  task automatic reset_at(int kind, realtime offset, realtime line_length, realtime core_length);
    wait_cell_start();
    #(offset);
    case (kind)
      0: begin
        line_resets++;
        pulse_line_reset(line_length);
      end
      1: begin
        core_resets++;
        pulse_core_reset(core_length);
      end
      default: begin
        both_resets++;
        pulse_both_resets(line_length, core_length);
      end
    endcase
    wait_ready();
    wait_cells(2);
  endtask

  // Sweep a reset in quarter clk_line cycles across every word of a cell,
  // its commit, its transfer to the core and the return of the read pointer,
  // which together take less than 44 clk_line cycles
  task automatic reset_sweep(int kind, string name);
    int steps;
    steps = 4 * 44;
    $display("check: %s at %0d offsets", name, steps);
    gap_percent = 0;
    error_percent = 0;
    sender_enable = 1'b1;
    for (int step = 0; step < steps; step++) begin
      take_mode = (step % 2 == 0) ? TAKE_NOW : TAKE_RANDOM;
      take_percent = 30;
      reset_at(kind, step * LINE_PERIOD / 4, (step % 3 == 0) ? LINE_RESET_ONE_EDGE : LINE_RESET_MINIMUM,
               CORE_RESET_MINIMUM);
    end
    drain(name);
  endtask

  // Measure whether the port keeps one word a cycle when the core takes late
  task automatic take_delay_run(realtime delay, output longint stalls);
    drain("before take delay run");
    take_mode = TAKE_DELAYED;
    take_delay = delay;
    gap_percent = 0;
    error_percent = 0;
    stalled_cycles = 0;
    sender_enable = 1'b1;
    wait_cells(40);
    stalls = stalled_cycles;
    drain($sformatf("take delay %0.0f ns", delay));
  endtask

  initial begin
    longint  stalls;
    longint  start_words;
    longint  start_cycles;
    realtime first_stall_delay;
    int      seed;

    if (!$value$plusargs("init_cycles=%d", init_cycles)) init_cycles = 20;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Open every word gate, as test mode does, so that only the load
    // condition in front of each word keeps it
    test_enable = $test$plusargs("test_enable");
    $display("run: seed %0d, clk_line offset %0.2f ns, test enable %0d", seed, line_offset, test_enable);

    // Power up with both resets, a first word waiting and takes at once
    take_mode = TAKE_NOW;
    sender_enable = 1'b1;
    awaiting_ready = 1'b1;
    #0.1;
    rst_line_n = 1'b0;
    rst_core_n = 1'b0;
    #(LINE_RESET_MINIMUM + real'($urandom_range(100)));
    fork
      begin
        #(real'($urandom_range(2000)) / 100.0);
        rst_line_n = 1'b1;
      end
      begin
        #(real'($urandom_range(2000)) / 100.0);
        rst_core_n = 1'b1;
      end
    join
    wait_ready();
    wait_cells(20);
    drain("power-up");

    // Random traffic with framing errors and take stalls
    $display("check: random traffic");
    gap_percent = 30;
    error_percent = 20;
    take_mode = TAKE_RANDOM;
    take_percent = 20;
    sender_enable = 1'b1;
    wait_cells(300);
    drain("random traffic");

    // Full rate with a take at phase 0 of every cell time
    $display("check: full rate");
    gap_percent = 0;
    error_percent = 0;
    take_mode = TAKE_PHASE;
    sender_enable = 1'b1;
    wait (cin_valid && cin_ready);
    @(posedge clk_line);
    stalled_cycles = 0;
    start_words = accepted_words;
    start_cycles = line_cycles;
    wait_cells(200);
    $display("figure: %0d words in %0d clk_line cycles at full rate, %0d stalled cycles",
             accepted_words - start_words, line_cycles - start_cycles, stalled_cycles);
    if (stalled_cycles != 0) fail("port stalled at full rate with takes at phase 0");
    drain("full rate");

    // Fill every buffer while the core takes nothing
    $display("check: buffers full");
    take_mode = TAKE_STOP;
    gap_percent = 0;
    error_percent = 0;
    sender_enable = 1'b1;
    repeat (10 * WORDS) @(posedge clk_line);
    if (expected.size() != CELLS || model_in_cell) begin
      fail($sformatf("%0d cells and %0d words accepted with the core stopped, %0d and 0 expected",
                     expected.size(), model_in_cell ? model_length : 0, CELLS));
    end
    repeat (WORDS) begin
      @(posedge clk_line);
      if (cin_ready) fail("cin_ready high with every buffer full");
    end
    take_mode = TAKE_NOW;
    wait_cells(10);
    drain("buffers full");

    // Find how late the core may take without stalling the port
    $display("check: take delay sweep");
    first_stall_delay = 0.0;
    for (int step = 0; step <= 24; step++) begin
      realtime delay;
      delay = 20.0 * step;
      take_delay_run(delay, stalls);
      $display("figure: take %0.0f ns after word 12, %0d stalled clk_line cycles", delay, stalls);
      if (stalls != 0 && first_stall_delay == 0.0) first_stall_delay = delay;
      if (stalls != 0 && delay <= TAKE_DEADLINE) begin
        fail($sformatf("port stalled with takes %0.0f ns after word 12", delay));
      end
    end
    $display("figure: first stall with takes %0.0f ns after word 12", first_stall_delay);

    // Resets at the minimum length across a cell and its crossing
    reset_sweep(0, "line reset sweep");
    reset_sweep(1, "core reset sweep");
    reset_sweep(2, "both resets sweep");

    // Random resets of random length in random traffic
    $display("check: random resets");
    gap_percent = 20;
    error_percent = 10;
    sender_enable = 1'b1;
    for (int i = 0; i < 150; i++) begin
      take_mode = take_mode_t'($urandom_range(2));
      take_percent = $urandom_range(10, 90);
      reset_at($urandom_range(2), real'($urandom_range(50000)) / 100.0,
               LINE_RESET_MINIMUM * (1.0 + real'($urandom_range(300)) / 100.0),
               CORE_RESET_MINIMUM * (1.0 + real'($urandom_range(300)) / 100.0));
    end
    drain("random resets");

    $display("figure: word 12 to cell_available %0d to %0d clk_core edges, %0.2f to %0.2f ns (%0d cells)",
             latency_min_edges, latency_max_edges, latency_min_ns, latency_max_ns, latency_samples);
    $display("figure: %0d cells sent, %0d received, %0d optional received, %0d optional dropped",
             cells_sent, cells_received, optional_received, optional_dropped);
    $display("figure: %0d early first, %0d late words, %0d partial cells dropped by reset, %0d cells dropped by core reset",
             early_drops, late_drops, reset_drops, core_reset_drops);
    $display("figure: %0d line resets alone, %0d core resets alone, %0d both", line_resets, core_resets,
             both_resets);
    $display("figure: %0d transfers in the first ready cycle, %0d takes in the first available cycle",
             first_cycle_transfers, first_cycle_takes);

    $display("figure: word gates judged in %0d clk_line cycles, %0d pulses, %0d buffer words compared",
             gate_cycles, gate_pulses_seen, words_compared);

    if (latency_samples == 0) fail("no latency measured");
    if (gate_pulses_seen == 0 || words_compared == 0) fail("no word gate pulse or buffer word was judged");
    if (optional_received == 0 || first_cycle_transfers == 0 || first_cycle_takes == 0 || early_drops == 0 || late_drops == 0
        || reset_drops == 0 || core_reset_drops == 0) begin
      fail("a case was not reached");
    end

    if (errors == 0) begin
      $display("PASS: crossing, seed %0d, test enable %0d", seed, test_enable);
    end else begin
      $display("FAIL: crossing, seed %0d, test enable %0d, %0d errors", seed, test_enable, errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #50ms;
    $display("FAIL: crossing timed out");
    $finish;
  end

endmodule

// West port line reset race testbench

`timescale 1ns / 1ps

module tb_qm_cell_in_race;

  localparam realtime LINE_PERIOD = 12.86;
  localparam int WORDS = 13;
  localparam int CELLS = 4;
  localparam int RESETS = 48;
  localparam int ERROR_LIMIT = 20;

  // A cell whose word 12 is accepted this close before a line reset may be
  // committed or dropped
  localparam realtime COMMIT_WINDOW = 4 * LINE_PERIOD;

  typedef struct {
    logic [8:0]          circuit;
    logic [WORDS*32-1:0] data;
    int                  last_offered;
    bit                  taken;
    bit                  raced;
    bit                  optional;
    bit                  committed;
    realtime             done_time;
  } cell_t;

  typedef enum {
    RESET_WORD_12,
    RESET_OTHER_WORD,
    RESET_MID_CYCLE
  } reset_kind_t;

  // Clock
  logic    clk_line = 1'b0;
  realtime line_offset;

  initial begin
    line_offset = real'($urandom_range(1285)) / 100.0;
    #(line_offset);
    forever #(LINE_PERIOD / 2) clk_line = ~clk_line;
  end

  // Unit under test, the flat netlist with the race flop models
  logic        rst_line_n = 1'b1;
  logic        core_rst_line_n = 1'b1;
  logic        cin_valid = 1'b0;
  logic        cin_ready;
  logic        cin_first = 1'b0;
  logic [8:0]  cin_circuit = '0;
  logic [31:0] cin_data = '0;
  logic [2:0]  stored_cells = '0;
  logic        write_enable;
  logic [3:0]  write_word;
  logic [31:0] write_data;
  logic [8:0]  write_circuit;
  logic        write_commit;

  qm_cell_in u_cell_in (
    .clk_line        (clk_line),
    .rst_line_n      (rst_line_n),
    .core_rst_line_n (core_rst_line_n),
    .test_mode       (1'b0),
    .core_ready      (1'b1),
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

  // Results
  int  errors = 0;
  int  resets = 0;
  int  word_12_resets = 0;
  int  commits = 0;
  int  raced_commits = 0;
  int  corrupted_commits = 0;
  int  raced_drops = 0;
  int  cells_dropped = 0;
  int  boundary_stalls = 0;
  bit  settled = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %0.2f ns: %s", $realtime, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("ERROR further errors not shown");
    end
  endfunction

  // Crossing occupancy
  // A cell counts from the edge that commits it until the core reads it,
  // one cell every drain_period cycles. A period longer than a cell time
  // fills the buffers, so that ready falls at a cell boundary.
  int drain_period = 20;
  int drain_count = 0;

  always @(posedge clk_line) begin
    int next;
    next = int'(stored_cells) + int'(write_commit === 1'b1);
    drain_count++;
    if (drain_count >= drain_period) begin
      drain_count = 0;
      if (stored_cells != 0) next--;
    end
    if (next > CELLS) begin
      fail("cell committed with every crossing buffer taken");
      next = CELLS;
    end
    stored_cells <= 3'(next);
  end

  // Sender
  // Every cell started is kept, in order, with the last word driven. A word
  // offered at an edge where cin_ready is unknown may or may not have been
  // taken, and the cell is abandoned for the reset that follows.
  cell_t offered [$];
  int    current = -1;
  int    word = 0;
  int    cells_done = 0;
  bit    sending = 1'b1;
  realtime reset_fall_time = -1000.0;

  function automatic void start_cell();
    cell_t fresh;
    fresh.circuit = 9'($urandom);
    for (int w = 0; w < WORDS; w++) fresh.data[w*32 +: 32] = $urandom;
    fresh.last_offered = -1;
    fresh.taken = 1'b0;
    fresh.raced = 1'b0;
    fresh.optional = 1'b0;
    fresh.committed = 1'b0;
    fresh.done_time = 0.0;
    offered.push_back(fresh);
    current = offered.size() - 1;
    word = 0;
  endfunction

  always @(posedge clk_line) begin
    bit unknown;
    unknown = cin_ready !== 1'b0 && cin_ready !== 1'b1;

    // Ready must stay high inside a cell
    if (cin_valid && word != 0 && rst_line_n === 1'b1 && cin_ready === 1'b0) begin
      fail($sformatf("cin_ready low inside a cell at word %0d", word));
    end
    if (cin_valid && word == 0 && rst_line_n === 1'b1 && cin_ready === 1'b0) boundary_stalls++;

    // Follow the handshake, or abandon the cell in a reset
    if (current >= 0 && cin_valid) begin
      if (unknown || rst_line_n !== 1'b1) begin
        if (unknown && word == WORDS - 1) begin
          offered[current].raced = 1'b1;
          offered[current].optional = 1'b1;
        end
        if (word != 0 || unknown) start_cell();
      end else if (cin_ready === 1'b1) begin
        if (word == WORDS - 1) begin
          offered[current].taken = 1'b1;
          offered[current].done_time = $realtime;
          cells_done++;
          start_cell();
        end else begin
          word++;
        end
      end
    end else if (current < 0 && sending) begin
      start_cell();
    end

    // Drive the word, held while ready is low
    if (sending && current >= 0) begin
      if (word > offered[current].last_offered) offered[current].last_offered = word;
      cin_valid <= 1'b1;
      cin_first <= word == 0;
      cin_circuit <= offered[current].circuit;
      cin_data <= offered[current].data[word*32 +: 32];
    end else begin
      cin_valid <= 1'b0;
    end
  end

  // A line reset makes recent cells optional
  always @(rst_line_n) begin
    if (rst_line_n !== 1'b1 && settled) begin
      reset_fall_time = $realtime;
      foreach (offered[i]) begin
        if (offered[i].taken && offered[i].done_time > reset_fall_time - COMMIT_WINDOW) offered[i].optional = 1'b1;
      end
    end
  end

  // Receiver, a model of one crossing buffer
  logic [31:0] slot_words [WORDS];
  bit          slot_written [WORDS];
  logic [8:0]  slot_circuit;
  int          last_committed = -1;

  function automatic string cell_name(int index);
    return $sformatf("cell %0d on circuit %0d", index, offered[index].circuit);
  endfunction

  // Match a committed cell with the next cells offered
  function automatic void check_commit();
    int best;
    int best_differences;
    int differences;

    for (int w = 0; w < WORDS; w++) begin
      if (!slot_written[w]) begin
        fail($sformatf("commit on circuit %0d without word %0d written", slot_circuit, w));
        return;
      end
    end

    // Find the cell, and note each mandatory cell passed over
    for (int i = last_committed + 1; i < offered.size(); i++) begin
      bit same;
      same = offered[i].last_offered == WORDS - 1 && offered[i].circuit === slot_circuit;
      for (int w = 0; w < WORDS; w++) same &= offered[i].data[w*32 +: 32] === slot_words[w];
      if (same) begin
        for (int j = last_committed + 1; j < i; j++) begin
          if (offered[j].taken && !offered[j].optional) begin
            fail($sformatf("%s lost, cell %0d committed after it", cell_name(j), i));
          end
        end
        offered[i].committed = 1'b1;
        last_committed = i;
        commits++;
        if (offered[i].raced) raced_commits++;
        return;
      end
    end

    // Name the corrupted words against the closest cell offered
    best = -1;
    best_differences = WORDS + 1;
    for (int i = 0; i < offered.size(); i++) begin
      if (offered[i].circuit !== slot_circuit || offered[i].last_offered != WORDS - 1) continue;
      differences = 0;
      for (int w = 0; w < WORDS; w++) differences += int'(offered[i].data[w*32 +: 32] !== slot_words[w]);
      if (differences < best_differences) begin
        best = i;
        best_differences = differences;
      end
    end
    if (best < 0) begin
      fail($sformatf("commit on circuit %0d matches no cell offered", slot_circuit));
    end else if (best_differences == 0) begin
      fail($sformatf("%s committed again or out of order, after cell %0d", cell_name(best), last_committed));
    end else begin
      corrupted_commits++;
      offered[best].committed = 1'b1;
      if (offered[best].raced) raced_commits++;
      for (int w = 0; w < WORDS; w++) begin
        if (offered[best].data[w*32 +: 32] !== slot_words[w]) begin
          fail($sformatf("%s committed with word %0d corrupted: %h, offered %h (%0d bits differ)%s",
                         cell_name(best), w, slot_words[w], offered[best].data[w*32 +: 32],
                         $countones(slot_words[w] ^ offered[best].data[w*32 +: 32]),
                         offered[best].raced ? ", word 12 taken in a line reset" : ""));
        end
      end
    end
  endfunction

  always @(posedge clk_line) begin
    if (settled) begin
      if ($isunknown({write_enable, write_commit}) || (write_enable === 1'b1 && $isunknown(write_word))) begin
        fail($sformatf("write control unknown: write_enable %b, write_word %b, write_commit %b", write_enable,
                       write_word, write_commit));
      end
      if (write_enable === 1'b1 && !$isunknown(write_word)) begin
        if (write_word == 4'd0) begin
          foreach (slot_written[w]) slot_written[w] = 1'b0;
          slot_circuit = write_circuit;
        end
        if (write_word < WORDS) begin
          slot_words[write_word] = write_data;
          slot_written[write_word] = 1'b1;
        end else begin
          fail($sformatf("write of word %0d", write_word));
        end
      end
      if (write_commit === 1'b1) begin
        if (write_enable !== 1'b1 || write_word !== 4'd12) begin
          fail($sformatf("commit with write_enable %b and write_word %0d", write_enable, write_word));
        end
        check_commit();
      end
    end
  end

  // Line reset of 8 to 12 cycles
  // An unknown level on rst_line_n from just before an edge to just after
  // it, then 0, is a reset that falls inside that edge's capture window.
  task automatic line_reset(reset_kind_t kind);
    int      target;
    int      length;
    realtime lead;
    realtime lag;

    resets++;
    length = $urandom_range(8, 11);
    lead = real'($urandom_range(5, 100)) / 100.0;
    lag = real'($urandom_range(5, 100)) / 100.0;

    if (kind == RESET_MID_CYCLE) begin
      repeat ($urandom_range(1, 13)) @(posedge clk_line);
      #(LINE_PERIOD / 2 + real'($urandom_range(400)) / 100.0 - 2.0);
      rst_line_n = 1'b0;
      #(length * LINE_PERIOD);
    end else begin
      target = (kind == RESET_WORD_12) ? WORDS - 1 : $urandom_range(WORDS - 2);
      if (kind == RESET_WORD_12) word_12_resets++;

      // Wait for the target word on the pins with ready high
      do begin
        @(posedge clk_line);
        #(1.0);
      end while (!(cin_valid && word == target && cin_ready === 1'b1));
      #(LINE_PERIOD - 1.0 - lead);
      rst_line_n = 1'bx;
      #(lead + lag);
      rst_line_n = 1'b0;
      #(length * LINE_PERIOD + LINE_PERIOD / 2 - lag);
    end
    rst_line_n = 1'b1;
  endtask

  initial begin
    int seed;
    int choice;
    int resume;

    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    $display("run: seed %0d, clk_line offset %0.2f ns, %0d line resets", seed, line_offset, RESETS);

    // Power up in both resets
    #0.5;
    core_rst_line_n = 1'b0;
    rst_line_n = 1'b0;
    #(3.5 * LINE_PERIOD);
    core_rst_line_n = 1'b1;
    #(2 * LINE_PERIOD);
    settled = 1'b1;
    rst_line_n = 1'b1;

    // Resets, mostly at the edge that takes word 12
    for (int i = 0; i < RESETS; i++) begin
      resume = cells_done + $urandom_range(1, 3);
      wait (cells_done >= resume);
      drain_period = $urandom_range(1) ? 10 : $urandom_range(16, 30);
      choice = $urandom_range(99);
      line_reset(choice < 70 ? RESET_WORD_12 : choice < 85 ? RESET_OTHER_WORD : RESET_MID_CYCLE);
      wait (cin_ready === 1'b1);
      if ((i + 1) % 8 == 0) begin
        $display("run: %0d resets, %0d at word 12, %0d commits, %0d errors", resets, word_12_resets, commits, errors);
      end
    end

    // Let the last cells through, then stop the sender
    resume = cells_done + 3;
    wait (cells_done >= resume);
    sending = 1'b0;
    repeat (8) @(posedge clk_line);

    // Every cell taken cleanly outside a reset must be committed
    foreach (offered[i]) begin
      if (offered[i].committed) continue;
      cells_dropped++;
      if (offered[i].raced) raced_drops++;
      if (offered[i].taken && !offered[i].optional) fail($sformatf("%s never committed", cell_name(i)));
    end

    $display("figure: %0d cells offered, %0d committed whole, %0d committed corrupted, %0d dropped", offered.size(),
             commits, corrupted_commits, cells_dropped);
    $display("figure: word 12 in a reset window: %0d committed, %0d dropped", raced_commits, raced_drops);
    $display("figure: %0d cycles with ready low at a cell boundary", boundary_stalls);
    if (word_12_resets == 0 || raced_commits == 0 || raced_drops == 0 || boundary_stalls == 0) begin
      fail("a case was not reached");
    end

    if (errors == 0) begin
      $display("PASS: west port reset race, seed %0d, %0d resets, %0d at word 12, %0d commits whole, %0d cells dropped",
               seed, resets, word_12_resets, commits, cells_dropped);
    end else begin
      $display("FAIL: west port reset race, seed %0d, %0d resets, %0d at word 12, %0d commits whole, %0d corrupted, %0d cells dropped, %0d errors",
               seed, resets, word_12_resets, commits, corrupted_commits, cells_dropped, errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("FAIL: west port reset race timed out");
    $finish;
  end

endmodule

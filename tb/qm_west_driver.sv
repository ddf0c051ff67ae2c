// Header lookup model on the west port

`timescale 1ns / 1ps

module qm_west_driver (
  input  logic        clk_line,
  input  logic        rst_line_n,
  input  logic        rst_core_n,
  input  logic        cin_ready,
  output logic        cin_valid,
  output logic        cin_first,
  output logic [8:0]  cin_circuit,
  output logic [31:0] cin_data
);

  import qm_bench_pkg::*;
  import qm_scoreboard_pkg::*;

  qm_cell    send_queue[$];
  qm_cell    current;
  qm_random  random = new(1);
  int        word_index = 0;
  int        idle_percent = 0;
  int        cell_gap = 0;
  int        gap_count = 0;
  bit        in_cell = 0;
  bit        ready_low_seen = 0;
  longint    line_cycle = 0;
  longint    words_accepted = 0;
  longint    cells_committed = 0;
  longint    cells_dropped = 0;
  longint    ready_rise_cycle = -1;
  longint    first_transfer_after_rise = 0;
  qm_cell    last_committed;

  initial begin
    cin_valid = 1'b0;
    cin_first = 1'b0;
    cin_circuit = '0;
    cin_data = '0;
  end

  function automatic void seed(longint unsigned value);
    random = new(value);
  endfunction

  function automatic void send(qm_cell entry);
    send_queue.push_back(entry);
  endfunction

  function automatic int backlog();
    return send_queue.size() + (current != null ? 1 : 0);
  endfunction

  task automatic wait_idle();
    while (backlog() > 0) @(posedge clk_line);
  endtask

  // Give up the cell being sent; it was never committed
  function automatic void drop_current();
    if (current != null && word_index > 0) begin
      if (current.circuit >= 0) cells_dropped++;
      current.fate = FATE_LINE_DROPPED;
      current = null;
      word_index = 0;
    end
    in_cell = 0;
  endfunction

  always @(posedge clk_line) begin
    bit transfer;
    bit resetting;
    line_cycle++;
    resetting = !rst_line_n || !rst_core_n;
    transfer = cin_valid && cin_ready;

    // Check the ready rules once the first reset has reached every flop
    if (line_cycle > 3) begin
      if (resetting && cin_ready) board.error("cin_ready high while a reset is asserted");
      if (board.core_reset_active && cin_ready) board.error("cin_ready high while the core is in reset");

      // The state sweep after a core reset takes about 520 cycles; 400 is a safe floor.
      if (cin_ready && !board.core_reset_active && board.edge_index(board.now_ps()) - board.reset_end_cycle < 400) begin
        board.error("cin_ready high while the core initializes");
      end
      if (!resetting && in_cell && !cin_ready) board.error("cin_ready fell inside a cell");
    end
    if (cin_ready && !ready_low_seen) ready_rise_cycle = line_cycle;
    ready_low_seen = cin_ready;

    // Take the word that was accepted on this edge
    if (transfer && current != null) begin
      if (ready_rise_cycle == line_cycle) first_transfer_after_rise++;
      words_accepted++;
      word_index++;
      if (current.circuit < 0) begin
        if (word_index >= current.truncate_at) begin
          current = null;
          word_index = 0;
        end
      end else if (current.truncate_at > 0 && word_index >= current.truncate_at) begin
        cells_dropped++;
        current.fate = FATE_LINE_DROPPED;
        current = null;
        word_index = 0;
        in_cell = 0;
      end else if (word_index == WORDS) begin
        current.previous = last_committed;
        last_committed = current;
        board.commit(current, board.now_ps());
        if (current.read) board.note_read(current);
        cells_committed++;
        current = null;
        word_index = 0;
        in_cell = 0;
        gap_count = cell_gap;
      end else begin
        in_cell = 1;
      end
    end

    // Drop a partial cell in reset
    if (resetting) drop_current();

    // Offer the next word
    if (!(cin_valid && !cin_ready && current != null)) begin
      if (current == null && gap_count > 0) begin
        gap_count--;
      end else if (current == null && send_queue.size() > 0) begin
        current = send_queue.pop_front();
        word_index = 0;
      end
      if (current != null && (word_index == 0 || !random.chance(idle_percent))) begin
        cin_valid <= 1'b1;
        cin_first <= current.circuit >= 0 && word_index == 0;
        cin_circuit <= word_index == 0 && current.circuit >= 0 ? current.circuit[8:0] : random.word() & 9'h1ff;
        cin_data <= current.circuit < 0 ? random.word() : current.words[word_index];
      end else begin
        cin_valid <= 1'b0;
        cin_first <= random.chance(50);
        cin_circuit <= random.word() & 9'h1ff;
        cin_data <= random.word();
      end
    end
  end

endmodule

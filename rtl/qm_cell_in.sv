// West cell input port

module qm_cell_in (
  input  logic        clk_line,
  input  logic        rst_line_n,
  input  logic        core_rst_line_n,
  input  logic        test_mode,
  input  logic        core_ready,
  input  logic        cin_valid,
  output logic        cin_ready,
  input  logic        cin_first,
  input  logic [8:0]  cin_circuit,
  input  logic [31:0] cin_data,
  input  logic [2:0]  stored_cells,
  output logic        write_enable,
  output logic [3:0]  write_word,
  output logic [31:0] write_data,
  output logic [8:0]  write_circuit,
  output logic        write_commit
);

  localparam logic [3:0] LAST_WORD = 4'd12;
  localparam logic [2:0] CELLS = 3'd4;

  logic        line_active;
  logic        line_rst_n;
  logic        core_ready_line;
  logic        accept;
  logic        ready_clear_n;
  logic        ready_q;
  logic        word_valid_q;
  logic        first_q;
  logic [8:0]  circuit_q;
  logic [31:0] data_q;
  logic        in_cell_q;
  logic [3:0]  word_count_q;
  logic        start_cell;
  logic        continue_cell;
  logic        last_word;
  logic        in_cell_next;
  logic [3:0]  word_count_next;
  logic        completes_next;
  logic        cell_open_next;
  logic [2:0]  stored_cells_next;
  logic        ready_next;

  // Synchronize the line reset and core ready
  // The line reset reaches the framing only through this synchronizer, so
  // that it stops the framing, the buffer writes and the commit at one edge
  // and a cell is committed whole or not at all.
  qm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_line_reset_sync (
    .clk   (clk_line),
    .rst_n (core_rst_line_n),
    .d     (rst_line_n),
    .q     (line_active)
  );

  qm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (clk_line),
    .rst_n (core_rst_line_n),
    .d     (core_ready),
    .q     (core_ready_line)
  );

  // Register the port
  // The accept flag samples ready, which the line reset clears at any time.
  // It is the only register that does, and it has a whole cycle to settle
  // before the framing uses it. The word registers load on cin_valid alone,
  // never on ready: a clear of ready inside their capture window could
  // otherwise leave some bits with the previous word, and a word 12 taken at
  // that edge is still committed. They hold the offered word whenever
  // accept is set, and the framing reads them only then.
  assign accept = cin_valid && ready_q;

  always_ff @(posedge clk_line or negedge core_rst_line_n) begin
    if (!core_rst_line_n) begin
      word_valid_q <= 1'b0;
    end else if (!line_active) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= accept;
    end
  end

  always_ff @(posedge clk_line) begin
    if (cin_valid) begin
      first_q <= cin_first;
      circuit_q <= cin_circuit;
      data_q <= cin_data;
    end
  end

  // Frame the registered word
  assign start_cell = word_valid_q && first_q;
  assign continue_cell = word_valid_q && !first_q && in_cell_q;
  assign last_word = continue_cell && word_count_q == LAST_WORD;

  assign write_enable = line_active && (start_cell || continue_cell);
  assign write_word = start_cell ? 4'd0 : word_count_q;
  assign write_data = data_q;
  assign write_circuit = circuit_q;
  assign write_commit = line_active && last_word;

  always_comb begin
    in_cell_next = in_cell_q;
    word_count_next = word_count_q;
    if (start_cell) begin
      in_cell_next = 1'b1;
      word_count_next = 4'd1;
    end else if (last_word) begin
      in_cell_next = 1'b0;
      word_count_next = '0;
    end else if (continue_cell) begin
      word_count_next = word_count_q + 4'd1;
    end
  end

  always_ff @(posedge clk_line or negedge core_rst_line_n) begin
    if (!core_rst_line_n) begin
      in_cell_q <= 1'b0;
      word_count_q <= '0;
    end else if (!line_active) begin
      in_cell_q <= 1'b0;
      word_count_q <= '0;
    end else begin
      buffer_owned: assert (!(start_cell && !in_cell_q && stored_cells >= CELLS))
        else $error("cell started with every crossing buffer taken");
      in_cell_q <= in_cell_next;
      word_count_q <= word_count_next;
    end
  end

  // Decide ready for the next cycle
  // Ready must fall right after the word 12 that fills the last buffer, yet
  // stay high inside a cell. So the word accepted at this edge is framed
  // ahead here from the pins, and no first word is ever accepted without a
  // buffer for it.
  assign completes_next = accept && !cin_first && in_cell_next && word_count_next == LAST_WORD;
  assign cell_open_next = (accept && cin_first) || (in_cell_next && !completes_next);
  assign stored_cells_next = stored_cells + 3'(write_commit) + 3'(completes_next);
  assign ready_next = line_active && core_ready_line && (cell_open_next || stored_cells_next < CELLS);

  // Clear ready at once on either reset
  // The line reset for ready is released through its own reset synchronizer,
  // never straight from the pin. A release from the pin could raise ready
  // while the synchronized reset above has not yet reached the framing, and
  // the next word would be accepted and then lost.
  qm_reset_sync u_ready_reset_sync (
    .clk       (clk_line),
    .rst_in_n  (rst_line_n),
    .test_mode (test_mode),
    .rst_out_n (line_rst_n)
  );

  assign ready_clear_n = line_rst_n && core_rst_line_n;

  always_ff @(posedge clk_line or negedge ready_clear_n) begin
    if (!ready_clear_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign cin_ready = ready_q;

endmodule

// Cell crossing FIFO

module qm_cdc_fifo (
  input  logic        clk_line,
  input  logic        core_rst_line_n,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [3:0]  write_word,
  input  logic [31:0] write_data,
  input  logic [8:0]  write_circuit,
  input  logic        write_commit,
  output logic [2:0]  stored_cells,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        cell_available,
  output logic [8:0]  cell_circuit,
  input  logic        take,
  output logic [31:0] cell_data,
  output logic [3:0]  cell_word,
  output logic        cell_data_valid
);

  localparam int CELLS = 4;
  localparam int WORDS = 13;
  localparam logic [3:0] LAST_WORD = 4'd12;

  logic [31:0] cell_words [CELLS][WORDS];
  logic [31:0] slot_words [WORDS];
  logic [8:0]  cell_circuits [CELLS];
  logic [2:0]  write_gray_q;
  logic [2:0]  write_pointer;
  logic [2:0]  read_gray_line;
  logic [2:0]  write_gray_core;
  logic [2:0]  read_gray_q;
  logic [2:0]  read_pointer;
  logic        reading_q;
  logic [3:0]  word_q;
  logic        start;
  logic        last;

  function automatic logic [2:0] gray_of(logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] binary_of(logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // Write the cell buffers, one gated clock per word
  // The load enable stays in front of the flops although the clock is gated
  // by the same condition, because test mode opens every gate and the words
  // must still hold there.
  for (genvar s = 0; s < CELLS; s++) begin : g_cell
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic        load;
      logic        word_clk;
      logic [31:0] word_q;

      assign load = write_enable && write_pointer[1:0] == 2'(s) && write_word == 4'(w);

      qm_clock_gate u_clock_gate (
        .clk         (clk_line),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (load) begin
          word_q <= write_data;
        end
      end

      assign cell_words[s][w] = word_q;

      // Take the circuit with word 0
      if (w == 0) begin : g_circuit
        logic [8:0] circuit_q;

        always_ff @(posedge word_clk) begin
          if (load) begin
            circuit_q <= write_circuit;
          end
        end

        assign cell_circuits[s] = circuit_q;
      end
    end
  end

  // Publish the write pointer after word 12
  assign write_pointer = binary_of(write_gray_q);

  always_ff @(posedge clk_line or negedge core_rst_line_n) begin
    if (!core_rst_line_n) begin
      write_gray_q <= '0;
    end else if (write_commit) begin
      write_gray_q <= gray_of(write_pointer + 3'd1);
    end
  end

  // Count the cells held, as seen by the line side
  qm_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'd0)
  ) u_read_pointer_sync (
    .clk   (clk_line),
    .rst_n (core_rst_line_n),
    .d     (read_gray_q),
    .q     (read_gray_line)
  );

  assign stored_cells = write_pointer - binary_of(read_gray_line);

  // Bring the write pointer to the core
  qm_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'd0)
  ) u_write_pointer_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_core)
  );

  // Read a cell word by word
  assign cell_available = write_gray_core != read_gray_q && !reading_q;
  assign start = take && cell_available;
  assign last = reading_q && word_q == LAST_WORD;
  assign read_pointer = binary_of(read_gray_q);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reading_q <= 1'b0;
      word_q <= '0;
      read_gray_q <= '0;
    end else if (start) begin
      reading_q <= 1'b1;
      word_q <= 4'd1;
    end else if (last) begin
      reading_q <= 1'b0;
      word_q <= '0;
      read_gray_q <= gray_of(read_pointer + 3'd1);
    end else if (reading_q) begin
      word_q <= word_q + 4'd1;
    end
  end

  // Select the word straight from the buffers
  // The buffer flops are written in clk_line and read here without a
  // synchronizer. A cell is read only after its pointer has passed the
  // synchronizer, and its slot is not written again until the read pointer
  // has come back, so the selected word is stable whenever it is used.
  assign slot_words = cell_words[read_pointer[1:0]];
  assign cell_data = word_q <= LAST_WORD ? slot_words[word_q] : '0;
  assign cell_circuit = cell_circuits[read_pointer[1:0]];
  assign cell_word = word_q;
  assign cell_data_valid = start || reading_q;

endmodule

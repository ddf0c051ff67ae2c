// Cell-memory controller model on the east port

`timescale 1ns / 1ps

module qm_east_controller (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cm_valid,
  input  logic        cm_first,
  input  logic [11:0] cm_slot,
  input  logic [31:0] cm_data,
  output logic        cm_ready
);

  import qm_bench_pkg::*;
  import qm_scoreboard_pkg::*;

  // Ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  int        ready_mode = READY_HIGH;
  int        ready_percent = 50;
  qm_random  random = new(2);
  word_t     words[WORDS];
  int        index = 0;
  int        slot = 0;
  bit        offered = 0;
  longint    first_cycle = 0;
  logic      last_valid = 0;
  logic      last_ready = 0;
  logic      last_first = 0;
  logic [11:0] last_slot = 0;
  logic [31:0] last_data = 0;
  longint    cells = 0;
  longint    words_accepted = 0;
  longint    word0_cycles[$];
  bit        record_word0 = 0;
  longint    edges = 0;

  initial begin
    cm_ready = 1'b0;
  end

  function automatic void seed(longint unsigned value);
    random = new(value);
  endfunction

  always @(posedge clk_core) begin
    longint cycle;
    bit initializing;
    cycle = board.sample_cycle();
    initializing = !rst_core_n || board.core_reset_active || board.phase0 < 0;

    edges++;
    if (initializing) begin
      if (cm_valid && edges > 3) board.error("cm_valid high in reset or initialization");
      index = 0;
      offered = 0;
    end else begin
      // Check the hold rule
      if (last_valid && !last_ready) begin
        if (!cm_valid || cm_first != last_first || cm_slot != last_slot || cm_data != last_data) begin
          board.error("east word changed or withdrawn while cm_ready was low");
        end
      end

      // Note word 0 when it is first offered
      if (cm_valid && cm_first && index == 0 && !offered) begin
        offered = 1;
        first_cycle = cycle;
        board.east_offer(int'(cm_slot), cycle);
      end

      // Take an accepted word
      if (cm_valid && cm_ready) begin
        if (cm_first && index != 0) begin
          board.error($sformatf("cm_first on word %0d of the cell on slot %0d", index, slot));
          index = 0;
          offered = 1;
          first_cycle = cycle;
          board.east_offer(int'(cm_slot), cycle);
        end
        if (!cm_first && index == 0) begin
          board.error("east word without cm_first where word 0 was due");
        end else begin
          if (index == 0) slot = int'(cm_slot);
          if (int'(cm_slot) != slot) board.error($sformatf("cm_slot changed from %0d to %0d inside a cell", slot, cm_slot));
          words[index] = cm_data;
          words_accepted++;
          board.east_word(slot, index, cm_data, cycle);
          index++;
          if (index == WORDS) begin
            cells++;
            if (record_word0) word0_cycles.push_back(first_cycle);
            board.east_cell(slot, words, first_cycle, cycle);
            index = 0;
            offered = 0;
          end
        end
      end
    end

    if (!cm_ready) board.cm_ready_low_cycle = cycle;
    last_valid = cm_valid;
    last_ready = cm_ready;
    last_first = cm_first;
    last_slot = cm_slot;
    last_data = cm_data;

    // Drive ready for the next cycle
    case (ready_mode)
      READY_HIGH: cm_ready <= 1'b1;
      READY_LOW: cm_ready <= 1'b0;
      default: cm_ready <= random.chance(ready_percent);
    endcase
  end

endmodule

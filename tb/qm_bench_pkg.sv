// Bench types and cell records

`timescale 1ns / 1ps

package qm_bench_pkg;

  `include "qm_bench_config.svh"

  localparam int CIRCUITS = BENCH_CIRCUITS;
  localparam int SLOTS = 4096;
  localparam int WORDS = 13;
  localparam int CELL_TIME = 13;
  localparam int LINK_WINDOW = 26;
  localparam int RESPONSE_LIMIT = 16;
  localparam int LATENCY_LIMIT = 8;
  localparam int THRESHOLD_RESET = 4096;

  // Management opcodes
  localparam int OP_NONE = 0;
  localparam int OP_THRESHOLD = 1;
  localparam int OP_CONTROL = 2;
  localparam int OP_READ = 3;
  localparam int OP_READ_CLEAR = 4;

  // Expected outcome at admission
  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_ADMIT = 1;
  localparam int EXPECT_DISCARD = 2;

  // Cell fates
  localparam int FATE_PENDING = 0;
  localparam int FATE_ADMITTED = 1;
  localparam int FATE_DISCARDED = 2;
  localparam int FATE_CONSUMED = 3;
  localparam int FATE_LINE_DROPPED = 4;
  localparam int FATE_VOID = 5;

  // Slot states
  localparam int SLOT_FREE = 0;
  localparam int SLOT_STREAMING = 1;
  localparam int SLOT_QUEUED = 2;
  localparam int SLOT_HELD = 3;

  typedef logic [31:0] word_t;

  typedef class qm_response;

  // Pick one of two strings; a plain ?: pads the shorter literal with spaces
  function automatic string choose(bit condition, string yes, string no);
    if (condition) return yes;
    return no;
  endfunction

  // Seeded generator, independent of the simulator's own
  class qm_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      if (high <= low) return low;
      span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function word_t word();
      return word_t'(next() >> 11);
    endfunction
  endclass

  // One cell as the bench sent it, and what became of it
  class qm_cell;
    int id;
    int circuit;
    bit eof;
    bit clp;
    bit management;
    bit read;
    bit clear;
    word_t command;
    word_t words[WORDS];
    int frame = -1;
    bit first_of_frame;
    int outcome = EXPECT_ANY;
    int fate = FATE_PENDING;
    bit uncertain;
    longint commit_ps = -1;
    longint avail_edge = -1;
    int slot = -1;
    longint east_first = -1;
    longint east_last = -1;
    bit dequeued;
    bit pushed;
    bit doomed;
    bit doomed_partly;
    bit must_be_pushed;
    longint must_since = -1;
    bit probe;
    qm_cell previous;
    int truncate_at = 0;
    int control_value = -1;
    int threshold_circuit = -1;
    int threshold_value = -1;
    bit expect_response = 1;
    qm_response response;
    int epoch;

    function string name();
      if (management) return $sformatf("management cell %0d (command %08h)", id, command);
      return $sformatf("cell %0d (circuit %0d, frame %0d%s)", id, circuit, frame, choose(eof, ", EOF", ""));
    endfunction
  endclass

  // Build the 13 words of a data cell
  function automatic void fill_data_words(qm_cell entry, qm_random random);
    word_t header;
    header = random.word();
    header[1] = entry.eof;
    header[0] = entry.clp;
    entry.words[0] = header;
    entry.words[1] = word_t'(entry.id);
    entry.words[2] = {7'd0, entry.circuit[8:0], 16'h5a5a};
    for (int i = 3; i < WORDS; i++) begin
      entry.words[i] = random.word() ^ word_t'(entry.id * (i + 7));
    end
    // Keep the last word non-zero, since response cells end in zeros.
    entry.words[WORDS - 1][0] = 1'b1;
  endfunction

  // Build a management command word
  function automatic word_t command_word(int opcode, int tag, int circuit, int value);
    word_t command;
    command = '0;
    command[31:28] = opcode[3:0];
    command[27:24] = tag[3:0];
    command[23:15] = circuit[8:0];
    command[12:0] = value[12:0];
    return command;
  endfunction

  // One dequeue request and its answer
  class qm_request;
    int circuit;
    longint not_before = -1;
    longint accept_cycle = -1;
    longint response_cycle = -1;
    bit done;
    bit empty;
    int slot = -1;
    qm_cell entry;
  endclass

  // Parsed response cell
  class qm_response;
    word_t words[WORDS];
    int slot;
    longint first_cycle;
    longint consume_low;
    longint consume_high;
    qm_cell request;

    // Counts returned by earlier reads and clears since the core reset
    longint dropped_before;
    longint pushed_before;

    function int head_slot();
      return int'(words[2][27:16]);
    endfunction
    function int tail_slot();
      return int'(words[2][11:0]);
    endfunction
    function int frames();
      return int'(words[3][28:16]);
    endfunction
    function int threshold();
      return int'(words[3][12:0]);
    endfunction
    function bit empty();
      return words[4][31];
    endfunction
    function bit arriving();
      return words[4][30];
    endfunction
    function bit discarding();
      return words[4][29];
    endfunction
    function bit keeps_eof();
      return words[4][28];
    endfunction
    function bit under_pushout();
      return words[4][27];
    endfunction
    function bit partly_dequeued();
      return words[4][26];
    endfunction
    function bit tail_eof();
      return words[4][25];
    endfunction
    function int depth();
      return int'(words[4][12:0]);
    endfunction
    function longint unsigned dropped();
      return longint'(words[5]);
    endfunction
    function longint unsigned pushed();
      return longint'(words[6]);
    endfunction
    function longint dropped_total();
      return dropped_before + longint'(words[5]);
    endfunction
    function longint pushed_total();
      return pushed_before + longint'(words[6]);
    endfunction
    function int free_slots();
      return int'(words[7][12:0]);
    endfunction
    function int control();
      return int'(words[8]);
    endfunction
    function longint unsigned cycles();
      return longint'(words[9]);
    endfunction
  endclass

endpackage

// Clock gates of management and the east port

`timescale 1ns / 1ps

module qm_core_gate_check;

  localparam int GATES = 6;
  localparam logic [3:0] OPCODE_READ = 4'd3;
  localparam logic [3:0] OPCODE_READ_CLEAR = 4'd4;

  typedef enum int {
    DROPPED,
    PUSHED_OUT,
    COMMAND,
    GATHER,
    FIFO,
    SKID
  } gate_t;

  string names [GATES] = '{"u_mgmt.u_dropped_gate", "u_mgmt.u_pushed_out_gate", "u_mgmt.u_command_gate",
                           "u_mgmt.u_gather_gate", "u_east_out.u_fifo_gate", "u_east_out.u_skid_gate"};

  wire clk = tb_core.clk_core;
  wire rst_n = tb_core.dut.core_rst_n;
  wire test_enable = tb_core.dut.test_enable;

  // Count the pulses of each gated clock
  int     pulses [GATES];
  bit     expected [GATES];
  bit     judged = 1'b0;
  longint pulses_seen [GATES];
  longint loads_skipped [GATES];
  int     shown = 0;
  int     clears = 0;
  int     clears_with_event = 0;

  always @(posedge tb_core.dut.u_mgmt.dropped_clk) pulses[DROPPED]++;
  always @(posedge tb_core.dut.u_mgmt.pushed_out_clk) pulses[PUSHED_OUT]++;
  always @(posedge tb_core.dut.u_mgmt.command_clk) pulses[COMMAND]++;
  always @(posedge tb_core.dut.u_mgmt.gather_clk) pulses[GATHER]++;
  always @(posedge tb_core.dut.u_east_out.fifo_clk) pulses[FIFO]++;
  always @(posedge tb_core.dut.u_east_out.skid_clk) pulses[SKID]++;

  function automatic void fail(string message);
    tb_core.errors++;
    shown++;
    if (shown <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // Management signals
  wire        drop = tb_core.dut.u_mgmt.drop;
  wire        pushout = tb_core.dut.u_mgmt.pushout;
  wire        busy = tb_core.dut.u_mgmt.busy_q;
  wire [3:0]  phase = tb_core.dut.u_mgmt.phase;
  wire [31:0] read_data = tb_core.dut.u_mgmt.read_data;
  wire [31:0] command = tb_core.dut.u_mgmt.command_q;
  wire [8:0]  circuit = command[23:15];
  wire        live = tb_core.dut.u_mgmt.victim_active && tb_core.dut.u_mgmt.victim_circuit == circuit;
  wire [31:0] state0 = tb_core.dut.u_mgmt.state_read_data0;
  wire [31:0] state1 = tb_core.dut.u_mgmt.state_read_data1;
  wire        gather = busy && phase == 4'd10 && (command[31:28] == OPCODE_READ || command[31:28] == OPCODE_READ_CLEAR);
  wire        clear = gather && command[31:28] == OPCODE_READ_CLEAR;

  // East port signals
  wire        consume = tb_core.dut.u_east_out.consume;
  wire [1:0]  fifo_count = tb_core.dut.u_east_out.fifo_count_q;
  wire        word_valid = tb_core.dut.u_east_out.word_valid_q;
  wire [45:0] word = {tb_core.dut.u_east_out.word_slot_q, tb_core.dut.u_east_out.word_first_q,
                      tb_core.dut.u_east_out.word_last_q, tb_core.dut.u_east_out.word_data_q};
  wire [45:0] upstream = tb_core.dut.u_east_out.upstream;
  wire        load_port = !tb_core.cm_valid || tb_core.cm_ready;

  // Ungated copies, loaded on every edge as the registers were before
  logic [31:0] dropped_copy;
  logic [31:0] pushed_out_copy;
  logic [31:0] command_copy;
  logic [31:0] response_copy [8];
  logic [45:0] fifo_copy [3];
  logic [45:0] skid_copy;
  bit          command_known = 1'b0;
  bit          response_known = 1'b0;
  bit          fifo_known [3] = '{1'b0, 1'b0, 1'b0};
  bit          skid_known = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_copy <= '0;
      pushed_out_copy <= '0;
      judged = 1'b0;
    end else begin
      logic [45:0] next_fifo [3];
      bit          next_known [3];
      logic [1:0]  fill;

      // Note what each gate must pass at this edge
      expected[DROPPED] = test_enable || drop || clear;
      expected[PUSHED_OUT] = test_enable || pushout || clear;
      expected[COMMAND] = test_enable || (busy && phase == 4'd6);
      expected[GATHER] = test_enable || gather;
      expected[FIFO] = test_enable || (consume && fifo_count != 2'd0) || (word_valid && !(consume && fifo_count == 2'd0));
      expected[SKID] = test_enable || (!load_port && consume);
      judged = 1'b1;
      if (clear) begin
        clears++;
        if (drop || pushout) clears_with_event++;
      end

      // A read and clear restarts the counters from the events of its
      // sample cycle
      dropped_copy <= clear ? 32'(drop) : dropped_copy + 32'(drop);
      pushed_out_copy <= clear ? 32'(pushout) : pushed_out_copy + 32'(pushout);

      if (busy && phase == 4'd6) begin
        command_copy <= read_data;
        command_known <= 1'b1;
      end

      if (gather) begin
        response_copy[0] <= command;
        response_copy[1] <= {4'd0, live ? tb_core.dut.u_mgmt.victim_head : state0[11:0], 4'd0, state0[27:16]};
        response_copy[2] <= {3'd0, live ? tb_core.dut.u_mgmt.victim_frames : state1[12:0], 3'd0, state1[28:16]};
        response_copy[3] <= {live ? tb_core.dut.u_mgmt.victim_empty : state0[14], state0[29], state0[30], state0[31], live,
                             live ? tb_core.dut.u_mgmt.victim_partly : state0[15], state0[28], 12'd0,
                             tb_core.dut.u_mgmt.read_depth};
        response_copy[4] <= tb_core.dut.u_mgmt.dropped_q;
        response_copy[5] <= tb_core.dut.u_mgmt.pushed_out_q;
        response_copy[6] <= 32'(tb_core.dut.u_mgmt.free_count);
        response_copy[7] <= tb_core.dut.u_mgmt.cycles_q;
        response_known <= 1'b1;
      end

      // Shift and fill the FIFO copy as the ungated register did
      next_fifo = fifo_copy;
      next_known = fifo_known;
      fill = fifo_count;
      if (consume && fifo_count != 2'd0) begin
        next_fifo[0] = next_fifo[1];
        next_fifo[1] = next_fifo[2];
        next_known[0] = next_known[1];
        next_known[1] = next_known[2];
        fill = fill - 2'd1;
      end
      if (word_valid && !(consume && fifo_count == 2'd0)) begin
        next_fifo[fill] = word;
        next_known[fill] = 1'b1;
      end
      fifo_copy <= next_fifo;
      fifo_known <= next_known;

      if (!load_port && consume) begin
        skid_copy <= upstream;
        skid_known <= 1'b1;
      end
    end
  end

  // Compare pulses and registers once a cycle
  always @(negedge clk) begin
    if (rst_n && judged) begin
      logic [31:0] response [8];

      for (int g = 0; g < GATES; g++) begin
        pulses_seen[g] += longint'(pulses[g]);
        if (!expected[g]) loads_skipped[g]++;
        if (pulses[g] != int'(expected[g])) begin
          fail($sformatf("%s: %0d pulses, expected %0d", names[g], pulses[g], int'(expected[g])));
        end
      end

      if (tb_core.dut.u_mgmt.dropped_q !== dropped_copy) begin
        fail($sformatf("dropped_q %0d, ungated copy %0d", tb_core.dut.u_mgmt.dropped_q, dropped_copy));
      end
      if (tb_core.dut.u_mgmt.pushed_out_q !== pushed_out_copy) begin
        fail($sformatf("pushed_out_q %0d, ungated copy %0d", tb_core.dut.u_mgmt.pushed_out_q, pushed_out_copy));
      end
      if (command_known && command !== command_copy) begin
        fail($sformatf("command_q %h, ungated copy %h", command, command_copy));
      end

      response[0] = tb_core.dut.u_mgmt.response_command_q;
      response[1] = tb_core.dut.u_mgmt.head_tail_q;
      response[2] = tb_core.dut.u_mgmt.frames_threshold_q;
      response[3] = tb_core.dut.u_mgmt.flags_depth_q;
      response[4] = tb_core.dut.u_mgmt.dropped_sample_q;
      response[5] = tb_core.dut.u_mgmt.pushed_out_sample_q;
      response[6] = 32'(tb_core.dut.u_mgmt.free_sample_q);
      response[7] = tb_core.dut.u_mgmt.cycles_sample_q;
      for (int r = 0; r < 8; r++) begin
        if (response_known && response[r] !== response_copy[r]) begin
          fail($sformatf("response register %0d holds %h, ungated copy %h", r, response[r], response_copy[r]));
        end
      end

      for (int i = 0; i < 3; i++) begin
        if (fifo_known[i] && tb_core.dut.u_east_out.fifo_q[i] !== fifo_copy[i]) begin
          fail($sformatf("east FIFO entry %0d holds %h, ungated copy %h", i, tb_core.dut.u_east_out.fifo_q[i],
                         fifo_copy[i]));
        end
      end
      if (skid_known && tb_core.dut.u_east_out.skid_q !== skid_copy) begin
        fail($sformatf("east skid register holds %h, ungated copy %h", tb_core.dut.u_east_out.skid_q, skid_copy));
      end
    end
    foreach (pulses[g]) pulses[g] = 0;
    judged = 1'b0;
  end

  // Report what each gate did, for the run script to total
  final begin
    for (int g = 0; g < GATES; g++) begin
      $display("gate figures: %s pulses %0d skipped %0d", names[g], pulses_seen[g], loads_skipped[g]);
    end
    $display("clear figures: %0d reads and clears, %0d with an event in the sample cycle", clears, clears_with_event);
  end

endmodule

bind tb_core qm_core_gate_check u_gate_check ();

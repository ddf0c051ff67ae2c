// Clock gates of the depth groups

`timescale 1ns / 1ps

module qm_clock_gate_check;

  import qm_bench_pkg::*;
  import qm_scoreboard_pkg::*;

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = (CIRCUITS + GROUP_SIZE - 1) / GROUP_SIZE;

  wire        clk = dharana_qm_tb.clk_core;
  wire        rst_n = dharana_qm_tb.dut.u_depth.rst_n;
  wire        test_enable = dharana_qm_tb.test_mode || dharana_qm_tb.scan_en;
  wire        enqueue_valid = dharana_qm_tb.dut.u_depth.enqueue_valid;
  wire [8:0]  enqueue_circuit = dharana_qm_tb.dut.u_depth.enqueue_circuit;
  wire        dequeue_valid = dharana_qm_tb.dut.u_depth.dequeue_valid;
  wire [8:0]  dequeue_circuit = dharana_qm_tb.dut.u_depth.dequeue_circuit;
  wire        pushout_valid = dharana_qm_tb.dut.u_depth.pushout_valid;
  wire [8:0]  pushout_circuit = dharana_qm_tb.dut.u_depth.pushout_circuit;

  longint  cycle = 0;
  bit      reset_seen = 0;
  realtime reset_fall_ns = -1.0;
  bit      announced = 0;

  always @(posedge clk) cycle++;

  always @(negedge rst_n) begin
    reset_seen = 1;
    reset_fall_ns = $realtime;
  end

  // Count the pulses of each group clock between two falling core edges, and
  // expect one exactly when an update bus named the group at the last rising
  // edge or the test enable is high. Cycles that a core reset touches are
  // not judged.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    int      pulses = 0;
    bit      work_q = 0;
    bit      expected = 0;
    bit      armed = 0;
    realtime armed_ns = 0.0;

    always @(posedge dharana_qm_tb.dut.u_depth.g_group[g].g_present.group_clk) pulses++;

    always @(posedge clk) begin
      work_q <= (enqueue_valid && enqueue_circuit[8:4] == 5'(g))
                || (dequeue_valid && dequeue_circuit[8:4] == 5'(g))
                || (pushout_valid && pushout_circuit[8:4] == 5'(g));
    end

    always @(negedge clk) begin
      if (armed && rst_n && reset_fall_ns < armed_ns) begin
        if (pulses != int'(expected)) begin
          board.error($sformatf("depth group %0d (circuits %0d to %0d): %0d clock pulses in cycle %0d, expected %0d (%s)",
                                g, g * GROUP_SIZE, g * GROUP_SIZE + GROUP_SIZE - 1, pulses, cycle, int'(expected),
                                choose(expected, "an update or the test enable", "no update")));
        end
        if (!announced && g == 0) begin
          announced = 1;
          $display("[%0.1f ns] clock gates of %0d depth groups under check", $realtime, GROUPS);
        end
      end
      pulses = 0;
      expected = work_q || test_enable;
      armed = reset_seen && rst_n;
      armed_ns = $realtime;
    end
  end

endmodule

bind dharana_qm_tb qm_clock_gate_check u_clock_gate_check ();

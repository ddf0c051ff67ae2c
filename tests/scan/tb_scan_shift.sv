// Scan shift testbench

`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 256;

  logic        clk_core = 1'b0;
  logic        clk_line = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_line_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        cin_valid = 1'b0;
  logic        cin_ready;
  logic        cin_first = 1'b0;
  logic [8:0]  cin_circuit = '0;
  logic [31:0] cin_data = '0;
  logic        cm_valid;
  logic        cm_ready = 1'b0;
  logic        cm_first;
  logic [11:0] cm_slot;
  logic [31:0] cm_data;
  logic        sch_deq_valid = 1'b0;
  logic        sch_deq_ready;
  logic [8:0]  sch_deq_circuit = '0;
  logic        sch_rsp_valid;
  logic [11:0] sch_rsp_slot;
  logic        sch_rsp_eof;
  logic        sch_rsp_clp;
  logic        sch_rsp_empty;
  logic        sch_rel_valid = 1'b0;
  logic        sch_rel_ready;
  logic [11:0] sch_rel_slot = '0;

  dharana_qm dut (.*);

  int length [CHAINS];
  int invert [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int cycles;
  int seed;

  // Both clocks shift at 25 MHz from the tester
  task automatic shift_cycle();
    #20 clk_core = 1'b1;
    clk_line = 1'b1;
    #20 clk_core = 1'b0;
    clk_line = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan: no +length%0d given", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        invert[chain] = 0;
      end
      // A chain that could not be traced comes with length 0 and is skipped
      if (length[chain] < 0 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan: chain %0d length %0d out of range", chain, length[chain]);
      end
      cycles = (length[chain] + EXTRA_BITS > cycles) ? length[chain] + EXTRA_BITS : cycles;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom());
      end
    end
    $display("scan: shifting %0d bits through %0d chains, seed %0d", cycles, CHAINS, seed);

    // Present each bit in the low phase, and compare the output of the
    // chain before the next rising edge moves it on.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] &&
            scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain][0])) begin
          errors[chain]++;
          if (first_error[chain] < 0) begin
            first_error[chain] = cycle;
          end
        end
      end
      #10;
      shift_cycle();
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        continue;
      end else if (errors[chain] == 0) begin
        $display("scan: chain %0d (%0d flops) PASS, %0d bits out as shifted in", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        $display("scan: chain %0d (%0d flops) FAIL, %0d of %0d bits wrong, first at cycle %0d", chain,
                 length[chain], errors[chain], cycles - length[chain], first_error[chain]);
      end
    end
    $finish;
  end

endmodule

// Four-state check of the control outputs

`timescale 1ns / 1ps

module qm_xcheck_tb;

  logic        clk_core = 1'b0;
  logic        clk_line = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_line_n = 1'b1;
  logic [15:0] scan_out;
  logic        cin_valid = 1'b0;
  logic        cin_ready;
  logic        cin_first = 1'b0;
  logic [8:0]  cin_circuit = '0;
  logic [31:0] cin_data = '0;
  logic        cm_valid;
  logic        cm_ready = 1'b1;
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

  int  errors = 0;
  int  samples = 0;
  bit  checking = 0;
  int  slots[$];
  int  cells_out = 0;
  int  responses = 0;

  dharana_qm dut (
    .clk_core        (clk_core),
    .clk_line        (clk_line),
    .rst_core_n      (rst_core_n),
    .rst_line_n      (rst_line_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .cin_valid       (cin_valid),
    .cin_ready       (cin_ready),
    .cin_first       (cin_first),
    .cin_circuit     (cin_circuit),
    .cin_data        (cin_data),
    .cm_valid        (cm_valid),
    .cm_ready        (cm_ready),
    .cm_first        (cm_first),
    .cm_slot         (cm_slot),
    .cm_data         (cm_data),
    .sch_deq_valid   (sch_deq_valid),
    .sch_deq_ready   (sch_deq_ready),
    .sch_deq_circuit (sch_deq_circuit),
    .sch_rsp_valid   (sch_rsp_valid),
    .sch_rsp_slot    (sch_rsp_slot),
    .sch_rsp_eof     (sch_rsp_eof),
    .sch_rsp_clp     (sch_rsp_clp),
    .sch_rsp_empty   (sch_rsp_empty),
    .sch_rel_valid   (sch_rel_valid),
    .sch_rel_ready   (sch_rel_ready),
    .sch_rel_slot    (sch_rel_slot)
  );

  always #5.0 clk_core = ~clk_core;

  initial begin
    #3.17;
    forever #6.43 clk_line = ~clk_line;
  end

  // Report one unknown output
  task automatic unknown(string name);
    errors++;
    if (errors <= 20) $display("ERROR %0.1f ns: %s is unknown after reset", $realtime, name);
  endtask

  // Check the core-side control outputs on every edge
  always @(posedge clk_core) begin
    if (checking) begin
      samples++;
      if ($isunknown(cm_valid)) unknown("cm_valid");
      if ($isunknown(cm_first)) unknown("cm_first");
      if ($isunknown(sch_deq_ready)) unknown("sch_deq_ready");
      if ($isunknown(sch_rsp_valid)) unknown("sch_rsp_valid");
      if ($isunknown(sch_rsp_empty)) unknown("sch_rsp_empty");
      if ($isunknown(sch_rsp_eof)) unknown("sch_rsp_eof");
      if ($isunknown(sch_rsp_clp)) unknown("sch_rsp_clp");
      if ($isunknown(sch_rel_ready)) unknown("sch_rel_ready");
      if ($isunknown(scan_out)) unknown("scan_out");
      if (cm_valid === 1'b1 && $isunknown(cm_slot)) unknown("cm_slot with cm_valid");
      if (sch_rsp_valid === 1'b1 && sch_rsp_empty === 1'b0 && $isunknown(sch_rsp_slot)) unknown("sch_rsp_slot with a response");
    end
  end

  // Check the line-side control output
  always @(posedge clk_line) begin
    if (checking && $isunknown(cin_ready)) unknown("cin_ready");
  end

  // Controller: toggle cm_ready and count cells
  always @(posedge clk_core) begin
    cm_ready <= ($urandom % 4) != 0;
    if (cm_valid === 1'b1 && cm_ready && cm_first === 1'b1) cells_out++;
  end

  // Scheduler: keep the slots it is given, then return them
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      slots.delete();
      sch_rel_valid <= 1'b0;
    end
    if (sch_rsp_valid === 1'b1) begin
      responses++;
      if (sch_rsp_empty === 1'b0) slots.push_back(int'(sch_rsp_slot));
    end
    if (sch_rel_valid && sch_rel_ready === 1'b1) sch_rel_valid <= 1'b0;
    if (!sch_rel_valid && slots.size() > 0 && rst_core_n) begin
      sch_rel_valid <= 1'b1;
      sch_rel_slot <= 12'(slots.pop_front());
    end
    if (sch_deq_valid && sch_deq_ready === 1'b1) sch_deq_valid <= 1'b0;
    if (!sch_deq_valid && rst_core_n && ($urandom % 8) == 0) begin
      sch_deq_valid <= 1'b1;
      sch_deq_circuit <= 9'($urandom % 4);
    end
  end

  // Send one cell on the west port
  task automatic send_cell(int circuit, logic [31:0] command, bit eof);
    for (int word = 0; word < 13; word++) begin
      cin_valid <= 1'b1;
      cin_first <= word == 0;
      cin_circuit <= 9'(circuit);
      cin_data <= word == 0 ? {30'd0, eof, 1'b0} : word == 1 ? command : $urandom;
      @(posedge clk_line);
      while (cin_ready !== 1'b1) @(posedge clk_line);
    end
    cin_valid <= 1'b0;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while ((sch_rel_ready !== 1'b1 || cin_ready !== 1'b1) && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  // Assert both resets before the first clock edge, so that every
  // asynchronous reset sees a falling edge.
  initial begin
    #1.0;
    rst_core_n = 1'b0;
    rst_line_n = 1'b0;
    $display("xcheck: reset");
    repeat (20) @(posedge clk_line);
    #1.3;
    rst_line_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
    checking = 1;
    wait_ready();
    $display("xcheck: traffic after reset at %0.1f ns", $realtime);
    for (int i = 0; i < 24; i++) send_cell(1 + i % 3, $urandom, i % 4 == 3);
    send_cell(0, 32'h3000_8000, 1);
    send_cell(0, 32'h3100_0000, 1);
    repeat (300) @(posedge clk_core);

    $display("xcheck: line reset in mid-cell");
    fork
      send_cell(2, $urandom, 1);
      begin
        repeat (5) @(posedge clk_line);
        #2.1;
        rst_line_n = 1'b0;
        repeat (10) @(posedge clk_line);
        #2.1;
        rst_line_n = 1'b1;
      end
    join
    for (int i = 0; i < 8; i++) send_cell(1 + i % 3, $urandom, 1);
    repeat (300) @(posedge clk_core);

    $display("xcheck: core reset with slots held");
    #2.7;
    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_line);
    #2.7;
    rst_core_n = 1'b1;
    wait_ready();
    for (int i = 0; i < 8; i++) send_cell(1 + i % 3, $urandom, 1);
    repeat (400) @(posedge clk_core);

    $display("xcheck: %0d samples, %0d cells east, %0d dequeue responses", samples, cells_out, responses);
    if (samples < 1000 || cells_out < 10 || responses < 10) begin
      $display("FAIL: too little traffic to judge");
      $finish;
    end
    if (errors > 0) $display("FAIL: %0d unknown control outputs", errors);
    else $display("PASS: no control output unknown after reset");
    $finish;
  end

endmodule

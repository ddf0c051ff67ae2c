// Circuit state banks
//
// Word layout, one word per circuit in each bank:
//
//   u_state_ram0  11:0 head, 12 head EOF, 13 head CLP, 14 empty,
//                 15 frame partly dequeued, 27:16 tail, 28 tail EOF,
//                 29 frame arriving, 30 discarding, 31 discard keeps EOF
//   u_state_ram1  12:0 queued EOF cells (frames), 28:16 threshold
//
// Schedule per cell time. A read on port 1 is registered at the end of the
// following cycle, so its data are used two phases after the read. A write
// is issued into the port 0 register stage and reaches the macro two
// cycles later.
//
//   phase  port 1 read          port 0 write issued
//   0      dequeue              -
//   1      admission            push-out capture or close
//   5      link                 admission flags (byte 3 of bank 0)
//   6      -                    dequeue (bank 0 bytes 0-1, bank 1 bytes 0-1)
//   8      management           link
//   9      -                    management threshold (bank 1 bytes 2-3)
//   11     push-out             -
//
// Each engine writes only byte lanes that no other engine writes between
// its read and its write. Writes issued one cycle before, in the cycle of
// and one cycle after a read are merged into its data by byte lane, so
// every read sees every earlier write.

module qm_state_mem (
  input  logic        clk,
  input  logic        rst_n,

  output logic [3:0]  phase,
  output logic        running,
  output logic        phase_next_zero,

  input  logic        dequeue_read_valid,
  input  logic [8:0]  dequeue_read_circuit,
  input  logic        admit_read_valid,
  input  logic [8:0]  admit_read_circuit,
  input  logic        link_read_valid,
  input  logic [8:0]  link_read_circuit,
  input  logic        mgmt_read_valid,
  input  logic [8:0]  mgmt_read_circuit,
  input  logic        pushout_read_valid,
  input  logic [8:0]  pushout_read_circuit,
  output logic [8:0]  read_circuit,
  output logic [31:0] read_data0,
  output logic [31:0] read_data1,

  // Write requests: mask and data of bank 1 in the upper half
  input  logic        admit_write_valid,
  input  logic [8:0]  admit_write_circuit,
  input  logic [7:0]  admit_write_mask,
  input  logic [63:0] admit_write_data,
  input  logic        dequeue_write_valid,
  input  logic [8:0]  dequeue_write_circuit,
  input  logic [7:0]  dequeue_write_mask,
  input  logic [63:0] dequeue_write_data,
  input  logic        pushout_write_valid,
  input  logic [8:0]  pushout_write_circuit,
  input  logic [7:0]  pushout_write_mask,
  input  logic [63:0] pushout_write_data,
  input  logic        mgmt_write_valid,
  input  logic [8:0]  mgmt_write_circuit,
  input  logic [7:0]  mgmt_write_mask,
  input  logic [63:0] mgmt_write_data
);

  localparam logic [31:0] INITIAL_WORD0 = 32'h0000_4000;
  localparam logic [31:0] INITIAL_WORD1 = 32'h1000_0000;

  // Initialization sweep and cell time
  logic       initializing_q;
  logic [8:0] sweep_circuit_q;
  logic       sweep_last;

  assign sweep_last = initializing_q && sweep_circuit_q == 9'd511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing_q <= 1'b1;
      sweep_circuit_q <= '0;
      running <= 1'b0;
      phase <= '0;
    end else begin
      if (initializing_q) begin
        sweep_circuit_q <= sweep_circuit_q + 9'd1;
      end
      if (sweep_last) begin
        initializing_q <= 1'b0;
        running <= 1'b1;
        phase <= '0;
      end else if (running) begin
        phase <= (phase == 4'd12) ? 4'd0 : phase + 4'd1;
      end
    end
  end

  assign phase_next_zero = sweep_last || (running && phase == 4'd12);

  // Select the read of this phase
  // The selects are decoded a cycle ahead into one-hot registers, because
  // the read circuit also feeds the depth read, which fans out to every
  // counter group.
  logic [3:0] phase_next;
  logic       select_dequeue_q;
  logic       select_admit_q;
  logic       select_link_q;
  logic       select_mgmt_q;
  logic       select_pushout_q;
  logic       read_valid;

  assign phase_next = (sweep_last || phase == 4'd12) ? 4'd0 : phase + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_dequeue_q <= 1'b0;
      select_admit_q <= 1'b0;
      select_link_q <= 1'b0;
      select_mgmt_q <= 1'b0;
      select_pushout_q <= 1'b0;
    end else begin
      select_dequeue_q <= (running || sweep_last) && phase_next == 4'd0;
      select_admit_q <= running && phase_next == 4'd1;
      select_link_q <= running && phase_next == 4'd5;
      select_mgmt_q <= running && phase_next == 4'd8;
      select_pushout_q <= running && phase_next == 4'd11;
    end
  end

  always_comb begin
    read_valid = (select_dequeue_q && dequeue_read_valid)
                 || (select_admit_q && admit_read_valid)
                 || (select_link_q && link_read_valid)
                 || (select_mgmt_q && mgmt_read_valid)
                 || (select_pushout_q && pushout_read_valid);
    read_circuit = ({9{select_dequeue_q}} & dequeue_read_circuit)
                   | ({9{select_admit_q}} & admit_read_circuit)
                   | ({9{select_link_q}} & link_read_circuit)
                   | ({9{select_mgmt_q}} & mgmt_read_circuit)
                   | ({9{select_pushout_q}} & pushout_read_circuit);
  end

  // Merge the write requests
  logic        write_valid;
  logic [8:0]  write_circuit;
  logic [7:0]  write_mask;
  logic [63:0] write_data;

  always_comb begin
    write_valid = admit_write_valid || dequeue_write_valid || pushout_write_valid
                  || mgmt_write_valid;
    write_circuit = ({9{admit_write_valid}} & admit_write_circuit)
                    | ({9{dequeue_write_valid}} & dequeue_write_circuit)
                    | ({9{pushout_write_valid}} & pushout_write_circuit)
                    | ({9{mgmt_write_valid}} & mgmt_write_circuit);
    write_mask = ({8{admit_write_valid}} & admit_write_mask)
                 | ({8{dequeue_write_valid}} & dequeue_write_mask)
                 | ({8{pushout_write_valid}} & pushout_write_mask)
                 | ({8{mgmt_write_valid}} & mgmt_write_mask);
    write_data = ({64{admit_write_valid}} & admit_write_data)
                 | ({64{dequeue_write_valid}} & dequeue_write_data)
                 | ({64{pushout_write_valid}} & pushout_write_data)
                 | ({64{mgmt_write_valid}} & mgmt_write_data);
    if (initializing_q) begin
      write_valid = 1'b1;
      write_circuit = sweep_circuit_q;
      write_mask = 8'hff;
      write_data = {INITIAL_WORD1, INITIAL_WORD0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      single_writer: assert (32'(admit_write_valid) + 32'(dequeue_write_valid)
                             + 32'(pushout_write_valid) + 32'(mgmt_write_valid) <= 1)
        else $error("two state writes in one cycle at phase %0d", phase);
    end
  end

  // Keep the writes in flight for forwarding
  logic        write1_valid_q;
  logic [8:0]  write1_circuit_q;
  logic [7:0]  write1_mask_q;
  logic [63:0] write1_data_q;
  logic        write2_valid_q;
  logic [8:0]  write2_circuit_q;
  logic [7:0]  write2_mask_q;
  logic [63:0] write2_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write1_valid_q <= 1'b0;
      write2_valid_q <= 1'b0;
    end else begin
      write1_valid_q <= write_valid;
      write2_valid_q <= write1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    write1_circuit_q <= write_circuit;
    write1_mask_q <= write_mask;
    write1_data_q <= write_data;
    write2_circuit_q <= write1_circuit_q;
    write2_mask_q <= write1_mask_q;
    write2_data_q <= write1_data_q;
  end

  // Macros
  logic [31:0] macro_read_data0;
  logic [31:0] macro_read_data1;

  qm_sram_512x32 u_state_ram0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .port0_enable     (write_valid && write_mask[3:0] != 4'd0),
    .port0_write      (1'b1),
    .port0_mask       (write_mask[3:0]),
    .port0_address    (write_circuit),
    .port0_write_data (write_data[31:0]),
    .port0_read_data  (),
    .port1_enable     (read_valid),
    .port1_address    (read_circuit),
    .port1_read_data  (macro_read_data0)
  );

  qm_sram_512x32 u_state_ram1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .port0_enable     (write_valid && write_mask[7:4] != 4'd0),
    .port0_write      (1'b1),
    .port0_mask       (write_mask[7:4]),
    .port0_address    (write_circuit),
    .port0_write_data (write_data[63:32]),
    .port0_read_data  (),
    .port1_enable     (read_valid),
    .port1_address    (read_circuit),
    .port1_read_data  (macro_read_data1)
  );

  // Track the read until its data arrive
  logic       read_pending_q;
  logic [8:0] read_circuit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_circuit_q <= read_circuit;
  end

  // Merge writes in flight into the read data, oldest first
  logic [63:0] merged;

  always_comb begin
    merged = {macro_read_data1, macro_read_data0};
    for (int lane = 0; lane < 8; lane++) begin
      if (write2_valid_q && write2_circuit_q == read_circuit_q && write2_mask_q[lane]) begin
        merged[lane*8 +: 8] = write2_data_q[lane*8 +: 8];
      end
      if (write1_valid_q && write1_circuit_q == read_circuit_q && write1_mask_q[lane]) begin
        merged[lane*8 +: 8] = write1_data_q[lane*8 +: 8];
      end
      if (write_valid && write_circuit == read_circuit_q && write_mask[lane]) begin
        merged[lane*8 +: 8] = write_data[lane*8 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      read_data0 <= merged[31:0];
      read_data1 <= merged[63:32];
    end
  end

endmodule

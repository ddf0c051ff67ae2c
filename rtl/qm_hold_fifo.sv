// Holding FIFO

module qm_hold_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [3:0]  phase,
  input  logic        running,

  input  logic        cell_available,
  input  logic [8:0]  cell_circuit,
  output logic        take,
  input  logic [31:0] cell_data,
  input  logic [3:0]  cell_word,
  input  logic        cell_data_valid,

  output logic        head_valid,
  output logic [8:0]  head_circuit,
  output logic        head_eof,
  output logic        head_clp,
  output logic [5:0]  head_region,
  output logic [8:0]  head_base,
  input  logic        head_pop,
  input  logic        head_release,

  input  logic        mgmt_release,
  input  logic [5:0]  mgmt_region,
  input  logic        stream_release,
  input  logic [5:0]  stream_region,

  input  logic        stream_read_valid,
  input  logic [8:0]  stream_read_address,
  input  logic        mgmt_read_valid,
  input  logic [8:0]  mgmt_read_address,
  output logic [31:0] read_data
);

  localparam int CELLS = 39;
  localparam int REGION_CODES = 64;

  // Regions of the macro, 13 words each
  logic [CELLS-1:0] busy_q;
  logic [5:0]       write_region_q;
  logic [8:0]       write_base_q;
  logic [5:0]       read_region_q;
  logic [8:0]       read_base_q;
  logic [5:0]       queued_q;
  logic [8:0]       fill_base_q;

  // Pad the busy flags to every region code
  // Codes past the last region read as free, so that a read through any
  // 6-bit region number stays inside the vector and synthesis has no
  // undefined value to choose.
  logic [REGION_CODES-1:0] region_busy;

  assign region_busy = REGION_CODES'(busy_q);

  assign take = running && phase == 4'd0 && cell_available && !region_busy[write_region_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '0;
      write_region_q <= '0;
      write_base_q <= '0;
      read_region_q <= '0;
      read_base_q <= '0;
      queued_q <= '0;
    end else begin
      for (int r = 0; r < CELLS; r++) begin
        if ((head_release && read_region_q == 6'(r))
            || (mgmt_release && mgmt_region == 6'(r))
            || (stream_release && stream_region == 6'(r))) begin
          busy_q[r] <= 1'b0;
        end
        if (take && write_region_q == 6'(r)) begin
          busy_q[r] <= 1'b1;
        end
      end

      if (take) begin
        write_region_q <= (write_region_q == 6'(CELLS - 1)) ? 6'd0 : write_region_q + 6'd1;
        write_base_q <= (write_region_q == 6'(CELLS - 1)) ? 9'd0 : write_base_q + 9'd13;
      end
      if (head_pop) begin
        read_region_q <= (read_region_q == 6'(CELLS - 1)) ? 6'd0 : read_region_q + 6'd1;
        read_base_q <= (read_region_q == 6'(CELLS - 1)) ? 9'd0 : read_base_q + 9'd13;
      end
      queued_q <= queued_q + 6'(take) - 6'(head_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      pop_queued: assert (!head_pop || queued_q != 6'd0 || take)
        else $error("holding FIFO pop while empty");
      release_busy: assert (!(stream_release && !region_busy[stream_region]))
        else $error("holding FIFO region %0d released twice", stream_region);
    end
  end

  // Write the words of a cell as they arrive
  always_ff @(posedge clk) begin
    if (take) begin
      fill_base_q <= write_base_q;
    end
  end

  logic [8:0] write_address;

  assign write_address = (take ? write_base_q : fill_base_q) + 9'(cell_word);

  qm_sram_512x32 u_hold_ram (
    .clk              (clk),
    .rst_n            (rst_n),
    .port0_enable     (cell_data_valid),
    .port0_write      (1'b1),
    .port0_mask       (4'b1111),
    .port0_address    (write_address),
    .port0_write_data (cell_data),
    .port0_read_data  (),
    .port1_enable     (stream_read_valid || mgmt_read_valid),
    .port1_address    (stream_read_valid ? stream_read_address : mgmt_read_address),
    .port1_read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_reader: assert (!(stream_read_valid && mgmt_read_valid))
        else $error("two reads of the holding RAM in one cycle");
    end
  end

  // Descriptors, one gated register group per region
  logic [10:0] descriptor [REGION_CODES];

  for (genvar r = 0; r < CELLS; r++) begin : g_descriptor
    logic        entry_clk;
    logic [10:0] entry_q;

    qm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (take && write_region_q == 6'(r)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {cell_data[1], cell_data[0], cell_circuit};
    end

    assign descriptor[r] = entry_q;
  end

  // Fill the codes past the last region with empty descriptors
  for (genvar r = CELLS; r < REGION_CODES; r++) begin : g_no_region
    assign descriptor[r] = '0;
  end

  // Present the oldest cell, or the cell arriving now
  logic bypass;

  assign bypass = queued_q == 6'd0;

  always_comb begin
    if (bypass) begin
      head_valid = take;
      head_circuit = cell_circuit;
      head_eof = cell_data[1];
      head_clp = cell_data[0];
    end else begin
      head_valid = 1'b1;
      head_circuit = descriptor[read_region_q][8:0];
      head_eof = descriptor[read_region_q][10];
      head_clp = descriptor[read_region_q][9];
    end
    head_region = read_region_q;
    head_base = read_base_q;
  end

endmodule

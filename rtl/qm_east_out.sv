// East port stream

module qm_east_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        start,
  input  logic [11:0] start_slot,
  input  logic [5:0]  start_region,
  input  logic [8:0]  start_base,
  input  logic        start_response,

  output logic        read_valid,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic [3:0]  response_word,
  input  logic [31:0] response_data,
  output logic        region_release,
  output logic [5:0]  region,
  output logic        reader_idle,

  output logic        cm_valid,
  input  logic        cm_ready,
  output logic        cm_first,
  output logic [11:0] cm_slot,
  output logic [31:0] cm_data,
  output logic        cell_sent
);

  // Cells waiting to be read, at most two
  logic        queued_q [2];
  logic [11:0] queued_slot_q [2];
  logic [5:0]  queued_region_q [2];
  logic [8:0]  queued_base_q [2];
  logic        queued_response_q [2];

  // Reader
  logic        reading_q;
  logic [11:0] reading_slot_q;
  logic [5:0]  reading_region_q;
  logic        reading_response_q;
  logic [8:0]  address_q;
  logic [3:0]  word_q;
  logic [2:0]  outstanding_q;
  logic        issue;
  logic        last_issue;
  logic        consume;
  logic        load;

  // Issue a read only when the skid FIFO is sure to have room for it
  localparam int DEPTH = 3;

  assign issue = reading_q && outstanding_q < 3'(DEPTH);
  assign last_issue = issue && word_q == 4'd12;
  assign read_valid = issue && !reading_response_q;
  assign read_address = address_q;

  assign reader_idle = (!reading_q || last_issue) && !queued_q[0];
  assign load = (!reading_q || last_issue) && (queued_q[0] || start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_q[0] <= 1'b0;
      queued_q[1] <= 1'b0;
      reading_q <= 1'b0;
      outstanding_q <= '0;
      region_release <= 1'b0;
    end else begin
      // Queue
      if (load) begin
        if (queued_q[0]) begin
          queued_q[0] <= queued_q[1] || start;
          queued_q[1] <= queued_q[1] && start;
        end
      end else if (start) begin
        if (queued_q[0]) begin
          queued_q[1] <= 1'b1;
        end else begin
          queued_q[0] <= 1'b1;
        end
      end

      if (load) begin
        reading_q <= 1'b1;
      end else if (last_issue) begin
        reading_q <= 1'b0;
      end

      outstanding_q <= outstanding_q + 3'(issue) - 3'(consume);
      region_release <= last_issue && !reading_response_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (queued_q[0]) begin
        reading_slot_q <= queued_slot_q[0];
        reading_region_q <= queued_region_q[0];
        reading_response_q <= queued_response_q[0];
        address_q <= queued_base_q[0];
      end else begin
        reading_slot_q <= start_slot;
        reading_region_q <= start_region;
        reading_response_q <= start_response;
        address_q <= start_base;
      end
      word_q <= '0;
    end else if (issue) begin
      address_q <= address_q + 9'd1;
      word_q <= word_q + 4'd1;
    end

    if (load && queued_q[0]) begin
      queued_slot_q[0] <= queued_q[1] ? queued_slot_q[1] : start_slot;
      queued_region_q[0] <= queued_q[1] ? queued_region_q[1] : start_region;
      queued_base_q[0] <= queued_q[1] ? queued_base_q[1] : start_base;
      queued_response_q[0] <= queued_q[1] ? queued_response_q[1] : start_response;
    end else if (!load && start && !queued_q[0]) begin
      queued_slot_q[0] <= start_slot;
      queued_region_q[0] <= start_region;
      queued_base_q[0] <= start_base;
      queued_response_q[0] <= start_response;
    end
    if (start && ((load && queued_q[1]) || (!load && queued_q[0]))) begin
      queued_slot_q[1] <= start_slot;
      queued_region_q[1] <= start_region;
      queued_base_q[1] <= start_base;
      queued_response_q[1] <= start_response;
    end

    if (last_issue) begin
      region <= reading_region_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_room: assert (!(start && queued_q[1]))
        else $error("east stream queue overflow");
    end
  end

  // Tag each word on its way through the macro
  logic        tag_valid_q;
  logic        tag_response_q;
  logic [11:0] tag_slot_q;
  logic        tag_first_q;
  logic        tag_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= 1'b0;
    end else begin
      tag_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    tag_response_q <= reading_response_q;
    tag_slot_q <= reading_slot_q;
    tag_first_q <= word_q == 4'd0;
    tag_last_q <= word_q == 4'd12;
    response_word <= word_q;
  end

  // Capture the word after the macro's falling edge
  logic        word_valid_q;
  logic [11:0] word_slot_q;
  logic        word_first_q;
  logic        word_last_q;
  logic [31:0] word_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= tag_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    word_slot_q <= tag_slot_q;
    word_first_q <= tag_first_q;
    word_last_q <= tag_last_q;
    word_data_q <= tag_response_q ? response_data : read_data;
  end

  // Skid FIFO behind the capture register
  logic [45:0] fifo_q [DEPTH];
  logic [1:0]  fifo_count_q;
  logic        upstream_valid;
  logic [45:0] upstream;
  logic        skid_valid_q;
  logic [45:0] skid_q;

  assign upstream_valid = fifo_count_q != 2'd0 || word_valid_q;
  assign upstream = (fifo_count_q != 2'd0) ? fifo_q[0]
                    : {word_slot_q, word_first_q, word_last_q, word_data_q};
  assign consume = upstream_valid && !skid_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count_q <= '0;
    end else begin
      fifo_count_q <= fifo_count_q + 2'(word_valid_q && !(consume && fifo_count_q == 2'd0))
                      - 2'(consume && fifo_count_q != 2'd0);
    end
  end

  // Clock the skid FIFO only when it shifts or takes a word
  logic fifo_load;
  logic fifo_clk;

  assign fifo_load = (consume && fifo_count_q != 2'd0) || (word_valid_q && !(consume && fifo_count_q == 2'd0));

  qm_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (fifo_load),
    .test_enable (test_enable),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    logic [45:0] next_fifo [DEPTH];
    logic [1:0]  fill;
    for (int i = 0; i < DEPTH; i++) begin
      next_fifo[i] = fifo_q[i];
    end
    fill = fifo_count_q;
    if (consume && fifo_count_q != 2'd0) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        next_fifo[i] = next_fifo[i + 1];
      end
      fill = fill - 2'd1;
    end
    if (word_valid_q && !(consume && fifo_count_q == 2'd0)) begin
      next_fifo[fill] = {word_slot_q, word_first_q, word_last_q, word_data_q};
    end
    for (int i = 0; i < DEPTH; i++) begin
      fifo_q[i] <= next_fifo[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      fifo_room: assert (!(word_valid_q && fifo_count_q == 2'(DEPTH) && !consume))
        else $error("east skid FIFO overflow");
    end
  end

  // Port register and skid register next to the pins
  logic load_port;
  logic port_last_q;

  assign load_port = !cm_valid || cm_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_valid <= 1'b0;
      cm_first <= 1'b0;
      skid_valid_q <= 1'b0;
      cell_sent <= 1'b0;
    end else begin
      cell_sent <= cm_valid && cm_ready && port_last_q;
      if (load_port) begin
        cm_valid <= skid_valid_q || consume;
        cm_first <= skid_valid_q ? skid_q[33] : consume && upstream[33];
        skid_valid_q <= 1'b0;
      end else if (consume) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_port) begin
      if (skid_valid_q) begin
        cm_slot <= skid_q[45:34];
        port_last_q <= skid_q[32];
        cm_data <= skid_q[31:0];
      end else begin
        cm_slot <= upstream[45:34];
        port_last_q <= upstream[32];
        cm_data <= upstream[31:0];
      end
    end
  end

  // Clock the skid register only when the port stalls a word
  logic skid_load;
  logic skid_clk;

  assign skid_load = !load_port && consume;

  qm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_q <= upstream;
    end
  end

endmodule

// Admission and linking

module qm_admit #(
  parameter int CIRCUITS = 512
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  phase,
  input  logic        running,

  input  logic        head_valid,
  input  logic [8:0]  head_circuit,
  input  logic        head_eof,
  input  logic        head_clp,
  input  logic [5:0]  head_region,
  input  logic [8:0]  head_base,
  output logic        head_pop,
  output logic        head_release,

  input  logic        response_pending,
  output logic        response_done,
  output logic        mgmt_consume,
  output logic [5:0]  mgmt_region,
  output logic [8:0]  mgmt_base,
  output logic        drop,

  input  logic        reader_idle,
  output logic        east_start,
  output logic [11:0] east_slot,
  output logic [5:0]  east_region,
  output logic [8:0]  east_base,
  output logic        east_response,
  input  logic        cell_sent,

  input  logic        slot_available,
  input  logic [11:0] allocate_slot,
  output logic        allocate,

  output logic        depth_valid,
  output logic [8:0]  depth_circuit,
  input  logic [12:0] read_depth,

  output logic        state_read_valid,
  output logic [8:0]  state_read_circuit,
  output logic        link_read_valid,
  output logic [8:0]  link_read_circuit,
  input  logic [31:0] state_read_data0,
  input  logic [31:0] state_read_data1,
  output logic        state_write_valid,
  output logic [8:0]  state_write_circuit,
  output logic [7:0]  state_write_mask,
  output logic [63:0] state_write_data,

  output logic        link_valid,
  output logic [3:0]  link_mask,
  output logic [11:0] link_slot,
  output logic [31:0] link_data,

  input  logic        victim_active,
  input  logic [8:0]  victim_circuit,
  input  logic [8:0]  candidate_circuit,
  output logic        candidate_unlinked,
  output logic        slot_wanted
);

  // Latch the cell to decide at phase 0
  logic       cell_valid_q;
  logic [8:0] cell_circuit_q;
  logic       cell_eof_q;
  logic       cell_clp_q;
  logic [5:0] cell_region_q;
  logic [8:0] cell_base_q;
  logic       cell_response_q;
  logic       cell_mgmt_q;
  logic       cell_in_range_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid_q <= 1'b0;
    end else if (running && phase == 4'd0) begin
      cell_valid_q <= response_pending || head_valid;
    end else if (phase == 4'd4) begin
      cell_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 4'd0) begin
      cell_response_q <= response_pending;
      cell_region_q <= head_region;
      cell_base_q <= head_base;
      if (response_pending) begin
        cell_circuit_q <= '0;
        cell_eof_q <= 1'b1;
        cell_clp_q <= 1'b0;
        cell_mgmt_q <= 1'b0;
        cell_in_range_q <= 1'b1;
      end else begin
        cell_circuit_q <= head_circuit;
        cell_eof_q <= head_eof;
        cell_clp_q <= head_clp;
        cell_mgmt_q <= head_circuit == 9'd0;
        cell_in_range_q <= 32'(head_circuit) < CIRCUITS;
      end
    end
  end

  // Read state and depth at phase 1
  assign state_read_valid = cell_valid_q;
  assign state_read_circuit = cell_circuit_q;

  // Compare with the threshold at phase 3
  logic       at_threshold_q;
  logic       arriving_q;
  logic       discarding_q;
  logic       keep_eof_q;
  logic [4:0] tail_byte_q;
  logic       marked_q;

  always_ff @(posedge clk) begin
    if (phase == 4'd3) begin
      at_threshold_q <= read_depth >= state_read_data1[28:16];
      arriving_q <= state_read_data0[29];
      discarding_q <= state_read_data0[30];
      keep_eof_q <= state_read_data0[31];
      tail_byte_q <= state_read_data0[28:24];
      marked_q <= victim_active && victim_circuit == cell_circuit_q;
    end
  end

  // Decide at phase 4
  logic [2:0] unsent_q;
  logic       decide;
  logic       first;
  logic       marked;
  logic       queue_cell;
  logic       discard;
  logic       room;
  logic       admit;
  logic       new_arriving;
  logic       new_discarding;
  logic       new_keep_eof;

  assign decide = cell_valid_q && phase == 4'd4;
  assign first = !arriving_q;
  assign marked = marked_q;
  assign room = unsent_q < 3'd2;

  always_comb begin
    queue_cell = 1'b0;
    discard = 1'b0;
    new_arriving = !cell_eof_q;
    new_discarding = 1'b0;
    new_keep_eof = 1'b0;
    if (!cell_in_range_q) begin
      discard = 1'b1;
    end else if (discarding_q) begin
      if (cell_eof_q && keep_eof_q) begin
        queue_cell = 1'b1;
      end else begin
        discard = 1'b1;
        new_discarding = !cell_eof_q;
        new_keep_eof = !cell_eof_q && keep_eof_q;
      end
    end else if (first && (marked || at_threshold_q)) begin
      discard = 1'b1;
      new_discarding = !cell_eof_q;
    end else if (!first && at_threshold_q && !cell_eof_q) begin
      discard = 1'b1;
      new_discarding = 1'b1;
      new_keep_eof = 1'b1;
    end else begin
      queue_cell = 1'b1;
    end
  end

  assign mgmt_consume = decide && cell_mgmt_q && reader_idle;
  assign admit = decide && !cell_mgmt_q && queue_cell && room && slot_available;
  assign allocate = admit;

  assign head_pop = (mgmt_consume || admit || (decide && !cell_mgmt_q && discard))
                    && !cell_response_q;
  assign head_release = decide && !cell_mgmt_q && discard && !cell_response_q;
  assign response_done = decide && cell_response_q && (admit || discard);
  assign mgmt_region = cell_region_q;
  assign mgmt_base = cell_base_q;

  assign east_start = admit;
  assign east_slot = allocate_slot;
  assign east_region = cell_region_q;
  assign east_base = cell_base_q;
  assign east_response = cell_response_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_wanted <= 1'b0;
      drop <= 1'b0;
      depth_valid <= 1'b0;
    end else begin
      if (decide) begin
        slot_wanted <= !cell_mgmt_q && queue_cell && room && !slot_available;
      end
      drop <= decide && !cell_mgmt_q && discard;
      depth_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      depth_circuit <= cell_circuit_q;
    end
  end

  // Admitted cells wait here until linked
  localparam int ENTRIES = 4;

  logic [11:0] entry_slot_q [ENTRIES];
  logic [8:0]  entry_circuit_q [ENTRIES];
  logic        entry_eof_q [ENTRIES];
  logic        entry_clp_q [ENTRIES];
  logic [1:0]  front_q;
  logic [2:0]  count_q;
  logic [2:0]  sent_q;

  logic        deferred_q;
  logic [11:0] deferred_slot_q;
  logic [8:0]  deferred_circuit_q;
  logic        deferred_eof_q;
  logic        deferred_clp_q;

  assign unsent_q = count_q - sent_q;

  // Pick the cell to link at phase 4
  logic        select;
  logic        front_ready;
  logic        front_blocked;
  logic        deferred_blocked;
  logic        link_from_deferred;
  logic        link_from_front;
  logic        defer_front;
  logic        pop_front;

  assign select = running && phase == 4'd4;
  assign front_ready = sent_q != 3'd0;
  assign front_blocked = victim_active && victim_circuit == entry_circuit_q[front_q];
  assign deferred_blocked = victim_active && victim_circuit == deferred_circuit_q;
  assign link_from_deferred = select && deferred_q && !deferred_blocked;
  assign link_from_front = select && !link_from_deferred && front_ready && !front_blocked;
  assign defer_front = select && !deferred_q && front_ready && front_blocked;
  assign pop_front = link_from_front || defer_front;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_q <= '0;
      count_q <= '0;
      sent_q <= '0;
      deferred_q <= 1'b0;
    end else begin
      front_q <= front_q + 2'(pop_front);
      count_q <= count_q + 3'(admit) - 3'(pop_front);
      sent_q <= sent_q + 3'(cell_sent) - 3'(pop_front);
      if (defer_front) begin
        deferred_q <= 1'b1;
      end else if (link_from_deferred) begin
        deferred_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      entry_slot_q[front_q + count_q[1:0]] <= allocate_slot;
      entry_circuit_q[front_q + count_q[1:0]] <= cell_circuit_q;
      entry_eof_q[front_q + count_q[1:0]] <= cell_eof_q;
      entry_clp_q[front_q + count_q[1:0]] <= cell_clp_q;
    end
    if (defer_front) begin
      deferred_slot_q <= entry_slot_q[front_q];
      deferred_circuit_q <= entry_circuit_q[front_q];
      deferred_eof_q <= entry_eof_q[front_q];
      deferred_clp_q <= entry_clp_q[front_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      entries_room: assert (!(admit && count_q == 3'(ENTRIES)))
        else $error("admitted cell list overflow");
      sent_in_list: assert (!(cell_sent && sent_q == count_q))
        else $error("cell sent east that was not admitted");
    end
  end

  // Link one cell a cell time
  logic        linking_q;
  logic [11:0] link_cell_slot_q;
  logic [8:0]  link_cell_circuit_q;
  logic        link_cell_eof_q;
  logic        link_cell_clp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linking_q <= 1'b0;
    end else if (link_from_deferred || link_from_front) begin
      linking_q <= 1'b1;
    end else if (phase == 4'd10) begin
      linking_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (link_from_deferred) begin
      link_cell_slot_q <= deferred_slot_q;
      link_cell_circuit_q <= deferred_circuit_q;
      link_cell_eof_q <= deferred_eof_q;
      link_cell_clp_q <= deferred_clp_q;
    end else if (link_from_front) begin
      link_cell_slot_q <= entry_slot_q[front_q];
      link_cell_circuit_q <= entry_circuit_q[front_q];
      link_cell_eof_q <= entry_eof_q[front_q];
      link_cell_clp_q <= entry_clp_q[front_q];
    end
  end

  assign link_read_valid = linking_q;
  assign link_read_circuit = link_cell_circuit_q;

  // Build the link writes from the state read at phase 5
  logic        link_state;
  logic        was_empty;
  logic [11:0] old_tail;
  logic        old_tail_pending_q;
  logic [11:0] old_tail_q;

  assign link_state = linking_q && phase == 4'd7;
  assign was_empty = state_read_data0[14];
  assign old_tail = state_read_data0[27:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      old_tail_pending_q <= 1'b0;
    end else begin
      link_valid <= link_state || (old_tail_pending_q && phase == 4'd9);
      if (link_state) begin
        old_tail_pending_q <= !was_empty;
      end else if (phase == 4'd9) begin
        old_tail_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_state) begin
      old_tail_q <= old_tail;
      link_slot <= link_cell_slot_q;
      link_mask <= 4'b1111;
      link_data <= {2'd0, link_cell_clp_q, link_cell_eof_q, was_empty ? 12'd0 : old_tail, 16'd0};
    end else if (phase == 4'd9) begin
      link_slot <= old_tail_q;
      link_mask <= 4'b0011;
      link_data <= {18'd0, link_cell_clp_q, link_cell_eof_q, link_cell_slot_q};
    end
  end

  // State writes: flags at phase 5, link at phase 8
  logic flag_write;

  assign flag_write = decide && !cell_mgmt_q && cell_in_range_q && (admit || discard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_write_valid <= 1'b0;
    end else begin
      state_write_valid <= flag_write || link_state;
    end
  end

  always_ff @(posedge clk) begin
    if (link_state) begin
      state_write_circuit <= link_cell_circuit_q;
      state_write_mask <= {4'b0011, was_empty ? 4'b1111 : 4'b1100};
      state_write_data <= {16'd0, 3'd0, state_read_data1[12:0] + 13'(link_cell_eof_q),
                           state_read_data0[31:29], link_cell_eof_q, link_cell_slot_q,
                           state_read_data0[15], 1'b0, link_cell_clp_q, link_cell_eof_q,
                           link_cell_slot_q};
    end else begin
      state_write_circuit <= cell_circuit_q;
      state_write_mask <= 8'b0000_1000;
      state_write_data <= {32'd0, new_keep_eof, new_discarding, new_arriving, tail_byte_q,
                           24'd0};
    end
  end

  // Tell push-out whether a victim still has a cell to link
  always_comb begin
    candidate_unlinked = (deferred_q && deferred_circuit_q == candidate_circuit)
                         || (linking_q && link_cell_circuit_q == candidate_circuit);
    for (int i = 0; i < ENTRIES; i++) begin
      if (3'(i) < count_q && entry_circuit_q[front_q + 2'(i)] == candidate_circuit) begin
        candidate_unlinked = 1'b1;
      end
    end
  end

endmodule

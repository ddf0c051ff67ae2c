// Scheduler dequeue and release

module qm_dequeue #(
  parameter int CIRCUITS = 512
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  phase,
  input  logic        running,
  input  logic        phase_next_zero,

  input  logic        sch_deq_valid,
  output logic        sch_deq_ready,
  input  logic [8:0]  sch_deq_circuit,
  output logic        sch_rsp_valid,
  output logic [11:0] sch_rsp_slot,
  output logic        sch_rsp_eof,
  output logic        sch_rsp_clp,
  output logic        sch_rsp_empty,
  input  logic        sch_rel_valid,
  output logic        sch_rel_ready,
  input  logic [11:0] sch_rel_slot,

  output logic        state_read_valid,
  output logic [8:0]  state_read_circuit,
  input  logic [31:0] state_read_data0,
  input  logic [31:0] state_read_data1,
  output logic        state_write_valid,
  output logic [8:0]  state_write_circuit,
  output logic [7:0]  state_write_mask,
  output logic [63:0] state_write_data,

  output logic        link_valid,
  output logic [11:0] link_slot,
  input  logic [31:0] link_read_data,

  output logic        depth_valid,
  output logic [8:0]  depth_circuit,

  input  logic        victim_active,
  input  logic [8:0]  victim_circuit,
  input  logic        victim_take_allowed,
  input  logic [11:0] victim_head,
  input  logic        victim_head_eof,
  input  logic        victim_head_clp,
  output logic        victim_take,
  output logic        victim_update,
  output logic [13:0] victim_next,

  output logic        release_valid,
  output logic [11:0] release_slot
);

  // Request port
  logic       request_pending_q;
  logic [8:0] request_circuit_q;
  logic       request_accept;

  assign request_accept = sch_deq_valid && sch_deq_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sch_deq_ready <= 1'b0;
      request_pending_q <= 1'b0;
    end else begin
      if (phase_next_zero) begin
        sch_deq_ready <= 1'b1;
      end else if (request_accept) begin
        sch_deq_ready <= 1'b0;
      end

      if (request_accept) begin
        request_pending_q <= 1'b1;
      end else if (running && phase == 4'd0) begin
        request_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sch_deq_ready) begin
      request_circuit_q <= sch_deq_circuit;
    end
  end

  // Read the circuit state at phase 0
  logic       busy_q;
  logic [8:0] circuit_q;

  assign state_read_valid = request_pending_q;
  assign state_read_circuit = request_circuit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (running && phase == 4'd0) begin
      busy_q <= request_pending_q;
    end else if (phase == 4'd2) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (running && phase == 4'd0) begin
      circuit_q <= request_circuit_q;
    end
  end

  // Decide at phase 2
  logic        decide;
  logic        in_range;
  logic        is_victim;
  logic        empty;
  logic [11:0] head;
  logic        head_eof;
  logic        head_clp;
  logic        take;

  assign decide = busy_q && phase == 4'd2;
  assign in_range = 32'(circuit_q) < CIRCUITS;
  assign is_victim = victim_active && victim_circuit == circuit_q;

  always_comb begin
    if (is_victim) begin
      empty = !victim_take_allowed;
      head = victim_head;
      head_eof = victim_head_eof;
      head_clp = victim_head_clp;
    end else begin
      empty = state_read_data0[14] || !in_range;
      head = state_read_data0[11:0];
      head_eof = state_read_data0[12];
      head_clp = state_read_data0[13];
    end
  end

  assign take = decide && !empty;
  assign victim_take = take && is_victim;
  assign link_valid = take;
  assign link_slot = head;

  // Respond
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sch_rsp_valid <= 1'b0;
      sch_rsp_empty <= 1'b0;
      sch_rsp_slot <= '0;
      sch_rsp_eof <= 1'b0;
      sch_rsp_clp <= 1'b0;
    end else begin
      sch_rsp_valid <= decide;
      if (decide) begin
        sch_rsp_empty <= empty;
        sch_rsp_slot <= empty ? 12'd0 : head;
        sch_rsp_eof <= !empty && head_eof;
        sch_rsp_clp <= !empty && head_clp;
      end
    end
  end

  // Keep the dequeued cell until its entry returns at phase 5
  logic        taken_q;
  logic        taken_victim_q;
  logic [11:0] taken_head_q;
  logic [11:0] taken_tail_q;
  logic        taken_eof_q;
  logic [12:0] taken_frames_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
      taken_victim_q <= 1'b0;
      depth_valid <= 1'b0;
    end else begin
      depth_valid <= take;
      if (decide) begin
        taken_q <= take;
        taken_victim_q <= is_victim;
      end else if (phase == 4'd5) begin
        taken_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      depth_circuit <= circuit_q;
      taken_head_q <= head;
      taken_tail_q <= state_read_data0[27:16];
      taken_eof_q <= head_eof;
      taken_frames_q <= state_read_data1[12:0];
    end
  end

  // Update the head from the entry
  logic finish;

  assign finish = taken_q && phase == 4'd5;
  assign victim_update = finish && taken_victim_q;
  assign victim_next = link_read_data[13:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_write_valid <= 1'b0;
    end else begin
      state_write_valid <= finish && !taken_victim_q;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      state_write_circuit <= depth_circuit;
      state_write_mask <= 8'b0011_0011;
      state_write_data <= {16'd0, 3'd0, taken_frames_q - 13'(taken_eof_q),
                           16'd0, !taken_eof_q, taken_head_q == taken_tail_q,
                           link_read_data[13:0]};
    end
  end

  // Release port
  logic        release_accept;
  logic        release_accepted_q;
  logic [11:0] release_input_q;
  logic [11:0] release_fifo_q [2];
  logic [1:0]  release_count_q;

  assign release_accept = sch_rel_valid && sch_rel_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sch_rel_ready <= 1'b0;
      release_accepted_q <= 1'b0;
    end else begin
      if (phase_next_zero) begin
        sch_rel_ready <= 1'b1;
      end else if (release_accept) begin
        sch_rel_ready <= 1'b0;
      end
      release_accepted_q <= release_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (sch_rel_ready) begin
      release_input_q <= sch_rel_slot;
    end
  end

  // Push one release a cell time, at phase 6
  assign release_valid = running && phase == 4'd6 && release_count_q != 2'd0;
  assign release_slot = release_fifo_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count_q <= '0;
    end else begin
      release_count_q <= release_count_q + 2'(release_accepted_q) - 2'(release_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      release_fifo_q[0] <= release_fifo_q[1];
    end
    if (release_accepted_q) begin
      if (release_valid) begin
        release_fifo_q[1'(release_count_q - 2'd1)] <= release_input_q;
      end else begin
        release_fifo_q[release_count_q[0]] <= release_input_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      release_room: assert (!(release_accepted_q && release_count_q == 2'd2 && !release_valid))
        else $error("release buffer overflow");
    end
  end

endmodule

// Push-out of the longest queue

module qm_pushout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  phase,
  input  logic        running,

  input  logic        enable,
  input  logic        slot_wanted,
  input  logic        slot_available,
  input  logic [8:0]  max_circuit,
  input  logic [12:0] max_depth,
  output logic [8:0]  candidate_circuit,
  input  logic        candidate_unlinked,

  output logic        state_read_valid,
  output logic [8:0]  state_read_circuit,
  input  logic [31:0] state_read_data0,
  input  logic [31:0] state_read_data1,
  input  logic [12:0] read_depth,
  output logic        state_write_valid,
  output logic [8:0]  state_write_circuit,
  output logic [7:0]  state_write_mask,
  output logic [63:0] state_write_data,

  output logic        walk_valid,
  output logic [11:0] walk_slot,
  input  logic [13:0] walk_entry,

  output logic        push_valid,
  output logic [11:0] push_slot,
  output logic        depth_valid,
  output logic [8:0]  depth_circuit,

  output logic        victim_active,
  output logic [8:0]  victim_circuit,
  output logic        victim_take_allowed,
  output logic [11:0] victim_head,
  output logic        victim_head_eof,
  output logic        victim_head_clp,
  output logic        victim_empty,
  output logic        victim_partly,
  output logic [12:0] victim_frames,
  input  logic        victim_take,
  input  logic        victim_update,
  input  logic [13:0] victim_next
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    WALK,
    WAIT_CLOSE,
    CLOSE
  } state_t;

  state_t      state_q;

  // Victim's live queue
  logic [11:0] head_q;
  logic        head_eof_q;
  logic        head_clp_q;
  logic [12:0] count_q;
  logic [12:0] frames_before_q;
  logic        partly_q;
  logic [11:0] tail_q;
  logic        keep_q;
  logic        kept_taken_q;
  logic        kept_clp_q;
  logic        kept_clp_valid_q;

  // Walk position
  logic [11:0] current;
  logic        first_read_q;
  logic        read_cycle_q;
  logic        stopped_at_eof_q;
  logic [11:0] stop_slot_q;

  logic        push_pending_q;
  logic [11:0] push_pending_slot_q;

  // Pick the candidate two cycles ahead of the capture slot and decide in
  // the cycle before it
  logic [12:0] candidate_depth_q;
  logic        start_q;
  logic        start;

  always_ff @(posedge clk) begin
    if (phase == 4'd9) begin
      candidate_circuit <= max_circuit;
      candidate_depth_q <= max_depth;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= running && state_q == IDLE && phase == 4'd10 && slot_wanted && !slot_available
                 && enable && candidate_depth_q != 13'd0 && !candidate_unlinked;
    end
  end

  assign start = start_q;

  assign state_read_valid = start || (state_q == WAIT_CLOSE && phase == 4'd11);
  assign state_read_circuit = victim_circuit;

  // Capture data at phase 0
  logic        capture;
  logic        tail_complete;
  logic        partly;
  logic        arriving;
  logic [12:0] frames;
  logic        keep;
  logic [12:0] walk_count;

  assign capture = state_q == CAPTURE && phase == 4'd0;
  assign tail_complete = state_read_data0[28];
  assign partly = state_read_data0[15];
  assign arriving = state_read_data0[29];
  assign frames = state_read_data1[12:0];
  assign keep = tail_complete && partly && frames == 13'd1;
  assign walk_count = read_depth - 13'(keep);

  // Walk step: the entry read in the previous cycle returns now, and only
  // its prev pointer goes on to the next read. The slot it describes is
  // decided in the next cycle from registers, because the data arrive late.
  logic        step;
  logic        examine_q;
  logic [11:0] examined_q;
  logic        examined_eof;
  logic        examined_clp;
  logic        examined_first_q;
  logic        examine;
  logic        take_counted;
  logic        keep_step;
  logic        stop_empty;
  logic        stop_eof;
  logic        claim;

  assign step = state_q == WALK && read_cycle_q;
  assign examine = state_q == WALK && examine_q;
  assign take_counted = victim_take && count_q != 13'd0;
  assign keep_step = examine && examined_first_q && keep_q;
  assign stop_empty = examine && !keep_step
                      && (count_q == 13'd0 || (count_q == 13'd1 && take_counted));
  assign stop_eof = examine && !keep_step && !stop_empty && !examined_first_q && examined_eof;
  assign claim = examine && !keep_step && !stop_empty && !stop_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      examine_q <= 1'b0;
    end else begin
      examine_q <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_valid) begin
      examined_q <= walk_slot;
      examined_first_q <= first_read_q;
    end
  end

  assign examined_eof = walk_entry[12];
  assign examined_clp = walk_entry[13];

  // Counts with and without a claim
  logic [12:0] count_less_take;
  logic [12:0] count_less_both;
  logic        last_cell;

  assign count_less_take = count_q - 13'(take_counted);
  assign count_less_both = count_q - 13'(take_counted) - 13'd1;
  assign last_cell = take_counted ? count_q == 13'd2 : count_q == 13'd1;

  // The first read of a walk takes the tail, and every later read the prev
  // pointer from the bank's register.
  assign walk_valid = state_q == WALK && !read_cycle_q;
  assign walk_slot = first_read_q ? tail_q : current;
  assign current = walk_entry[11:0];

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      victim_active <= 1'b0;
      read_cycle_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= CAPTURE;
            victim_active <= 1'b1;
          end
        end
        CAPTURE: begin
          if (capture) begin
            if (read_depth == 13'd0 || walk_count == 13'd0) begin
              state_q <= IDLE;
              victim_active <= 1'b0;
            end else begin
              state_q <= WALK;
              read_cycle_q <= 1'b0;
            end
          end
        end
        WALK: begin
          read_cycle_q <= !read_cycle_q;
          if (stop_empty || stop_eof || (claim && last_cell)) begin
            state_q <= WAIT_CLOSE;
          end
        end
        WAIT_CLOSE: begin
          if (phase == 4'd11) begin
            state_q <= CLOSE;
          end
        end
        CLOSE: begin
          if (phase == 4'd0) begin
            state_q <= IDLE;
            victim_active <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Load the candidate while idle, so that the capture read needs no select
  always_ff @(posedge clk) begin
    if (state_q == IDLE && phase == 4'd10) begin
      victim_circuit <= candidate_circuit;
    end
  end

  // Live queue registers
  always_ff @(posedge clk) begin
    if (capture) begin
      head_q <= state_read_data0[11:0];
      head_eof_q <= state_read_data0[12];
      head_clp_q <= state_read_data0[13];
      count_q <= walk_count;
      frames_before_q <= frames - 13'(tail_complete);
      partly_q <= partly;
      tail_q <= state_read_data0[27:16];
      keep_q <= keep;
      kept_taken_q <= 1'b0;
      kept_clp_valid_q <= 1'b0;
      first_read_q <= 1'b1;
      stopped_at_eof_q <= 1'b0;
    end else begin
      // Count the dequeue first; it wins a tie for the last cell
      count_q <= claim ? count_less_both : count_less_take;

      if (victim_take) begin
        if (count_q == 13'd0) begin
          kept_taken_q <= 1'b1;
          partly_q <= 1'b0;
        end else begin
          partly_q <= !head_eof_q;
          if (head_eof_q && frames_before_q != 13'd0) begin
            frames_before_q <= frames_before_q - 13'd1;
          end
        end
      end

      if (victim_update) begin
        head_q <= victim_next[11:0];
        head_eof_q <= victim_next[12];
        head_clp_q <= victim_next[13];
      end

      if (walk_valid) begin
        first_read_q <= 1'b0;
      end
      if (keep_step) begin
        kept_clp_q <= examined_clp;
        kept_clp_valid_q <= 1'b1;
      end
      if (stop_eof) begin
        stopped_at_eof_q <= 1'b1;
        stop_slot_q <= examined_q;
      end
    end
  end

  // The walk may reach the live head but never pass it
  logic head_stale_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_stale_q <= 1'b0;
    end else if (victim_take && count_q != 13'd0) begin
      head_stale_q <= 1'b1;
    end else if (victim_update) begin
      head_stale_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && claim && last_cell && !head_stale_q && !victim_take) begin
      walk_meets_head: assert (examined_q == head_q)
        else $error("push-out walk passed the live head of circuit %0d", victim_circuit);
    end
  end

  // Offer the head to a dequeue of the victim
  logic kept_only;

  assign kept_only = count_q == 13'd0 && keep_q && !kept_taken_q;

  always_comb begin
    if (kept_only) begin
      victim_take_allowed = kept_clp_valid_q;
      victim_head = tail_q;
      victim_head_eof = 1'b1;
      victim_head_clp = kept_clp_q;
    end else begin
      victim_take_allowed = count_q != 13'd0 && (frames_before_q != 13'd0 || partly_q);
      victim_head = head_q;
      victim_head_eof = head_eof_q;
      victim_head_clp = head_clp_q;
    end
  end

  assign victim_empty = count_q == 13'd0 && !kept_only;
  assign victim_partly = partly_q;
  assign victim_frames = kept_only ? 13'd1 : (count_q == 13'd0 ? 13'd0 : frames_before_q);

  // Return each claimed slot in the next walk phase
  logic walk_phase;

  assign walk_phase = phase[0] || phase == 4'd12;
  assign push_valid = push_pending_q && walk_phase;
  assign push_slot = push_pending_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pending_q <= 1'b0;
      depth_valid <= 1'b0;
    end else begin
      if (claim) begin
        push_pending_q <= 1'b1;
      end else if (push_valid) begin
        push_pending_q <= 1'b0;
      end
      depth_valid <= claim;
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      push_pending_slot_q <= examined_q;
    end
    depth_circuit <= victim_circuit;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      push_in_time: assert (!(claim && push_pending_q && !push_valid))
        else $error("push-out claim before the previous push left");
    end
  end

  // Capture and close writes, issued at phase 1
  logic        close;
  logic        close_empty;
  logic [63:0] close_data;

  assign close = state_q == CLOSE && phase == 4'd0;
  assign close_empty = count_q == 13'd0 && !(keep_q && !kept_taken_q);

  always_comb begin
    close_data = '0;
    close_data[31:29] = state_read_data0[31:29];
    close_data[15] = partly_q;
    if (close_empty) begin
      close_data[14] = 1'b1;
    end else if (count_q == 13'd0) begin
      close_data[11:0] = tail_q;
      close_data[12] = 1'b1;
      close_data[13] = kept_clp_q;
      close_data[27:16] = tail_q;
      close_data[28] = 1'b1;
      close_data[44:32] = 13'd1;
    end else begin
      close_data[11:0] = head_q;
      close_data[12] = head_eof_q;
      close_data[13] = head_clp_q;
      close_data[27:16] = stop_slot_q;
      close_data[28] = 1'b1;
      close_data[44:32] = frames_before_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_write_valid <= 1'b0;
    end else begin
      state_write_valid <= close || (capture && arriving && read_depth != 13'd0);
    end
  end

  always_ff @(posedge clk) begin
    state_write_circuit <= victim_circuit;
    if (close) begin
      state_write_mask <= 8'b0011_1111;
      state_write_data <= close_data;
    end else begin
      state_write_mask <= 8'b0000_1000;
      state_write_data <= {32'd0, partly && frames == 13'd0, 1'b1, 1'b1,
                           state_read_data0[28:24], 24'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && close) begin
      close_consistent: assert (count_q == 13'd0 || stopped_at_eof_q)
        else $error("push-out closed circuit %0d with cells left and no new tail", victim_circuit);
    end
  end

endmodule

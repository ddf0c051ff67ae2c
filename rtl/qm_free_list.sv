// Free slot list

module qm_free_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  phase,
  input  logic        running,

  input  logic        allocate,
  output logic [11:0] allocate_slot,
  output logic        slot_available,
  output logic [12:0] free_count,

  input  logic        release_valid,
  input  logic [11:0] release_slot,
  input  logic        walk_push_valid,
  input  logic [11:0] walk_push_slot,

  output logic        link_valid,
  output logic        link_write,
  output logic [3:0]  link_mask,
  output logic [11:0] link_slot,
  output logic [31:0] link_data,
  input  logic [31:0] link_read_data
);

  // The list head and the next three entries are held in registers, and
  // every push writes the pushed slot's next pointer, so the list in link
  // memory is always whole and a refill only extends the cached part.
  localparam int CACHE = 4;

  logic [11:0] cache_q [CACHE];
  logic [2:0]  cached_q;
  logic [12:0] listed_q;
  logic [12:0] filled_q;
  logic        refill_pending_q;
  logic [2:0]  refill_index_q;

  // Events of this cycle
  logic        push;
  logic [11:0] push_slot;
  logic        pop;
  logic        refill_issue;
  logic        refill_arrive;
  logic        refill_append;

  assign push = release_valid || walk_push_valid;
  assign push_slot = release_valid ? release_slot : walk_push_slot;
  assign pop = allocate && listed_q != 13'd0;
  assign refill_issue = running && phase == 4'd0 && cached_q != 3'd0
                        && 13'(cached_q) < listed_q && cached_q < 3'(CACHE);
  assign refill_arrive = refill_pending_q && phase == 4'd3;
  assign refill_append = refill_arrive && refill_index_q + 3'd1 == cached_q
                         && cached_q < 3'(CACHE) && 13'(cached_q) < listed_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_push: assert (!(release_valid && walk_push_valid))
        else $error("release and walk push in one cycle");
      no_push_with_pop: assert (!(push && allocate))
        else $error("push and allocation in one cycle");
      head_known: assert (listed_q == 13'd0 || cached_q != 3'd0)
        else $error("free list head not cached");
      allocate_free: assert (!allocate || slot_available)
        else $error("allocation with no free slot");
    end
  end

  // Allocation
  assign allocate_slot = (listed_q != 13'd0) ? cache_q[0] : filled_q[11:0];
  assign slot_available = free_count != 13'd0;

  // Cache of the list head
  logic [2:0] cached_next;

  always_comb begin
    cached_next = cached_q;
    if (refill_append) begin
      cached_next = cached_next + 3'd1;
    end
    if (push && cached_next != 3'(CACHE)) begin
      cached_next = cached_next + 3'd1;
    end
    if (pop) begin
      cached_next = cached_next - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cached_q <= '0;
      listed_q <= '0;
      filled_q <= '0;
      free_count <= 13'd4096;
      refill_pending_q <= 1'b0;
      refill_index_q <= '0;
    end else begin
      cached_q <= cached_next;

      if (refill_issue) begin
        refill_pending_q <= 1'b1;
        refill_index_q <= cached_q - 3'd1;
      end else begin
        if (refill_arrive) begin
          refill_pending_q <= 1'b0;
        end
        refill_index_q <= refill_index_q + 3'(push);
      end

      if (push && !pop) begin
        listed_q <= listed_q + 13'd1;
      end else if (pop && !push) begin
        listed_q <= listed_q - 13'd1;
      end

      if (allocate && listed_q == 13'd0) begin
        filled_q <= filled_q + 13'd1;
      end

      if (push && !allocate) begin
        free_count <= free_count + 13'd1;
      end else if (allocate && !push) begin
        free_count <= free_count - 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [11:0] next_cache [CACHE];
    for (int i = 0; i < CACHE; i++) begin
      next_cache[i] = cache_q[i];
    end

    if (refill_append) begin
      next_cache[cached_q[1:0]] = link_read_data[11:0];
    end
    if (push) begin
      for (int i = CACHE - 1; i > 0; i--) begin
        next_cache[i] = next_cache[i - 1];
      end
      next_cache[0] = push_slot;
    end
    if (pop) begin
      for (int i = 0; i < CACHE - 1; i++) begin
        next_cache[i] = next_cache[i + 1];
      end
    end

    for (int i = 0; i < CACHE; i++) begin
      cache_q[i] <= next_cache[i];
    end
  end

  // Link memory requests
  always_comb begin
    link_valid = refill_issue || push;
    link_write = push;
    link_mask = push ? 4'b0011 : 4'b0000;
    link_slot = push ? push_slot : cache_q[2'(cached_q - 3'd1)];
    link_data = {20'd0, cache_q[0]};
  end

endmodule

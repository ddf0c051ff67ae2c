// Circuit depth counters

module qm_depth #(
  parameter int CIRCUITS = 512
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   enqueue_valid,
  input  logic [8:0]             enqueue_circuit,
  input  logic                   dequeue_valid,
  input  logic [8:0]             dequeue_circuit,
  input  logic                   pushout_valid,
  input  logic [8:0]             pushout_circuit,
  input  logic [8:0]             read_circuit,
  output logic [12:0]            read_depth,
  output logic [CIRCUITS*13-1:0] depth,
  // Counters that take an update at the next edge
  output logic [CIRCUITS-1:0]    updating
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = (CIRCUITS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int ADDRESSED_GROUPS = 512 / GROUP_SIZE;

  // Per-group read data, zero for groups that do not exist
  logic [12:0] group_read_depth [ADDRESSED_GROUPS];

  for (genvar g = 0; g < ADDRESSED_GROUPS; g++) begin : g_group
    if (g < GROUPS) begin : g_present
      localparam int FIRST = g * GROUP_SIZE;
      localparam int COUNT = (CIRCUITS - FIRST < GROUP_SIZE) ? CIRCUITS - FIRST : GROUP_SIZE;

      logic       enqueue_hit_q;
      logic       dequeue_hit_q;
      logic       pushout_hit_q;
      logic [3:0] enqueue_offset_q;
      logic [3:0] dequeue_offset_q;
      logic [3:0] pushout_offset_q;
      logic       group_clk;
      logic [12:0] counter [GROUP_SIZE];
      logic [12:0] read_q;

      // Copy the update buses into every group. The copies are equal
      // registers on purpose, one short broadcast net per group, so
      // synthesis must keep them apart.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          enqueue_hit_q <= 1'b0;
          dequeue_hit_q <= 1'b0;
          pushout_hit_q <= 1'b0;
        end else begin
          enqueue_hit_q <= enqueue_valid && enqueue_circuit[8:4] == 5'(g);
          dequeue_hit_q <= dequeue_valid && dequeue_circuit[8:4] == 5'(g);
          pushout_hit_q <= pushout_valid && pushout_circuit[8:4] == 5'(g);
        end
      end

      always_ff @(posedge clk) begin
        enqueue_offset_q <= enqueue_circuit[3:0];
        dequeue_offset_q <= dequeue_circuit[3:0];
        pushout_offset_q <= pushout_circuit[3:0];
      end

      // Gate the counters
      qm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enqueue_hit_q || dequeue_hit_q || pushout_hit_q),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      for (genvar e = 0; e < GROUP_SIZE; e++) begin : g_counter
        if (e < COUNT) begin : g_present
          logic        increment;
          logic        dequeue_decrement;
          logic        pushout_decrement;
          logic [1:0]  change;
          logic [13:0] sum;
          logic [12:0] depth_q;
          logic [12:0] depth_up;
          logic [12:0] depth_down;
          logic [12:0] depth_down_two;
          logic [12:0] depth_next;

          assign increment = enqueue_hit_q && enqueue_offset_q == 4'(e);
          assign dequeue_decrement = dequeue_hit_q && dequeue_offset_q == 4'(e);
          assign pushout_decrement = pushout_hit_q && pushout_offset_q == 4'(e);

          // Net change of -2 to +1, two's complement in two bits
          assign change = 2'(increment) - 2'(dequeue_decrement) - 2'(pushout_decrement);
          assign sum = {1'b0, depth_q} + {{12{change[1]}}, change};

          // Form every result from the counter alone and pick one
          // The decoded change arrives late. An adder behind it took a chain
          // of full adders, 1 ns each at the slow corner, and written as
          // sums the three results were merged into one adder again, so
          // each bit is written out from the bits below it.
          for (genvar i = 0; i < 13; i++) begin : g_bit
            if (i == 0) begin : g_low
              assign depth_up[i] = !depth_q[0];
              assign depth_down[i] = !depth_q[0];
              assign depth_down_two[i] = depth_q[0];
            end else begin : g_high
              assign depth_up[i] = depth_q[i] ^ (&depth_q[i-1:0]);
              assign depth_down[i] = depth_q[i] ^ !(|depth_q[i-1:0]);
              if (i == 1) begin : g_second
                assign depth_down_two[i] = !depth_q[1];
              end else begin : g_upper
                assign depth_down_two[i] = depth_q[i] ^ !(|depth_q[i-1:1]);
              end
            end
          end

          always_comb begin
            case (change)
              2'b01: depth_next = depth_up;
              2'b11: depth_next = depth_down;
              2'b10: depth_next = depth_down_two;
              default: depth_next = depth_q;
            endcase
          end

          always_ff @(posedge group_clk or negedge rst_n) begin
            if (!rst_n) begin
              depth_q <= '0;
            end else begin
              depth_underflow: assert (!sum[13])
                else $error("depth counter underflow on circuit %0d: depth %0d, change %0d",
                            FIRST + e, depth_q, $signed(change));
              depth_overflow: assert (sum[13] || sum <= 14'd4096)
                else $error("depth counter overflow on circuit %0d: depth %0d, change %0d",
                            FIRST + e, depth_q, $signed(change));
              depth_q <= depth_next;
            end
          end

          assign counter[e] = depth_q;
          assign depth[(FIRST + e) * 13 +: 13] = depth_q;
          assign updating[FIRST + e] = increment || dequeue_decrement || pushout_decrement;
        end else begin : g_absent
          assign counter[e] = '0;
        end
      end

      // Select within the group
      always_ff @(posedge clk) begin
        read_q <= counter[read_circuit[3:0]];
      end

      assign group_read_depth[g] = read_q;
    end else begin : g_absent
      assign group_read_depth[g] = '0;
    end
  end

  // Select across the groups
  logic [4:0] read_group_q;

  always_ff @(posedge clk) begin
    read_group_q <= read_circuit[8:4];
  end

  always_ff @(posedge clk) begin
    read_depth <= group_read_depth[read_group_q];
  end

endmodule

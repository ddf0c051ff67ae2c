// Longest queue search
//
// LATENCY is the number of core cycles from a value on depth to the result
// on max_circuit and max_depth: 5 for CIRCUITS of 257 to 512 and 4 for 192
// to 256. The tree registers after every second comparison level and after
// the root, which takes a stage of its own when the level count is odd.
// A stage register loads only in the cycle after a counter or a stage
// below it has loaded, so it always holds its winner of the cycle before.

module qm_max_tree #(
  parameter int CIRCUITS = 512
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic [CIRCUITS*13-1:0] depth,
  // Counters that take an update at the next edge
  input  logic [CIRCUITS-1:0]    updating,
  // Circuit 0 with depth 0 when every circuit other than 0 is empty
  output logic [8:0]             max_circuit,
  output logic [12:0]            max_depth
);

  localparam int LEVELS = $clog2(CIRCUITS);
  localparam int LEAVES = 1 << LEVELS;
  localparam int LATENCY = (LEVELS + 1) / 2;

  // Nodes in heap order: the root is 1 and the leaves are LEAVES and up
  logic [12:0] node_depth [1:2*LEAVES-1];
  logic [8:0]  node_index [1:2*LEAVES-1];
  logic        node_next [1:2*LEAVES-1];

  // Mask circuit 0 and pad the leaves past CIRCUITS with zero
  for (genvar j = 0; j < LEAVES; j++) begin : g_leaf
    if (j == 0 || j >= CIRCUITS) begin : g_zero
      assign node_depth[LEAVES + j] = '0;
      assign node_next[LEAVES + j] = 1'b0;
    end else begin : g_counter
      assign node_depth[LEAVES + j] = depth[j * 13 +: 13];
      assign node_next[LEAVES + j] = updating[j];
    end
    assign node_index[LEAVES + j] = 9'(j);
  end

  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    for (genvar j = 0; j < (LEAVES >> l); j++) begin : g_node
      localparam int NODE = (LEAVES >> l) + j;
      localparam int FIRST = j << l;

      if (FIRST >= CIRCUITS) begin : g_padding
        assign node_depth[NODE] = '0;
        assign node_index[NODE] = 9'(FIRST);
        assign node_next[NODE] = 1'b0;
      end else begin : g_compare
        localparam int SPAN = 1 << l;
        localparam int USED = (CIRCUITS - FIRST < SPAN) ? CIRCUITS - FIRST : SPAN;
        localparam int WIDTH = $clog2(USED);

        logic        take_right;
        logic [12:0] winner_depth;
        logic [8:0]  winner_index;

        // Keep the left child on a tie, so that the lower index wins
        assign take_right = node_depth[2 * NODE + 1] > node_depth[2 * NODE];
        assign winner_depth = take_right ? node_depth[2 * NODE + 1] : node_depth[2 * NODE];
        assign winner_index = take_right ? node_index[2 * NODE + 1] : node_index[2 * NODE];

        if (l % 2 == 0 || l == LEVELS) begin : g_stage
          logic [12:0] depth_q;
          logic        load_q;
          logic        stage_clk;

          // Load in the cycle after a node below has loaded
          // Comparing the winner with the stage took two comparison levels
          // and an equality test in front of the clock gate, whose enable
          // is due well before the registers' clock edge. A load that
          // leaves the winner as it was is harmless.
          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              load_q <= 1'b0;
            end else begin
              load_q <= node_next[2 * NODE] || node_next[2 * NODE + 1];
            end
          end

          assign node_next[NODE] = load_q;

          qm_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (load_q),
            .test_enable (test_enable),
            .gated_clk   (stage_clk)
          );

          always_ff @(posedge stage_clk or negedge rst_n) begin
            if (!rst_n) begin
              depth_q <= '0;
            end else begin
              depth_q <= winner_depth;
            end
          end

          assign node_depth[NODE] = depth_q;

          // Register only the index bits that can vary, because the rest
          // are fixed by the node position and by the zero padding.
          if (WIDTH > 0) begin : g_index
            logic [WIDTH-1:0] index_q;

            always_ff @(posedge stage_clk or negedge rst_n) begin
              if (!rst_n) begin
                index_q <= '0;
              end else begin
                index_q <= winner_index[WIDTH-1:0];
              end
            end

            assign node_index[NODE] = 9'(FIRST) | 9'(index_q);
          end else begin : g_single
            assign node_index[NODE] = 9'(FIRST);
          end
        end else begin : g_through
          assign node_depth[NODE] = winner_depth;
          assign node_index[NODE] = winner_index;
          assign node_next[NODE] = node_next[2 * NODE] || node_next[2 * NODE + 1];
        end
      end
    end
  end

  assign max_circuit = node_index[1];
  assign max_depth = node_depth[1];

endmodule

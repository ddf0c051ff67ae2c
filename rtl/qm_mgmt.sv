// Management cells and registers

module qm_mgmt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [3:0]  phase,

  input  logic        consume,
  input  logic [5:0]  consume_region,
  input  logic [8:0]  consume_base,

  output logic        read_valid,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic        region_release,
  output logic [5:0]  region,

  output logic        state_read_valid,
  output logic [8:0]  state_read_circuit,
  input  logic [31:0] state_read_data0,
  input  logic [31:0] state_read_data1,
  input  logic [12:0] read_depth,
  output logic        state_write_valid,
  output logic [8:0]  state_write_circuit,
  output logic [7:0]  state_write_mask,
  output logic [63:0] state_write_data,

  input  logic        victim_active,
  input  logic [8:0]  victim_circuit,
  input  logic [11:0] victim_head,
  input  logic        victim_empty,
  input  logic        victim_partly,
  input  logic [12:0] victim_frames,

  input  logic        drop,
  input  logic        pushout,
  input  logic [12:0] free_count,

  output logic        pushout_enable,
  output logic        response_pending,
  input  logic        response_done,
  input  logic [3:0]  response_word,
  output logic [31:0] response_data
);

  localparam logic [3:0] OPCODE_THRESHOLD = 4'd1;
  localparam logic [3:0] OPCODE_CONTROL = 4'd2;
  localparam logic [3:0] OPCODE_READ = 4'd3;
  localparam logic [3:0] OPCODE_READ_CLEAR = 4'd4;

  // Counters
  logic [31:0] dropped_q;
  logic [31:0] pushed_out_q;
  logic [31:0] cycles_q;

  logic dropped_clk;
  logic pushed_out_clk;
  logic counter_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_q <= '0;
    end else begin
      cycles_q <= cycles_q + 32'd1;
    end
  end

  // Clock the event counters on their events and on a read and clear
  // An event in the clear's cycle is kept, so that none is lost.
  qm_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (drop || counter_clear),
    .test_enable (test_enable),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= '0;
    end else if (counter_clear) begin
      dropped_q <= 32'(drop);
    end else begin
      dropped_q <= dropped_q + 32'(drop);
    end
  end

  qm_clock_gate u_pushed_out_gate (
    .clk         (clk),
    .enable      (pushout || counter_clear),
    .test_enable (test_enable),
    .gated_clk   (pushed_out_clk)
  );

  always_ff @(posedge pushed_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed_out_q <= '0;
    end else if (counter_clear) begin
      pushed_out_q <= 32'(pushout);
    end else begin
      pushed_out_q <= pushed_out_q + 32'(pushout);
    end
  end

  // Read word 1 of the cell at phase 5
  logic        busy_q;
  logic [31:0] command_q;
  logic [3:0]  opcode;
  logic        read_opcode;
  logic [8:0]  circuit;

  assign opcode = command_q[31:28];
  assign circuit = command_q[23:15];
  assign read_opcode = opcode == OPCODE_READ || opcode == OPCODE_READ_CLEAR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      region_release <= 1'b0;
    end else begin
      if (consume) begin
        busy_q <= 1'b1;
      end else if (phase == 4'd10) begin
        busy_q <= 1'b0;
      end
      region_release <= busy_q && phase == 4'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      read_address <= consume_base + 9'd1;
      region <= consume_region;
    end
  end

  // Clock the command register only when a command is read
  // The load enable stays in front of the gated registers of this module,
  // because test mode opens every gate and they must still hold there.
  logic command_load;
  logic command_clk;

  assign command_load = busy_q && phase == 4'd6;

  qm_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (test_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (command_load) begin
      command_q <= read_data;
    end
  end

  assign read_valid = busy_q && phase == 4'd5;

  // Control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushout_enable <= 1'b1;
    end else if (busy_q && phase == 4'd7 && opcode == OPCODE_CONTROL) begin
      pushout_enable <= command_q[0];
    end
  end

  // Threshold write, issued at phase 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_write_valid <= 1'b0;
    end else begin
      state_write_valid <= busy_q && phase == 4'd8 && opcode == OPCODE_THRESHOLD;
    end
  end

  always_ff @(posedge clk) begin
    state_write_circuit <= circuit;
    state_write_mask <= 8'b1100_0000;
    state_write_data <= {3'd0, command_q[12:0], 48'd0};
  end

  // Read the circuit at phase 8
  assign state_read_valid = busy_q && read_opcode;
  assign state_read_circuit = circuit;

  // Build the response at phase 10
  logic        gather;
  logic        live;
  logic [31:0] response_command_q;
  logic [31:0] head_tail_q;
  logic [31:0] frames_threshold_q;
  logic [31:0] flags_depth_q;
  logic [31:0] dropped_sample_q;
  logic [31:0] pushed_out_sample_q;
  logic [12:0] free_sample_q;
  logic [31:0] cycles_sample_q;

  assign gather = busy_q && phase == 4'd10 && read_opcode;
  assign counter_clear = gather && opcode == OPCODE_READ_CLEAR;
  assign live = victim_active && victim_circuit == circuit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
    end else if (gather) begin
      response_pending <= 1'b1;
    end else if (response_done) begin
      response_pending <= 1'b0;
    end
  end

  // Clock the response registers only when a response is gathered
  logic gather_clk;

  qm_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (gather),
    .test_enable (test_enable),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (gather) begin
      response_command_q <= command_q;
      head_tail_q <= {4'd0, live ? victim_head : state_read_data0[11:0],
                      4'd0, state_read_data0[27:16]};
      frames_threshold_q <= {3'd0, live ? victim_frames : state_read_data1[12:0],
                             3'd0, state_read_data1[28:16]};
      flags_depth_q <= {live ? victim_empty : state_read_data0[14],
                        state_read_data0[29],
                        state_read_data0[30],
                        state_read_data0[31],
                        live,
                        live ? victim_partly : state_read_data0[15],
                        state_read_data0[28],
                        12'd0,
                        read_depth};
      dropped_sample_q <= dropped_q;
      pushed_out_sample_q <= pushed_out_q;
      free_sample_q <= free_count;
      cycles_sample_q <= cycles_q;
    end
  end

  always_comb begin
    case (response_word)
      4'd0: response_data = 32'h0000_0002;
      4'd1: response_data = response_command_q;
      4'd2: response_data = head_tail_q;
      4'd3: response_data = frames_threshold_q;
      4'd4: response_data = flags_depth_q;
      4'd5: response_data = dropped_sample_q;
      4'd6: response_data = pushed_out_sample_q;
      4'd7: response_data = {19'd0, free_sample_q};
      4'd8: response_data = {31'd0, pushout_enable};
      4'd9: response_data = cycles_sample_q;
      default: response_data = '0;
    endcase
  end

endmodule

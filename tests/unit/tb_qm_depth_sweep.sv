// Depth counter value sweep

`timescale 1ns / 1ps

module tb_qm_depth_sweep #(
  parameter int CIRCUITS = 352
);

  localparam int LIMIT = 4096;
  localparam int ERROR_LIMIT = 10;

  // Steps of a counter's walk: +1, -1 on one bus, -2 on dequeue and push-out
  localparam int UP = 0;
  localparam int DOWN_ONE = 1;
  localparam int DOWN_TWO = 2;
  localparam int DONE = 3;

  // Walk every counter up and down three times. Together the falls take -1
  // and -2 from every value that allows them, and the climbs take +1 from
  // every value below the limit. The enqueue bus is the only one that
  // adds, so it is kept busy and sets the run time.
  localparam int PHASES = 7;
  localparam int PHASE_STEP [PHASES] = '{UP, DOWN_ONE, UP, DOWN_TWO, UP, DOWN_TWO, DOWN_ONE};
  localparam int PHASE_TARGET [PHASES] = '{LIMIT, 0, LIMIT, 0, LIMIT - 1, 1, 0};

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   enqueue_valid = 1'b0;
  logic [8:0]             enqueue_circuit = '0;
  logic                   dequeue_valid = 1'b0;
  logic [8:0]             dequeue_circuit = '0;
  logic                   pushout_valid = 1'b0;
  logic [8:0]             pushout_circuit = '0;
  logic [12:0]            read_depth;
  logic [CIRCUITS*13-1:0] depth;
  logic [CIRCUITS-1:0]    updating;

  always #5 clk = ~clk;

  qm_depth #(
    .CIRCUITS (CIRCUITS)
  ) u_depth (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .enqueue_valid   (enqueue_valid),
    .enqueue_circuit (enqueue_circuit),
    .dequeue_valid   (dequeue_valid),
    .dequeue_circuit (dequeue_circuit),
    .pushout_valid   (pushout_valid),
    .pushout_circuit (pushout_circuit),
    .read_circuit    (9'd0),
    .read_depth      (read_depth),
    .depth           (depth),
    .updating        (updating)
  );

  typedef struct {
    int enqueue;
    int dequeue;
    int pushout;
  } update_t;

  // Walk state, as issued on the buses
  int phase [CIRCUITS];
  int issued [CIRCUITS];
  int active [$];
  int started = 0;
  int finished = 0;

  // Model, as landed in the counters two edges after the buses
  int                     model [CIRCUITS];
  logic [CIRCUITS*13-1:0] model_bus = '0;
  update_t                pending [$];
  string                  last_step [CIRCUITS];

  // Steps taken, by the value they start from
  bit [LIMIT:0] seen_up [CIRCUITS];
  bit [LIMIT:0] seen_one [CIRCUITS];
  bit [LIMIT:0] seen_two [CIRCUITS];

  longint cycle = 0;
  int     errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("ERROR further mismatches not shown");
    end
  endfunction

  function automatic update_t idle_update();
    update_t update;
    update.enqueue = -1;
    update.dequeue = -1;
    update.pushout = -1;
    return update;
  endfunction

  // Move one circuit by one step in the model and note the step
  function automatic void land(int circuit, int change);
    int from;
    from = model[circuit];
    case (change)
      1: seen_up[circuit][from] = 1'b1;
      -1: seen_one[circuit][from] = 1'b1;
      -2: seen_two[circuit][from] = 1'b1;
      default: ;
    endcase
    model[circuit] = from + change;
    model_bus[circuit * 13 +: 13] = 13'(model[circuit]);
    if (change > 0) begin
      last_step[circuit] = $sformatf("+%0d from %0d", change, from);
    end else begin
      last_step[circuit] = $sformatf("%0d from %0d", change, from);
    end
  endfunction

  function automatic void apply(update_t update);
    if (update.enqueue >= 0) land(update.enqueue, 1);
    if (update.dequeue >= 0 && update.dequeue == update.pushout) begin
      land(update.dequeue, -2);
    end else begin
      if (update.dequeue >= 0) land(update.dequeue, -1);
      if (update.pushout >= 0) land(update.pushout, -1);
    end
  endfunction

  // Count one issued step and move to the next phase at its target
  function automatic void issue(int circuit, int change);
    issued[circuit] += change;
    if (issued[circuit] == PHASE_TARGET[phase[circuit]]) begin
      phase[circuit]++;
      if (phase[circuit] == PHASES) begin
        finished++;
        foreach (active[i]) begin
          if (active[i] == circuit) begin
            active.delete(i);
            break;
          end
        end
        if (finished % 32 == 0 || finished == CIRCUITS) begin
          $display("sweep: %0d of %0d counters done, cycle %0d", finished, CIRCUITS, cycle);
        end
      end
    end
  endfunction

  function automatic int step_of(int circuit);
    return (phase[circuit] < PHASES) ? PHASE_STEP[phase[circuit]] : DONE;
  endfunction

  // Choose the buses for one cycle
  // The first circuit that climbs gets the enqueue bus, and a new circuit
  // starts when none climbs. A -2 takes dequeue and push-out together. A -1
  // takes push-out from an odd value and dequeue from an even one, or the
  // other bus when that one is taken, so that both buses fall by one alone.
  function automatic update_t schedule();
    update_t update;
    update = idle_update();

    foreach (active[i]) begin
      if (step_of(active[i]) == UP) begin
        update.enqueue = active[i];
        break;
      end
    end
    if (update.enqueue < 0 && started < CIRCUITS) begin
      active.push_back(started);
      update.enqueue = started;
      started++;
    end

    foreach (active[i]) begin
      int circuit;
      circuit = active[i];
      if (step_of(circuit) == DOWN_TWO && update.dequeue < 0 && update.pushout < 0) begin
        update.dequeue = circuit;
        update.pushout = circuit;
      end else if (step_of(circuit) == DOWN_ONE) begin
        if (issued[circuit] % 2 == 1 && update.pushout < 0) begin
          update.pushout = circuit;
        end else if (update.dequeue < 0) begin
          update.dequeue = circuit;
        end else if (update.pushout < 0) begin
          update.pushout = circuit;
        end
      end
      if (update.dequeue >= 0 && update.pushout >= 0) break;
    end

    if (update.enqueue >= 0) issue(update.enqueue, 1);
    if (update.dequeue >= 0 && update.dequeue == update.pushout) begin
      issue(update.dequeue, -2);
    end else begin
      if (update.dequeue >= 0) issue(update.dequeue, -1);
      if (update.pushout >= 0) issue(update.pushout, -1);
    end
    return update;
  endfunction

  // Compare every counter with the model
  function automatic void compare();
    if (depth !== model_bus) begin
      for (int c = 0; c < CIRCUITS; c++) begin
        if (depth[c * 13 +: 13] !== 13'(model[c])) begin
          fail($sformatf("depth of circuit %0d is %0d, model %0d after %0s",
                         c, depth[c * 13 +: 13], model[c], last_step[c]));
        end
      end
    end
  endfunction

  // Check that every counter took every step
  function automatic void check_steps();
    int missing;
    missing = 0;
    for (int c = 0; c < CIRCUITS; c++) begin
      for (int v = 0; v <= LIMIT; v++) begin
        if ((v < LIMIT && !seen_up[c][v]) || (v >= 1 && !seen_one[c][v]) || (v >= 2 && !seen_two[c][v])) begin
          missing++;
          if (missing <= ERROR_LIMIT) begin
            fail($sformatf("circuit %0d missed a step from %0d (+1 %0b, -1 %0b, -2 %0b)",
                           c, v, seen_up[c][v], seen_one[c][v], seen_two[c][v]));
          end
        end
      end
    end
    $display("steps: %0d counters, %0d steps from a value missed", CIRCUITS, missing);
  endfunction

  task automatic drive(update_t update);
    pending.push_back(update);
    enqueue_valid = update.enqueue >= 0;
    enqueue_circuit = 9'(update.enqueue >= 0 ? update.enqueue : 0);
    dequeue_valid = update.dequeue >= 0;
    dequeue_circuit = 9'(update.dequeue >= 0 ? update.dequeue : 0);
    pushout_valid = update.pushout >= 0;
    pushout_circuit = 9'(update.pushout >= 0 ? update.pushout : 0);
  endtask

  initial begin
    $display("start: CIRCUITS %0d, every counter from 0 to %0d and back three times", CIRCUITS, LIMIT);
    foreach (model[c]) begin
      model[c] = 0;
      issued[c] = 0;
      phase[c] = 0;
      last_step[c] = "reset";
      seen_up[c] = '0;
      seen_one[c] = '0;
      seen_two[c] = '0;
    end
    repeat (2) pending.push_back(idle_update());

    // Reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Drive a cycle, check the counters against the updates of two cycles back
    while (finished < CIRCUITS && errors < 1000) begin
      @(negedge clk);
      cycle++;
      apply(pending.pop_front());
      compare();
      drive(schedule());
    end

    // Let the last updates land
    repeat (2) begin
      @(negedge clk);
      cycle++;
      apply(pending.pop_front());
      compare();
      drive(idle_update());
    end

    check_steps();
    $display("sweep: %0d cycles, %0d errors", cycle, errors);
    if (errors == 0 && finished == CIRCUITS) begin
      $display("PASS: CIRCUITS %0d, every counter took every step", CIRCUITS);
    end else begin
      $display("FAIL: CIRCUITS %0d, %0d errors, %0d of %0d counters done", CIRCUITS, errors, finished, CIRCUITS);
    end
    $finish;
  end

endmodule

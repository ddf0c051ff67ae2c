// Bench clock source

`timescale 1ps / 1ps

module qm_bench_clock (
  output logic clk
);

  longint start_ps = 0;
  longint high_ps = 5000;
  longint low_ps = 5000;
  bit     running = 0;

  // Count whole picoseconds, so that edges fall exactly on the bench's time base
  initial begin
    clk = 1'b0;
    wait (running);
    #(start_ps);
    forever begin
      clk = 1'b1;
      #(high_ps);
      clk = 1'b0;
      #(low_ps);
    end
  end

endmodule

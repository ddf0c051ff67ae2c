// Flop models for the reset race netlist

`timescale 1ns / 1ps

// Settle an unknown D to a random level, as a metastable flop does
module race_dff (
  input  logic clock,
  input  logic d,
  output logic q
);

  always @(posedge clock) begin
    q <= (d === 1'b0 || d === 1'b1) ? d : 1'($urandom);
  end

endmodule

// Go unknown while the clear is unknown, which is a clear in flight
module race_dff_clear (
  input  logic clock,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  always @(clear_n) begin
    if (clear_n === 1'b0) begin
      q <= 1'b0;
    end else if (clear_n !== 1'b1) begin
      q <= 1'bx;
    end
  end

  always @(posedge clock) begin
    if (clear_n === 1'b1) begin
      q <= (d === 1'b0 || d === 1'b1) ? d : 1'($urandom);
    end
  end

endmodule

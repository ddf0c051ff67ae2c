// Registered parity of a byte, with one planted three-input XOR
module parity_byte(clk, data, parity);
  input clk;
  input [7:0] data;
  output parity;
  wire low_pair;
  wire high_pair;
  wire middle_pair;
  wire middle;
  wire outer;
  wire sum;

  sky130_fd_sc_hd__xor2_1 low (.A(data[0]), .B(data[1]), .X(low_pair));
  sky130_fd_sc_hd__xor2_1 high (.A(data[6]), .B(data[7]), .X(high_pair));
  sky130_fd_sc_hd__xor2_1 \middle.pair (.A(data[2]), .B(data[3]), .X(middle_pair));
  sky130_fd_sc_hd__xor3_1 planted (.A(middle_pair), .B(data[4]), .C(data[5]), .X(middle));
  sky130_fd_sc_hd__xor2_1 outer_sum (.A(low_pair), .B(high_pair), .X(outer));
  sky130_fd_sc_hd__xor2_1 total (.A(outer), .B(middle), .X(sum));
  sky130_fd_sc_hd__dfxtp_1 parity_q (.CLK(clk), .D(sum), .Q(parity));
endmodule

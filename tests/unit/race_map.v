// Flop mapping for the reset race netlist

module \$_DFF_P_ (input D, input C, output Q);
  race_dff _TECHMAP_REPLACE_ (.clock(C), .d(D), .q(Q));
endmodule

module \$_DFF_PN0_ (input D, input C, input R, output Q);
  race_dff_clear _TECHMAP_REPLACE_ (.clock(C), .clear_n(R), .d(D), .q(Q));
endmodule

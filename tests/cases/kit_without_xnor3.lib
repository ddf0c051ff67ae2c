/* Small kit for the update script's own test: a three-input XOR, a
   tri-state driver and an AOI in two drives, but no three-input XNOR */
library ("kit_without_xnor3") {
    cell ("sky130_fd_sc_hd__xor3_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("B") {
            direction : "input";
        }
        pin ("C") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A^B^C)";
        }
    }
    cell ("sky130_fd_sc_hd__ebufn_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("TE_B") {
            direction : "input";
        }
        pin ("Z") {
            direction : "output";
            function : "(A)";
            three_state : "(TE_B)";
        }
    }
    cell ("sky130_fd_sc_hd__a22oi_1") {
        pin ("A1") {
            direction : "input";
        }
        pin ("A2") {
            direction : "input";
        }
        pin ("B1") {
            direction : "input";
        }
        pin ("B2") {
            direction : "input";
        }
        pin ("Y") {
            direction : "output";
            function : "(!A1&!B1) | (!A1&!B2) | (!A2&!B1) | (!A2&!B2)";
        }
    }
    cell ("sky130_fd_sc_hd__a22oi_2") {
        pin ("A1") {
            direction : "input";
        }
        pin ("A2") {
            direction : "input";
        }
        pin ("B1") {
            direction : "input";
        }
        pin ("B2") {
            direction : "input";
        }
        pin ("Y") {
            direction : "output";
            function : "(!A1&!B1) | (!A1&!B2) | (!A2&!B1) | (!A2&!B2)";
        }
    }
}

// Bond pad of the pad ring, which carries no logic, for simulations of the final netlist
module bondpad_70x70 (inout wire pad);
endmodule

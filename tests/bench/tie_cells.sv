// Kit tie-high cell for the simulator runs of the RTL, beside the locked models

module sg13g2_tiehi (output wire L_HI);
  assign L_HI = 1'b1;
endmodule

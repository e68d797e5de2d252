// Revision cell pair: a kit tie-high and tie-low cell side by side, whose bit net
// joins the one that VALUE names. A metal-only change moves the net to the other
// cell, so both cells are kept although only one drives.
module rev_pair #(
  parameter logic VALUE = 1'b0
) (
  output logic rev_bit
);

  (* keep *) logic tie_high;
  (* keep *) logic tie_low;

  (* keep *) sg13g2_tiehi u_hi (.L_HI(tie_high));
  (* keep *) sg13g2_tielo u_lo (.L_LO(tie_low));

  assign rev_bit = VALUE ? tie_high : tie_low;

endmodule

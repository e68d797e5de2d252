// Bond pad, which has no Verilog view in the kit; a plain load on its pad net
module bondpad_70x70 (pad);
  input pad;
endmodule

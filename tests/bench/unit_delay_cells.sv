// Unit-delay models of the generic gates and registers that scripts/generic_netlist.tcl
// maps the RTL to, and of the kit cells that the RTL instantiates
//
// Every gate takes UNIT_GATE_NS and every register UNIT_REG_NS from its clock or its
// asynchronous reset to its output. Gates filter pulses shorter than their delay;
// registers sample at the edge and drive after their delay.
`timescale 1ns/1ps

`ifndef UNIT_GATE_NS
`define UNIT_GATE_NS 0.010
`endif
`ifndef UNIT_REG_NS
`define UNIT_REG_NS 0.100
`endif

module \$_NOT_ (input A, output Y);
  assign #(`UNIT_GATE_NS) Y = ~A;
endmodule

module \$_AND_ (input A, input B, output Y);
  assign #(`UNIT_GATE_NS) Y = A & B;
endmodule

module \$_NAND_ (input A, input B, output Y);
  assign #(`UNIT_GATE_NS) Y = ~(A & B);
endmodule

module \$_OR_ (input A, input B, output Y);
  assign #(`UNIT_GATE_NS) Y = A | B;
endmodule

module \$_NOR_ (input A, input B, output Y);
  assign #(`UNIT_GATE_NS) Y = ~(A | B);
endmodule

module \$_XOR_ (input A, input B, output Y);
  assign #(`UNIT_GATE_NS) Y = A ^ B;
endmodule

module \$_XNOR_ (input A, input B, output Y);
  assign #(`UNIT_GATE_NS) Y = ~(A ^ B);
endmodule

module \$_ANDNOT_ (input A, input B, output Y);
  assign #(`UNIT_GATE_NS) Y = A & ~B;
endmodule

module \$_ORNOT_ (input A, input B, output Y);
  assign #(`UNIT_GATE_NS) Y = A | ~B;
endmodule

module \$_MUX_ (input A, input B, input S, output Y);
  assign #(`UNIT_GATE_NS) Y = S ? B : A;
endmodule

module \$_DFF_P_ (input C, input D, output reg Q);
  always @(posedge C)
    Q <= #(`UNIT_REG_NS) D;
endmodule

module \$_DFF_N_ (input C, input D, output reg Q);
  always @(negedge C)
    Q <= #(`UNIT_REG_NS) D;
endmodule

module \$_DFF_PN0_ (input C, input D, input R, output reg Q);
  always @(posedge C or negedge R)
    if (!R)
      Q <= #(`UNIT_REG_NS) 1'b0;
    else
      Q <= #(`UNIT_REG_NS) D;
endmodule

module \$_DFF_NN0_ (input C, input D, input R, output reg Q);
  always @(negedge C or negedge R)
    if (!R)
      Q <= #(`UNIT_REG_NS) 1'b0;
    else
      Q <= #(`UNIT_REG_NS) D;
endmodule

module \$_DFF_PN1_ (input C, input D, input R, output reg Q);
  always @(posedge C or negedge R)
    if (!R)
      Q <= #(`UNIT_REG_NS) 1'b1;
    else
      Q <= #(`UNIT_REG_NS) D;
endmodule

// kit cells
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable_latched;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;
  assign #(`UNIT_GATE_NS) GCLK = CLK & enable_latched;
endmodule

module sg13g2_mux2_2 (input A0, input A1, input S, output X);
  assign #(`UNIT_GATE_NS) X = S ? A1 : A0;
endmodule

module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
  assign #(`UNIT_GATE_NS) p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign #(`UNIT_GATE_NS) pad = c2p;
endmodule

module sg13g2_IOPadVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadIOVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadIOVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_tielo (output L_LO);
  assign L_LO = 1'b0;
endmodule

module sg13g2_tiehi (output L_HI);
  assign L_HI = 1'b1;
endmodule

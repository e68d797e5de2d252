// Views check case, written by make_cases.py
module views_case (clk,
    flag,
    q,
    data);
 input clk;
 output flag;
 output [1:0] q;
 input [3:0] data;

 wire _1_;

 sg13g2_buf_1 u_buf (.A(data[0]),
    .X(_1_));
endmodule

// Two-flop level synchronizer
module sync_2ff #(
  parameter int         WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_1_q;
  logic [WIDTH-1:0] stage_2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1_q <= RESET_VALUE;
      stage_2_q <= RESET_VALUE;
    end else begin
      stage_1_q <= async_in;
      stage_2_q <= stage_1_q;
    end
  end

  assign sync_out = stage_2_q;

endmodule

// Reset synchronizer, asynchronous assertion and synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_1_q;
  logic stage_2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1_q <= 1'b0;
      stage_2_q <= 1'b0;
    end else begin
      stage_1_q <= 1'b1;
      stage_2_q <= stage_1_q;
    end
  end

  // the pad drives the reset directly in test mode, so scan controls it; a kit mux
  // cell keeps the bypass from glitching on the reset net
  clk_mux u_bypass (
    .clk_0   (stage_2_q),
    .clk_1   (rst_n),
    .select  (test_mode),
    .clk_out (rst_n_out)
  );

endmodule

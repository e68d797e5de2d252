// Second-order sigma-delta modulator of one element, one step per mod_clk edge
module sdm_modulator
  import txbf_pkg::*;
(
  input  logic                       mod_clk,

  input  logic                       active,
  input  logic signed [SAMPLE_W-1:0] sample,

  output logic                       decision
);

  localparam int INTEGRATOR_W = 22;

  localparam logic signed [23:0] LIMIT_HIGH = 24'sd2097151;
  localparam logic signed [23:0] LIMIT_LOW = -24'sd2097152;

  logic signed [INTEGRATOR_W-1:0] first_q;
  logic signed [INTEGRATOR_W-1:0] second_q;

  // feedback from the sign of the second integrator
  logic signed [23:0] feedback;
  logic signed [23:0] first_sum;
  logic signed [23:0] second_sum;
  logic signed [INTEGRATOR_W-1:0] first_next;
  logic signed [INTEGRATOR_W-1:0] second_next;

  assign decision = !second_q[INTEGRATOR_W-1];
  assign feedback = decision ? 24'sd32768 : -24'sd32768;
  assign first_sum = 24'(first_q) + 24'(sample) - feedback;
  assign second_sum = 24'(second_q) + 24'(first_q) - (feedback <<< 1);

  // saturate both integrators
  always_comb begin
    if (first_sum > LIMIT_HIGH) begin
      first_next = LIMIT_HIGH[INTEGRATOR_W-1:0];
    end else if (first_sum < LIMIT_LOW) begin
      first_next = LIMIT_LOW[INTEGRATOR_W-1:0];
    end else begin
      first_next = first_sum[INTEGRATOR_W-1:0];
    end

    if (second_sum > LIMIT_HIGH) begin
      second_next = LIMIT_HIGH[INTEGRATOR_W-1:0];
    end else if (second_sum < LIMIT_LOW) begin
      second_next = LIMIT_LOW[INTEGRATOR_W-1:0];
    end else begin
      second_next = second_sum[INTEGRATOR_W-1:0];
    end
  end

  // held clear while the element is inactive
  always_ff @(posedge mod_clk) begin
    if (active) begin
      first_q <= first_next;
      second_q <= second_next;
    end else begin
      first_q <= '0;
      second_q <= '0;
    end
  end

endmodule

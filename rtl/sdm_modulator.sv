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

  localparam logic signed [INTEGRATOR_W-1:0] LIMIT_HIGH = {1'b0, {(INTEGRATOR_W-1){1'b1}}};
  localparam logic signed [INTEGRATOR_W-1:0] LIMIT_LOW = {1'b1, {(INTEGRATOR_W-1){1'b0}}};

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

  // Both sums fit in 24 bits, so a sum is out of the 22-bit range exactly when
  // its top three bits differ, and no comparator is needed.
  always_comb begin
    case (first_sum[23:21])
      3'b000, 3'b111: first_next = first_sum[INTEGRATOR_W-1:0];
      3'b001, 3'b010, 3'b011: first_next = LIMIT_HIGH;
      default: first_next = LIMIT_LOW;
    endcase

    case (second_sum[23:21])
      3'b000, 3'b111: second_next = second_sum[INTEGRATOR_W-1:0];
      3'b001, 3'b010, 3'b011: second_next = LIMIT_HIGH;
      default: second_next = LIMIT_LOW;
    endcase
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

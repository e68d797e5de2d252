// Catmull-Rom interpolator and shading multiply, shared by all elements.
//
// One element sample enters every core cycle with its four taps and its fraction
// mu, and leaves ten cycles later as the modulator input u. Each Horner step takes
// two stages, the 21x9 product and then the add, and the 16x16 shading product is
// split into two 16x8 halves. The weight must arrive eight cycles after the taps,
// because it is not carried along, and play_ctrl takes it from its element ring
// eight places behind the head.
module interp
  import txbf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic                       advance,

  input  logic                       in_active,
  input  logic [$clog2(NUM_ELEM)-1:0] in_elem,
  input  logic signed [SAMPLE_W-1:0] in_xm1,
  input  logic signed [SAMPLE_W-1:0] in_x0,
  input  logic signed [SAMPLE_W-1:0] in_x1,
  input  logic signed [SAMPLE_W-1:0] in_x2,
  input  logic               [7:0]   in_mu,
  input  logic      [WEIGHT_W-1:0]   in_shade_weight,

  output logic                       out_active,
  output logic [$clog2(NUM_ELEM)-1:0] out_elem,
  output logic signed [SAMPLE_W-1:0] out_sample
);

  localparam int STAGES = 10;
  localparam int ELEM_W = $clog2(NUM_ELEM);
  localparam int TAIL_W = $clog2(STAGES + 1);

  // pipeline clock
  // The inputs come from the rings, which change only on a clear or while they turn
  // (advance). STAGES more edges carry the last input through, and after them every
  // stage would reload its own value. The gate also opens during reset, so the reset
  // is seen even where a simulator misses its falling edge, and the tail starts full.
  logic              pipeline_busy;
  logic [TAIL_W-1:0] pipeline_tail_q;
  logic              pipeline_enable;
  logic              pipeline_clk;

  assign pipeline_busy = advance | clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_tail_q <= TAIL_W'(STAGES);
    end else if (pipeline_busy) begin
      pipeline_tail_q <= TAIL_W'(STAGES);
    end else if (pipeline_tail_q != '0) begin
      pipeline_tail_q <= pipeline_tail_q - 1'b1;
    end
  end

  assign pipeline_enable = pipeline_busy | (pipeline_tail_q != '0) | ~rst_n;

  clk_gate u_cg_pipeline (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // element number and active flag
  logic              [STAGES-1:0] active_q;
  logic [STAGES-1:0][ELEM_W-1:0] elem_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= '0;
      elem_q <= '0;
    end else begin
      if (clear) begin
        active_q <= '0;
      end else begin
        active_q <= {active_q[STAGES-2:0], in_active};
      end
      elem_q <= {elem_q[STAGES-2:0], in_elem};
    end
  end

  assign out_active = active_q[STAGES-1];
  assign out_elem = elem_q[STAGES-1];

  // stage 1: tap differences
  logic signed [16:0] diff_a;
  logic signed [16:0] diff_b;
  logic signed [16:0] diff_c;
  logic signed [16:0] diff_e;
  logic signed [16:0] diff_f;

  logic signed [16:0] d1_q1;
  logic signed [16:0] b_q1;
  logic signed [16:0] c_q1;
  logic signed [16:0] e_q1;
  logic signed [16:0] f_q1;
  logic signed [15:0] x0_q1;
  logic        [7:0]  mu_q1;

  assign diff_a = 17'(in_x1) - 17'(in_xm1);
  assign diff_b = 17'(in_x0) - 17'(in_x1);
  assign diff_c = 17'(in_x2) - 17'(in_xm1);
  assign diff_e = 17'(in_xm1) - 17'(in_x0);
  assign diff_f = 17'(in_x0) - 17'(in_x2);

  always_ff @(posedge pipeline_clk) begin
    d1_q1 <= diff_a;
    b_q1 <= diff_b;
    c_q1 <= diff_c;
    e_q1 <= diff_e;
    f_q1 <= diff_f;
    x0_q1 <= in_x0;
    mu_q1 <= in_mu;
  end

  // stage 2: d2 = 2e - 4b + f, d3 = c + 3b
  logic signed [19:0] d2_sum;
  logic signed [18:0] d3_sum;

  logic signed [16:0] d1_q2;
  logic signed [19:0] d2_q2;
  logic signed [18:0] d3_q2;
  logic signed [15:0] x0_q2;
  logic        [7:0]  mu_q2;

  assign d2_sum = (20'(e_q1) <<< 1) - (20'(b_q1) <<< 2) + 20'(f_q1);
  assign d3_sum = 19'(c_q1) + 19'(b_q1) + (19'(b_q1) <<< 1);

  always_ff @(posedge pipeline_clk) begin
    d1_q2 <= d1_q1;
    d2_q2 <= d2_sum;
    d3_q2 <= d3_sum;
    x0_q2 <= x0_q1;
    mu_q2 <= mu_q1;
  end

  // stage 3: d3 * mu >>> 8
  logic signed  [8:0] mu_s2;
  logic signed [27:0] p3;

  logic signed [16:0] d1_q3;
  logic signed [19:0] d2_q3;
  logic signed [18:0] p3_q3;
  logic signed [15:0] x0_q3;
  logic        [7:0]  mu_q3;

  assign mu_s2 = signed'({1'b0, mu_q2});
  assign p3 = 28'(d3_q2) * 28'(mu_s2);

  always_ff @(posedge pipeline_clk) begin
    d1_q3 <= d1_q2;
    d2_q3 <= d2_q2;
    p3_q3 <= 19'(p3 >>> 8);
    x0_q3 <= x0_q2;
    mu_q3 <= mu_q2;
  end

  // stage 4: t2 = d2 + p3
  logic signed [16:0] d1_q4;
  logic signed [20:0] t2_q4;
  logic signed [15:0] x0_q4;
  logic        [7:0]  mu_q4;

  always_ff @(posedge pipeline_clk) begin
    d1_q4 <= d1_q3;
    t2_q4 <= 21'(d2_q3) + 21'(p3_q3);
    x0_q4 <= x0_q3;
    mu_q4 <= mu_q3;
  end

  // stage 5: t2 * mu >>> 8
  logic signed  [8:0] mu_s4;
  logic signed [29:0] p2;

  logic signed [16:0] d1_q5;
  logic signed [20:0] p2_q5;
  logic signed [15:0] x0_q5;
  logic        [7:0]  mu_q5;

  assign mu_s4 = signed'({1'b0, mu_q4});
  assign p2 = 30'(t2_q4) * 30'(mu_s4);

  always_ff @(posedge pipeline_clk) begin
    d1_q5 <= d1_q4;
    p2_q5 <= 21'(p2 >>> 8);
    x0_q5 <= x0_q4;
    mu_q5 <= mu_q4;
  end

  // stage 6: t1 = d1 + p2
  logic signed [20:0] t1_q6;
  logic signed [15:0] x0_q6;
  logic        [7:0]  mu_q6;

  always_ff @(posedge pipeline_clk) begin
    t1_q6 <= 21'(d1_q5) + p2_q5;
    x0_q6 <= x0_q5;
    mu_q6 <= mu_q5;
  end

  // stage 7: t1 * mu >>> 8
  logic signed  [8:0] mu_s6;
  logic signed [29:0] p1;

  logic signed [20:0] p1_q7;
  logic signed [15:0] x0_q7;

  assign mu_s6 = signed'({1'b0, mu_q6});
  assign p1 = 30'(t1_q6) * 30'(mu_s6);

  always_ff @(posedge pipeline_clk) begin
    p1_q7 <= 21'(p1 >>> 8);
    x0_q7 <= x0_q6;
  end

  // stage 8: y = sat16((2 x0 + p1) >>> 1)
  logic signed [20:0] y2_sum;
  logic signed [19:0] y_wide;
  logic               y_high;
  logic               y_low;
  logic signed [15:0] y_sat;

  logic signed [15:0] y_q8;

  assign y2_sum = (21'(x0_q7) <<< 1) + p1_q7;
  assign y_wide = 20'(y2_sum >>> 1);
  assign y_high = !y_wide[19] && (y_wide[18:15] != 4'b0000);
  assign y_low = y_wide[19] && (y_wide[18:15] != 4'b1111);
  assign y_sat = y_high ? 16'sh7fff : (y_low ? -16'sh8000 : y_wide[15:0]);

  always_ff @(posedge pipeline_clk) begin
    y_q8 <= y_sat;
  end

  // stage 9: shading halves, y * weight[7:0] and y * weight[15:8]
  logic signed  [8:0] weight_low_s;
  logic signed  [8:0] weight_high_s;
  logic signed [23:0] shade_low;
  logic signed [23:0] shade_high;

  logic signed [15:0] shade_low_q9;
  logic signed [23:0] shade_high_q9;

  assign weight_low_s = signed'({1'b0, in_shade_weight[7:0]});
  assign weight_high_s = signed'({1'b0, in_shade_weight[15:8]});
  assign shade_low = 24'(y_q8) * 24'(weight_low_s);
  assign shade_high = 24'(y_q8) * 24'(weight_high_s);

  // The low half's bottom eight bits cannot carry into bit 16 of the sum, so they are dropped here.
  always_ff @(posedge pipeline_clk) begin
    shade_low_q9 <= 16'(shade_low >>> 8);
    shade_high_q9 <= shade_high;
  end

  // stage 10: u = (y * weight) >>> 16
  logic signed [23:0] shade_sum;
  logic signed [15:0] sample_q10;

  assign shade_sum = shade_high_q9 + 24'(shade_low_q9);

  always_ff @(posedge pipeline_clk) begin
    sample_q10 <= 16'(shade_sum >>> 8);
  end

  assign out_sample = sample_q10;

`ifndef SYNTHESIS
  // pipeline gate check
  // A stopped edge is allowed once no clear has come for STAGES + 1 cycles and the
  // inputs have held for STAGES cycles, since every stage then reloads its own value.
  // The reset counts as a clear.
  localparam int AGE_W = $clog2(STAGES + 2);

  logic [8*SAMPLE_W+ELEM_W+WEIGHT_W:0] inputs_now;
  logic [8*SAMPLE_W+ELEM_W+WEIGHT_W:0] inputs_last_q;
  logic                                inputs_changed;
  logic                    [AGE_W-1:0] clear_age_q;
  logic                    [AGE_W-1:0] change_age_q;

  assign inputs_now = {in_active, in_elem, in_xm1, in_x0, in_x1, in_x2, in_mu, in_shade_weight};
  assign inputs_changed = inputs_now !== inputs_last_q;

  always_ff @(posedge clk) begin
    inputs_last_q <= inputs_now;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_age_q <= AGE_W'(1);
      change_age_q <= AGE_W'(1);
    end else begin
      if (clear) begin
        clear_age_q <= AGE_W'(1);
      end else if (clear_age_q != AGE_W'(STAGES + 1)) begin
        clear_age_q <= clear_age_q + 1'b1;
      end
      if (inputs_changed) begin
        change_age_q <= AGE_W'(1);
      end else if (change_age_q != AGE_W'(STAGES + 1)) begin
        change_age_q <= change_age_q + 1'b1;
      end
    end
  end

  pipeline_stops_settled : assert property (
    @(posedge clk) disable iff (!rst_n)
    !pipeline_enable |-> !clear && !inputs_changed && clear_age_q == AGE_W'(STAGES + 1) && change_age_q >= AGE_W'(STAGES)
  );
`endif

endmodule

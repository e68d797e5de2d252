// Iterative CORDIC rotation giving cosine and sine of a binary angle
module cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic        [15:0] angle,
  output logic               done,
  output logic signed [15:0] cos_out,
  output logic signed [15:0] sin_out
);

  // 32768 divided by the CORDIC gain of 1.64676
  localparam logic signed [17:0] X_START = 18'sd19898;

  typedef enum logic [1:0] {
    IDLE,
    ROTATE,
    FINISH
  } state_t;

  state_t             state_q;
  logic               negate_q;
  logic        [3:0]  iteration_q;
  logic signed [17:0] x_q;
  logic signed [17:0] y_q;
  logic signed [17:0] z_q;

  // rotation gate
  // A rotation runs to its end even after the pass that started it is
  // cancelled, so the gate follows the rotation's own state, and stays open in
  // the done cycle so that the pulse clears.
  logic rotation_enable;
  logic rotation_clk;

  assign rotation_enable = start || state_q != IDLE || done || !rst_n;

  clk_gate u_cg_rotation (
    .clk         (clk),
    .enable      (rotation_enable),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  function automatic logic signed [17:0] atan_step(input logic [3:0] index);
    case (index)
      4'd0:    return 18'sd8192;
      4'd1:    return 18'sd4836;
      4'd2:    return 18'sd2555;
      4'd3:    return 18'sd1297;
      4'd4:    return 18'sd651;
      4'd5:    return 18'sd326;
      4'd6:    return 18'sd163;
      4'd7:    return 18'sd81;
      4'd8:    return 18'sd41;
      4'd9:    return 18'sd20;
      4'd10:   return 18'sd10;
      4'd11:   return 18'sd5;
      4'd12:   return 18'sd3;
      4'd13:   return 18'sd1;
      4'd14:   return 18'sd1;
      default: return 18'sd0;
    endcase
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // fold into the right half plane
  logic signed [15:0] angle_signed;
  logic               fold;
  logic        [15:0] angle_folded;

  assign angle_signed = $signed(angle);
  assign fold = (angle_signed > 16'sd16384) || (angle_signed < -16'sd16384);
  assign angle_folded = fold ? {~angle[15], angle[14:0]} : angle;

  // one micro-rotation
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic signed [17:0] atan_value;
  logic               rotate_up;

  assign x_shifted = x_q >>> iteration_q;
  assign y_shifted = y_q >>> iteration_q;
  assign atan_value = atan_step(iteration_q);
  assign rotate_up = !z_q[17];

  // unfold and saturate
  logic signed [17:0] x_final;
  logic signed [17:0] y_final;

  assign x_final = negate_q ? -x_q : x_q;
  assign y_final = negate_q ? -y_q : y_q;

  always_ff @(posedge rotation_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      negate_q <= 1'b0;
      iteration_q <= '0;
      x_q <= '0;
      y_q <= '0;
      z_q <= '0;
      done <= 1'b0;
      cos_out <= '0;
      sin_out <= '0;
    end else begin
      done <= 1'b0;

      // a start restarts a rotation in progress
      if (start) begin
        negate_q <= fold;
        x_q <= X_START;
        y_q <= '0;
        z_q <= 18'(signed'(angle_folded));
        iteration_q <= '0;
        state_q <= ROTATE;
      end else if (state_q == ROTATE) begin
        if (rotate_up) begin
          x_q <= x_q - y_shifted;
          y_q <= y_q + x_shifted;
          z_q <= z_q - atan_value;
        end else begin
          x_q <= x_q + y_shifted;
          y_q <= y_q - x_shifted;
          z_q <= z_q + atan_value;
        end
        iteration_q <= iteration_q + 4'd1;
        if (iteration_q == 4'd15) begin
          state_q <= FINISH;
        end
      end else if (state_q == FINISH) begin
        cos_out <= saturate16(x_final);
        sin_out <= saturate16(y_final);
        done <= 1'b1;
        state_q <= IDLE;
      end
    end
  end

endmodule

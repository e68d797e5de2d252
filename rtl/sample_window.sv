// Four-sample windows x[n-1..n+2] of every element, in a ring that turns with play_ctrl.
//
// The ring turns in step with the element ring of play_ctrl, so the head holds
// the taps of the element being served. At the fire every window is loaded from
// the start register according to the integer part of its start phase. A
// fetched sample arrives SHIFT_DELAY cycles after its element left the head and
// is shifted in on its way back round.
module sample_window
  import txbf_pkg::*;
#(
  parameter int SHIFT_DELAY = 5
) (
  input  logic                            clk,
  input  logic                            scan_en,

  input  logic                            advance,
  input  logic                            load,
  input  logic   [NUM_ELEM*PHASE_W-1:0]   start_phase,
  input  logic         [4*SAMPLE_W-1:0]   start_samples,
  input  logic                            shift,
  input  logic           [SAMPLE_W-1:0]   shift_sample,

  output logic signed    [SAMPLE_W-1:0]   head_xm1,
  output logic signed    [SAMPLE_W-1:0]   head_x0,
  output logic signed    [SAMPLE_W-1:0]   head_x1,
  output logic signed    [SAMPLE_W-1:0]   head_x2
);

  localparam int INT_W = PHASE_W - FRAC_W;
  localparam int WINDOW_W = 4 * SAMPLE_W;
  localparam int SHIFT_POSITION = NUM_ELEM - SHIFT_DELAY - 1;

  // start windows
  // With a start index n of -2..1 the taps come from x[0..3]; every tap of an
  // index below -2 lies before the waveform. Indices above 1 cannot occur,
  // because a start phase is at most t_e x STEP <= 1.0, and load as zero.
  logic [SAMPLE_W-1:0] start_sample [4];
  logic [WINDOW_W-1:0] start_window [NUM_ELEM];

  for (genvar j = 0; j < 4; j++) begin : gen_start_sample
    assign start_sample[j] = start_samples[j*SAMPLE_W +: SAMPLE_W];
  end

  for (genvar e = 0; e < NUM_ELEM; e++) begin : gen_start_window
    logic signed [INT_W-1:0] start_index;

    assign start_index = INT_W'(start_phase[e*PHASE_W +: PHASE_W] >>> FRAC_W);

    always_comb begin
      case (start_index)
        -INT_W'(2): start_window[e] = {start_sample[0], 48'd0};
        -INT_W'(1): start_window[e] = {start_sample[1], start_sample[0], 32'd0};
        INT_W'(0):  start_window[e] = {start_sample[2], start_sample[1], start_sample[0], 16'd0};
        INT_W'(1):  start_window[e] = {start_sample[3], start_sample[2], start_sample[1], start_sample[0]};
        default:    start_window[e] = '0;
      endcase
    end
  end

  // window ring, {x2, x1, x0, xm1} at each position
  logic [WINDOW_W-1:0] window_q [NUM_ELEM];
  logic                window_enable;
  logic                window_clk;

  // The whole ring turns on every playback cycle, so it can only be gated on
  // playback and the load at the fire, never per element.
  assign window_enable = load | advance;

  clk_gate u_cg_window (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (load) begin
      for (int p = 0; p < NUM_ELEM; p++) begin
        window_q[p] <= start_window[p];
      end
    end else if (advance) begin
      for (int p = 0; p < NUM_ELEM - 1; p++) begin
        if (p == SHIFT_POSITION && shift) begin
          window_q[p] <= {shift_sample, window_q[p+1][WINDOW_W-1:SAMPLE_W]};
        end else begin
          window_q[p] <= window_q[p+1];
        end
      end
      window_q[NUM_ELEM-1] <= window_q[0];
    end
  end

  assign head_xm1 = window_q[0][SAMPLE_W-1:0];
  assign head_x0 = window_q[0][2*SAMPLE_W-1:SAMPLE_W];
  assign head_x1 = window_q[0][3*SAMPLE_W-1:2*SAMPLE_W];
  assign head_x2 = window_q[0][4*SAMPLE_W-1:3*SAMPLE_W];

endmodule

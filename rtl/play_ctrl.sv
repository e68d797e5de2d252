// Playback control: round robin, phase accumulators and the bank read schedule.
//
// The element states form a ring that turns once a cycle, so the element at the
// head (position 0) is the one served, and the fire loads the whole ring so that
// element 0 is at the head in the first cycle after it. At the head we hand the
// element's taps and fraction to the interpolator, advance its phase by
// the step and, when the integer part moves, fetch x[n+3] from the playing bank.
// The fetched sample reaches the element's window SHIFT_DELAY cycles after the
// head. Words 0 and 1 of the next sector's bank are read into the start register
// on request, through a read-data select of their own.
module play_ctrl
  import txbf_pkg::*;
#(
  parameter int BANK_LATENCY = 3,
  parameter int SHADE_LAG = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               fire,
  input  logic                         [2:0] fire_sector,
  input  logic                        [15:0] fire_step,
  input  logic                        [15:0] fire_length,
  input  logic                               ping_abort,
  input  logic                               start_load,
  input  logic                         [2:0] start_load_sector,
  output logic                               start_ready,
  output logic                               sector_done,

  input  logic      [NUM_ELEM*PHASE_W-1:0]   set_phase,
  input  logic      [NUM_ELEM*WEIGHT_W-1:0]  set_weight,

  output logic           [NUM_SECTORS-1:0]   bank_rd_en,
  output logic   [NUM_SECTORS*BANK_AW-1:0]   bank_rd_addr,
  input  logic   [NUM_SECTORS*BANK_DW-1:0]   bank_rd_data,

  output logic                               ring_advance,
  output logic                               window_load,
  output logic            [4*SAMPLE_W-1:0]   window_start,
  output logic                               window_shift,
  output logic              [SAMPLE_W-1:0]   window_sample,

  output logic                               head_active,
  output logic        [$clog2(NUM_ELEM)-1:0] head_elem,
  output logic                         [7:0] head_mu,
  output logic              [WEIGHT_W-1:0]   shade_weight
);

  localparam int ELEM_W = $clog2(NUM_ELEM);
  localparam int INT_W = PHASE_W - FRAC_W;
  localparam int SHIFT_DELAY = BANK_LATENCY + 2;

  // x[n+3] is fetched for n from -3 up to LENGTH - 4
  localparam logic signed [INT_W-1:0] FIRST_FETCH = -3;
  localparam logic signed [INT_W-1:0] FETCH_AHEAD = 3;

  // sector parameters, latched at the fire
  logic                [2:0] play_bank_q;
  logic               [15:0] step_q;
  logic               [10:0] length_q;
  logic signed   [INT_W-1:0] fetch_limit_q;
  logic                      run_q;
  logic                      sector_enable;
  logic                      sector_clk;

  // Each gate in this unit whose group has a reset also opens while rst_n is low, so
  // the reset is seen even where a simulator misses its falling edge.
  assign sector_enable = fire | ~rst_n;

  clk_gate u_cg_sector (
    .clk         (clk),
    .enable      (sector_enable),
    .test_enable (scan_en),
    .gated_clk   (sector_clk)
  );

  always_ff @(posedge sector_clk or negedge rst_n) begin
    if (!rst_n) begin
      play_bank_q <= '0;
      step_q <= '0;
      length_q <= '0;
      fetch_limit_q <= '0;
    end else if (fire) begin
      play_bank_q <= fire_sector;
      step_q <= fire_step;
      length_q <= fire_length[10:0];
      fetch_limit_q <= {1'b0, fire_length[10:0]} - FETCH_AHEAD;
    end
  end

  // element ring
  logic signed [PHASE_W-1:0] phase_q [NUM_ELEM];
  logic       [WEIGHT_W-1:0] weight_q [NUM_ELEM];
  logic       [NUM_ELEM-1:0] playing_q;
  logic         [ELEM_W-1:0] slot_q;

  logic signed [PHASE_W-1:0] head_phase;
  logic signed [PHASE_W-1:0] next_phase;
  logic signed   [INT_W-1:0] head_index;
  logic               [15:0] fraction_sum;
  logic                      moved;
  logic                      alive;
  logic                      in_bank;
  logic                      step_move;
  logic                      fetch;
  logic signed   [INT_W-1:0] fetch_index;

  assign ring_advance = run_q;

  // ring clock
  // The rings and the shift schedule below change only on a fire, an abort or a
  // playback cycle. The tail keeps the clock for SHIFT_DELAY more cycles, so the
  // schedule flushes its last entries and takes the final fetch index. It starts
  // full after reset for the same reason.
  localparam int TAIL_W = $clog2(SHIFT_DELAY + 1);

  logic              ring_busy;
  logic [TAIL_W-1:0] ring_tail_q;
  logic              ring_enable;
  logic              ring_clk;

  assign ring_busy = fire | ping_abort | run_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_tail_q <= TAIL_W'(SHIFT_DELAY);
    end else if (ring_busy) begin
      ring_tail_q <= TAIL_W'(SHIFT_DELAY);
    end else if (ring_tail_q != '0) begin
      ring_tail_q <= ring_tail_q - 1'b1;
    end
  end

  assign ring_enable = ring_busy | (ring_tail_q != '0) | ~rst_n;

  clk_gate u_cg_ring (
    .clk         (clk),
    .enable      (ring_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  assign head_phase = phase_q[0];
  assign head_index = head_phase[PHASE_W-1:FRAC_W];
  assign next_phase = head_phase + PHASE_W'(step_q);

  // The step is at most 1.0, so the integer part moves exactly when the
  // fraction carries or the step is 1.0 itself.
  assign fraction_sum = {1'b0, head_phase[FRAC_W-1:0]} + {1'b0, step_q[FRAC_W-1:0]};
  assign moved = step_q[FRAC_W] | fraction_sum[FRAC_W];

  // active while n - 1 < LENGTH
  // Both sides are widened by hand, because readers differ on the signedness of a
  // size cast.
  logic signed [INT_W:0] index_wide;
  logic signed [INT_W:0] length_wide;

  assign index_wide = {head_index[INT_W-1], head_index};
  assign length_wide = {{(INT_W - 10){1'b0}}, length_q};
  assign alive = playing_q[0] & (index_wide <= length_wide);

  // x[n+3] comes from the bank when 0 <= n+3 < LENGTH, else it is zero
  assign in_bank = (head_index >= FIRST_FETCH) & (head_index < fetch_limit_q);
  assign step_move = run_q & alive & moved;
  assign fetch = step_move & in_bank;
  assign fetch_index = head_index + FETCH_AHEAD;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      playing_q <= '0;
      slot_q <= '0;
    end else if (ping_abort) begin
      playing_q <= '0;
    end else if (fire) begin
      playing_q <= '1;
      slot_q <= '0;
    end else if (run_q) begin
      playing_q <= {alive, playing_q[NUM_ELEM-1:1]};
      slot_q <= (slot_q == ELEM_W'(NUM_ELEM - 1)) ? '0 : slot_q + 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (fire) begin
      for (int e = 0; e < NUM_ELEM; e++) begin
        phase_q[e] <= set_phase[e*PHASE_W +: PHASE_W];
        weight_q[e] <= set_weight[e*WEIGHT_W +: WEIGHT_W];
      end
    end else if (run_q) begin
      for (int p = 0; p < NUM_ELEM - 1; p++) begin
        phase_q[p] <= phase_q[p+1];
        weight_q[p] <= weight_q[p+1];
      end
      phase_q[NUM_ELEM-1] <= next_phase;
      weight_q[NUM_ELEM-1] <= weight_q[0];
    end
  end

  assign head_active = alive;
  assign head_elem = slot_q;
  assign head_mu = 8'(head_phase >> 7);

  // The interpolator takes the weight SHADE_LAG cycles after the taps, when the
  // element has moved that many places back round the ring.
  assign shade_weight = weight_q[NUM_ELEM - SHADE_LAG];

  // sector run and completion
  logic any_playing;

  assign any_playing = |playing_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      sector_done <= 1'b0;
    end else begin
      sector_done <= run_q & ~any_playing & ~fire & ~ping_abort;
      if (ping_abort) begin
        run_q <= 1'b0;
      end else if (fire) begin
        run_q <= 1'b1;
      end else if (!any_playing) begin
        run_q <= 1'b0;
      end
    end
  end

  // playback read request
  logic               play_rd_q;
  logic [BANK_AW-1:0] play_addr_q;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      play_rd_q <= 1'b0;
    end else begin
      play_rd_q <= fetch & ~ping_abort & ~fire;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (fetch) begin
      play_addr_q <= BANK_AW'(fetch_index >>> 1);
    end
  end

  // window shift schedule, one entry per head cycle
  logic [SHIFT_DELAY-1:0] move_pipe_q;
  logic [SHIFT_DELAY-1:0] read_pipe_q;
  logic [SHIFT_DELAY-1:0] half_pipe_q;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      move_pipe_q <= '0;
      read_pipe_q <= '0;
    end else if (ping_abort || fire) begin
      move_pipe_q <= '0;
      read_pipe_q <= '0;
    end else begin
      move_pipe_q <= {move_pipe_q[SHIFT_DELAY-2:0], step_move};
      read_pipe_q <= {read_pipe_q[SHIFT_DELAY-2:0], fetch};
    end
  end

  always_ff @(posedge ring_clk) begin
    half_pipe_q <= {half_pipe_q[SHIFT_DELAY-2:0], fetch_index[0]};
  end

  // playback read-data select
  logic [BANK_DW-1:0] bank_word [NUM_SECTORS];
  logic [BANK_DW-1:0] play_word_q;
  logic               word_clk;

  for (genvar s = 0; s < NUM_SECTORS; s++) begin : gen_bank_word
    assign bank_word[s] = bank_rd_data[s*BANK_DW +: BANK_DW];
  end

  clk_gate u_cg_word (
    .clk         (clk),
    .enable      (read_pipe_q[SHIFT_DELAY-2]),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (read_pipe_q[SHIFT_DELAY-2]) begin
      play_word_q <= bank_word[play_bank_q];
    end
  end

  assign window_shift = move_pipe_q[SHIFT_DELAY-1];

  always_comb begin
    if (!read_pipe_q[SHIFT_DELAY-1]) begin
      window_sample = '0;
    end else if (half_pipe_q[SHIFT_DELAY-1]) begin
      window_sample = play_word_q[2*SAMPLE_W-1:SAMPLE_W];
    end else begin
      window_sample = play_word_q[SAMPLE_W-1:0];
    end
  end

  // start register load
  logic                   [2:0] start_bank_q;
  logic                   [1:0] start_remaining_q;
  logic                         start_rd_q;
  logic                         start_word_q;
  logic        [BANK_LATENCY:1] start_tag_q;
  logic        [BANK_LATENCY:1] start_tag_word_q;
  logic         [2*BANK_DW-1:0] start_samples_q;
  logic                         start_ready_q;
  logic                         start_blocked;
  logic                         start_issue;

  // playback keeps the bank when both would read it in one cycle
  assign start_blocked = fetch & (play_bank_q == start_bank_q);
  assign start_issue = (start_remaining_q != 2'd0) & ~start_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_bank_q <= '0;
      start_remaining_q <= '0;
      start_rd_q <= 1'b0;
      start_word_q <= 1'b0;
      start_tag_q <= '0;
      start_tag_word_q <= '0;
      start_ready_q <= 1'b0;
    end else if (ping_abort) begin
      start_remaining_q <= '0;
      start_rd_q <= 1'b0;
      start_tag_q <= '0;
      start_ready_q <= 1'b0;
    end else if (start_load) begin
      start_bank_q <= start_load_sector;
      start_remaining_q <= 2'd2;
      start_rd_q <= 1'b0;
      start_tag_q <= '0;
      start_ready_q <= 1'b0;
    end else begin
      start_rd_q <= start_issue;
      if (start_issue) begin
        start_word_q <= (start_remaining_q == 2'd1);
        start_remaining_q <= start_remaining_q - 2'd1;
      end
      start_tag_q <= {start_tag_q[BANK_LATENCY-1:1], start_rd_q};
      start_tag_word_q <= {start_tag_word_q[BANK_LATENCY-1:1], start_word_q};
      if (fire) begin
        start_ready_q <= 1'b0;
      end else if (start_tag_q[BANK_LATENCY] && start_tag_word_q[BANK_LATENCY]) begin
        start_ready_q <= 1'b1;
      end
    end
  end

  // start read-data select, straight into the start register
  logic start_clk;

  clk_gate u_cg_start (
    .clk         (clk),
    .enable      (start_tag_q[BANK_LATENCY]),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (start_tag_q[BANK_LATENCY] && start_tag_word_q[BANK_LATENCY]) begin
      start_samples_q[2*BANK_DW-1:BANK_DW] <= bank_word[start_bank_q];
    end
    if (start_tag_q[BANK_LATENCY] && !start_tag_word_q[BANK_LATENCY]) begin
      start_samples_q[BANK_DW-1:0] <= bank_word[start_bank_q];
    end
  end

  assign start_ready = start_ready_q & ~start_load;

  // bank read ports
  for (genvar s = 0; s < NUM_SECTORS; s++) begin : gen_bank_read
    logic play_here;
    logic start_here;

    assign play_here = play_rd_q & (play_bank_q == 3'(s));
    assign start_here = start_rd_q & (start_bank_q == 3'(s));
    assign bank_rd_en[s] = play_here | start_here;
    assign bank_rd_addr[s*BANK_AW +: BANK_AW] = play_here ? play_addr_q : BANK_AW'(start_word_q);
  end

  // samples beyond LENGTH are zero in the start window too
  for (genvar j = 0; j < 4; j++) begin : gen_start_window
    assign window_start[j*SAMPLE_W +: SAMPLE_W] = (fire_length > 16'(j)) ? start_samples_q[j*SAMPLE_W +: SAMPLE_W] : '0;
  end

  assign window_load = fire & ~ping_abort;

`ifndef SYNTHESIS
  // ring gate check
  // The rings hold by their own code outside fire, abort and playback, and the
  // schedule must reload its own value on every stopped edge.
  ring_stops_settled : assert property (
    @(posedge clk) disable iff (!rst_n)
    !ring_enable |-> !fetch && !step_move
      && move_pipe_q === {move_pipe_q[SHIFT_DELAY-2:0], step_move}
      && read_pipe_q === {read_pipe_q[SHIFT_DELAY-2:0], fetch}
      && half_pipe_q === {half_pipe_q[SHIFT_DELAY-2:0], fetch_index[0]}
      && play_rd_q === 1'b0
  );
`endif

endmodule

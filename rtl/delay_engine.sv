// Per-element start phases and weights for one sector.
//
// A pass extrapolates roll and pitch to the target tick, runs one CORDIC for
// the roll and then for the steering angle, and then walks the elements four
// cycles apart. One shared two-stage multiplier does the three dot-product
// terms and the phase product of each element. The pass runs on a fixed
// schedule counted from pass_start, so it always takes the same number of
// cycles. Results go into a shadow set that is copied to the committed set in
// one cycle at the end, and play_ctrl only ever sees the committed set.
module delay_engine
  import txbf_pkg::*;
#(
  // cycles from table_rd_en to table_rd_data, 2 or 3
  parameter int TABLE_LATENCY = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                   [15:0] tick,

  input  logic                          att_wr_en,
  input  logic                   [15:0] att_roll,
  input  logic                   [15:0] att_pitch,
  input  logic                   [15:0] att_roll_rate,
  input  logic                   [15:0] att_pitch_rate,

  input  logic                   [15:0] delay_offset,
  input  logic                   [15:0] max_delay,

  input  logic                          pass_start,
  input  logic                          pass_cancel,
  input  logic                    [2:0] pass_sector,
  input  logic                   [15:0] pass_target,
  input  logic                   [15:0] pass_angle,
  input  logic                   [15:0] pass_step,
  output logic                          pass_done,
  output logic                   [15:0] delay_set_cycles,

  input  logic                          fire,
  output logic                          ev_delay_clamped,

  output logic                          table_rd_en,
  output logic           [TABLE_AW-1:0] table_rd_addr,
  input  logic           [TABLE_DW-1:0] table_rd_data,

  output logic [NUM_ELEM*PHASE_W-1:0]   set_phase,
  output logic [NUM_ELEM*WEIGHT_W-1:0]  set_weight
);

  localparam int PRODUCT_W = 35;

  // pass schedule, in cycles after pass_start
  localparam int PITCH_ISSUE = 1;
  localparam int ROLL_EXTEND = 3;
  localparam int PITCH_EXTEND = 4;
  localparam int ROLL_ROTATE = 4;
  localparam int ROLL_DONE = 22;
  localparam int STEER_DONE = 41;
  localparam int UZ_ISSUE = 42;
  localparam int UY_STORE = 44;
  localparam int UZ_STORE = 45;

  // Element e has the four cycles of group 11 + e (cycle 44 + 4e) for its dot
  // product. Its table reads run one group earlier and its phase product one
  // group later. Groups start on multiples of four, so the slot is simply the
  // low two bits of the cycle count.
  localparam int READ_GROUP = 10;
  localparam int DOT_GROUP = 11;
  localparam int SUM_GROUP = 12;
  localparam int PHASE_GROUP = 13;
  localparam int COMMIT_CYCLE = 4 * (PHASE_GROUP + NUM_ELEM - 1) + 3;

  // Emission times t_e in Q8.8 element periods: element e's first pulse comes
  // 2 * ceil(e / 2) core cycles after element 0's, rounded to the nearest step.
  // The last odd element reaches 256, one whole period.
  logic [8:0] element_time [NUM_ELEM];

  for (genvar e = 0; e < NUM_ELEM; e++) begin : gen_element_time
    localparam int EMISSION_CYCLES = 2 * ((e + 1) / 2);
    assign element_time[e] = 9'((EMISSION_CYCLES * 256 + NUM_ELEM / 2) / NUM_ELEM);
  end

  // attitude registers
  logic [15:0] roll_q;
  logic [15:0] pitch_q;
  logic [15:0] roll_rate_q;
  logic [15:0] pitch_rate_q;
  logic [15:0] stamp_q;
  logic        attitude_enable;
  logic        attitude_clk;

  // Every gate in the engine also opens while rst_n is low, so its registers
  // clear on clock edges even where a simulator misses the reset's falling edge.
  assign attitude_enable = att_wr_en || !rst_n;

  clk_gate u_cg_attitude (
    .clk         (clk),
    .enable      (attitude_enable),
    .test_enable (scan_en),
    .gated_clk   (attitude_clk)
  );

  always_ff @(posedge attitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      roll_q <= '0;
      pitch_q <= '0;
      roll_rate_q <= '0;
      pitch_rate_q <= '0;
      stamp_q <= '0;
    end else if (att_wr_en) begin
      roll_q <= att_roll;
      pitch_q <= att_pitch;
      roll_rate_q <= att_roll_rate;
      pitch_rate_q <= att_pitch_rate;
      stamp_q <= tick;
    end
  end

  // pass counter
  logic       running_q;
  logic [6:0] cycle_q;
  logic [4:0] group;
  logic [1:0] slot;
  logic       rotation_wait;
  logic       stepping;

  assign group = cycle_q[6:2];
  assign slot = cycle_q[1:0];

  // pass gate
  // Every pass register loads only on pass_start, pass_cancel or while running.
  // The gate stays open two cycles after running_q falls, so the product
  // pipeline settles and the table read and rotation start pulses clear.
  logic [1:0] pass_tail_q;
  logic       pass_enable;
  logic       pass_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_tail_q <= '0;
    end else begin
      pass_tail_q <= {pass_tail_q[0], running_q};
    end
  end

  assign pass_enable = pass_start || pass_cancel || running_q || pass_tail_q != 2'b00 || !rst_n;

  clk_gate u_cg_pass (
    .clk         (clk),
    .enable      (pass_enable),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      cycle_q <= '0;
    end else if (pass_start) begin
      running_q <= 1'b1;
      cycle_q <= 7'd1;
    end else if (pass_cancel || (running_q && cycle_q == 7'(COMMIT_CYCLE))) begin
      running_q <= 1'b0;
      cycle_q <= '0;
    end else if (running_q && !rotation_wait) begin
      cycle_q <= cycle_q + 7'd1;
    end
  end

  // A pass_start during a pass restarts it, and the old schedule must not
  // act in that cycle.
  assign stepping = running_q && !pass_start;

  // element index of each group kind
  logic [4:0] read_element;
  logic [4:0] dot_element;
  logic [4:0] sum_element;
  logic [4:0] phase_element;
  logic       read_active;
  logic       dot_active;
  logic       sum_active;
  logic       phase_active;

  assign read_element = group - 5'(READ_GROUP);
  assign dot_element = group - 5'(DOT_GROUP);
  assign sum_element = group - 5'(SUM_GROUP);
  assign phase_element = group - 5'(PHASE_GROUP);
  assign read_active = stepping && group >= 5'(READ_GROUP) && read_element < 5'(NUM_ELEM);
  assign dot_active = stepping && group >= 5'(DOT_GROUP) && dot_element < 5'(NUM_ELEM);
  assign sum_active = stepping && group >= 5'(SUM_GROUP) && sum_element < 5'(NUM_ELEM);
  assign phase_active = stepping && group >= 5'(PHASE_GROUP) && phase_element < 5'(NUM_ELEM);

  // pass inputs and attitude snapshot
  logic [2:0]  sector_q;
  logic [15:0] angle_q;
  logic [15:0] step_q;
  logic [15:0] elapsed_q;
  logic [15:0] roll_snap_q;
  logic [15:0] pitch_snap_q;
  logic [15:0] pitch_rate_snap_q;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_q <= '0;
      angle_q <= '0;
      step_q <= '0;
      elapsed_q <= '0;
      roll_snap_q <= '0;
      pitch_snap_q <= '0;
      pitch_rate_snap_q <= '0;
    end else if (pass_start) begin
      sector_q <= pass_sector;
      angle_q <= pass_angle;
      step_q <= pass_step;
      elapsed_q <= pass_target - stamp_q;
      roll_snap_q <= roll_q;
      pitch_snap_q <= pitch_q;
      pitch_rate_snap_q <= pitch_rate_q;
    end
  end

  // Element table reads are registered here, one cycle ahead, so the position
  // word arrives in slot 0 and the shading word in slot 1 of the dot group.
  localparam logic [1:0] POSITION_READ_SLOT = 2'(3 - TABLE_LATENCY);
  localparam logic [1:0] SHADING_READ_SLOT = 2'(4 - TABLE_LATENCY);

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_rd_en <= 1'b0;
      table_rd_addr <= '0;
    end else begin
      table_rd_en <= 1'b0;
      if (read_active && slot == POSITION_READ_SLOT) begin
        table_rd_en <= 1'b1;
        table_rd_addr <= {4'd0, read_element[3:0]};
      end
      if (read_active && slot == SHADING_READ_SLOT) begin
        table_rd_en <= 1'b1;
        table_rd_addr <= {4'(sector_q) + 4'd1, read_element[3:0]};
      end
    end
  end

  // shared multiplier, operands then two product stages
  logic signed [17:0]          mul_a_q;
  logic signed [16:0]          mul_b_q;
  logic signed [26:0]          part_high_q;
  logic signed [26:0]          part_low_q;
  logic signed [PRODUCT_W-1:0] product_q;
  logic signed [8:0]           mul_b_high;
  logic signed [8:0]           mul_b_low;

  assign mul_b_high = mul_b_q[16:8];
  assign mul_b_low = {1'b0, mul_b_q[7:0]};

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_high_q <= '0;
      part_low_q <= '0;
      product_q <= '0;
    end else begin
      part_high_q <= 27'(mul_a_q) * 27'(mul_b_high);
      part_low_q <= 27'(mul_a_q) * 27'(mul_b_low);
      product_q <= (PRODUCT_W'(part_high_q) <<< 8) + PRODUCT_W'(part_low_q);
    end
  end

  // rotations, roll first, then the steering angle
  logic               rotate_start_q;
  logic        [15:0] rotate_angle_q;
  logic        [15:0] steer_q;
  logic               rotate_done;
  logic signed [15:0] cos_out;
  logic signed [15:0] sin_out;
  logic signed [15:0] cos_r_q;
  logic signed [15:0] sin_r_q;

  cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (rotate_start_q),
    .angle   (rotate_angle_q),
    .done    (rotate_done),
    .cos_out (cos_out),
    .sin_out (sin_out)
  );

  // The count holds at each rotation's end until the CORDIC reports done. With
  // its fixed latency it never waits, but a pass restarted after a cancel then
  // can't pick up the result of the abandoned rotation.
  assign rotation_wait = (cycle_q == 7'(ROLL_DONE) || cycle_q == 7'(STEER_DONE)) && !rotate_done;

  // element registers
  logic [31:0]        position_q;
  logic signed [16:0] trim_offset_q;
  logic signed [16:0] uy_q;
  logic signed [16:0] uz_q;
  logic signed [PRODUCT_W-1:0] sum_q;
  logic [15:0]        delay_q;
  logic               clamped_q;

  logic signed [19:0] delay_raw;
  logic signed [19:0] uy_floor;
  logic signed [17:0] phase_offset;
  logic [15:0]        extension;

  assign delay_raw = sum_q[PRODUCT_W-1:15];
  assign uy_floor = product_q[PRODUCT_W-1:15];
  assign phase_offset = signed'({9'd0, element_time[sum_element[3:0]]}) - signed'({2'd0, delay_q});
  assign extension = product_q[31:16];

  // shadow and committed sets
  logic [PHASE_W-1:0]  phase_shadow [NUM_ELEM];
  logic [WEIGHT_W-1:0] weight_shadow [NUM_ELEM];
  logic [PHASE_W-1:0]  phase_set [NUM_ELEM];
  logic [WEIGHT_W-1:0] weight_set [NUM_ELEM];

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_a_q <= '0;
      mul_b_q <= '0;
      rotate_start_q <= 1'b0;
      rotate_angle_q <= '0;
      steer_q <= '0;
      cos_r_q <= '0;
      sin_r_q <= '0;
      position_q <= '0;
      trim_offset_q <= '0;
      uy_q <= '0;
      uz_q <= '0;
      sum_q <= '0;
      delay_q <= '0;
      clamped_q <= 1'b0;
    end else begin
      rotate_start_q <= stepping && (cycle_q == 7'(ROLL_ROTATE - 1) || (cycle_q == 7'(ROLL_DONE) && !rotation_wait));

      // extrapolation products, rate times elapsed ticks
      if (pass_start) begin
        mul_a_q <= 18'(signed'(roll_rate_q));
        mul_b_q <= signed'({1'b0, pass_target - stamp_q});
        clamped_q <= 1'b0;
      end
      if (stepping && cycle_q == 7'(PITCH_ISSUE)) begin
        mul_a_q <= 18'(signed'(pitch_rate_snap_q));
        mul_b_q <= signed'({1'b0, elapsed_q});
      end
      if (stepping && cycle_q == 7'(ROLL_EXTEND)) begin
        rotate_angle_q <= roll_snap_q + extension;
      end
      if (stepping && cycle_q == 7'(PITCH_EXTEND)) begin
        steer_q <= angle_q - pitch_snap_q - extension;
      end

      // roll result held, steering rotation started
      if (stepping && cycle_q == 7'(ROLL_DONE) && !rotation_wait) begin
        cos_r_q <= cos_out;
        sin_r_q <= sin_out;
        rotate_angle_q <= steer_q;
      end

      // steering vector cross terms
      if (stepping && cycle_q == 7'(STEER_DONE) && !rotation_wait) begin
        mul_a_q <= 18'(cos_out);
        mul_b_q <= 17'(sin_r_q);
      end
      if (stepping && cycle_q == 7'(UZ_ISSUE)) begin
        mul_a_q <= 18'(cos_out);
        mul_b_q <= 17'(cos_r_q);
      end
      if (stepping && cycle_q == 7'(UY_STORE)) begin
        uy_q <= 17'(-uy_floor);
      end
      if (stepping && cycle_q == 7'(UZ_STORE)) begin
        uz_q <= product_q[31:15];
      end

      // dot product terms
      if (dot_active && slot == 2'd0) begin
        mul_a_q <= 18'(signed'(table_rd_data[47:32]));
        mul_b_q <= 17'(sin_out);
        position_q <= table_rd_data[31:0];
      end
      if (dot_active && slot == 2'd1) begin
        mul_a_q <= 18'(signed'(position_q[31:16]));
        mul_b_q <= uy_q;
        trim_offset_q <= 17'(signed'(table_rd_data[31:16])) + 17'(signed'(delay_offset));
      end
      if (dot_active && slot == 2'd2) begin
        mul_a_q <= 18'(signed'(position_q[15:0]));
        mul_b_q <= uz_q;
      end

      // The trim and offset enter the sum scaled by 2^15, which gives the same
      // result as adding them after the floor shift.
      if (dot_active && slot == 2'd3) begin
        sum_q <= product_q + (PRODUCT_W'(trim_offset_q) <<< 15);
      end
      if (sum_active && (slot == 2'd0 || slot == 2'd1)) begin
        sum_q <= sum_q + product_q;
      end

      // clamp to [0, MAX_DELAY]
      if (sum_active && slot == 2'd2) begin
        if (delay_raw < 20'sd0) begin
          delay_q <= '0;
          clamped_q <= 1'b1;
        end else if (delay_raw > signed'({4'd0, max_delay})) begin
          delay_q <= max_delay;
          clamped_q <= 1'b1;
        end else begin
          delay_q <= delay_raw[15:0];
        end
      end

      // phase product (t_e - d) * STEP
      if (sum_active && slot == 2'd3) begin
        mul_a_q <= phase_offset;
        mul_b_q <= signed'({1'b0, step_q});
      end
    end
  end

  // shadow writes
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < NUM_ELEM; e++) begin
        phase_shadow[e] <= '0;
        weight_shadow[e] <= '0;
      end
    end else begin
      for (int e = 0; e < NUM_ELEM; e++) begin
        if (dot_active && slot == 2'd1 && dot_element[3:0] == 4'(e)) begin
          weight_shadow[e] <= table_rd_data[47:32];
        end
        if (phase_active && slot == 2'd2 && phase_element[3:0] == 4'(e)) begin
          phase_shadow[e] <= product_q[PHASE_W+7:8];
        end
      end
    end
  end

  // commit
  logic commit;
  logic commit_enable;
  logic commit_clk;
  logic set_clamped_q;

  assign commit = stepping && !pass_cancel && cycle_q == 7'(COMMIT_CYCLE);

  // The enable leaves pass_start and pass_cancel out of commit, so it is
  // decoded from the counter alone and arrives early.
  assign commit_enable = (running_q && cycle_q == 7'(COMMIT_CYCLE)) || !rst_n;

  clk_gate u_cg_commit (
    .clk         (clk),
    .enable      (commit_enable),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
      ev_delay_clamped <= 1'b0;
    end else begin
      pass_done <= commit;

      // counted per fired set, not per pass
      ev_delay_clamped <= fire && set_clamped_q;
    end
  end

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < NUM_ELEM; e++) begin
        phase_set[e] <= '0;
        weight_set[e] <= '0;
      end
      set_clamped_q <= 1'b0;
      delay_set_cycles <= '0;
    end else begin
      if (commit) begin
        set_clamped_q <= clamped_q;
        for (int e = 0; e < NUM_ELEM; e++) begin
          phase_set[e] <= phase_shadow[e];
          weight_set[e] <= weight_shadow[e];
        end
        delay_set_cycles <= 16'(cycle_q) + 16'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // pass gate check
  // While the pass gate is closed, the registers that reload on every edge must
  // already hold what the free clock would give them. The check starts once a
  // reset has been seen, so a run from random flop values is judged after it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && !scan_en && !pass_enable) begin
      if (table_rd_en || rotate_start_q || cycle_q != '0
          || part_high_q != 27'(mul_a_q) * 27'(mul_b_high)
          || part_low_q != 27'(mul_a_q) * 27'(mul_b_low)
          || product_q != (PRODUCT_W'(part_high_q) <<< 8) + PRODUCT_W'(part_low_q)) begin
        $error("delay_engine: pass register would load while its gate is closed");
      end
    end
  end
`endif

  for (genvar e = 0; e < NUM_ELEM; e++) begin : gen_set_bus
    assign set_phase[e*PHASE_W +: PHASE_W] = phase_set[e];
    assign set_weight[e*WEIGHT_W +: WEIGHT_W] = weight_set[e];
  end

endmodule

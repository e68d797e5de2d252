// Sector table, write permission and ping sequencing.
//
// The sequencer holds the eight sector entries and decides which host writes
// may land. ARM runs the sector checks through a short pipeline, one sector a
// cycle, while the engine already computes sector 0. Once armed, the engine
// recomputes sector 0 back to back until the trigger. After the trigger each
// sector fires on its own element period, and every fire starts the engine and
// the start-register load for the sector after it.
module sector_seq
  import txbf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   write_clear,
  input  logic                   scan_en,

  input  logic                   trig,

  input  logic                   sector_wr_en,
  input  logic             [2:0] sector_wr_idx,
  input  logic            [15:0] sector_wr_fire,
  input  logic            [15:0] sector_wr_angle,
  input  logic            [15:0] sector_wr_step,
  input  logic            [15:0] sector_wr_length,
  input  logic             [4:0] sector_rd_addr,
  output logic            [15:0] sector_rd_data,

  input  logic                   mem_wr_start,
  input  logic             [3:0] mem_wr_start_sel,
  input  logic                   mem_wr_en,
  input  logic             [3:0] mem_wr_sel,
  output logic [NUM_SECTORS-1:0] bank_wr_en,
  output logic                   table_wr_en,

  input  logic                   arm_req,
  input  logic                   abort_req,
  input  logic                   mbist_start_req,
  input  logic             [3:0] ping_sectors,
  input  logic            [15:0] max_delay,

  output logic                   mbist_start,
  input  logic                   mbist_running,
  input  logic                   mbist_done,

  output logic            [15:0] tick,
  output logic                   pass_start,
  output logic                   pass_cancel,
  output logic             [2:0] pass_sector,
  output logic            [15:0] pass_target,
  output logic            [15:0] pass_angle,
  output logic            [15:0] pass_step,
  input  logic                   pass_done,

  output logic                   fire,
  output logic             [2:0] fire_sector,
  output logic            [15:0] fire_step,
  output logic            [15:0] fire_length,
  output logic                   phase_restart,
  output logic                   ping_abort,
  output logic                   start_load,
  output logic             [2:0] start_load_sector,
  input  logic                   start_ready,
  input  logic                   sector_done,

  output logic                   armed,
  output logic                   ready,
  output logic                   playing,
  output logic             [2:0] playing_sector,
  output logic                   ping_locked,
  output logic             [8:0] loaded,
  output logic                   ev_write_refused,
  output logic                   ev_arm_refused,
  output logic                   ev_trigger_ignored,
  output logic                   ev_mbist_refused
);

  localparam logic [3:0] PERIOD_LAST = 4'(NUM_ELEM - 1);

  typedef enum logic [1:0] {
    PING_IDLE,
    PING_CHECK,
    PING_ARMED,
    PING_PLAYING
  } ping_state_t;

  ping_state_t state_q;
  logic  [3:0] ping_count_q;
  logic        mbist_busy_q;
  logic        mbist_active;

  assign mbist_active = mbist_busy_q || mbist_running;

  // trigger registers and rising edge
  logic trig_meta_q;
  logic trig_sync_q;
  logic trig_last_q;
  logic trig_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_meta_q <= 1'b0;
      trig_sync_q <= 1'b0;
      trig_last_q <= 1'b0;
    end else begin
      trig_meta_q <= trig;
      trig_sync_q <= trig_meta_q;
      trig_last_q <= trig_sync_q;
    end
  end

  assign trig_event = trig_sync_q && !trig_last_q;

  // element period tick
  logic [3:0]  tick_phase_q;
  logic [15:0] tick_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_phase_q <= '0;
      tick_q <= '0;
    end else if (tick_phase_q == PERIOD_LAST) begin
      tick_phase_q <= '0;
      tick_q <= tick_q + 16'd1;
    end else begin
      tick_phase_q <= tick_phase_q + 4'd1;
    end
  end

  assign tick = tick_q;

  // write permission
  logic [NUM_SECTORS-1:0] sector_locked;
  logic                   sector_write_ok;
  logic                   bank_write;
  logic                   table_write;
  logic                   memory_write_ok;
  logic                   memory_burst_ok_q;

  for (genvar s = 0; s < NUM_SECTORS; s++) begin : gen_lock
    assign sector_locked[s] = (state_q != PING_IDLE) && (4'(s) < ping_count_q);
  end

  assign sector_write_ok = !mbist_active && !sector_locked[sector_wr_idx];
  assign bank_write = mem_wr_en && mem_wr_sel < 4'(NUM_SECTORS);
  assign table_write = mem_wr_en && mem_wr_sel == 4'(NUM_SECTORS);

  // A WAVE packet's four word pulses follow its check cycle, which decides for all
  // four, so a lock that changes under the packet never splits it. The decision is
  // kept through a reset, like the words, until write_clear.
  assign memory_write_ok = !mbist_active && (mem_wr_start_sel == 4'(NUM_SECTORS) ? state_q == PING_IDLE
                                                                                 : !sector_locked[mem_wr_start_sel[2:0]]);

  always_ff @(posedge clk) begin
    if (write_clear) begin
      memory_burst_ok_q <= 1'b0;
    end else if (mem_wr_start) begin
      memory_burst_ok_q <= memory_write_ok;
    end
  end

  for (genvar s = 0; s < NUM_SECTORS; s++) begin : gen_bank_write
    assign bank_wr_en[s] = bank_write && memory_burst_ok_q && mem_wr_sel[2:0] == 3'(s);
  end

  assign table_wr_en = table_write && memory_burst_ok_q;

  // sector table
  logic [15:0] entry_fire [NUM_SECTORS];
  logic [15:0] entry_angle [NUM_SECTORS];
  logic [15:0] entry_step [NUM_SECTORS];
  logic [15:0] entry_length [NUM_SECTORS];
  logic        table_enable;
  logic        table_clk;

  // Every gate here also opens during reset, so its registers see clock edges with
  // the reset low even where a simulator misses the reset's falling edge.
  assign table_enable = sector_wr_en | ~rst_n;

  clk_gate u_cg_table (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SECTORS; s++) begin
        entry_fire[s] <= '0;
        entry_angle[s] <= '0;
        entry_step[s] <= '0;
        entry_length[s] <= '0;
      end
    end else if (sector_wr_en && sector_write_ok) begin
      entry_fire[sector_wr_idx] <= sector_wr_fire;
      entry_angle[sector_wr_idx] <= sector_wr_angle;
      entry_step[sector_wr_idx] <= sector_wr_step;
      entry_length[sector_wr_idx] <= sector_wr_length;
    end
  end

  always_comb begin
    case (sector_rd_addr[1:0])
      2'd0:    sector_rd_data = entry_fire[sector_rd_addr[4:2]];
      2'd1:    sector_rd_data = entry_angle[sector_rd_addr[4:2]];
      2'd2:    sector_rd_data = entry_step[sector_rd_addr[4:2]];
      default: sector_rd_data = entry_length[sector_rd_addr[4:2]];
    endcase
  end

  // requests and their permission
  logic [8:0] loaded_q;
  logic       set_valid_q;
  logic       start_loaded_q;
  logic       mbist_accept;
  logic       abort_accept;
  logic [7:0] needed_banks;
  logic       arm_prereq;
  logic       arm_begin;
  logic       ready_now;
  logic       trigger_accept;

  for (genvar s = 0; s < NUM_SECTORS; s++) begin : gen_needed
    assign needed_banks[s] = 4'(s) < ping_sectors;
  end

  // One CTRL write can carry several strobes. ABORT drops ARM and MBIST_START
  // without an event, and ARM beside MBIST_START refuses the MBIST start.
  assign mbist_accept = mbist_start_req && !abort_req && !arm_req && state_q == PING_IDLE && !mbist_active;
  assign abort_accept = abort_req && state_q != PING_IDLE;
  assign arm_prereq = ping_sectors != 4'd0 && ping_sectors <= 4'(NUM_SECTORS) && loaded_q[8] && (needed_banks & ~loaded_q[7:0]) == 8'd0;
  assign arm_begin = arm_req && !abort_req && state_q == PING_IDLE && !mbist_active && arm_prereq;
  assign ready_now = state_q == PING_ARMED && set_valid_q && start_loaded_q;
  assign trigger_accept = trig_event && ready_now && !mbist_active && !abort_req;

  // loaded memories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= '0;
    end else if (mbist_done) begin
      loaded_q <= '0;
    end else begin
      loaded_q <= loaded_q | {table_wr_en, bank_wr_en};
    end
  end

  assign loaded = loaded_q;

  // Arm check pipeline. Sector i enters in check cycle i and passes through
  // validity and spacing, two product stages and the comparison of bound B,
  // so eight sectors are decided thirteen cycles after the ARM.
  logic  [2:0] check_index_q;
  logic        check_issue_q;
  logic  [8:0] delay_ceiling_q;
  logic        check_failed_q;

  logic        stage0_valid_q;
  logic        stage0_pair_q;
  logic        stage0_last_q;
  logic [15:0] current_fire_q;
  logic [15:0] current_step_q;
  logic [15:0] current_length_q;
  logic [15:0] previous_fire_q;
  logic [15:0] previous_step_q;
  logic [15:0] previous_length_q;

  logic        stage1_valid_q;
  logic        stage1_pair_q;
  logic        stage1_last_q;
  logic        stage1_ok_q;
  logic [15:0] stage1_margin_q;
  logic [15:0] stage1_step_q;
  logic [31:0] stage1_required_q;

  logic        stage2_valid_q;
  logic        stage2_pair_q;
  logic        stage2_last_q;
  logic        stage2_ok_q;
  logic [23:0] stage2_low_q;
  logic [23:0] stage2_high_q;
  logic [31:0] stage2_required_q;

  logic        stage3_valid_q;
  logic        stage3_pair_q;
  logic        stage3_last_q;
  logic        stage3_ok_q;
  logic [31:0] stage3_product_q;
  logic [31:0] stage3_required_q;

  logic               entry_ok;
  logic signed [16:0] spacing;
  logic signed [17:0] margin;
  logic               spacing_ok;
  logic               sector_fails;
  logic               check_done;

  assign entry_ok = current_step_q != 16'd0 && current_step_q <= 16'h8000 && current_length_q != 16'd0 && current_length_q <= 16'd1024;
  assign spacing = signed'({1'b0, current_fire_q}) - signed'({1'b0, previous_fire_q});
  // Check B keeps three element periods clear after the previous sector's last output, so the
  // next fire, which clears the modulators, comes after that output's last pulse has
  // left the pipeline on every element (15 cycles of latency and one period of pulses).
  assign margin = 18'(spacing) - signed'({9'd0, delay_ceiling_q}) - 18'sd3;
  assign spacing_ok = spacing >= 17'sd16 && margin > 18'sd0;
  assign sector_fails = !stage3_ok_q || (stage3_pair_q && stage3_product_q < stage3_required_q);
  assign check_done = state_q == PING_CHECK && stage3_valid_q && stage3_last_q;

  // check clock
  logic [3:0] check_tail_q;
  logic       check_enable;
  logic       check_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_tail_q <= '0;
    end else begin
      check_tail_q <= {check_tail_q[2:0], check_issue_q};
    end
  end

  // The stage registers load on every edge, but each stage only changes in the
  // cycle after the stage before it changed, and the entry read only changes on an
  // ARM or an issue cycle. The tail covers the four stages behind the last issue,
  // including the data an abort leaves behind, and an ARM request covers the
  // ceiling and the clear of the failure flag.
  assign check_enable = arm_req | check_issue_q | (|check_tail_q) | ~rst_n;

  clk_gate u_cg_check (
    .clk         (clk),
    .enable      (check_enable),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_index_q <= '0;
      check_issue_q <= 1'b0;
      delay_ceiling_q <= '0;
      check_failed_q <= 1'b0;
      stage0_valid_q <= 1'b0;
      stage0_pair_q <= 1'b0;
      stage0_last_q <= 1'b0;
      current_fire_q <= '0;
      current_step_q <= '0;
      current_length_q <= '0;
      previous_fire_q <= '0;
      previous_step_q <= '0;
      previous_length_q <= '0;
      stage1_valid_q <= 1'b0;
      stage1_pair_q <= 1'b0;
      stage1_last_q <= 1'b0;
      stage1_ok_q <= 1'b0;
      stage1_margin_q <= '0;
      stage1_step_q <= '0;
      stage1_required_q <= '0;
      stage2_valid_q <= 1'b0;
      stage2_pair_q <= 1'b0;
      stage2_last_q <= 1'b0;
      stage2_ok_q <= 1'b0;
      stage2_low_q <= '0;
      stage2_high_q <= '0;
      stage2_required_q <= '0;
      stage3_valid_q <= 1'b0;
      stage3_pair_q <= 1'b0;
      stage3_last_q <= 1'b0;
      stage3_ok_q <= 1'b0;
      stage3_product_q <= '0;
      stage3_required_q <= '0;
    end else begin
      // issue
      if (arm_begin) begin
        check_index_q <= '0;
        check_issue_q <= 1'b1;
        check_failed_q <= 1'b0;
        delay_ceiling_q <= 9'((17'(max_delay) + 17'd255) >> 8);
      end else if (check_issue_q) begin
        check_index_q <= check_index_q + 3'd1;
        if (4'(check_index_q) + 4'd1 == ping_count_q) begin
          check_issue_q <= 1'b0;
        end
      end

      // entry read
      stage0_valid_q <= check_issue_q;
      if (check_issue_q) begin
        stage0_pair_q <= check_index_q != 3'd0;
        stage0_last_q <= 4'(check_index_q) + 4'd1 == ping_count_q;
        current_fire_q <= entry_fire[check_index_q];
        current_step_q <= entry_step[check_index_q];
        current_length_q <= entry_length[check_index_q];
        previous_fire_q <= current_fire_q;
        previous_step_q <= current_step_q;
        previous_length_q <= current_length_q;
      end

      // validity, check A and the margin of check B
      stage1_valid_q <= stage0_valid_q;
      stage1_pair_q <= stage0_pair_q;
      stage1_last_q <= stage0_last_q;
      stage1_ok_q <= entry_ok && (!stage0_pair_q || spacing_ok);
      stage1_margin_q <= margin[15:0];
      stage1_step_q <= previous_step_q;
      stage1_required_q <= 32'(17'(previous_length_q) + 17'd2) << 15;

      // margin times the previous step, in two halves
      stage2_valid_q <= stage1_valid_q;
      stage2_pair_q <= stage1_pair_q;
      stage2_last_q <= stage1_last_q;
      stage2_ok_q <= stage1_ok_q;
      stage2_low_q <= 24'(stage1_margin_q) * 24'(stage1_step_q[7:0]);
      stage2_high_q <= 24'(stage1_margin_q) * 24'(stage1_step_q[15:8]);
      stage2_required_q <= stage1_required_q;

      stage3_valid_q <= stage2_valid_q;
      stage3_pair_q <= stage2_pair_q;
      stage3_last_q <= stage2_last_q;
      stage3_ok_q <= stage2_ok_q;
      stage3_product_q <= 32'(stage2_low_q) + (32'(stage2_high_q) << 8);
      stage3_required_q <= stage2_required_q;

      // bound B
      if (stage3_valid_q && sector_fails) begin
        check_failed_q <= 1'b1;
      end

      if (abort_accept) begin
        check_issue_q <= 1'b0;
        stage0_valid_q <= 1'b0;
        stage1_valid_q <= 1'b0;
        stage2_valid_q <= 1'b0;
        stage3_valid_q <= 1'b0;
      end
    end
  end

  // firing countdown
  logic        pass_busy_q;
  logic        last_fired_q;
  logic [2:0]  next_sector_q;
  logic [15:0] next_fire_q;
  logic [2:0]  following_sector;
  logic        more_sectors;
  logic [3:0]  period_phase_q;
  logic [15:0] remaining_q;
  logic [15:0] trig_tick_q;
  logic        fire_due;
  logic [2:0]  playing_sector_q;

  assign following_sector = next_sector_q + 3'd1;
  assign more_sectors = 4'(next_sector_q) + 4'd1 < ping_count_q;
  assign fire_due = state_q == PING_PLAYING && !last_fired_q && remaining_q == 16'd1 && period_phase_q == PERIOD_LAST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= PING_IDLE;
      mbist_busy_q <= 1'b0;
      set_valid_q <= 1'b0;
      start_loaded_q <= 1'b0;
      pass_busy_q <= 1'b0;
      period_phase_q <= '0;
      remaining_q <= '0;
      fire <= 1'b0;
      phase_restart <= 1'b0;
      ping_abort <= 1'b0;
      start_load <= 1'b0;
      pass_start <= 1'b0;
      pass_cancel <= 1'b0;
      mbist_start <= 1'b0;
      ev_write_refused <= 1'b0;
      ev_arm_refused <= 1'b0;
      ev_trigger_ignored <= 1'b0;
      ev_mbist_refused <= 1'b0;
    end else begin
      fire <= 1'b0;
      phase_restart <= 1'b0;
      ping_abort <= 1'b0;
      start_load <= 1'b0;
      pass_start <= 1'b0;
      pass_cancel <= 1'b0;

      // events
      mbist_start <= mbist_accept;
      ev_mbist_refused <= mbist_start_req && !abort_req && !mbist_accept;
      ev_write_refused <= (sector_wr_en && !sector_write_ok) || (mem_wr_start && !memory_write_ok);
      ev_trigger_ignored <= trig_event && !trigger_accept;
      ev_arm_refused <= arm_req && !abort_req && !arm_begin;

      if (mbist_accept) begin
        mbist_busy_q <= 1'b1;
      end else if (mbist_done) begin
        mbist_busy_q <= 1'b0;
      end

      // engine and start register
      if (pass_done) begin
        pass_busy_q <= 1'b0;
        if (state_q == PING_CHECK || state_q == PING_ARMED) begin
          set_valid_q <= 1'b1;
        end
      end
      if (start_ready && (state_q == PING_CHECK || state_q == PING_ARMED)) begin
        start_loaded_q <= 1'b1;
      end

      // element period count after the trigger
      if (period_phase_q == PERIOD_LAST) begin
        period_phase_q <= '0;
        if (remaining_q != 16'd0) begin
          remaining_q <= remaining_q - 16'd1;
        end
      end else begin
        period_phase_q <= period_phase_q + 4'd1;
      end

      case (state_q)
        // The first pass of sector 0 and its start-register load begin with
        // the check, which only reads locked entries and memories. A refused
        // ARM cancels the pass.
        PING_IDLE: begin
          if (arm_begin) begin
            state_q <= PING_CHECK;
            set_valid_q <= 1'b0;
            start_loaded_q <= 1'b0;
            start_load <= 1'b1;
            pass_start <= 1'b1;
            pass_busy_q <= 1'b1;
          end
        end

        PING_CHECK: begin
          if (check_done) begin
            if (check_failed_q || sector_fails) begin
              state_q <= PING_IDLE;
              ev_arm_refused <= 1'b1;
              pass_cancel <= 1'b1;
              pass_busy_q <= 1'b0;
            end else begin
              state_q <= PING_ARMED;
            end
          end
        end

        // sector 0 back to back until the trigger
        PING_ARMED: begin
          if (trigger_accept) begin
            state_q <= PING_PLAYING;
            period_phase_q <= '0;
            remaining_q <= entry_fire[0];
            pass_cancel <= 1'b1;
            pass_busy_q <= 1'b0;
            if (entry_fire[0] == 16'd0) begin
              fire <= 1'b1;
              phase_restart <= 1'b1;
            end
          end else if (!pass_busy_q || pass_done) begin
            pass_start <= 1'b1;
            pass_busy_q <= 1'b1;
          end
        end

        default: begin
          if (fire_due) begin
            fire <= 1'b1;
            phase_restart <= next_sector_q == 3'd0;
          end

          // after each fire: the next sector's pass, start load and countdown
          if (fire) begin
            if (more_sectors) begin
              remaining_q <= entry_fire[following_sector] - next_fire_q;
              pass_start <= 1'b1;
              pass_busy_q <= 1'b1;
              start_load <= 1'b1;
            end
          end

          if (last_fired_q && sector_done) begin
            state_q <= PING_IDLE;
          end
        end
      endcase

      // abort ends a ping at once, and a check in progress without an event
      if (abort_accept) begin
        state_q <= PING_IDLE;
        ping_abort <= 1'b1;
        pass_cancel <= 1'b1;
        pass_start <= 1'b0;
        pass_busy_q <= 1'b0;
        fire <= 1'b0;
        phase_restart <= 1'b0;
        start_load <= 1'b0;
        set_valid_q <= 1'b0;
        start_loaded_q <= 1'b0;
        ev_arm_refused <= 1'b0;
      end
    end
  end

  // pass and fire registers
  logic pass_enable;
  logic pass_clk;

  // These registers load only on an ARM, on a fire, and in the armed state on a
  // trigger edge or when the engine is free for the next pass of sector 0.
  assign pass_enable = arm_req | fire | (state_q == PING_ARMED && (trig_event || !pass_busy_q || pass_done)) | ~rst_n;

  clk_gate u_cg_pass (
    .clk         (clk),
    .enable      (pass_enable),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_count_q <= '0;
      last_fired_q <= 1'b0;
      next_sector_q <= '0;
      next_fire_q <= '0;
      playing_sector_q <= '0;
      trig_tick_q <= '0;
      start_load_sector <= '0;
      pass_sector <= '0;
      pass_target <= '0;
      pass_angle <= '0;
      pass_step <= '0;
      fire_step <= '0;
      fire_length <= '0;
    end else begin
      case (state_q)
        PING_IDLE: begin
          if (arm_begin) begin
            ping_count_q <= ping_sectors;
            last_fired_q <= 1'b0;
            next_sector_q <= '0;
            next_fire_q <= entry_fire[0];
            fire_step <= entry_step[0];
            fire_length <= entry_length[0];
            playing_sector_q <= '0;
            start_load_sector <= '0;
            pass_sector <= '0;
            pass_target <= tick_q + entry_fire[0];
            pass_angle <= entry_angle[0];
            pass_step <= entry_step[0];
          end
        end

        PING_ARMED: begin
          if (trigger_accept) begin
            trig_tick_q <= tick_q;
          end else if (!pass_busy_q || pass_done) begin
            pass_sector <= '0;
            pass_target <= tick_q + entry_fire[0];
            pass_angle <= entry_angle[0];
            pass_step <= entry_step[0];
          end
        end

        PING_PLAYING: begin
          if (fire) begin
            playing_sector_q <= next_sector_q;
            if (more_sectors) begin
              next_sector_q <= following_sector;
              next_fire_q <= entry_fire[following_sector];
              fire_step <= entry_step[following_sector];
              fire_length <= entry_length[following_sector];
              pass_sector <= following_sector;
              pass_target <= trig_tick_q + entry_fire[following_sector];
              pass_angle <= entry_angle[following_sector];
              pass_step <= entry_step[following_sector];
              start_load_sector <= following_sector;
            end else begin
              last_fired_q <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  assign armed = state_q == PING_ARMED || state_q == PING_PLAYING;
  assign playing = state_q == PING_PLAYING;
  assign playing_sector = playing ? playing_sector_q : 3'd0;
  assign ready = ready_now;
  assign ping_locked = state_q != PING_IDLE;
  assign fire_sector = next_sector_q;

endmodule

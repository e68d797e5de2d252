// Sovite-TXBF core: every unit and the wires between them
module txbf_core
  import txbf_pkg::*;
(
  input  logic                core_clk,
  input  logic                link_clk,
  input  logic                rst_n,
  input  logic                trig,
  input  logic                test_mode,
  input  logic                scan_en,

  input  logic          [7:0] link_data,
  input  logic                link_valid,

  output logic [NUM_ELEM-1:0] elem_out,
  output logic                elem_clk,

  output logic          [3:0] rb_data,
  output logic                rb_clk
);

  localparam int ELEM_W = $clog2(NUM_ELEM);
  localparam int BANK_LATENCY = 3;
  localparam int TABLE_LATENCY = 3;
  localparam int SHADE_LAG = 8;

  // clocks and resets
  logic core_rst_n;
  logic packet_rst_n;
  logic write_clear;
  logic link_rst_n;
  logic link_domain_clk;
  logic mod_clk;
  logic rb_gclk;
  logic rb_tick;
  logic phase_restart;

  clk_rst u_clk_rst (
    .core_clk      (core_clk),
    .link_clk_pad  (link_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .phase_restart (phase_restart),
    .core_rst_n    (core_rst_n),
    .packet_rst_n  (packet_rst_n),
    .write_clear   (write_clear),
    .link_rst_n    (link_rst_n),
    .link_clk      (link_domain_clk),
    .mod_clk       (mod_clk),
    .mod_pulse     (),
    .elem_clk      (elem_clk),
    .rb_gclk       (rb_gclk),
    .rb_tick       (rb_tick),
    .rb_clk        (rb_clk)
  );

  // link capture and packets
  logic rx_valid;
  logic rx_start;
  logic [7:0] rx_byte;
  logic ev_fifo_overflow;

  link_rx u_link_rx (
    .link_clk      (link_domain_clk),
    .link_rst_n    (link_rst_n),
    .link_data     (link_data),
    .link_valid    (link_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_valid      (rx_valid),
    .rx_start      (rx_start),
    .rx_byte       (rx_byte),
    .fifo_overflow (ev_fifo_overflow)
  );

  logic        reg_wr_en;
  logic  [7:0] reg_wr_addr;
  logic [15:0] reg_wr_data;
  logic        sector_wr_en;
  logic  [2:0] sector_wr_idx;
  logic [15:0] sector_wr_fire;
  logic [15:0] sector_wr_angle;
  logic [15:0] sector_wr_step;
  logic [15:0] sector_wr_length;
  logic        mem_wr_start;
  logic  [3:0] mem_wr_start_sel;
  logic        mem_wr_en;
  logic  [3:0] mem_wr_sel;
  logic  [8:0] mem_wr_addr;
  logic [47:0] mem_wr_data;
  logic        att_wr_en;
  logic [15:0] att_roll;
  logic [15:0] att_pitch;
  logic [15:0] att_roll_rate;
  logic [15:0] att_pitch_rate;
  logic        rb_req_en;
  logic  [7:0] rb_req_addr;
  logic        ev_crc_error;
  logic        ev_truncated;
  logic        ev_bad_header;
  logic        ev_overlong;

  pkt_rx u_pkt_rx (
    .clk              (core_clk),
    .rst_n            (packet_rst_n),
    .write_clear      (write_clear),
    .scan_en          (scan_en),
    .rx_valid         (rx_valid),
    .rx_start         (rx_start),
    .rx_byte          (rx_byte),
    .reg_wr_en        (reg_wr_en),
    .reg_wr_addr      (reg_wr_addr),
    .reg_wr_data      (reg_wr_data),
    .sector_wr_en     (sector_wr_en),
    .sector_wr_idx    (sector_wr_idx),
    .sector_wr_fire   (sector_wr_fire),
    .sector_wr_angle  (sector_wr_angle),
    .sector_wr_step   (sector_wr_step),
    .sector_wr_length (sector_wr_length),
    .mem_wr_start     (mem_wr_start),
    .mem_wr_start_sel (mem_wr_start_sel),
    .mem_wr_en        (mem_wr_en),
    .mem_wr_sel       (mem_wr_sel),
    .mem_wr_addr      (mem_wr_addr),
    .mem_wr_data      (mem_wr_data),
    .att_wr_en        (att_wr_en),
    .att_roll         (att_roll),
    .att_pitch        (att_pitch),
    .att_roll_rate    (att_roll_rate),
    .att_pitch_rate   (att_pitch_rate),
    .rb_req_en        (rb_req_en),
    .rb_req_addr      (rb_req_addr),
    .ev_crc_error     (ev_crc_error),
    .ev_truncated     (ev_truncated),
    .ev_bad_header    (ev_bad_header),
    .ev_overlong      (ev_overlong)
  );

  // registers
  logic        arm_req;
  logic        abort_req;
  logic        mbist_start_req;
  logic  [3:0] ping_sectors;
  logic [15:0] delay_offset;
  logic [15:0] max_delay;
  logic  [4:0] sector_rd_addr;
  logic [15:0] sector_rd_data;
  logic  [7:0] status_rd_addr;
  logic [15:0] status_rd_data;

  logic        armed;
  logic        ready;
  logic        playing;
  logic        ping_locked;
  logic  [2:0] playing_sector;
  logic  [8:0] loaded;
  logic        mbist_running;
  logic        mbist_done;
  logic        mbist_finished;
  logic  [8:0] mbist_fail;
  logic [15:0] mbist_cycles;
  logic [15:0] delay_set_cycles;
  logic        ev_write_refused;
  logic        ev_arm_refused;
  logic        ev_trigger_ignored;
  logic        ev_delay_clamped;
  logic        ev_readback_refused;
  logic        ev_mbist_refused;

  cfg_regs u_cfg (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .reg_wr_en           (reg_wr_en),
    .reg_wr_addr         (reg_wr_addr),
    .reg_wr_data         (reg_wr_data),
    .arm_req             (arm_req),
    .abort_req           (abort_req),
    .mbist_start_req     (mbist_start_req),
    .ping_sectors        (ping_sectors),
    .delay_offset        (delay_offset),
    .max_delay           (max_delay),
    .armed               (armed),
    .ready               (ready),
    .playing             (playing),
    .ping_locked         (ping_locked),
    .playing_sector      (playing_sector),
    .loaded              (loaded),
    .mbist_running       (mbist_running),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .mbist_cycles        (mbist_cycles),
    .delay_set_cycles    (delay_set_cycles),
    .ev_crc_error        (ev_crc_error),
    .ev_truncated        (ev_truncated),
    .ev_bad_header       (ev_bad_header),
    .ev_overlong         (ev_overlong),
    .ev_fifo_overflow    (ev_fifo_overflow),
    .ev_write_refused    (ev_write_refused),
    .ev_arm_refused      (ev_arm_refused),
    .ev_trigger_ignored  (ev_trigger_ignored),
    .ev_delay_clamped    (ev_delay_clamped),
    .ev_readback_refused (ev_readback_refused),
    .ev_mbist_refused    (ev_mbist_refused),
    .sector_rd_addr      (sector_rd_addr),
    .sector_rd_data      (sector_rd_data),
    .rd_addr             (status_rd_addr),
    .rd_data             (status_rd_data)
  );

  // sequencer
  logic                   mbist_start;
  logic [NUM_SECTORS-1:0] bank_wr_en;
  logic                   table_wr_en;
  logic            [15:0] tick;
  logic                   pass_start;
  logic                   pass_cancel;
  logic             [2:0] pass_sector;
  logic            [15:0] pass_target;
  logic            [15:0] pass_angle;
  logic            [15:0] pass_step;
  logic                   pass_done;
  logic                   fire;
  logic             [2:0] fire_sector;
  logic            [15:0] fire_step;
  logic            [15:0] fire_length;
  logic                   ping_abort;
  logic                   start_load;
  logic             [2:0] start_load_sector;
  logic                   start_ready;
  logic                   sector_done;

  sector_seq u_seq (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .write_clear        (write_clear),
    .scan_en            (scan_en),
    .trig               (trig),
    .sector_wr_en       (sector_wr_en),
    .sector_wr_idx      (sector_wr_idx),
    .sector_wr_fire     (sector_wr_fire),
    .sector_wr_angle    (sector_wr_angle),
    .sector_wr_step     (sector_wr_step),
    .sector_wr_length   (sector_wr_length),
    .sector_rd_addr     (sector_rd_addr),
    .sector_rd_data     (sector_rd_data),
    .mem_wr_start       (mem_wr_start),
    .mem_wr_start_sel   (mem_wr_start_sel),
    .mem_wr_en          (mem_wr_en),
    .mem_wr_sel         (mem_wr_sel),
    .bank_wr_en         (bank_wr_en),
    .table_wr_en        (table_wr_en),
    .arm_req            (arm_req),
    .abort_req          (abort_req),
    .mbist_start_req    (mbist_start_req),
    .ping_sectors       (ping_sectors),
    .max_delay          (max_delay),
    .mbist_start        (mbist_start),
    .mbist_running      (mbist_running),
    .mbist_done         (mbist_finished),
    .tick               (tick),
    .pass_start         (pass_start),
    .pass_cancel        (pass_cancel),
    .pass_sector        (pass_sector),
    .pass_target        (pass_target),
    .pass_angle         (pass_angle),
    .pass_step          (pass_step),
    .pass_done          (pass_done),
    .fire               (fire),
    .fire_sector        (fire_sector),
    .fire_step          (fire_step),
    .fire_length        (fire_length),
    .phase_restart      (phase_restart),
    .ping_abort         (ping_abort),
    .start_load         (start_load),
    .start_load_sector  (start_load_sector),
    .start_ready        (start_ready),
    .sector_done        (sector_done),
    .armed              (armed),
    .ready              (ready),
    .playing            (playing),
    .playing_sector     (playing_sector),
    .ping_locked        (ping_locked),
    .loaded             (loaded),
    .ev_write_refused   (ev_write_refused),
    .ev_arm_refused     (ev_arm_refused),
    .ev_trigger_ignored (ev_trigger_ignored),
    .ev_mbist_refused   (ev_mbist_refused)
  );

  // delay engine and element table
  logic                        table_rd_en;
  logic         [TABLE_AW-1:0] table_rd_addr;
  logic         [TABLE_DW-1:0] table_rd_data;
  logic [NUM_ELEM*PHASE_W-1:0]  set_phase;
  logic [NUM_ELEM*WEIGHT_W-1:0] set_weight;

  delay_engine #(
    .TABLE_LATENCY (TABLE_LATENCY)
  ) u_engine (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tick             (tick),
    .att_wr_en        (att_wr_en),
    .att_roll         (att_roll),
    .att_pitch        (att_pitch),
    .att_roll_rate    (att_roll_rate),
    .att_pitch_rate   (att_pitch_rate),
    .delay_offset     (delay_offset),
    .max_delay        (max_delay),
    .pass_start       (pass_start),
    .pass_cancel      (pass_cancel),
    .pass_sector      (pass_sector),
    .pass_target      (pass_target),
    .pass_angle       (pass_angle),
    .pass_step        (pass_step),
    .pass_done        (pass_done),
    .delay_set_cycles (delay_set_cycles),
    .fire             (fire),
    .ev_delay_clamped (ev_delay_clamped),
    .table_rd_en      (table_rd_en),
    .table_rd_addr    (table_rd_addr),
    .table_rd_data    (table_rd_data),
    .set_phase        (set_phase),
    .set_weight       (set_weight)
  );

  // BIST bus to all nine wrappers
  logic       bist_en;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_data_even;
  logic       bist_data_odd;
  logic [8:0] macro_fail;

  elem_table u_elem_table (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .write_clear    (write_clear),
    .scan_en        (scan_en),
    .wr_en          (table_wr_en),
    .wr_addr        (mem_wr_addr[TABLE_AW-1:0]),
    .wr_data        (mem_wr_data),
    .rd_en          (table_rd_en),
    .rd_addr        (table_rd_addr),
    .rd_data        (table_rd_data),
    .bist_en        (bist_en),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data_even (bist_data_even),
    .bist_data_odd  (bist_data_odd),
    .fail           (macro_fail[NUM_SECTORS])
  );

  // waveform banks
  logic           [NUM_SECTORS-1:0] bank_rd_en;
  logic   [NUM_SECTORS*BANK_AW-1:0] bank_rd_addr;
  logic   [NUM_SECTORS*BANK_DW-1:0] bank_rd_data;

  for (genvar s = 0; s < NUM_SECTORS; s++) begin : gen_bank
    wave_bank u_bank (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .write_clear    (write_clear),
      .scan_en        (scan_en),
      .wr_en          (bank_wr_en[s]),
      .wr_addr        (mem_wr_addr),
      .wr_data        (mem_wr_data[BANK_DW-1:0]),
      .rd_en          (bank_rd_en[s]),
      .rd_addr        (bank_rd_addr[s*BANK_AW +: BANK_AW]),
      .rd_data        (bank_rd_data[s*BANK_DW +: BANK_DW]),
      .bist_en        (bist_en),
      .bist_wen       (bist_wen),
      .bist_ren       (bist_ren),
      .bist_addr      (bist_addr),
      .bist_data_even (bist_data_even),
      .bist_data_odd  (bist_data_odd),
      .fail           (macro_fail[s])
    );
  end

  mbist u_mbist (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (mbist_start),
    .macro_fail     (macro_fail),
    .running        (mbist_running),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .cycles         (mbist_cycles),
    .finished       (mbist_finished),
    .bist_en        (bist_en),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data_even (bist_data_even),
    .bist_data_odd  (bist_data_odd)
  );

  // playback
  logic                  ring_advance;
  logic                  window_load;
  logic [4*SAMPLE_W-1:0] window_start;
  logic                  window_shift;
  logic   [SAMPLE_W-1:0] window_sample;
  logic                  head_active;
  logic     [ELEM_W-1:0] head_elem;
  logic            [7:0] head_mu;
  logic   [WEIGHT_W-1:0] shade_weight;
  logic   signed  [SAMPLE_W-1:0] head_xm1;
  logic   signed  [SAMPLE_W-1:0] head_x0;
  logic   signed  [SAMPLE_W-1:0] head_x1;
  logic   signed  [SAMPLE_W-1:0] head_x2;

  play_ctrl #(
    .BANK_LATENCY (BANK_LATENCY),
    .SHADE_LAG    (SHADE_LAG)
  ) u_play (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .fire              (fire),
    .fire_sector       (fire_sector),
    .fire_step         (fire_step),
    .fire_length       (fire_length),
    .ping_abort        (ping_abort),
    .start_load        (start_load),
    .start_load_sector (start_load_sector),
    .start_ready       (start_ready),
    .sector_done       (sector_done),
    .set_phase         (set_phase),
    .set_weight        (set_weight),
    .bank_rd_en        (bank_rd_en),
    .bank_rd_addr      (bank_rd_addr),
    .bank_rd_data      (bank_rd_data),
    .ring_advance      (ring_advance),
    .window_load       (window_load),
    .window_start      (window_start),
    .window_shift      (window_shift),
    .window_sample     (window_sample),
    .head_active       (head_active),
    .head_elem         (head_elem),
    .head_mu           (head_mu),
    .shade_weight      (shade_weight)
  );

  sample_window #(
    .SHIFT_DELAY (BANK_LATENCY + 2)
  ) u_window (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .advance       (ring_advance),
    .load          (window_load),
    .start_phase   (set_phase),
    .start_samples (window_start),
    .shift         (window_shift),
    .shift_sample  (window_sample),
    .head_xm1      (head_xm1),
    .head_x0       (head_x0),
    .head_x1       (head_x1),
    .head_x2       (head_x2)
  );

  logic                       interp_active;
  logic          [ELEM_W-1:0] interp_elem;
  logic signed [SAMPLE_W-1:0] interp_sample;
  logic                       playback_clear;

  // Every fire also clears the modulators and the interpolator, so a sector always
  // starts from cleared modulators even if the one before had not ended.
  assign playback_clear = ping_abort | fire;

  interp u_interp (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .clear           (playback_clear),
    .advance         (ring_advance),
    .in_active       (head_active),
    .in_elem         (head_elem),
    .in_xm1          (head_xm1),
    .in_x0           (head_x0),
    .in_x1           (head_x1),
    .in_x2           (head_x2),
    .in_mu           (head_mu),
    .in_shade_weight (shade_weight),
    .out_active      (interp_active),
    .out_elem        (interp_elem),
    .out_sample      (interp_sample)
  );

  sdm_array u_sdm (
    .core_clk  (core_clk),
    .mod_clk   (mod_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .clear     (playback_clear),
    .in_active (interp_active),
    .in_elem   (interp_elem),
    .in_sample (interp_sample),
    .elem_out  (elem_out)
  );

  // readback port
  readback u_readback (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .rb_gclk             (rb_gclk),
    .rb_tick             (rb_tick),
    .rb_req_en           (rb_req_en),
    .rb_req_addr         (rb_req_addr),
    .mbist_frame_req     (mbist_finished),
    .ev_readback_refused (ev_readback_refused),
    .rd_addr             (status_rd_addr),
    .rd_data             (status_rd_data),
    .rb_data             (rb_data)
  );

endmodule

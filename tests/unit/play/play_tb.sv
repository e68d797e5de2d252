// Playback from bank to element pins against the reference model's bitstreams
`timescale 1ns/10ps
module play_tb;
  import txbf_pkg::*;

  localparam int LATENCY = 15;
  localparam int OVERLAP_CASE = 9;
  localparam int MAX_BITS = 1 << 18;
  localparam int ELEM_W = $clog2(NUM_ELEM);
  localparam int PARAMS = 3 + 3 * NUM_ELEM;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 core_clk = ~core_clk;

  // sequencer stand-in
  logic                            fire_request = 1'b0;
  logic                            restart_request = 1'b1;
  logic                            fire;
  logic                      [2:0] fire_sector = '0;
  logic                     [15:0] fire_step = '0;
  logic                     [15:0] fire_length = '0;
  logic                            phase_restart;

  // registered like the sequencer's own fire and restart
  always_ff @(posedge core_clk) begin
    fire <= fire_request;
    phase_restart <= restart_request;
  end
  logic                            ping_abort = 1'b0;
  logic                            start_load = 1'b0;
  logic                      [2:0] start_load_sector = '0;
  logic     [NUM_ELEM*PHASE_W-1:0] set_phase = '0;
  logic    [NUM_ELEM*WEIGHT_W-1:0] set_weight = '0;
  logic                            start_ready;
  logic                            sector_done;

  // host writes
  logic          [NUM_SECTORS-1:0] bank_wr_en = '0;
  logic                      [8:0] bank_wr_addr = '0;
  logic                     [31:0] bank_wr_data = '0;

  // clocks and resets
  logic core_rst_n;
  logic write_clear;
  logic link_rst_n;
  logic link_clk;
  logic mod_clk;
  logic mod_pulse;
  logic elem_clk;
  logic rb_gclk;
  logic rb_tick;
  logic rb_clk;

  clk_rst u_clk_rst (
    .core_clk      (core_clk),
    .link_clk_pad  (1'b0),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .phase_restart (phase_restart),
    .core_rst_n    (core_rst_n),
    .write_clear   (write_clear),
    .link_rst_n    (link_rst_n),
    .link_clk      (link_clk),
    .mod_clk       (mod_clk),
    .mod_pulse     (mod_pulse),
    .elem_clk      (elem_clk),
    .rb_gclk       (rb_gclk),
    .rb_tick       (rb_tick),
    .rb_clk        (rb_clk)
  );

  // banks
  logic           [NUM_SECTORS-1:0] bank_rd_en;
  logic   [NUM_SECTORS*BANK_AW-1:0] bank_rd_addr;
  logic   [NUM_SECTORS*BANK_DW-1:0] bank_rd_data;
  logic           [NUM_SECTORS-1:0] bank_fail;

  for (genvar s = 0; s < NUM_SECTORS; s++) begin : gen_bank
    wave_bank u_bank (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .write_clear    (write_clear),
      .wr_en          (bank_wr_en[s]),
      .wr_addr        (bank_wr_addr),
      .wr_data        (bank_wr_data),
      .rd_en          (bank_rd_en[s]),
      .rd_addr        (bank_rd_addr[s*BANK_AW +: BANK_AW]),
      .rd_data        (bank_rd_data[s*BANK_DW +: BANK_DW]),
      .bist_en        (1'b0),
      .bist_wen       (1'b0),
      .bist_ren       (1'b0),
      .bist_addr      (9'd0),
      .bist_data_even (1'b0),
      .bist_data_odd  (1'b0),
      .fail           (bank_fail[s])
    );
  end

  // playback datapath as wired in the core
  logic                  ring_advance;
  logic                  window_load;
  logic [4*SAMPLE_W-1:0] window_start;
  logic                  window_shift;
  logic   [SAMPLE_W-1:0] window_sample;
  logic                  head_active;
  logic     [ELEM_W-1:0] head_elem;
  logic            [7:0] head_mu;
  logic   [WEIGHT_W-1:0] shade_weight;
  logic   signed  [15:0] head_xm1;
  logic   signed  [15:0] head_x0;
  logic   signed  [15:0] head_x1;
  logic   signed  [15:0] head_x2;
  logic                  interp_active;
  logic     [ELEM_W-1:0] interp_elem;
  logic   signed  [15:0] interp_sample;
  logic   [NUM_ELEM-1:0] elem_out;

  play_ctrl u_play (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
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

  sample_window u_window (
    .clk           (core_clk),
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

  interp u_interp (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .clear           (ping_abort | fire),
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
    .clear     (ping_abort | fire),
    .in_active (interp_active),
    .in_elem   (interp_elem),
    .in_sample (interp_sample),
    .elem_out  (elem_out)
  );

  // expected streams of the case that is playing
  logic [31:0] params [PARAMS];
  logic [31:0] bank_words [512];
  logic        bits [MAX_BITS];
  int          stream_start [NUM_ELEM];
  int          stream_count [NUM_ELEM];
  int          errors = 0;
  int          edge_count = 0;
  int          trigger_edge = -1000000;
  int          first_edge [NUM_ELEM];
  int          bits_checked = 0;
  int          done_pulses = 0;
  int          read_cycles = 0;
  bit          checking = 1'b0;
  int          current_case = -1;

  always @(posedge core_clk) begin
    edge_count++;
  end

  // at most one playback read a cycle, and none while the start register loads the same bank
  always @(posedge core_clk) begin
    if (core_rst_n && !start_load) begin
      if ((bank_rd_en & ~(8'(1) << u_play.start_bank_q)) != '0 && !$onehot(bank_rd_en & ~(8'(1) << u_play.start_bank_q))) begin
        $error("playback reads two banks in one cycle: %b", bank_rd_en);
        errors++;
      end
      if (bank_rd_en != '0) begin
        read_cycles++;
      end
    end
    if (sector_done) begin
      done_pulses++;
    end
  end

  // The pulse on edge 1 still belongs to the sector before, which the fire only clears on edge 2.
  always @(posedge mod_clk) begin
    #1;
    if (checking && edge_count - trigger_edge >= 2) begin
      for (int e = 0; e < NUM_ELEM; e++) begin
        int offset;
        logic expected;
        offset = edge_count - trigger_edge - LATENCY - 2 * ((e + 1) / 2);
        if (offset < 0 || offset[0]) begin
          expected = 1'b0;
        end else if (offset / 2 < stream_count[e]) begin
          expected = bits[stream_start[e] + offset / 2];
          bits_checked++;
        end else begin
          expected = 1'b0;
        end
        if (elem_out[e] && first_edge[e] < 0) begin
          first_edge[e] = edge_count - trigger_edge;
        end
        if (elem_out[e] != expected) begin
          if (errors < 30) begin
            $error("case %0d edge %0d element %0d: bit %0b, expected %0b (pulse %0d of %0d)", current_case,
                   edge_count - trigger_edge, e, elem_out[e], expected, offset / 2, stream_count[e]);
          end
          errors++;
        end
      end
    end
  end

  task automatic load_case(string dir, int number);
    $readmemh($sformatf("%s/case%0d_params.hex", dir, number), params);
    $readmemh($sformatf("%s/case%0d_bank.hex", dir, number), bank_words);
  endtask

  task automatic write_bank(int sector);
    for (int w = 0; w < 512; w++) begin
      #1;
      bank_wr_en <= 8'(1) << sector;
      bank_wr_addr <= 9'(w);
      bank_wr_data <= bank_words[w];
      @(posedge core_clk);
    end
    #1;
    bank_wr_en <= '0;
    @(posedge core_clk);
  endtask

  task automatic request_start(int sector);
    #1;
    start_load <= 1'b1;
    start_load_sector <= 3'(sector);
    @(posedge core_clk);
    #1;
    start_load <= 1'b0;
  endtask

  // edge 0 raises the synchronized trigger, the fire is high in the cycle after it
  task automatic trigger(string dir, int number);
    int total;
    checking = 1'b0;
    $readmemh($sformatf("%s/case%0d_bits.hex", dir, number), bits);
    total = 0;
    for (int e = 0; e < NUM_ELEM; e++) begin
      stream_start[e] = total;
      stream_count[e] = params[3 + 2 * NUM_ELEM + e];
      total += stream_count[e];
      set_phase[e*PHASE_W +: PHASE_W] <= params[3 + e][PHASE_W-1:0];
      set_weight[e*WEIGHT_W +: WEIGHT_W] <= params[3 + NUM_ELEM + e][WEIGHT_W-1:0];
      first_edge[e] = -1;
    end
    current_case = number;
    fire_sector <= params[0][2:0];
    fire_length <= params[1][15:0];
    fire_step <= params[2][15:0];
    @(posedge core_clk);
    #1;
    trigger_edge = edge_count;
    checking = 1'b1;
    fire_request <= 1'b1;
    restart_request <= 1'b1;
    @(posedge core_clk);
    #1;
    fire_request <= 1'b0;
    restart_request <= 1'b0;
  endtask

  task automatic wait_done(int done_before);
    int waited;
    waited = 0;
    while (done_pulses == done_before && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    if (done_pulses == done_before) begin
      $error("no sector_done");
      errors++;
    end
    // let the last modulator pulses out before the next case
    repeat (40) @(posedge core_clk);
  endtask

  string dir;
  int    cases;
  int    fd;
  string line;

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "no +vectors=DIR");
    end
    cases = 0;
    fd = $fopen({dir, "/cases.txt"}, "r");
    while ($fgets(line, fd)) begin
      cases++;
    end
    $fclose(fd);

    // the restart is held through the reset release, so the divider starts in a known phase
    repeat (3) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    #1;
    restart_request <= 1'b0;
    repeat (5) @(posedge core_clk);

    for (int number = 0; number < cases; number++) begin
      int sector;
      int next_sector;
      logic [31:0] next_params [PARAMS];
      int done_before;

      load_case(dir, number);
      sector = params[0];

      // the first case loads its start register while idle, the others while the one before plays
      if (number == 0) begin
        write_bank(sector);
        request_start(sector);
      end
      while (!start_ready) begin
        @(posedge core_clk);
      end

      // any phase of the trigger against the free-running divider
      repeat ($urandom_range(0, 37)) @(posedge core_clk);
      done_before = done_pulses;
      trigger(dir, number);

      // next case's bank and start register during playback, unless it is the bank playing
      if (number + 1 < cases) begin
        $readmemh($sformatf("%s/case%0d_params.hex", dir, number + 1), next_params);
        next_sector = next_params[0];
        if (next_sector != sector) begin
          load_case(dir, number + 1);
          write_bank(next_sector);
          request_start(next_sector);
        end
      end

      // one sector is cut short by the next fire, which must clear its modulators
      if (number == OVERLAP_CASE) begin
        repeat (300) @(posedge core_clk);
        if (done_pulses != done_before) begin
          $error("case %0d: sector_done while still playing", number);
          errors++;
        end
      end else begin
        wait_done(done_before);
        if (done_pulses != done_before + 1) begin
          $error("case %0d: %0d sector_done pulses", number, done_pulses - done_before);
          errors++;
        end
      end
      for (int e = 0; e < NUM_ELEM; e++) begin
        if (first_edge[e] != LATENCY + 2 * ((e + 1) / 2)) begin
          $error("case %0d element %0d: first bit on edge %0d", number, e, first_edge[e]);
          errors++;
        end
      end
      $display("case %0d: element 0 first bit on edge %0d after the trigger", number, first_edge[0]);

      // the bank playing cannot be rewritten during playback, so do it now
      if (number + 1 < cases && next_sector == sector) begin
        load_case(dir, number + 1);
        write_bank(next_sector);
        request_start(next_sector);
      end
    end

    // abort in the middle of a sector
    load_case(dir, 0);
    write_bank(params[0]);
    request_start(params[0]);
    while (!start_ready) begin
      @(posedge core_clk);
    end
    begin
      int done_before;
      done_before = done_pulses;
      trigger(dir, 0);
      repeat (200) @(posedge core_clk);
      checking = 1'b0;
      #1;
      ping_abort <= 1'b1;
      @(posedge core_clk);
      #1;
      ping_abort <= 1'b0;
      repeat (3) @(posedge core_clk);
      for (int cycle = 0; cycle < 300; cycle++) begin
        if (elem_out != '0 || bank_rd_en != '0) begin
          $error("output %b or read %b after the abort", elem_out, bank_rd_en);
          errors++;
          break;
        end
        @(posedge core_clk);
      end
      if (done_pulses != done_before || start_ready) begin
        $error("abort: sector_done %0d, start_ready %0b", done_pulses - done_before, start_ready);
        errors++;
      end
    end

    if (errors == 0 && bits_checked > 0) begin
      $display("PASS play_tb: %0d cases, %0d element bits bit-exact, latency %0d edges", cases, bits_checked, LATENCY);
    end else begin
      $display("FAIL play_tb: %0d errors, %0d bits checked", errors, bits_checked);
      $fatal(1, "play_tb failed");
    end
    $finish;
  end

endmodule

// Sector sequencer: arm checks, trigger and fire timing, permissions, abort, MBIST
module seq_tb;
  import txbf_pkg::*;

  localparam int PASS_LENGTH = 100;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   write_clear;
  logic                   trig = 1'b0;
  logic                   sector_wr_en = 1'b0;
  logic             [2:0] sector_wr_idx = '0;
  logic            [15:0] sector_wr_fire = '0;
  logic            [15:0] sector_wr_angle = '0;
  logic            [15:0] sector_wr_step = '0;
  logic            [15:0] sector_wr_length = '0;
  logic             [4:0] sector_rd_addr = '0;
  logic            [15:0] sector_rd_data;
  logic                   mem_wr_start = 1'b0;
  logic             [3:0] mem_wr_start_sel = '0;
  logic                   mem_wr_en = 1'b0;
  logic             [3:0] mem_wr_sel = '0;
  logic [NUM_SECTORS-1:0] bank_wr_en;
  logic                   table_wr_en;
  logic                   arm_req = 1'b0;
  logic                   abort_req = 1'b0;
  logic                   mbist_start_req = 1'b0;
  logic             [3:0] ping_sectors = '0;
  logic            [15:0] max_delay = '0;
  logic                   mbist_start;
  logic                   mbist_running = 1'b0;
  logic                   mbist_done = 1'b0;
  logic            [15:0] tick;
  logic                   pass_start;
  logic                   pass_cancel;
  logic             [2:0] pass_sector;
  logic            [15:0] pass_target;
  logic            [15:0] pass_angle;
  logic            [15:0] pass_step;
  logic                   pass_done = 1'b0;
  logic                   fire;
  logic             [2:0] fire_sector;
  logic            [15:0] fire_step;
  logic            [15:0] fire_length;
  logic                   phase_restart;
  logic                   ping_abort;
  logic                   start_load;
  logic             [2:0] start_load_sector;
  logic                   start_ready = 1'b0;
  logic                   sector_done = 1'b0;
  logic                   armed;
  logic                   ready;
  logic                   playing;
  logic             [2:0] playing_sector;
  logic                   ping_locked;
  logic             [8:0] loaded;
  logic                   ev_write_refused;
  logic                   ev_arm_refused;
  logic                   ev_trigger_ignored;
  logic                   ev_mbist_refused;

  always #5 clk = !clk;

  assign write_clear = !rst_n;

  sector_seq dut (.*);

  // cycle count and event counters
  int cycle = 0;
  int write_refused_count = 0;
  int arm_refused_count = 0;
  int trigger_ignored_count = 0;
  int mbist_refused_count = 0;
  int errors = 0;

  // records of the sequencer outputs
  int fire_cycle [$];
  int fire_sectors [$];
  int restart_cycle [$];
  int pass_cycle [$];
  int pass_sectors [$];
  int pass_targets [$];
  int load_sectors [$];
  int cancel_count = 0;
  int abort_count = 0;
  int sync_cycle = -1;
  int sync_tick = 0;
  int arm_cycle = -1;
  int mbist_start_count = 0;

  // engine stand-in: a pass completes PASS_LENGTH cycles after its start
  int pass_timer = 0;

  // play_ctrl stand-in: start register loaded three cycles after the request,
  // every sector done 40 cycles after its fire
  int load_timer = 0;
  int done_timer = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    write_refused_count <= write_refused_count + int'(ev_write_refused);
    arm_refused_count <= arm_refused_count + int'(ev_arm_refused);
    trigger_ignored_count <= trigger_ignored_count + int'(ev_trigger_ignored);
    mbist_refused_count <= mbist_refused_count + int'(ev_mbist_refused);
    cancel_count <= cancel_count + int'(pass_cancel);
    mbist_start_count <= mbist_start_count + int'(mbist_start);
    if (arm_req) begin
      arm_cycle <= cycle;
    end
    abort_count <= abort_count + int'(ping_abort);

    if (dut.trigger_accept) begin
      sync_cycle <= cycle;
      sync_tick <= int'(tick);
    end
    if (fire) begin
      fire_cycle.push_back(cycle);
      fire_sectors.push_back(int'(fire_sector));
      if (fire_step !== dut.entry_step[fire_sector] || fire_length !== dut.entry_length[fire_sector]) begin
        $error("fire of sector %0d with step %04h length %0d", fire_sector, fire_step, fire_length);
        errors++;
      end
    end
    if (phase_restart) begin
      restart_cycle.push_back(cycle);
    end
    if (pass_start) begin
      pass_cycle.push_back(cycle);
      pass_sectors.push_back(int'(pass_sector));
      pass_targets.push_back(int'(pass_target));
      if (pass_angle !== dut.entry_angle[pass_sector] || pass_step !== dut.entry_step[pass_sector]) begin
        $error("pass of sector %0d with angle %04h step %04h", pass_sector, pass_angle, pass_step);
        errors++;
      end
    end
    if (start_load) begin
      load_sectors.push_back(int'(start_load_sector));
    end

    pass_done <= 1'b0;
    if (pass_start) begin
      pass_timer <= PASS_LENGTH - 1;
    end else if (pass_cancel) begin
      pass_timer <= 0;
    end else if (pass_timer == 1) begin
      pass_done <= 1'b1;
      pass_timer <= 0;
    end else if (pass_timer > 0) begin
      pass_timer <= pass_timer - 1;
    end

    start_ready <= 1'b0;
    if (start_load) begin
      load_timer <= 3;
    end else if (load_timer == 1) begin
      start_ready <= 1'b1;
      load_timer <= 0;
    end else if (load_timer > 0) begin
      load_timer <= load_timer - 1;
    end

    sector_done <= 1'b0;
    if (fire) begin
      done_timer <= 40;
    end else if (ping_abort) begin
      done_timer <= 0;
    end else if (done_timer == 1) begin
      sector_done <= 1'b1;
      done_timer <= 0;
    end else if (done_timer > 0) begin
      done_timer <= done_timer - 1;
    end
  end

  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic check(logic condition, string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic write_sector(int index, int fire_time, int angle, int step, int length);
    sector_wr_en <= 1'b1;
    sector_wr_idx <= 3'(index);
    sector_wr_fire <= 16'(fire_time);
    sector_wr_angle <= 16'(angle);
    sector_wr_step <= 16'(step);
    sector_wr_length <= 16'(length);
    @(negedge clk);
    sector_wr_en <= 1'b0;
  endtask

  // one WAVE packet as pkt_rx gives it: the check cycle, a gap, four write pulses in a
  // row, then a gap; returns whether the wrapper enables were raised, checking that all
  // four agree
  task automatic write_memory(int select, output logic accepted);
    logic word_accepted;
    mem_wr_start <= 1'b1;
    mem_wr_start_sel <= 4'(select);
    @(negedge clk);
    mem_wr_start <= 1'b0;
    @(negedge clk);
    mem_wr_sel <= 4'(select);
    for (int word = 0; word < 4; word++) begin
      mem_wr_en <= 1'b1;
      #1;
      word_accepted = (bank_wr_en != '0) || table_wr_en;
      if (word == 0) begin
        accepted = word_accepted;
      end else if (word_accepted !== accepted) begin
        $error("WAVE packet to memory %0d split", select);
        errors++;
      end
      if (word_accepted && (bank_wr_en | {table_wr_en, 8'd0}) != 9'(1 << select)) begin
        $error("write to memory %0d raised enables %03h", select, {table_wr_en, bank_wr_en});
        errors++;
      end
      @(negedge clk);
    end
    mem_wr_en <= 1'b0;
    @(negedge clk);
  endtask

  task automatic pulse_arm();
    arm_req <= 1'b1;
    @(negedge clk);
    arm_req <= 1'b0;
  endtask

  task automatic pulse_abort();
    abort_req <= 1'b1;
    @(negedge clk);
    abort_req <= 1'b0;
  endtask

  // arm and wait for the decision, returns 1 when armed
  task automatic arm_and_wait(output logic accepted, output int decision_cycles);
    int refused_before;
    refused_before = arm_refused_count;
    pulse_arm();
    decision_cycles = 1;
    while (!armed && arm_refused_count == refused_before && decision_cycles < 400) begin
      @(negedge clk);
      decision_cycles++;
    end
    clocks(1);
    accepted = armed;
    if (decision_cycles > 256) begin
      $error("arm decision took %0d cycles", decision_cycles);
      errors++;
    end
  endtask

  task automatic expect_arm(logic expected, string label);
    logic accepted;
    int   decision_cycles;
    arm_and_wait(accepted, decision_cycles);
    if (accepted !== expected) begin
      $error("%s: armed %0b, expected %0b", label, accepted, expected);
      errors++;
    end
    if (accepted) begin
      pulse_abort();
      clocks(2);
    end
  endtask

  task automatic pulse_trigger(int length);
    trig <= 1'b1;
    clocks(length);
    trig <= 1'b0;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!ready && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    check(ready, "never ready");
  endtask

  task automatic clear_records();
    fire_cycle.delete();
    fire_sectors.delete();
    restart_cycle.delete();
    pass_cycle.delete();
    pass_sectors.delete();
    pass_targets.delete();
    load_sectors.delete();
  endtask

  // a full ping, checking fire times, pass requests and the end of the ping
  task automatic run_ping(int count, int fire_times [8], int trigger_length);
    int expected;
    clear_records();
    pulse_trigger(trigger_length);
    clocks(16 * fire_times[count - 1] + 120);

    // a sector 0 pass may start while the trigger is still in its registers
    while (pass_cycle.size() > 0 && pass_cycle[0] <= sync_cycle) begin
      check(pass_sectors[0] == 0, "pass for a later sector before the trigger");
      void'(pass_cycle.pop_front());
      void'(pass_sectors.pop_front());
      void'(pass_targets.pop_front());
    end
    check(fire_cycle.size() == count, $sformatf("%0d fires for %0d sectors", fire_cycle.size(), count));
    for (int s = 0; s < count && s < fire_cycle.size(); s++) begin
      expected = sync_cycle + 1 + NUM_ELEM * fire_times[s];
      check(fire_cycle[s] == expected && fire_sectors[s] == s,
            $sformatf("sector %0d fired at %0d, expected %0d", fire_sectors[s], fire_cycle[s] - sync_cycle, expected - sync_cycle));
    end
    check(restart_cycle.size() == 1 && fire_cycle.size() > 0 && restart_cycle[0] == fire_cycle[0], "phase_restart not with the fire of sector 0");
    check(pass_cycle.size() == count - 1, $sformatf("%0d passes after the trigger", pass_cycle.size()));
    for (int s = 1; s < count && s - 1 < pass_cycle.size(); s++) begin
      check(pass_sectors[s - 1] == s && pass_cycle[s - 1] == fire_cycle[s - 1] + 1,
            $sformatf("pass for sector %0d at %0d", pass_sectors[s - 1], pass_cycle[s - 1]));
      check(pass_targets[s - 1] == ((sync_tick + fire_times[s]) & 16'hffff),
            $sformatf("pass for sector %0d target %0d, expected %0d", s, pass_targets[s - 1], sync_tick + fire_times[s]));
      check(load_sectors[s - 1] == s, "start load for the wrong sector");
    end
    check(!armed && !playing, "ping did not end");
  endtask

  initial begin : stimulus
    logic accepted;
    int   decision_cycles;
    int   count_before;
    int   fire_times [8];
    int   passes;

    clocks(3);
    rst_n <= 1'b1;
    clocks(2);

    // reset state
    check(!armed && !ready && !playing && loaded == '0 && !ping_locked, "state after reset");

    // nothing loaded
    ping_sectors <= 4'd3;
    max_delay <= 16'h0100;
    write_sector(0, 0, 16'h0100, 16'h8000, 10);
    write_sector(1, 16, 16'h0200, 16'h8000, 10);
    write_sector(2, 40, 16'h0300, 16'h4000, 100);
    expect_arm(1'b0, "no memory loaded");

    // load banks 0..2 and the table
    for (int s = 0; s <= 2; s++) begin
      write_memory(s, accepted);
    end
    expect_arm(1'b0, "table not loaded");
    write_memory(8, accepted);
    clocks(1);
    check(loaded == 9'h107, $sformatf("loaded %03h", loaded));

    // sector checks, sector 1 at exactly the A and B limits
    expect_arm(1'b1, "valid ping");
    write_sector(1, 15, 16'h0200, 16'h8000, 10);
    count_before = cancel_count;
    clear_records();
    expect_arm(1'b0, "spacing of 15 periods");
    clocks(PASS_LENGTH + 10);
    check(cancel_count == count_before + 1 && pass_cycle.size() == 1 && !ready, "refused ARM left its pass running");
    write_sector(1, 16, 16'h0200, 16'h8000, 10);
    write_sector(0, 0, 16'h0100, 16'h8000, 11);
    expect_arm(1'b0, "playout bound B one sample short");
    write_sector(0, 0, 16'h0100, 16'h8000, 10);
    max_delay <= 16'h0101;
    expect_arm(1'b0, "MAX_DELAY ceiling one period more");
    max_delay <= 16'h0100;
    write_sector(2, 40, 16'h0300, 16'h8001, 100);
    expect_arm(1'b0, "step above 1.0");
    write_sector(2, 40, 16'h0300, 16'h0000, 100);
    expect_arm(1'b0, "step 0");
    write_sector(2, 40, 16'h0300, 16'h4000, 0);
    expect_arm(1'b0, "length 0");
    write_sector(2, 40, 16'h0300, 16'h4000, 1025);
    expect_arm(1'b0, "length 1025");
    write_sector(2, 10, 16'h0300, 16'h4000, 100);
    expect_arm(1'b0, "fire times out of order");
    write_sector(2, 40, 16'h0300, 16'h4000, 1024);
    expect_arm(1'b1, "length 1024");
    ping_sectors <= 4'd0;
    expect_arm(1'b0, "PING_CFG 0");
    ping_sectors <= 4'd9;
    expect_arm(1'b0, "PING_CFG 9");
    ping_sectors <= 4'd4;
    expect_arm(1'b0, "bank 3 not loaded");

    // the longest check: eight sectors
    for (int s = 0; s < 8; s++) begin
      write_memory(s, accepted);
      write_sector(s, 20 * s, 16'h1000 * s, 16'h8000, 1);
    end
    ping_sectors <= 4'd8;
    arm_and_wait(accepted, decision_cycles);
    check(accepted, "eight-sector ping refused");
    $display("seq_tb: arm decision for eight sectors in %0d cycles", decision_cycles);
    pulse_abort();
    clocks(2);

    // armed: sector 0 passes back to back, targets tick + FIRE[0]
    ping_sectors <= 4'd3;
    write_sector(0, 0, 16'h0100, 16'h8000, 10);
    write_sector(1, 16, 16'h0200, 16'h8000, 10);
    write_sector(2, 40, 16'h0300, 16'h4000, 100);
    write_sector(3, 60, 16'h0400, 16'h4000, 100);
    clear_records();
    arm_and_wait(accepted, decision_cycles);
    check(accepted, "ping refused");
    check(load_sectors.size() == 1 && load_sectors[0] == 0, "no start load for sector 0");
    check(pass_cycle.size() == 1 && pass_cycle[0] == arm_cycle + 1, "first pass does not start with the ARM");
    wait_ready();
    $display("seq_tb: ready %0d cycles after ARM with %0d-cycle passes", cycle - arm_cycle, PASS_LENGTH);
    check(cycle - arm_cycle <= 160, "ready later than 160 cycles after ARM");
    pulse_abort();
    clocks(2);
    clear_records();
    arm_and_wait(accepted, decision_cycles);
    count_before = trigger_ignored_count;
    pulse_trigger(1);
    clocks(4);
    check(trigger_ignored_count == count_before + 1 && !playing, "trigger before ready not ignored");
    wait_ready();
    clocks(3 * PASS_LENGTH);
    passes = pass_cycle.size();
    check(passes >= 4, $sformatf("%0d passes while armed", passes));
    for (int p = 1; p < passes; p++) begin
      check(pass_cycle[p] == pass_cycle[p - 1] + PASS_LENGTH + 1 && pass_sectors[p] == 0, "passes of sector 0 not back to back");
    end

    // writes while armed
    count_before = write_refused_count;
    write_memory(0, accepted);
    check(!accepted, "bank 0 written while armed");
    write_memory(2, accepted);
    check(!accepted, "bank 2 written while armed");
    write_memory(8, accepted);
    check(!accepted, "table written while armed");
    write_memory(3, accepted);
    check(accepted, "bank 3 outside the ping refused");
    write_sector(1, 99, 0, 0, 0);
    write_sector(3, 60, 16'h0400, 16'h4000, 100);
    clocks(2);
    check(write_refused_count == count_before + 4, $sformatf("%0d refused writes", write_refused_count - count_before));
    sector_rd_addr <= 5'd4;
    clocks(1);
    check(sector_rd_data == 16'd16, "sector 1 entry changed while armed");
    sector_rd_addr <= 5'd14;
    clocks(1);
    check(sector_rd_data == 16'h4000, "sector 3 step readback");

    // MBIST refused while armed
    count_before = mbist_refused_count;
    mbist_start_req <= 1'b1;
    clocks(1);
    mbist_start_req <= 1'b0;
    clocks(2);
    check(mbist_refused_count == count_before + 1, "MBIST start accepted while armed");

    // trigger held for five cycles, FIRE[0] = 0
    fire_times = '{0, 16, 40, 0, 0, 0, 0, 0};
    count_before = trigger_ignored_count;
    fork
      run_ping(3, fire_times, 5);
      begin
        clocks(3 + 16 * 30);
        check(playing && playing_sector == 3'd1, $sformatf("STATUS sector %0d between fires 1 and 2", playing_sector));
      end
    join
    check(playing_sector == 3'd0, "STATUS sector not 0 after the ping");
    check(trigger_ignored_count == count_before, "held trigger counted as several");

    // FIRE[0] > 0, triggers during the ping ignored, every trigger phase
    write_sector(0, 3, 16'h0100, 16'h8000, 10);
    write_sector(1, 19, 16'h0200, 16'h8000, 10);
    write_sector(2, 43, 16'h0300, 16'h4000, 100);
    fire_times = '{3, 19, 43, 0, 0, 0, 0, 0};
    for (int phase = 0; phase < NUM_ELEM; phase++) begin
      arm_and_wait(accepted, decision_cycles);
      wait_ready();
      clocks(phase);
      clear_records();
      count_before = trigger_ignored_count;
      fork
        run_ping(3, fire_times, 1);
        begin
          clocks(30);
          pulse_trigger(1);
          clocks(400);
          pulse_trigger(1);
        end
      join
      check(trigger_ignored_count == count_before + 2, "trigger while playing not ignored");
    end

    // abort while armed, while waiting for the first fire and while playing
    for (int when = 0; when < 3; when++) begin
      arm_and_wait(accepted, decision_cycles);
      wait_ready();
      if (when > 0) begin
        pulse_trigger(1);
        clocks(when == 1 ? 10 : 200);
      end
      count_before = abort_count;
      passes = cancel_count;
      pulse_abort();
      clocks(2);
      check(!armed && !playing && !ready && !ping_locked, "abort left the ping");
      check(abort_count == count_before + 1 && cancel_count == passes + 1, "abort without ping_abort and pass_cancel");
      clear_records();
      clocks(1000);
      check(fire_cycle.size() == 0 && pass_cycle.size() == 0, "activity after abort");
      write_memory(0, accepted);
      check(accepted, "bank 0 still locked after abort");
    end

    // a lock that ends in the middle of a WAVE packet keeps the whole packet out
    arm_and_wait(accepted, decision_cycles);
    count_before = write_refused_count;
    fork
      write_memory(1, accepted);
      begin
        clocks(2);
        pulse_abort();
      end
    join
    clocks(1);
    check(!accepted && write_refused_count == count_before + 1, "WAVE packet cut by ABORT");

    // MBIST
    for (int s = 0; s < 3; s++) begin
      write_memory(s, accepted);
    end
    count_before = mbist_start_count;
    mbist_start_req <= 1'b1;
    clocks(1);
    mbist_start_req <= 1'b0;
    clocks(2);
    check(mbist_start_count == count_before + 1, "MBIST start not passed on");
    check(loaded != '0, "LOADED cleared by the MBIST start");
    clocks(2);
    mbist_running <= 1'b1;
    count_before = write_refused_count;
    write_memory(5, accepted);
    check(!accepted, "bank written during MBIST");
    write_sector(6, 1, 1, 1, 1);
    expect_arm(1'b0, "arm during MBIST");
    check(write_refused_count == count_before + 2, "writes during MBIST not refused");
    count_before = trigger_ignored_count;
    pulse_trigger(1);
    clocks(5);
    check(trigger_ignored_count == count_before + 1, "trigger during MBIST not ignored");
    count_before = mbist_refused_count;
    mbist_start_req <= 1'b1;
    clocks(1);
    mbist_start_req <= 1'b0;
    clocks(2);
    check(mbist_refused_count == count_before + 1, "second MBIST start not refused");
    mbist_running <= 1'b0;
    mbist_done <= 1'b1;
    clocks(1);
    mbist_done <= 1'b0;
    clocks(1);
    check(loaded == '0, "LOADED not cleared by MBIST");
    expect_arm(1'b0, "arm after MBIST without reload");

    // same-cycle requests: ARM with MBIST_START, ARM with ABORT while armed
    for (int s = 0; s <= 8; s++) begin
      write_memory(s, accepted);
    end
    count_before = arm_refused_count;
    passes = mbist_refused_count;
    arm_req <= 1'b1;
    mbist_start_req <= 1'b1;
    clocks(1);
    arm_req <= 1'b0;
    mbist_start_req <= 1'b0;
    clocks(300);
    check(armed && arm_refused_count == count_before && mbist_refused_count == passes + 1, "ARM with MBIST_START");
    count_before = arm_refused_count;
    passes = mbist_refused_count;
    decision_cycles = mbist_start_count;
    arm_req <= 1'b1;
    abort_req <= 1'b1;
    mbist_start_req <= 1'b1;
    clocks(1);
    arm_req <= 1'b0;
    abort_req <= 1'b0;
    mbist_start_req <= 1'b0;
    clocks(300);
    check(!armed && arm_refused_count == count_before && mbist_refused_count == passes && mbist_start_count == decision_cycles, "ARM and MBIST_START with ABORT while armed");
    arm_req <= 1'b1;
    abort_req <= 1'b1;
    clocks(1);
    arm_req <= 1'b0;
    abort_req <= 1'b0;
    clocks(300);
    check(!armed && arm_refused_count == count_before, "ARM with ABORT while idle");

    if (errors != 0) begin
      $fatal(1, "seq_tb: %0d errors", errors);
    end
    $display("seq_tb: PASS");
    $finish;
  end

endmodule

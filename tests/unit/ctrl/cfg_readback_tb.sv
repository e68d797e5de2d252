// Registers, event counters and readback frames decoded at the rb_clk pins
`timescale 1ns/10ps
module cfg_readback_tb;
  import txbf_pkg::*;

  localparam logic [15:0] CHIP_ID = 16'h5A00 + 16'(NUM_ELEM);

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  int          errors = 0;

  always #4.255 core_clk = ~core_clk;

  // clocking
  logic core_rst_n;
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
    .phase_restart (1'b0),
    .*
  );

  // registers
  logic        reg_wr_en = 1'b0;
  logic [7:0]  reg_wr_addr = '0;
  logic [15:0] reg_wr_data = '0;
  logic        arm_req;
  logic        abort_req;
  logic        mbist_start_req;
  logic [3:0]  ping_sectors;
  logic [15:0] delay_offset;
  logic [15:0] max_delay;
  logic        armed = 1'b0;
  logic        ready = 1'b0;
  logic        playing = 1'b0;
  logic        ping_locked = 1'b0;
  logic [2:0]  playing_sector = 3'd5;
  logic [8:0]  loaded = 9'h1A5;
  logic        mbist_running = 1'b0;
  logic        mbist_done = 1'b0;
  logic [8:0]  mbist_fail = 9'h000;
  logic [15:0] mbist_cycles = 16'd10270;
  logic [15:0] delay_set_cycles = 16'd117;
  logic [9:0]  events = '0;
  logic        ev_crc_error;
  logic        ev_truncated;
  logic        ev_bad_header;
  logic        ev_overlong;
  logic        ev_fifo_overflow;
  logic        ev_write_refused;
  logic        ev_arm_refused;
  logic        ev_trigger_ignored;
  logic        ev_delay_clamped;
  logic        ev_readback_refused;
  logic        ev_mbist_refused;

  localparam int CRC = 0;
  localparam int TRUNCATED = 1;
  localparam int BAD_HEADER = 2;
  localparam int OVERLONG = 3;
  localparam int OVERFLOW = 4;
  localparam int WRITE_REFUSED = 5;
  localparam int ARM_REFUSED = 6;
  localparam int TRIGGER_IGNORED = 7;
  localparam int DELAY_CLAMPED = 8;
  localparam int MBIST_REFUSED = 9;

  assign ev_crc_error       = events[CRC];
  assign ev_truncated       = events[TRUNCATED];
  assign ev_bad_header      = events[BAD_HEADER];
  assign ev_overlong        = events[OVERLONG];
  assign ev_fifo_overflow   = events[OVERFLOW];
  assign ev_write_refused   = events[WRITE_REFUSED];
  assign ev_arm_refused     = events[ARM_REFUSED];
  assign ev_trigger_ignored = events[TRIGGER_IGNORED];
  assign ev_delay_clamped   = events[DELAY_CLAMPED];
  assign ev_mbist_refused   = events[MBIST_REFUSED];
  logic [4:0]  sector_rd_addr;
  logic [15:0] sector_rd_data;
  logic [7:0]  rd_addr;
  logic [15:0] rd_data;

  assign sector_rd_data = {8'hC0, 3'd0, sector_rd_addr};

  cfg_regs u_cfg (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .*
  );

  // readback
  logic       rb_req_en = 1'b0;
  logic [7:0] rb_req_addr = '0;
  logic       mbist_frame_req = 1'b0;
  logic [3:0] rb_data;

  readback u_readback (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .*
  );

  // board side: nibbles on the rising edge of rb_clk
  logic [3:0] nibbles[$];
  int         idle_nibbles = 0;
  string      frames[$];

  always @(posedge rb_clk) begin
    if (nibbles.size() == 0) begin
      if (rb_data == 4'hA) begin
        if (idle_nibbles == 0 && frames.size() != 0) begin
          $error("frames without an idle nibble");
          errors++;
        end
        nibbles.push_back(rb_data);
      end else if (rb_data != 4'h0) begin
        $error("idle value %h", rb_data);
        errors++;
      end else begin
        idle_nibbles++;
      end
    end else begin
      nibbles.push_back(rb_data);
      if (nibbles.size() == 8) begin
        frames.push_back($sformatf("%h %h%h %h%h%h%h", nibbles[1], nibbles[2], nibbles[3],
                                   nibbles[4], nibbles[5], nibbles[6], nibbles[7]));
        nibbles.delete();
        idle_nibbles = 0;
      end
    end
  end

  // stimulus helpers, driven from clocked processes
  task automatic write_reg(logic [7:0] addr, logic [15:0] data);
    @(posedge core_clk);
    reg_wr_en   <= 1'b1;
    reg_wr_addr <= addr;
    reg_wr_data <= data;
    @(posedge core_clk);
    reg_wr_en   <= 1'b0;
  endtask

  task automatic request(logic [7:0] addr);
    @(posedge core_clk);
    rb_req_en   <= 1'b1;
    rb_req_addr <= addr;
    @(posedge core_clk);
    rb_req_en   <= 1'b0;
  endtask

  task automatic pulse(int line, int count);
    repeat (count) begin
      @(posedge core_clk);
      events[line] <= 1'b1;
      @(posedge core_clk);
      events[line] <= 1'b0;
    end
  endtask

  string expect_q[$];

  task automatic check_frames(string step);
    fork
      wait (frames.size() >= expect_q.size());
      repeat (4000) @(posedge core_clk);
    join_any
    disable fork;
    repeat (200) @(posedge core_clk);
    foreach (frames[index]) $display("  %s: frame %s", step, frames[index]);
    if (frames.size() != expect_q.size()) begin
      $error("%s: %0d frames, expected %0d", step, frames.size(), expect_q.size());
      errors++;
    end
    foreach (expect_q[index]) begin
      if (index < frames.size() && frames[index] != expect_q[index]) begin
        $error("%s: frame '%s', expected '%s'", step, frames[index], expect_q[index]);
        errors++;
      end
    end
    frames.delete();
    expect_q.delete();
  endtask

  int refused = 0;
  int strobes[string];

  always @(negedge core_clk) begin
    if (ev_readback_refused) refused++;
    if (arm_req) strobes["arm"]++;
    if (abort_req) strobes["abort"]++;
    if (mbist_start_req) strobes["mbist"]++;
  end

  initial begin
    strobes["arm"] = 0;
    strobes["abort"] = 0;
    strobes["mbist"] = 0;
    #200 rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    // ID, configuration registers and their read-back addresses
    write_reg(8'h01, 16'h0003);
    write_reg(8'h02, 16'hFF80);
    write_reg(8'h03, 16'h0A00);
    request(8'h10);
    expect_q.push_back($sformatf("1 10 %04h", CHIP_ID));
    check_frames("id");
    request(8'h15);
    request(8'h13);
    expect_q.push_back("1 15 0003");
    expect_q.push_back("1 13 ff80");
    check_frames("config");
    request(8'h14);
    request(8'h01);
    expect_q.push_back("1 14 0a00");
    expect_q.push_back("1 01 0000");
    check_frames("config and a write-only address");

    // writes refused while armed, counted with the sequencer's refusals
    armed = 1'b1;
    write_reg(8'h02, 16'h1234);
    armed = 1'b0;
    playing = 1'b1;
    write_reg(8'h01, 16'h0008);
    playing = 1'b0;
    ping_locked = 1'b1;
    write_reg(8'h02, 16'h4321);
    ping_locked = 1'b0;
    pulse(WRITE_REFUSED, 2);
    request(8'h13);
    request(8'h0D);
    expect_q.push_back("1 13 ff80");
    expect_q.push_back("1 0d 0005");
    check_frames("refused writes");

    // CTRL strobes: ABORT drops the others, ARM wins over MBIST_START
    write_reg(8'h00, 16'h0007);
    write_reg(8'h00, 16'h0004);
    write_reg(8'h00, 16'h0005);
    repeat (3) @(posedge core_clk);
    if (strobes["arm"] != 1 || strobes["abort"] != 1 || strobes["mbist"] != 1) begin
      $error("CTRL strobes arm %0d abort %0d mbist %0d", strobes["arm"], strobes["abort"], strobes["mbist"]);
      errors++;
    end
    request(8'h0B);
    expect_q.push_back("1 0b 0090");
    check_frames("mbist refused for ARM");

    // flags and saturating counters
    pulse(CRC, 300);
    pulse(TRUNCATED, 3);
    pulse(BAD_HEADER, 2);
    pulse(OVERLONG, 1);
    pulse(OVERFLOW, 1);
    pulse(DELAY_CLAMPED, 5);
    pulse(MBIST_REFUSED, 1);
    request(8'h0C);
    request(8'h0B);
    expect_q.push_back("1 0c 03ff");
    expect_q.push_back("1 0b 059f");
    check_frames("counters");
    request(8'h0F);
    request(8'h0E);
    expect_q.push_back("1 0f 0300");
    expect_q.push_back("1 0e 0500");
    check_frames("counters");

    // CLEAR, with an event in the same cycle kept
    fork
      write_reg(8'h00, 16'h0008);
      begin
        @(posedge core_clk);
        events[TRUNCATED] <= 1'b1;
        @(posedge core_clk);
        events[TRUNCATED] <= 1'b0;
      end
    join
    request(8'h0B);
    request(8'h0C);
    expect_q.push_back("1 0b 0002");
    expect_q.push_back("1 0c 0100");
    check_frames("clear");

    // status, loaded, cycles and sector entries
    armed = 1'b1;
    ready = 1'b1;
    request(8'h08);
    request(8'h0A);
    expect_q.push_back("1 08 00a3");
    expect_q.push_back("1 0a 01a5");
    check_frames("status");
    armed = 1'b0;
    ready = 1'b0;
    request(8'h11);
    request(8'h3E);
    expect_q.push_back("1 11 0075");
    expect_q.push_back("1 3e c01e");
    check_frames("cycles and sector entry");

    // a third request while one is sent and one waits is refused
    request(8'h10);
    repeat (12) @(posedge core_clk);
    request(8'h12);
    repeat (12) @(posedge core_clk);
    request(8'h11);
    expect_q.push_back($sformatf("1 10 %04h", CHIP_ID));
    expect_q.push_back("1 12 281e");
    check_frames("refused request");
    if (refused != 1) begin
      $error("%0d refused requests, expected 1", refused);
      errors++;
    end
    request(8'h0F);
    expect_q.push_back("1 0f 0001");
    check_frames("refused count");

    // MBIST frame waits for the frame in progress and a reply already waiting
    mbist_done = 1'b1;
    mbist_fail = 9'h104;
    request(8'h10);
    repeat (12) @(posedge core_clk);
    request(8'h11);
    repeat (3) @(posedge core_clk);
    @(posedge core_clk);
    mbist_frame_req <= 1'b1;
    @(posedge core_clk);
    mbist_frame_req <= 1'b0;
    repeat (12) @(posedge core_clk);
    request(8'h12);
    expect_q.push_back($sformatf("1 10 %04h", CHIP_ID));
    expect_q.push_back("1 11 0075");
    expect_q.push_back("2 09 8104");
    check_frames("mbist frame order");
    if (refused != 2) begin
      $error("request with a frame in progress and one waiting was not refused");
      errors++;
    end

    // MBIST frame on an idle port
    @(posedge core_clk);
    mbist_frame_req <= 1'b1;
    @(posedge core_clk);
    mbist_frame_req <= 1'b0;
    expect_q.push_back("2 09 8104");
    check_frames("mbist frame idle");

    if (errors != 0) begin
      $fatal(1, "cfg_readback_tb: %0d errors", errors);
    end
    $display("cfg_readback_tb: PASS");
    $finish;
  end

endmodule

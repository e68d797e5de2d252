// Link capture, FIFO crossing and packet framing against expected dispatches
`timescale 1ns/10ps
module link_pkt_tb;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic [7:0]  link_data = '0;
  logic        link_valid = 1'b0;
  logic        link_running = 1'b1;
  int          errors = 0;

  logic        rx_valid;
  logic        rx_start;
  logic [7:0]  rx_byte;
  logic        fifo_overflow;

  logic        reg_wr_en;
  logic [7:0]  reg_wr_addr;
  logic [15:0] reg_wr_data;
  logic        sector_wr_en;
  logic [2:0]  sector_wr_idx;
  logic [15:0] sector_wr_fire;
  logic [15:0] sector_wr_angle;
  logic [15:0] sector_wr_step;
  logic [15:0] sector_wr_length;
  logic        write_clear;
  logic        mem_wr_start;
  logic [3:0]  mem_wr_start_sel;
  logic        mem_wr_en;
  logic [3:0]  mem_wr_sel;
  logic [8:0]  mem_wr_addr;
  logic [47:0] mem_wr_data;
  logic        att_wr_en;
  logic [15:0] att_roll;
  logic [15:0] att_pitch;
  logic [15:0] att_roll_rate;
  logic [15:0] att_pitch_rate;
  logic        rb_req_en;
  logic [7:0]  rb_req_addr;
  logic        ev_crc_error;
  logic        ev_truncated;
  logic        ev_bad_header;
  logic        ev_overlong;

  always #4.255 core_clk = ~core_clk;

  // link clock with jitter, stopped on request (held low)
  initial begin
    forever begin
      if (link_running) begin
        #(real'($urandom_range(900, 1100)) / 100.0) link_clk = 1'b1;
        #(real'($urandom_range(900, 1100)) / 100.0) link_clk = 1'b0;
      end else begin
        #1;
      end
    end
  end

  link_rx u_link_rx (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .link_data     (link_data),
    .link_valid    (link_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_valid      (rx_valid),
    .rx_start      (rx_start),
    .rx_byte       (rx_byte),
    .fifo_overflow (fifo_overflow)
  );

  assign write_clear = !core_rst_n;

  pkt_rx u_pkt_rx (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .*
  );

  // packet building
  typedef logic [7:0] byte_queue_t[$];

  function automatic logic [15:0] crc16(byte_queue_t data);
    logic [15:0] crc = 16'hFFFF;
    foreach (data[index]) begin
      crc ^= {data[index], 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
      end
    end
    return crc;
  endfunction

  function automatic byte_queue_t with_crc(byte_queue_t data);
    logic [15:0] crc = crc16(data);
    byte_queue_t packet = data;
    packet.push_back(crc[15:8]);
    packet.push_back(crc[7:0]);
    return packet;
  endfunction

  // bytes change on the falling link edge; idle cycles follow every run
  task automatic send(byte_queue_t packet, int idle = 1);
    foreach (packet[index]) begin
      @(negedge link_clk);
      link_valid = 1'b1;
      link_data  = packet[index];
    end
    repeat (idle) begin
      @(negedge link_clk);
      link_valid = 1'b0;
      link_data  = $urandom;
    end
  endtask

  // dispatch log, sampled mid-cycle
  string log_q[$];
  int    event_count[string];

  always @(negedge core_clk) begin
    if (reg_wr_en) log_q.push_back($sformatf("reg %02h %04h", reg_wr_addr, reg_wr_data));
    if (sector_wr_en) log_q.push_back($sformatf("sector %0d %04h %04h %04h %04h", sector_wr_idx,
                                                sector_wr_fire, sector_wr_angle, sector_wr_step, sector_wr_length));
    if (mem_wr_en) log_q.push_back($sformatf("mem %0d %03h %012h", mem_wr_sel, mem_wr_addr, mem_wr_data));
    if (att_wr_en) log_q.push_back($sformatf("att %04h %04h %04h %04h", att_roll, att_pitch, att_roll_rate, att_pitch_rate));
    if (rb_req_en) log_q.push_back($sformatf("rb %02h", rb_req_addr));
    if (ev_crc_error) event_count["crc"]++;
    if (ev_truncated) event_count["truncated"]++;
    if (ev_bad_header) event_count["bad_header"]++;
    if (ev_overlong) event_count["overlong"]++;
    if (fifo_overflow) event_count["overflow"]++;
  end

  string expect_q[$];

  task automatic check_log(string step);
    repeat (30) @(posedge core_clk);
    if (log_q.size() != expect_q.size()) begin
      $error("%s: %0d dispatches, expected %0d", step, log_q.size(), expect_q.size());
      errors++;
      foreach (log_q[index]) $display("  got %s", log_q[index]);
    end else begin
      foreach (expect_q[index]) begin
        if (log_q[index] != expect_q[index]) begin
          $error("%s: got '%s', expected '%s'", step, log_q[index], expect_q[index]);
          errors++;
        end
      end
    end
    log_q.delete();
    expect_q.delete();
  endtask

  task automatic check_events(string step, int crc, int truncated, int bad_header, int overlong);
    if (event_count["crc"] != crc || event_count["truncated"] != truncated
        || event_count["bad_header"] != bad_header || event_count["overlong"] != overlong) begin
      $error("%s: events crc %0d truncated %0d bad_header %0d overlong %0d", step,
             event_count["crc"], event_count["truncated"], event_count["bad_header"], event_count["overlong"]);
      errors++;
    end
  endtask

  byte_queue_t packet;
  byte_queue_t body;
  logic [47:0] word;

  initial begin
    event_count["crc"] = 0;
    event_count["truncated"] = 0;
    event_count["bad_header"] = 0;
    event_count["overlong"] = 0;
    event_count["overflow"] = 0;

    // reset release, core first
    #200;
    core_rst_n = 1'b1;
    #37;
    link_rst_n = 1'b1;
    repeat (4) @(negedge link_clk);

    // one packet of each type
    send(with_crc('{8'h10, 8'h02, 8'h12, 8'h34}));
    expect_q.push_back("reg 02 1234");
    send(with_crc('{8'h25, 8'h00, 8'h10, 8'hC0, 8'h00, 8'h80, 8'h00, 8'h02, 8'h00}));
    expect_q.push_back("sector 5 0010 c000 8000 0200");
    send(with_crc('{8'h40, 8'h01, 8'h02, 8'h03, 8'h04, 8'hFF, 8'hFE, 8'h80, 8'h01}));
    expect_q.push_back("att 0102 0304 fffe 8001");
    send(with_crc('{8'h50, 8'h0B}));
    expect_q.push_back("rb 0b");
    check_log("one of each");

    // WAVE to a bank, wrapping at the top of the macro
    body = '{8'h33, 8'h01, 8'hFE};
    for (int index = 0; index < 16; index++) body.push_back(8'(index * 17 + 1));
    send(with_crc(body));
    for (int index = 0; index < 4; index++) begin
      word = {16'h0000, body[3 + 4*index], body[4 + 4*index], body[5 + 4*index], body[6 + 4*index]};
      expect_q.push_back($sformatf("mem 3 %03h %012h", 9'(9'h1FE + index), word));
    end
    check_log("wave bank");

    // WAVE to the table, 8-bit wrap
    body = '{8'h38, 8'h00, 8'hFE};
    for (int index = 0; index < 24; index++) body.push_back(8'(255 - index * 7));
    send(with_crc(body));
    for (int index = 0; index < 4; index++) begin
      word = {body[3 + 6*index], body[4 + 6*index], body[5 + 6*index],
              body[6 + 6*index], body[7 + 6*index], body[8 + 6*index]};
      expect_q.push_back($sformatf("mem 8 %03h %012h", {1'b0, 8'(8'hFE + index)}, word));
    end
    check_log("wave table");

    // bad CRC, then a good packet
    packet = with_crc('{8'h10, 8'h03, 8'h00, 8'h01});
    packet[3] ^= 8'h40;
    send(packet);
    send(with_crc('{8'h10, 8'h03, 8'h00, 8'h02}));
    expect_q.push_back("reg 03 0002");
    check_log("crc error");
    check_events("crc error", 1, 0, 0, 0);

    // truncated run, seen when the next run starts
    packet = with_crc('{8'h25, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08});
    packet = packet[0:6];
    send(packet);
    send(with_crc('{8'h50, 8'h08}));
    expect_q.push_back("rb 08");
    check_log("truncated");
    check_events("truncated", 1, 1, 0, 0);

    // overlong run: the packet takes effect, the tail is counted
    packet = with_crc('{8'h10, 8'h01, 8'h00, 8'h05});
    packet.push_back(8'h55);
    packet.push_back(8'hAA);
    send(packet);
    expect_q.push_back("reg 01 0005");
    check_log("overlong");
    check_events("overlong", 1, 1, 0, 1);

    // unknown type, select out of range
    send(with_crc('{8'h70, 8'h01, 8'h02}));
    send(with_crc('{8'h11, 8'h01, 8'h00, 8'h05}));
    send(with_crc('{8'h39, 8'h00, 8'h00}));
    check_log("bad header");
    check_events("bad header", 1, 1, 3, 1);

    // link clock stopped right after the last byte
    packet = with_crc('{8'h10, 8'h02, 8'hBE, 8'hEF});
    foreach (packet[index]) begin
      @(negedge link_clk);
      link_valid = 1'b1;
      link_data  = packet[index];
    end
    @(posedge link_clk);
    #2;
    link_running = 1'b0;
    #1;
    link_clk = 1'b0;
    expect_q.push_back("reg 02 beef");
    check_log("clock stopped");
    link_valid = 1'b0;
    #500;
    link_running = 1'b1;
    repeat (3) @(negedge link_clk);

    // minimum gaps, 40 packets back to back
    for (int index = 0; index < 40; index++) begin
      send(with_crc('{8'h10, 8'(index), 8'(index * 3), 8'(index * 5)}));
      expect_q.push_back($sformatf("reg %02h %02h%02h", 8'(index), 8'(index * 3), 8'(index * 5)));
    end
    check_log("back to back");

    // reset in mid-run, link released while the run goes on: the run is dropped
    packet = with_crc('{8'h25, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08});
    fork
      send(packet);
      begin
        repeat (3) @(posedge link_clk);
        #3;
        link_rst_n = 1'b0;
        core_rst_n = 1'b0;
        #20 core_rst_n = 1'b1;
        repeat (2) @(posedge link_clk);
        #3 link_rst_n = 1'b1;
      end
    join
    repeat (3) @(negedge link_clk);
    send(with_crc('{8'h50, 8'h12}));
    expect_q.push_back("rb 12");
    check_log("link released mid-run");
    check_events("link released mid-run", 1, 1, 3, 1);

    // core held in reset while the link runs; a run begun then is dropped
    link_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #5 link_rst_n = 1'b1;
    repeat (3) @(negedge link_clk);
    send(with_crc('{8'h10, 8'h03, 8'h00, 8'h03}));
    fork
      send(with_crc('{8'h10, 8'h04, 8'h00, 8'h04}));
      begin
        repeat (2) @(posedge link_clk);
        #2 core_rst_n = 1'b1;
      end
    join
    send(with_crc('{8'h10, 8'h05, 8'h00, 8'h05}), 3);
    expect_q.push_back("reg 05 0005");
    check_log("core held in reset");
    check_events("core held in reset", 1, 1, 3, 1);

    // the first packet three idle link cycles after both resets end
    link_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #200;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    repeat (3) @(negedge link_clk);
    send(with_crc('{8'h10, 8'h07, 8'h00, 8'h07}));
    expect_q.push_back("reg 07 0007");
    check_log("after reset");

    if (event_count["overflow"] != 0) begin
      $error("fifo overflow at link rate");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "link_pkt_tb: %0d errors", errors);
    end
    $display("link_pkt_tb: PASS");
    $finish;
  end

endmodule

// Register block 0x10 to 0x1F, REVISION included, read over the link and the readback port
`timescale 1ns/1ps

`ifndef EXPECT_LAYOUT_CODE
`define EXPECT_LAYOUT_CODE 1
`endif
`ifndef EXPECT_METAL_REVISION
`define EXPECT_METAL_REVISION 0
`endif

module revision_tb;

  localparam logic [7:0]  LAYOUT_CODE    = 8'(`EXPECT_LAYOUT_CODE);
  localparam logic [3:0]  BASE_REVISION  = 4'h3;
  localparam logic [3:0]  METAL_REVISION = 4'(`EXPECT_METAL_REVISION);
  localparam logic [15:0] REVISION_VALUE = {LAYOUT_CODE, BASE_REVISION, METAL_REVISION};

  // The layout code names the chip, and with it the element count that ID carries.
  localparam int          ELEMENTS = (LAYOUT_CODE == 8'd1) ? 12 : 16;
  localparam logic [15:0] ID_VALUE = 16'h5A00 + 16'(ELEMENTS);

  localparam logic [7:0] REG_CTRL             = 8'h00;
  localparam logic [7:0] REG_PING_CFG         = 8'h01;
  localparam logic [7:0] REG_DELAY_OFFSET     = 8'h02;
  localparam logic [7:0] REG_MAX_DELAY        = 8'h03;
  localparam logic [7:0] REG_STATUS           = 8'h08;
  localparam logic [7:0] REG_MBIST_RESULT     = 8'h09;
  localparam logic [7:0] REG_LOADED           = 8'h0A;
  localparam logic [7:0] REG_FLAGS            = 8'h0B;
  localparam logic [7:0] REG_ID               = 8'h10;
  localparam logic [7:0] REG_DELAY_SET_CYCLES = 8'h11;
  localparam logic [7:0] REG_MBIST_CYCLES     = 8'h12;
  localparam logic [7:0] REG_DELAY_OFFSET_RD  = 8'h13;
  localparam logic [7:0] REG_MAX_DELAY_RD     = 8'h14;
  localparam logic [7:0] REG_PING_CFG_RD      = 8'h15;
  localparam logic [7:0] REG_REVISION         = 8'h16;

  localparam logic [15:0] CTRL_ARM         = 16'h0001;
  localparam logic [15:0] CTRL_ABORT       = 16'h0002;
  localparam logic [15:0] CTRL_MBIST_START = 16'h0004;
  localparam logic [15:0] CTRL_CLEAR       = 16'h0008;

  localparam int FLAG_WRITE_REFUSED = 4;

  localparam int MAX_PASS_CYCLES  = 128;
  localparam int MIN_MBIST_CYCLES = 10240;
  localparam int MAX_MBIST_CYCLES = 12000;
  localparam int REPLY_CYCLES     = 1000;
  localparam int MBIST_WAIT       = 14000;
  localparam real RESET_NS        = 300.0;
  localparam real WATCHDOG_US     = 2000.0;

  // pins
  logic        core_clk   = 1'b0;
  logic        link_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        trig       = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  link_data  = 8'h00;
  logic        link_valid = 1'b0;
  wire  [15:0] elem_out;
  wire         elem_clk;
  wire  [3:0]  rb_data;
  wire         rb_clk;

  sovite_txbf dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .trig       (trig),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .link_clk   (link_clk),
    .link_data  (link_data),
    .link_valid (link_valid),
    .elem_out   (elem_out),
    .elem_clk   (elem_clk),
    .rb_data    (rb_data),
    .rb_clk     (rb_clk)
  );

  // verdict
  int    error_count = 0;
  string phase = "reset";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.1f ns (%s): %s", $realtime, phase, message);
  endfunction

  // clocks
  // The link half period wanders by up to 0.4 ns, so its edges walk through the core cycle.
  real period_ns = 8.51;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #2.9;
    forever begin
      #(9.8 + 0.4 * real'($urandom_range(0, 100)) / 100.0);
      link_clk = ~link_clk;
    end
  end

  // readback receiver
  // A frame starts at the first 0xA after an idle nibble. Any other nibble outside a frame
  // is an error.
  typedef struct {
    logic [3:0]  kind;
    logic [7:0]  addr;
    logic [15:0] data;
  } frame_t;

  frame_t     frames[$];
  bit         receiving = 1'b0;
  bit         after_idle = 1'b0;
  int         nibble_count = 0;
  logic [3:0] nibbles[8];

  always @(posedge rb_clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_count = 0;
      after_idle = 1'b0;
    end else if (receiving) begin
      if ($isunknown(rb_data)) begin
        fail("rb_data unknown");
      end else if (nibble_count == 0) begin
        if (rb_data == 4'hA && after_idle)
          nibble_count = 1;
        else if (rb_data != 4'h0)
          fail($sformatf("nibble %h outside a frame", rb_data));
        nibbles[0] = rb_data;
        after_idle = rb_data == 4'h0;
      end else begin
        nibbles[nibble_count] = rb_data;
        nibble_count++;
        if (nibble_count == 8) begin
          frame_t frame;
          frame.kind = nibbles[1];
          frame.addr = {nibbles[2], nibbles[3]};
          frame.data = {nibbles[4], nibbles[5], nibbles[6], nibbles[7]};
          frames.push_back(frame);
          nibble_count = 0;
          after_idle = 1'b0;
        end
      end
    end
  end

  // reset
  task automatic chip_reset();
    receiving = 1'b0;
    @(posedge core_clk);
    #1.3;
    rst_n = 1'b0;
    link_valid = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    frames.delete();
    receiving = 1'b1;
    repeat (8) @(posedge link_clk);
    repeat (8) @(posedge core_clk);
  endtask

  // link packets
  typedef logic [7:0] bytes_t[$];

  function automatic logic [15:0] crc16(bytes_t bytes);
    logic [15:0] crc = 16'hFFFF;
    foreach (bytes[i]) begin
      crc ^= {bytes[i], 8'h00};
      repeat (8)
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  // Bytes change 4 ns after the rising link edge, inside the input delay, and one idle
  // cycle with random data follows every packet.
  task automatic send_packet(logic [3:0] kind, logic [3:0] select, bytes_t payload);
    bytes_t bytes;
    logic [15:0] crc;
    bytes.push_back({kind, select});
    foreach (payload[i])
      bytes.push_back(payload[i]);
    crc = crc16(bytes);
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
    foreach (bytes[i]) begin
      @(posedge link_clk);
      #4.0;
      link_data = bytes[i];
      link_valid = 1'b1;
    end
    @(posedge link_clk);
    #4.0;
    link_valid = 1'b0;
    link_data = 8'($urandom);
    @(posedge link_clk);
  endtask

  task automatic write_register(logic [7:0] addr, logic [15:0] data);
    bytes_t payload;
    payload.push_back(addr);
    payload.push_back(data[15:8]);
    payload.push_back(data[7:0]);
    send_packet(4'h1, 4'h0, payload);
  endtask

  task automatic wait_frame(int limit_cycles, output frame_t frame, output bit found);
    found = 1'b0;
    for (int cycle = 0; cycle < limit_cycles && frames.size() == 0; cycle++)
      @(posedge core_clk);
    if (frames.size() != 0) begin
      frame = frames.pop_front();
      found = 1'b1;
    end
  endtask

  task automatic read_register(logic [7:0] addr, output logic [15:0] data);
    frame_t frame;
    bit found;
    bytes_t payload;
    data = 16'hxxxx;
    payload.push_back(addr);
    send_packet(4'h5, 4'h0, payload);
    wait_frame(REPLY_CYCLES, frame, found);
    if (!found)
      fail($sformatf("no reply to the read of %h", addr));
    else if (frame.kind != 4'h1 || frame.addr != addr)
      fail($sformatf("frame type %h address %h in reply to the read of %h", frame.kind, frame.addr, addr));
    else
      data = frame.data;
  endtask

  task automatic expect_register(logic [7:0] addr, logic [15:0] value, string what);
    logic [15:0] data;
    read_register(addr, data);
    if (data !== value)
      fail($sformatf("%h (%s) reads %h, expected %h", addr, what, data, value));
  endtask

  // block 0x10 to 0x1F
  logic [15:0] delay_set_seen = 16'h0000;

  task automatic check_block(logic [15:0] offset, logic [15:0] bound, logic [3:0] sectors,
                             bit after_pass, bit after_mbist);
    logic [15:0] data;

    expect_register(REG_ID, ID_VALUE, "ID");

    read_register(REG_DELAY_SET_CYCLES, data);
    if (!after_pass && data !== 16'h0000)
      fail($sformatf("DELAY_SET_CYCLES reads %h before any pass", data));
    if (after_pass && (data === 16'h0000 || data > MAX_PASS_CYCLES || $isunknown(data)))
      fail($sformatf("DELAY_SET_CYCLES reads %h after a pass, expected 1 to %0d", data, MAX_PASS_CYCLES));
    if (after_pass && delay_set_seen != 16'h0000 && data !== delay_set_seen)
      fail($sformatf("DELAY_SET_CYCLES reads %h, earlier %h for the same pass", data, delay_set_seen));
    if (after_pass && delay_set_seen == 16'h0000) begin
      delay_set_seen = data;
      $display("DELAY_SET_CYCLES %0d", data);
    end

    read_register(REG_MBIST_CYCLES, data);
    if (!after_mbist && data !== 16'h0000)
      fail($sformatf("MBIST_CYCLES reads %h before any MBIST run", data));
    if (after_mbist && (data < MIN_MBIST_CYCLES || data > MAX_MBIST_CYCLES || $isunknown(data)))
      fail($sformatf("MBIST_CYCLES reads %0d, expected %0d to %0d", data, MIN_MBIST_CYCLES, MAX_MBIST_CYCLES));
    if (after_mbist)
      $display("MBIST_CYCLES %0d", data);

    expect_register(REG_DELAY_OFFSET_RD, offset, "DELAY_OFFSET");
    expect_register(REG_MAX_DELAY_RD, bound, "MAX_DELAY");
    expect_register(REG_PING_CFG_RD, {12'h000, sectors}, "PING_CFG");
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION");

    for (int addr = 8'h17; addr <= 8'h1F; addr++)
      expect_register(8'(addr), 16'h0000, "unused");
  endtask

  // Writes to the read-only and unused addresses of the block must change nothing and raise no event.
  task automatic write_block_read_only(logic [15:0] data);
    for (int addr = 8'h10; addr <= 8'h1F; addr++)
      write_register(8'(addr), data);
  endtask

  task automatic wait_ready();
    logic [15:0] status = 16'h0000;
    for (int attempt = 0; attempt < 20 && status[1] !== 1'b1; attempt++)
      read_register(REG_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS %h, the ping never became ready", status));
  endtask

  // one delay pass: a one-sector ping with bank 0 and the element table loaded
  task automatic arm_one_sector();
    bytes_t sector;
    bytes_t bank;
    bytes_t element_table;
    write_register(REG_PING_CFG, 16'h0001);

    // FIRE 0, ANGLE 0x1000, STEP 0x4000, LENGTH 16
    sector = {8'h00, 8'h00, 8'h10, 8'h00, 8'h40, 8'h00, 8'h00, 8'h10};
    send_packet(4'h2, 4'h0, sector);

    // four words at address 0 of bank 0 and of the element table
    bank.push_back(8'h00);
    bank.push_back(8'h00);
    element_table.push_back(8'h00);
    element_table.push_back(8'h00);
    for (int word = 0; word < 4; word++) begin
      bank = {bank, 8'h12, 8'h34, 8'(word), 8'h78};
      element_table = {element_table, 8'h01, 8'h00, 8'hFF, 8'h80, 8'h00, 8'(word)};
    end
    send_packet(4'h3, 4'h0, bank);
    send_packet(4'h3, 4'h8, element_table);
    expect_register(REG_LOADED, 16'h0101, "LOADED");
    write_register(REG_CTRL, CTRL_ARM);
    wait_ready();
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_US * 1000.0);
    $display("ERROR: watchdog expired at %0.0f us in %s", WATCHDOG_US, phase);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    frame_t frame;
    bit found;

    $display("expecting REVISION %h and ID %h, core_clk period %0.3f ns", REVISION_VALUE, ID_VALUE, period_ns);
    if (LAYOUT_CODE < 8'd1 || LAYOUT_CODE > 8'd3)
      fail($sformatf("layout code %0d names no chip", LAYOUT_CODE));
    #(RESET_NS);
    rst_n = 1'b1;
    receiving = 1'b1;
    repeat (8) @(posedge link_clk);

    phase = "after reset";
    check_block(16'h0000, 16'h0000, 4'h0, 1'b0, 1'b0);
    expect_register(REG_STATUS, 16'h0000, "STATUS");
    expect_register(REG_FLAGS, 16'h0000, "FLAGS");

    phase = "settings written";
    write_register(REG_DELAY_OFFSET, 16'hA5C3);
    write_register(REG_MAX_DELAY, 16'h3C5A);
    write_register(REG_PING_CFG, 16'h96F6);
    write_block_read_only(16'hFFFF);
    check_block(16'hA5C3, 16'h3C5A, 4'h6, 1'b0, 1'b0);
    expect_register(REG_FLAGS, 16'h0000, "FLAGS");

    phase = "armed";
    arm_one_sector();
    write_register(REG_DELAY_OFFSET, 16'h0F0F);
    check_block(16'hA5C3, 16'h3C5A, 4'h1, 1'b1, 1'b0);
    expect_register(REG_FLAGS, 16'(1 << FLAG_WRITE_REFUSED), "FLAGS");

    phase = "aborted";
    write_register(REG_CTRL, CTRL_ABORT | CTRL_CLEAR);
    write_register(REG_DELAY_OFFSET, 16'h5A3C);
    write_register(REG_MAX_DELAY, 16'hC3A5);
    write_register(REG_PING_CFG, 16'h6909);
    write_block_read_only(16'h0000);
    check_block(16'h5A3C, 16'hC3A5, 4'h9, 1'b1, 1'b0);
    expect_register(REG_STATUS, 16'h0000, "STATUS");
    expect_register(REG_FLAGS, 16'h0000, "FLAGS");

    phase = "after MBIST";
    write_register(REG_CTRL, CTRL_MBIST_START);
    wait_frame(MBIST_WAIT, frame, found);
    if (!found)
      fail("no MBIST status frame");
    else if (frame.kind != 4'h2 || frame.addr != REG_MBIST_RESULT || frame.data != 16'h8000)
      fail($sformatf("frame type %h address %h data %h, expected the MBIST status 2 09 8000",
                     frame.kind, frame.addr, frame.data));
    check_block(16'h5A3C, 16'hC3A5, 4'h9, 1'b1, 1'b1);
    expect_register(REG_LOADED, 16'h0000, "LOADED");

    phase = "second reset";
    chip_reset();
    delay_set_seen = 16'h0000;
    check_block(16'h0000, 16'h0000, 4'h0, 1'b0, 1'b0);
    expect_register(REG_FLAGS, 16'h0000, "FLAGS");

    repeat (20) @(posedge core_clk);
    if (frames.size() != 0)
      fail($sformatf("%0d frames that no request asked for", frames.size()));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

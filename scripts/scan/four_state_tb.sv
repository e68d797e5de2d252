// Control outputs after the shortest reset, from an unknown start, in four states
`timescale 1ns / 1ps

module four_state_tb;

  // The outputs must be known from KNOWN_AFTER core cycles after the reset release
  // and are then checked for CHECK_CYCLES cycles.
  localparam int KNOWN_AFTER = 1;
  localparam int CHECK_CYCLES = 400;
  localparam realtime CORE_PERIOD = 8.51;
  localparam realtime LINK_PERIOD = 20.0;
  localparam realtime RESET_LENGTH = 200.0;

  logic       core_clk = 1'b0;
  logic       link_clk = 1'b0;
  logic [7:0] link_data = '0;
  logic       link_valid = 1'b0;
  logic       rst_n = 1'b1;
  logic       trig = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  wire [15:0] elem_out;
  wire        elem_clk;
  wire [3:0]  rb_data;
  wire        rb_clk;

  sovite_txbf dut (
    .link_clk   (link_clk),
    .link_data  (link_data),
    .link_valid (link_valid),
    .elem_out   (elem_out),
    .elem_clk   (elem_clk),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .trig       (trig),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .rb_data    (rb_data),
    .rb_clk     (rb_clk)
  );

  // clocks
  // The link clock starts at an odd offset, so its edges drift against core_clk.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(LINK_PERIOD / 2) link_clk = ~link_clk;
  end

  // readback of the ID register
  // One request after reset shows that the netlist runs and not only that its
  // outputs are known: the reply must carry the ID, 0x5A00 plus the element count.
  localparam logic [7:0] ID_ADDRESS = 8'h10;

  function automatic logic [15:0] crc16(logic [15:0] crc, logic [7:0] data);
    crc ^= {data, 8'h00};
    repeat (8)
      crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
    return crc;
  endfunction

  task automatic send_readback_request();
    logic [7:0]  packet [4];
    logic [15:0] crc = 16'hFFFF;
    packet[0] = 8'h50;
    packet[1] = ID_ADDRESS;
    for (int index = 0; index < 2; index++)
      crc = crc16(crc, packet[index]);
    packet[2] = crc[15:8];
    packet[3] = crc[7:0];
    foreach (packet[index]) begin
      @(negedge link_clk);
      link_valid = 1'b1;
      link_data = packet[index];
    end
    @(negedge link_clk);
    link_valid = 1'b0;
    link_data = '0;
  endtask

  logic [3:0] frame [8];
  int         frame_nibbles = 0;
  int         frames = 0;

  always @(posedge rb_clk) begin
    if (frame_nibbles > 0 || rb_data === 4'hA) begin
      frame[frame_nibbles] = rb_data;
      frame_nibbles = (frame_nibbles + 1) % 8;
      if (frame_nibbles == 0) begin
        frames++;
        $display("%t: readback frame %h%h %h%h %h%h%h%h", $realtime, frame[0], frame[1],
                 frame[2], frame[3], frame[4], frame[5], frame[6], frame[7]);
      end
    end
  end

  // output monitor
  wire [21:0] outputs = {elem_out, elem_clk, rb_data, rb_clk};
  bit         checking = 1'b0;
  int         unknown_samples = 0;
  int         samples = 0;
  int         elem_clk_rises = 0;
  int         rb_clk_rises = 0;
  logic       elem_clk_last;
  logic       rb_clk_last;

  // Sampling 1 ns after every core_clk edge catches the falling-edge elem_clk
  // divider as well as the rising-edge registers.
  always @(core_clk) begin
    #1;
    if (checking) begin
      samples++;
      if ($isunknown(outputs)) begin
        if (unknown_samples < 10)
          $display("%t: unknown output elem_out=%b elem_clk=%b rb_data=%b rb_clk=%b",
                   $realtime, elem_out, elem_clk, rb_data, rb_clk);
        unknown_samples++;
      end
      if (elem_clk === 1'b1 && elem_clk_last === 1'b0)
        elem_clk_rises++;
      if (rb_clk === 1'b1 && rb_clk_last === 1'b0)
        rb_clk_rises++;
    end
    elem_clk_last = elem_clk;
    rb_clk_last = rb_clk;
  end

  initial begin
    // run from the unknown power-up state, then the shortest reset, released
    // between core_clk edges
    $timeformat(-9, 2, " ns", 10);
    repeat (10) @(posedge core_clk);
    #2.3 rst_n = 1'b0;
    #(RESET_LENGTH) rst_n = 1'b1;
    $display("%t: reset released after %0.1f ns", $realtime, RESET_LENGTH);

    repeat (KNOWN_AFTER) @(posedge core_clk);
    checking = 1'b1;
    fork
      begin
        repeat (8) @(posedge link_clk);
        send_readback_request();
      end
    join_none
    repeat (CHECK_CYCLES) @(posedge core_clk);
    #2 checking = 1'b0;

    $display("%0d samples over %0d core cycles from cycle %0d after reset, %0d with an unknown output",
             samples, CHECK_CYCLES, KNOWN_AFTER, unknown_samples);
    $display("elem_clk rose %0d times, rb_clk %0d times", elem_clk_rises, rb_clk_rises);
    if (unknown_samples != 0)
      $error("FOUR STATE FAIL: unknown control outputs after reset");
    else if (samples < 2 * CHECK_CYCLES - 2 || elem_clk_rises == 0 || rb_clk_rises == 0)
      $error("FOUR STATE FAIL: forwarded clocks do not run");
    else if (frames != 1 || frame[1] != 4'h1 || {frame[2], frame[3]} != ID_ADDRESS
             || {frame[4], frame[5]} != 8'h5A)
      $error("FOUR STATE FAIL: no ID reply on the readback port");
    else
      $display("FOUR STATE PASS");
    $finish;
  end

endmodule

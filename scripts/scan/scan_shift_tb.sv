// Scan shift of every chain, checked at the pins
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int FLUSH_BITS = LONGEST_CHAIN + 16;
  localparam int PATTERN_BITS = LONGEST_CHAIN + 16;
  localparam int STREAM_BITS = FLUSH_BITS + PATTERN_BITS;
  localparam int CYCLES = STREAM_BITS + LONGEST_LATENCY + 4;

  logic       core_clk = 1'b0;
  logic       link_clk = 1'b0;
  logic [7:0] link_data = '0;
  logic       link_valid = 1'b0;
  logic       rst_n = 1'b0;
  logic       trig = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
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

  // 25 MHz shift clock
  always #20 core_clk = ~core_clk;

  // Chain input streams: a 0011 flush, then a different 16-bit LFSR sequence on each chain.
  bit stream [CHAIN_COUNT][STREAM_BITS];

  function automatic void build_streams();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ (16'(chain) * 16'h1357);
      for (int index = 0; index < FLUSH_BITS; index++)
        stream[chain][index] = index[1];
      for (int index = FLUSH_BITS; index < STREAM_BITS; index++) begin
        stream[chain][index] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
      end
    end
  endfunction

  int errors [CHAIN_COUNT];
  int checked [CHAIN_COUNT];

  initial begin
    build_streams();

    // reset, then shift with reset released
    repeat (4) @(posedge core_clk);
    #5 rst_n = 1'b1;
    repeat (2) @(posedge core_clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5;
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        link_data[chain] = cycle < STREAM_BITS ? stream[chain][cycle] : 1'b0;

      #30;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int index = cycle - CHAIN_LATENCY[chain];
        automatic bit expected;
        if (index >= 0 && index < STREAM_BITS) begin
          expected = stream[chain][index] ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (elem_out[chain] !== expected) begin
            if (errors[chain] < 5)
              $display("chain %0d cycle %0d: bit %0d out as %b, expected %b",
                       chain, cycle, index, elem_out[chain], expected);
            errors[chain]++;
          end
        end
      end
      @(posedge core_clk);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      $display("chain %0d: %0d flops, %0d shift cycles, %0d bits checked, %0d wrong",
               chain, CHAIN_LENGTH[chain], CHAIN_LATENCY[chain], checked[chain], errors[chain]);
    if (errors.sum() == 0 && checked.sum() == CHAIN_COUNT * STREAM_BITS)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule

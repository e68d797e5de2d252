// Reset against the start of a WAVE packet's burst, on a netlist with gate delays
//
// Each trial releases the reset, writes four words of the element table (table words
// 32 to 35), waits 40 idle link cycles and sends a WAVE packet for bank 0, words 4 to
// 7. rst_n then falls at an offset from the core_clk pad edge that starts the bank
// packet's burst (edge C + 1, the edge after the check cycle), and stays low for 200 ns.
// The macro models (tests/bench/sweep_sram_model.sv) record every functional write. From the start of the bank packet
// on, a trial must show either no write at all or the four bank words, whole, each once
// and nothing else; the table packet's four words must be written before it.
//
// The first trial has no reset: its first bank write gives edge C + 1, which lies
// WRITE_LATENCY core edges before it. The link clock restarts at the same phase of the
// core clock in each trial and runs without jitter, so edge C + 1 falls on the same
// core edge in each. Compiled with SWEEP_RTL on the RTL, the bench also checks that
// latency against pkt_rx's check register.
//
// plusargs: period_ns (core period), offsets=FILE (one offset in ps a line), or
// first_ps, step_ps and count for an even sweep
`timescale 1ns/1ps

module reset_sweep_tb;

  // core edges from C + 1 to the bank macro's clock edge of the first word: the
  // burst register (C + 1), the word register (C + 2), the wrapper's access register
  // (C + 3) and the macro clock edge that writes (C + 4)
  localparam int WRITE_LATENCY = 3;
  localparam realtime RESET_NS = 200.0;

  typedef byte unsigned byte_queue_t[$];

  logic       core_clk   = 1'b0;
  logic       link_clk   = 1'b0;
  logic       rst_n      = 1'b1;
  logic       link_valid = 1'b0;
  logic [7:0] link_data  = 8'h00;
  wire [15:0] elem_out;
  wire        elem_clk;
  wire [3:0]  rb_data;
  wire        rb_clk;

  sovite_txbf dut (
    .core_clk   (core_clk),
    .elem_clk   (elem_clk),
    .link_clk   (link_clk),
    .link_valid (link_valid),
    .rb_clk     (rb_clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .trig       (1'b0),
    .elem_out   (elem_out),
    .link_data  (link_data),
    .rb_data    (rb_data)
  );

  // core clock, edges counted from 1
  real    period_ns = 8.51;
  longint core_edge = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      if (core_clk)
        core_edge++;
    end
  end

  // link: 20 ns period, data changed on the falling edge; the clock rests low
  // between trials and restarts 6.2 ns after a core edge
  task automatic send_bytes(byte_queue_t bytes, int idle_before);
    repeat (idle_before) begin
      #10.0 link_clk = 1'b1;
      #10.0 link_clk = 1'b0;
      link_valid = 1'b0;
    end
    foreach (bytes[i]) begin
      link_valid = 1'b1;
      link_data  = bytes[i];
      #10.0 link_clk = 1'b1;
      #10.0 link_clk = 1'b0;
    end
    link_valid = 1'b0;
    link_data  = 8'h00;
  endtask

  function automatic logic [15:0] crc16(byte_queue_t bytes);
    logic [15:0] crc = 16'hFFFF;
    foreach (bytes[i]) begin
      crc ^= {bytes[i], 8'h00};
      repeat (8)
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic byte_queue_t packet(logic [7:0] header, byte_queue_t payload);
    byte_queue_t bytes;
    logic [15:0] crc;
    bytes.push_back(header);
    foreach (payload[i])
      bytes.push_back(payload[i]);
    crc = crc16(bytes);
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
    return bytes;
  endfunction

  function automatic byte_queue_t table_packet();
    byte_queue_t payload;
    logic [47:0] word;
    payload.push_back(8'h00);
    payload.push_back(8'h20);
    for (int w = 0; w < 4; w++) begin
      word = {12{4'(w + 1)}};
      for (int b = 5; b >= 0; b--)
        payload.push_back(word[8*b +: 8]);
    end
    return packet(8'h38, payload);
  endfunction

  function automatic byte_queue_t bank_packet();
    byte_queue_t payload;
    logic [31:0] word;
    payload.push_back(8'h00);
    payload.push_back(8'h04);
    for (int w = 0; w < 4; w++) begin
      word = 32'hB0B00004 + 32'(w);
      for (int b = 3; b >= 0; b--)
        payload.push_back(word[8*b +: 8]);
    end
    return packet(8'h30, payload);
  endfunction

  // trial outcome from the writes recorded since the trial began
  typedef enum {NONE, WHOLE, WRONG} outcome_t;

  int failures = 0;

  function automatic string describe(sweep_pkg::write_record_t record);
    return $sformatf("macro %0d word %0d data %h mask %h%s at %.3f ns", record.macro, record.addr, record.data,
                     record.mask, record.known ? "" : " (unknown)", record.at);
  endfunction

  function automatic outcome_t judge(realtime bank_start, output string detail);
    int table_words = 0;
    int bank_words[4] = '{0, 0, 0, 0};
    int other = 0;
    detail = "";
    foreach (sweep_pkg::writes[i]) begin
      sweep_pkg::write_record_t record = sweep_pkg::writes[i];
      if (record.at < bank_start && record.known && record.macro == 8 && record.addr >= 32 && record.addr <= 35
          && record.data == {12{4'(record.addr - 31)}} && record.mask == {48{1'b1}}) begin
        table_words++;
      end else if (record.at >= bank_start && record.known && record.macro == 0 && record.addr >= 4
                   && record.addr <= 7 && record.data == 48'(32'hB0B00000 + 32'(record.addr))
                   && record.mask == 48'(32'hFFFFFFFF)) begin
        bank_words[record.addr - 4]++;
      end else begin
        other++;
        detail = {detail, "; ", describe(record)};
      end
    end
    if (table_words != 4) begin
      detail = {$sformatf("; %0d table words written before the bank packet", table_words), detail};
      return WRONG;
    end
    if (other != 0)
      return WRONG;
    if (bank_words == '{0, 0, 0, 0})
      return NONE;
    if (bank_words == '{1, 1, 1, 1})
      return WHOLE;
    detail = $sformatf("; bank words 4 to 7 written %0d, %0d, %0d and %0d times", bank_words[0], bank_words[1],
                       bank_words[2], bank_words[3]);
    return WRONG;
  endfunction

`ifdef SWEEP_RTL
  // the edge that samples a WAVE packet's check cycle, as pkt_rx sees it
  longint check_edges[$];
  always @(posedge core_clk)
    if (dut.u_core.u_pkt_rx.check_q && dut.u_core.u_pkt_rx.check_type_q == 4'h3
        && dut.u_core.u_pkt_rx.check_select_q == 4'h0 && rst_n)
      check_edges.push_back(core_edge);
`endif

  // One trial. burst_delta is edge C + 1 counted from the trial's first edge; without a
  // reset the trial gives the first bank write's edge, counted the same way.
  task automatic trial(bit has_reset, int burst_delta, int offset_ps, output outcome_t outcome,
                       output string detail, output int write_delta);
    longint  start_edge;
    realtime bank_start;
    realtime fall_time;
    sweep_pkg::writes.delete();
`ifdef SWEEP_RTL
    check_edges.delete();
`endif
    write_delta = -1;
    @(posedge core_clk);
    start_edge = core_edge;
    #1.0 rst_n = 1'b1;
    #5.2;
    send_bytes(table_packet(), 12);
    bank_start = $realtime + 40 * 20.0;
    fork
      send_bytes(bank_packet(), 40);
      if (has_reset) begin
        // core edge N rises at the pad at (N - 0.5) periods
        fall_time = (real'(start_edge + burst_delta) - 0.5) * period_ns + real'(offset_ps) / 1000.0;
        #(fall_time - $realtime) rst_n = 1'b0;
      end
    join
    repeat (40) @(posedge core_clk);
    if (!has_reset) begin
      foreach (sweep_pkg::writes[i])
        if (write_delta < 0 && sweep_pkg::writes[i].macro == 0)
          write_delta = int'($floor(sweep_pkg::writes[i].at / period_ns + 0.5) - real'(start_edge));
`ifdef SWEEP_RTL
      if (check_edges.size() != 1 || check_edges[0] - start_edge != write_delta - WRITE_LATENCY) begin
        $display("SWEEP FAIL burst start edges %p, expected one at %0d", check_edges,
                 start_edge + write_delta - WRITE_LATENCY);
        $finish;
      end
`endif
    end
    rst_n = 1'b0;
    #(RESET_NS);
    outcome = judge(bank_start, detail);
  endtask

  initial begin
    int       offsets[$];
    string    offsets_file;
    int       first_ps;
    int       step_ps;
    int       count;
    int       burst_delta;
    int       write_delta;
    outcome_t outcome;
    string    detail;
    int       tally[3] = '{0, 0, 0};
    int       file;
    int       value;

    if ($value$plusargs("offsets=%s", offsets_file)) begin
      file = $fopen(offsets_file, "r");
      if (file == 0) begin
        $display("SWEEP FAIL offsets file %s cannot be read", offsets_file);
        $finish;
      end
      while ($fscanf(file, "%d", value) == 1)
        offsets.push_back(value);
      $fclose(file);
    end else if ($value$plusargs("first_ps=%d", first_ps) && $value$plusargs("step_ps=%d", step_ps)
                 && $value$plusargs("count=%d", count)) begin
      for (int i = 0; i < count; i++)
        offsets.push_back(first_ps + i * step_ps);
    end
    if (offsets.size() == 0) begin
      $display("SWEEP FAIL no offsets given");
      $finish;
    end

    // a falling edge, so that every asynchronous reset acts
    #1.0 rst_n = 1'b0;
    #(RESET_NS);

    trial(1'b0, 0, 0, outcome, detail, write_delta);
    if (outcome != WHOLE || write_delta < 0) begin
      $display("SWEEP FAIL the trial without a reset gave %s%s", outcome.name(), detail);
      $finish;
    end
    burst_delta = write_delta - WRITE_LATENCY;
    $display("REFERENCE first bank write %0d edges and burst start %0d edges after the trial start",
             write_delta, burst_delta);

    foreach (offsets[i]) begin
      trial(1'b1, burst_delta, offsets[i], outcome, detail, write_delta);
      tally[outcome]++;
      $display("TRIAL %0d ps %s%s", offsets[i], outcome.name(), detail);
    end
    if (tally[WRONG] == 0)
      $display("SWEEP PASS %0d trials: %0d none, %0d whole", offsets.size(), tally[NONE], tally[WHOLE]);
    else
      $display("SWEEP FAIL %0d of %0d trials wrong", tally[WRONG], offsets.size());
    $finish;
  end

endmodule

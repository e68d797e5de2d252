// Functional pattern on the final netlist: cycle vectors in, strobed outputs compared or recorded
`timescale 1ns / 1ps

module functional_tb;

  localparam int MAX_CYCLES = 131072;
  localparam int MAX_FRAMES = 64;
  localparam int SHOWN = 10;

  // vector word: [35:22] rst_n test_mode scan_en trig link_clk link_valid link_data[7:0],
  // [21:0] expected elem_out[15:0] elem_clk rb_clk rb_data[3:0], x where masked
  logic [35:0] vectors [MAX_CYCLES];
  logic [31:0] expected_frames [MAX_FRAMES];

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        trig = 1'b0;
  logic        link_clk = 1'b0;
  logic        link_valid = 1'b0;
  logic [7:0]  link_data = 8'h00;
  logic [15:0] fault_select = 16'd0;
  wire  [15:0] elem_out;
  wire         elem_clk;
  wire  [3:0]  rb_data;
  wire         rb_clk;

  sovite_txbf dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .trig         (trig),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .link_clk     (link_clk),
    .link_data    (link_data),
    .link_valid   (link_valid),
`ifdef FAULT_SELECT
    .fault_select (fault_select),
`endif
    .elem_out     (elem_out),
    .elem_clk     (elem_clk),
    .rb_data      (rb_data),
    .rb_clk       (rb_clk)
  );

  // settings
  string vector_file;
  string frame_file;
  string record_file;
  int    cycles = 0;
  int    expected_count = 0;
  int    fault_id = 0;
  bit    stop_at_miscompare = 1'b0;
  real   period_ns = 8.51;
  real   input_ns = 1.0;
  real   strobe_ns = 7.51;
  int    record = 0;

  // verdict
  int    miscompares = 0;
  int    unknowns = 0;
  int    compared = 0;
  int    first_cycle = -1;
  string first_port = "";
  int    cycle = 0;

  function automatic string port_name(int index);
    if (index >= 6)
      return $sformatf("elem_out[%0d]", index - 6);
    else if (index == 5)
      return "elem_clk";
    else if (index == 4)
      return "rb_clk";
    return $sformatf("rb_data[%0d]", index);
  endfunction

  task automatic finish_run();
    if (record != 0)
      $fclose(record);
    $display("functional: fault %0d, %0d cycles, %0d bits compared, %0d miscompares, %0d unknown",
             fault_id, cycle, compared, miscompares, unknowns);
    if (miscompares > 0)
      $display("FUNCTIONAL FAIL: first miscompare at cycle %0d on %s", first_cycle, first_port);
    else if (unknowns > 0)
      $display("FUNCTIONAL FAIL: %0d unknown values on compared bits", unknowns);
    else
      $display("FUNCTIONAL PASS");
    $finish;
  endtask

  function automatic void miscompare(string port, string expected, string seen);
    miscompares++;
    if (first_cycle < 0) begin
      first_cycle = cycle;
      first_port = port;
    end
    if (miscompares <= SHOWN)
      $display("MISCOMPARE cycle %0d port %s expected %s seen %s", cycle, port, expected, seen);
  endfunction

  // readback frames, compared by content in order
  // A frame starts at the first 0xA after an idle nibble, as the receiver on the board does.
  int          frames_seen = 0;
  int          nibble_index = 0;
  bit          after_idle = 1'b0;
  bit          readback_unknown = 1'b0;
  logic [31:0] frame_value;

  always @(posedge rb_clk) begin
    if ($isunknown(rb_data)) begin
      readback_unknown = 1'b1;
    end else if (nibble_index == 0) begin
      if (rb_data == 4'hA && after_idle) begin
        frame_value = {28'h0, rb_data};
        nibble_index = 1;
      end
      after_idle = rb_data == 4'h0;
    end else begin
      frame_value = {frame_value[27:0], rb_data};
      nibble_index++;
      if (nibble_index == 8) begin
        if (record != 0)
          $fdisplay(record, "frame %h", frame_value);
        else if (frames_seen >= expected_count)
          miscompare("rb_data", "no frame", $sformatf("%h", frame_value));
        else if (frame_value !== expected_frames[frames_seen])
          miscompare("rb_data", $sformatf("%h", expected_frames[frames_seen]), $sformatf("%h", frame_value));
        frames_seen++;
        nibble_index = 0;
        after_idle = 1'b0;
      end
    end
  end

  always @(posedge rb_clk or negedge rb_clk)
    if ($isunknown(rb_clk))
      readback_unknown = 1'b1;

  // strobe
  task automatic strobe(logic [21:0] expected);
    logic [21:0] seen;
    seen = {elem_out, elem_clk, rb_clk, rb_data};
    if (record != 0) begin
      $fdisplay(record, "%b", seen);
      return;
    end
    for (int index = 4; index < 22; index++) begin
      if ($isunknown(expected[index]))
        continue;
      compared++;
      if ($isunknown(seen[index])) begin
        unknowns++;
        if (unknowns <= SHOWN)
          $display("UNKNOWN cycle %0d port %s expected %b", cycle, port_name(index), expected[index]);
      end else if (seen[index] !== expected[index]) begin
        miscompare(port_name(index), $sformatf("%b", expected[index]), $sformatf("%b", seen[index]));
      end
    end
  endtask

  // vectors
  task automatic apply(logic [35:0] word);
    {rst_n, test_mode, scan_en, trig, link_clk, link_valid, link_data} = word[35:22];
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("FUNCTIONAL FAIL: +vectors and +cycles are needed");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("input_ns=%f", input_ns));
    void'($value$plusargs("strobe_ns=%f", strobe_ns));
    void'($value$plusargs("fault=%d", fault_id));
    stop_at_miscompare = $test$plusargs("stop");
    fault_select = 16'(fault_id);
    if (cycles > MAX_CYCLES || !(input_ns > 0.0 && input_ns < period_ns / 2.0
                                 && strobe_ns > period_ns / 2.0 && strobe_ns < period_ns)) begin
      $display("FUNCTIONAL FAIL: %0d cycles or the input and strobe times do not fit", cycles);
      $finish;
    end
    for (int index = 0; index < MAX_CYCLES; index++)
      vectors[index] = 'x;
    $readmemb(vector_file, vectors, 0, cycles - 1);
    if ($isunknown(vectors[cycles - 1][35:22])) begin
      $display("FUNCTIONAL FAIL: %s holds fewer than %0d vectors", vector_file, cycles);
      $finish;
    end
    if ($value$plusargs("record=%s", record_file)) begin
      record = $fopen(record_file, "w");
      if (record == 0) begin
        $display("FUNCTIONAL FAIL: cannot write %s", record_file);
        $finish;
      end
    end
    if ($value$plusargs("frames=%s", frame_file)) begin
      int file;
      file = $fopen(frame_file, "r");
      if (file == 0) begin
        $display("FUNCTIONAL FAIL: cannot read %s", frame_file);
        $finish;
      end
      while (expected_count < MAX_FRAMES && $fscanf(file, "%h", expected_frames[expected_count]) == 1)
        expected_count++;
      $fclose(file);
    end

    // Each cycle starts with the rising core_clk edge; inputs change input_ns later and
    // outputs are strobed at strobe_ns, after the falling edge.
    apply(vectors[0]);
    #(period_ns);
    for (cycle = 0; cycle < cycles; cycle++) begin
      core_clk = 1'b1;
      #(input_ns);
      apply(vectors[cycle]);
      #(period_ns / 2.0 - input_ns);
      core_clk = 1'b0;
      #(strobe_ns - period_ns / 2.0);
      strobe(vectors[cycle][21:0]);
      if (stop_at_miscompare && miscompares > 0)
        finish_run();
      #(period_ns - strobe_ns);
    end

    if (record == 0 && frames_seen < expected_count) begin
      if (readback_unknown)
        unknowns++;
      else
        miscompare("rb_data", $sformatf("%0d frames", expected_count), $sformatf("%0d frames", frames_seen));
    end
    finish_run();
  end

endmodule

// Scan patterns from a vector file, applied and strobed at the chip's pins
`timescale 1ns / 1ps

module pattern_tb;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic [7:0]  link_data = '0;
  logic        link_valid = 1'b0;
  logic        rst_n = 1'b1;
  logic        trig = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] fault_select = '0;
  wire  [15:0] elem_out;
  wire         elem_clk;
  wire  [3:0]  rb_data;
  wire         rb_clk;

  sovite_txbf dut (
`ifdef FAULT_SELECT
    .fault_select (fault_select),
`endif
    .link_clk     (link_clk),
    .link_data    (link_data),
    .link_valid   (link_valid),
    .elem_out     (elem_out),
    .elem_clk     (elem_clk),
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .trig         (trig),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rb_data      (rb_data),
    .rb_clk       (rb_clk)
  );

  // pins in the vector file's order
  localparam int INPUT_COUNT = 15;
  localparam int OUTPUT_COUNT = 22;
  wire [OUTPUT_COUNT-1:0] pins_out = {rb_clk, rb_data, elem_clk, elem_out};

  function automatic string output_name(int index);
    if (index < 16)
      return $sformatf("elem_out[%0d]", index);
    if (index == 16)
      return "elem_clk";
    if (index < 21)
      return $sformatf("rb_data[%0d]", index - 17);
    return "rb_clk";
  endfunction

  task automatic drive_inputs(string inputs);
    rst_n      = inputs[1] == "1";
    test_mode  = inputs[2] == "1";
    scan_en    = inputs[3] == "1";
    trig       = inputs[4] == "1";
    link_valid = inputs[5] == "1";
    link_clk   = inputs[6] == "1";
    for (int bit_index = 0; bit_index < 8; bit_index++)
      link_data[bit_index] = inputs[7 + bit_index] == "1";
  endtask

  // results
  longint cycles = 0;
  longint compared = 0;
  longint masked = 0;
  longint mismatches = 0;
  longint divider_compared = 0;
  longint divider_mismatches = 0;
  int     first_pattern = -1;
  int     last_pattern = -1;
  bit     stop_on_mismatch = 1'b0;

  // The vector file marks the strobe of the elem_clk divider's own bit as D<pin>.
  task automatic strobe(int pattern, longint cycle, string outputs, string flag);
    int divider_pin = -1;
    if (flag.len() > 1 && flag[0] == "D")
      divider_pin = flag.substr(1, flag.len() - 1).atoi();
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      automatic byte expected = outputs[index];
      automatic logic seen = pins_out[index];
      if (expected == "X")
        masked++;
      if (expected != "L" && expected != "H")
        continue;
      compared++;
      if (index == divider_pin)
        divider_compared++;
      // An unknown on a compared bit is a mismatch.
      if (seen !== (expected == "H")) begin
        mismatches++;
        if (index == divider_pin)
          divider_mismatches++;
        if (mismatches <= 10)
          $display("mismatch: pattern %0d cycle %0d pin %s expected %0d seen %b",
                   pattern, cycle, output_name(index), expected == "H", seen);
      end
    end
  endtask

  real period = 40.0;
  real input_at = 5.0;
  real rise_at = 0.0;
  real fall_at = 20.0;
  real strobe_at = 35.0;

  // One tester cycle: the clock pulse, the input change and the strobe at their
  // own times from the cycle start.
  task automatic run_cycle(int pattern, longint cycle, string inputs, string outputs, string flag);
    fork
      begin
        #(rise_at);
        core_clk = inputs[0] == "P" || inputs[0] == "1";
      end
      begin
        #(fall_at);
        if (inputs[0] == "P")
          core_clk = 1'b0;
      end
      begin
        #(input_at);
        drive_inputs(inputs);
      end
      begin
        #(strobe_at);
        strobe(pattern, cycle, outputs, flag);
      end
    join
    #(period - strobe_at);
    cycles++;
  endtask

  string  path;
  string  line;
  string  inputs;
  string  outputs;
  string  flag;
  string  keyword;
  int     file;
  int     pattern;
  longint cycle;
  int     fault_id = 0;
  bit     ended = 1'b0;
  bit     broken = 1'b0;
  int     line_number = 0;
  longint listed_compared;
  longint listed_masked;
  longint listed_divider;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $error("PATTERN SIM FAIL: no +vectors= file");
      $finish;
    end
    void'($value$plusargs("fault=%d", fault_id));
    stop_on_mismatch = $test$plusargs("stop_on_mismatch");
    fault_select = 16'(fault_id);
`ifndef FAULT_SELECT
    if (fault_id != 0) begin
      $error("PATTERN SIM FAIL: +fault= needs a netlist built with FAULT_SELECT");
      $finish;
    end
`endif
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("PATTERN SIM FAIL: cannot open %s", path);
      $finish;
    end

    while (!ended && !broken && $fgets(line, file)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", keyword));
      if (keyword == "timing") begin
        if ($sscanf(line, "timing %f %f %f %f %f", period, input_at, rise_at, fall_at, strobe_at) != 5)
          broken = 1'b1;
      end else if (keyword == "range") begin
        if ($sscanf(line, "range %d %d", first_pattern, last_pattern) != 2)
          broken = 1'b1;
      end else if (keyword == "start") begin
        if ($sscanf(line, "start %s", inputs) != 1 || inputs.len() != INPUT_COUNT)
          broken = 1'b1;
        else begin
          drive_inputs(inputs);
          core_clk = inputs[0] == "1";
        end
      end else if (keyword == "end") begin
        ended = 1'b1;
        if ($sscanf(line, "end %d %d %d", listed_compared, listed_masked, listed_divider) != 3)
          broken = 1'b1;
      end else if ($sscanf(line, "%d %d %s %s %s", pattern, cycle, inputs, outputs, flag) == 5
                   && inputs.len() == INPUT_COUNT && outputs.len() == OUTPUT_COUNT) begin
        run_cycle(pattern, cycle, inputs, outputs, flag);
        if (stop_on_mismatch && mismatches > 0)
          break;
      end else
        broken = 1'b1;
    end
    $fclose(file);

    $display("patterns %0d to %0d, fault %0d: %0d cycles, %0d bits compared, %0d masked, %0d mismatches",
             first_pattern, last_pattern, fault_id, cycles, compared, masked, mismatches);
    $display("divider bit (elem_clk divider at the head of its chain): %0d compared, %0d mismatches",
             divider_compared, divider_mismatches);
    if (broken)
      $error("PATTERN SIM FAIL: %s line %0d is not a vector: %s", path, line_number, line);
    else if (mismatches > 0)
      $error("PATTERN SIM FAIL: %0d mismatches", mismatches);
    else if (!ended)
      $error("PATTERN SIM FAIL: %s ends early", path);
    else if (compared != listed_compared || masked != listed_masked || divider_compared != listed_divider)
      $error("PATTERN SIM FAIL: %0d compared, %0d masked and %0d divider bits, the vector file lists %0d, %0d and %0d",
             compared, masked, divider_compared, listed_compared, listed_masked, listed_divider);
    else if (compared == 0)
      $error("PATTERN SIM FAIL: no bit compared");
    else
      $display("PATTERN SIM PASS");
    $finish;
  end

endmodule

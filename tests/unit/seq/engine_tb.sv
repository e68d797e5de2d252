// Delay-engine passes against the expected sets, with table timing and restarts
module engine_tb;
  import txbf_pkg::*;

  localparam int CASE_WORDS = 12 + 4 * NUM_ELEM;
  localparam int MAX_CASES = 400;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                   [15:0] tick = '0;
  logic                          att_wr_en = 1'b0;
  logic                   [15:0] att_roll = '0;
  logic                   [15:0] att_pitch = '0;
  logic                   [15:0] att_roll_rate = '0;
  logic                   [15:0] att_pitch_rate = '0;
  logic                   [15:0] delay_offset = '0;
  logic                   [15:0] max_delay = '0;
  logic                          pass_start = 1'b0;
  logic                          pass_cancel = 1'b0;
  logic                    [2:0] pass_sector = '0;
  logic                   [15:0] pass_target = '0;
  logic                   [15:0] pass_angle = '0;
  logic                   [15:0] pass_step = '0;
  logic                          pass_done;
  logic                   [15:0] delay_set_cycles;
  logic                          fire = 1'b0;
  logic                          ev_delay_clamped;
  logic                          table_rd_en;
  logic           [TABLE_AW-1:0] table_rd_addr;
  logic           [TABLE_DW-1:0] table_rd_data;
  logic [NUM_ELEM*PHASE_W-1:0]   set_phase;
  logic [NUM_ELEM*WEIGHT_W-1:0]  set_weight;

  logic [63:0]         vectors [1 + MAX_CASES * CASE_WORDS];
  logic [TABLE_DW-1:0] table_memory [256];
  string               vector_dir;
  int                  case_count;
  int                  errors = 0;
  int                  reads = 0;
  int                  pass_cycles;
  int                  clamp_events = 0;
  int                  done_count = 0;

  always #5 clk = !clk;

  delay_engine dut (.*);

  // element table wrapper: access register, macro, read register, so the data
  // is valid three cycles after table_rd_en and poisoned otherwise
  logic                read_stage_q = 1'b0;
  logic [TABLE_AW-1:0] address_stage_q = '0;
  logic                macro_valid_q = 1'b0;
  logic [TABLE_DW-1:0] macro_data_q = '0;

  always_ff @(posedge clk) begin
    read_stage_q <= table_rd_en;
    address_stage_q <= table_rd_addr;
    macro_valid_q <= read_stage_q;
    macro_data_q <= table_memory[address_stage_q];
    if (macro_valid_q) begin
      table_rd_data <= macro_data_q;
    end else begin
      table_rd_data <= 48'hdead_beef_dead;
    end
    if (table_rd_en) begin
      reads++;
    end
    if (ev_delay_clamped) begin
      clamp_events++;
    end
    if (pass_done) begin
      done_count++;
    end
  end

  function automatic logic [63:0] field(int index, int word);
    return vectors[1 + index * CASE_WORDS + word];
  endfunction

  task automatic load_case(int index);
    att_roll <= field(index, 0)[15:0];
    att_pitch <= field(index, 1)[15:0];
    att_roll_rate <= field(index, 2)[15:0];
    att_pitch_rate <= field(index, 3)[15:0];
    tick <= field(index, 4)[15:0];
    att_wr_en <= 1'b1;
    @(negedge clk);
    att_wr_en <= 1'b0;
    tick <= tick + 16'd77;
    pass_target <= field(index, 5)[15:0];
    pass_angle <= field(index, 6)[15:0];
    pass_step <= field(index, 7)[15:0];
    pass_sector <= field(index, 8)[2:0];
    delay_offset <= field(index, 9)[15:0];
    max_delay <= field(index, 10)[15:0];
    for (int e = 0; e < NUM_ELEM; e++) begin
      table_memory[e] = field(index, 12 + e)[47:0];
      table_memory[16 + 16 * int'(field(index, 8)) + e] = field(index, 12 + NUM_ELEM + e)[47:0];
    end
  endtask

  task automatic run_pass(output int cycles);
    pass_start <= 1'b1;
    @(negedge clk);
    pass_start <= 1'b0;
    cycles = 1;
    while (!pass_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 200) begin
        $fatal(1, "pass never completed");
      end
    end
  endtask

  task automatic check_set(int index, string label);
    logic [PHASE_W-1:0] phase;
    logic [15:0]        weight;
    for (int e = 0; e < NUM_ELEM; e++) begin
      phase = set_phase[e*PHASE_W +: PHASE_W];
      weight = set_weight[e*WEIGHT_W +: WEIGHT_W];
      if (phase !== field(index, 12 + 2 * NUM_ELEM + e)[PHASE_W-1:0] || weight !== field(index, 12 + 3 * NUM_ELEM + e)[15:0]) begin
        if (errors < 20) begin
          $error("%s case %0d element %0d: phase %07h weight %04h, expected %07h %04h", label, index, e, phase, weight,
                 field(index, 12 + 2 * NUM_ELEM + e)[PHASE_W-1:0], field(index, 12 + 3 * NUM_ELEM + e)[15:0]);
        end
        errors++;
      end
    end
  endtask

  initial begin : stimulus
    int clamp_before;
    int expected_clamps = 0;
    int reads_before;
    logic [NUM_ELEM*PHASE_W-1:0] phase_before;

    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({vector_dir, "/engine_cases.hex"}, vectors);
    case_count = int'(vectors[0]);
    for (int a = 0; a < 256; a++) begin
      table_memory[a] = '0;
    end

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    // every case once
    for (int index = 0; index < case_count; index++) begin
      load_case(index);
      @(negedge clk);
      reads_before = reads;
      clamp_before = clamp_events;
      run_pass(pass_cycles);
      @(negedge clk);
      check_set(index, "pass");
      if (reads - reads_before != 2 * NUM_ELEM) begin
        $error("case %0d: %0d table reads", index, reads - reads_before);
        errors++;
      end
      if (pass_cycles != int'(delay_set_cycles) || delay_set_cycles > 16'd128) begin
        $error("case %0d: pass of %0d cycles, DELAY_SET_CYCLES %0d", index, pass_cycles, delay_set_cycles);
        errors++;
      end
      if (clamp_events != clamp_before) begin
        $error("case %0d: delay_clamped raised by the pass itself", index);
        errors++;
      end
      fire <= 1'b1;
      @(negedge clk);
      fire <= 1'b0;
      repeat (2) @(negedge clk);
      if ((clamp_events - clamp_before) != int'(field(index, 11))) begin
        $error("case %0d: delay_clamped %0d at the fire, expected %0d", index, clamp_events - clamp_before, field(index, 11));
        errors++;
      end
    end

    // An attitude write during the pass must not reach it, and the committed
    // set must hold until the pass commits.
    load_case(1);
    run_pass(pass_cycles);
    load_case(2);
    phase_before = set_phase;
    pass_start <= 1'b1;
    @(negedge clk);
    pass_start <= 1'b0;
    repeat (2) @(negedge clk);
    att_roll <= 16'h1111;
    att_pitch <= 16'h2222;
    att_wr_en <= 1'b1;
    @(negedge clk);
    att_wr_en <= 1'b0;
    while (!pass_done) begin
      if (set_phase !== phase_before) begin
        $error("committed set changed before the pass completed");
        errors++;
      end
      @(negedge clk);
    end
    @(negedge clk);
    check_set(2, "attitude write during pass");

    // cancelled pass leaves the committed set, and a restart after it is clean
    load_case(3);
    run_pass(pass_cycles);
    load_case(4);
    for (int stop = 1; stop < pass_cycles - 1; stop += 7) begin
      done_count = 0;
      pass_start <= 1'b1;
      @(negedge clk);
      pass_start <= 1'b0;
      repeat (stop - 1) @(negedge clk);
      pass_cancel <= 1'b1;
      @(negedge clk);
      pass_cancel <= 1'b0;
      repeat (150) @(negedge clk);
      if (done_count != 0) begin
        $error("cancel %0d cycles after the start still completed", stop);
        errors++;
      end
      check_set(3, "after cancel");
    end

    // a cancel in the commit cycle wins
    done_count = 0;
    pass_start <= 1'b1;
    @(negedge clk);
    pass_start <= 1'b0;
    repeat (pass_cycles - 2) @(negedge clk);
    pass_cancel <= 1'b1;
    @(negedge clk);
    pass_cancel <= 1'b0;
    repeat (5) @(negedge clk);
    if (done_count != 0) begin
      $error("cancel in the commit cycle still completed");
      errors++;
    end
    check_set(3, "cancel at commit");

    for (int stop = 1; stop < pass_cycles; stop += 11) begin
      load_case(5);
      pass_start <= 1'b1;
      @(negedge clk);
      pass_start <= 1'b0;
      repeat (stop) @(negedge clk);
      load_case(6);
      run_pass(pass_cycles);
      @(negedge clk);
      check_set(6, "restart");
    end

    // back to back passes
    load_case(7);
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      run_pass(pass_cycles);
    end
    @(negedge clk);
    check_set(7, "back to back");

    if (errors != 0) begin
      $fatal(1, "engine_tb: %0d errors", errors);
    end
    $display("engine_tb: PASS, %0d cases, pass length %0d cycles", case_count, delay_set_cycles);
    $finish;
  end

endmodule

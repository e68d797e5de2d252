// Whole core: a two-sector ping set up over the link, fired twice at different trigger phases
`timescale 1ns/10ps
module core_tb;
  import txbf_pkg::*;

  localparam int LATENCY = 15;
  localparam int SECTORS = 2;
  localparam int PINGS = 6;
  localparam int MAX_BITS = 1 << 16;

  logic                core_clk = 1'b0;
  logic                link_clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                trig = 1'b0;
  logic          [7:0] link_data = '0;
  logic                link_valid = 1'b0;
  logic [NUM_ELEM-1:0] elem_out;
  logic                elem_clk;
  logic          [3:0] rb_data;
  logic                rb_clk;

  always #4.255 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #10 link_clk = ~link_clk;
  end

  txbf_core u_core (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .rst_n      (rst_n),
    .trig       (trig),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .link_data  (link_data),
    .link_valid (link_valid),
    .elem_out   (elem_out),
    .elem_clk   (elem_clk),
    .rb_data    (rb_data),
    .rb_clk     (rb_clk)
  );

  logic [8:0]  setup_cycles [2048];
  logic [8:0]  arm_cycles [2048];
  logic [31:0] params [SECTORS + SECTORS * NUM_ELEM];
  logic        bits [MAX_BITS];
  int          stream_start [SECTORS][NUM_ELEM];
  int          stream_count [SECTORS][NUM_ELEM];
  int          setup_length;
  int          arm_length;
  string       dir;
  int          errors = 0;
  int          bits_checked = 0;
  int          edge_count = 0;
  int          trigger_edge = -1000000;
  int          first_edge = -1;
  bit          checking = 1'b0;
  logic        divider_phase;
  logic  [1:0] divider_seen = '0;

  // edge 0 is the one that raises the synchronized trigger
  always @(posedge core_clk) begin
    edge_count++;
    #0.1;
    if (u_core.u_seq.trig_sync_q && !u_core.u_seq.trig_last_q && u_core.u_seq.ready) begin
      trigger_edge = edge_count;
      divider_phase = u_core.u_clk_rst.mod_phase_q;
      divider_seen[divider_phase] = 1'b1;
      first_edge = -1;
      checking = 1'b1;
    end
  end

  // every element pin against the model, inside and outside its bitstreams
  always @(posedge core_clk) begin
    #1;
    if (checking) begin
      if (first_edge < 0 && elem_out[0]) begin
        first_edge = edge_count - trigger_edge;
      end
      for (int e = 0; e < NUM_ELEM; e++) begin
        logic expected;
        expected = 1'b0;
        for (int s = 0; s < SECTORS; s++) begin
          int offset;
          offset = edge_count - trigger_edge - LATENCY - params[s] * NUM_ELEM - 2 * ((e + 1) / 2);
          if (offset >= 0 && offset / 2 < stream_count[s][e]) begin
            expected = bits[stream_start[s][e] + offset / 2];
            if (!offset[0]) begin
              bits_checked++;
            end
          end
        end
        if (elem_out[e] != expected) begin
          if (errors < 30) begin
            $error("edge %0d element %0d: %0b, expected %0b", edge_count - trigger_edge, e, elem_out[e], expected);
          end
          errors++;
        end
      end
    end
  end

  // no unknown element bit once the reset has spread, in a four-state simulator too
  int edges_out_of_reset = 0;

  always @(posedge core_clk) begin
    #1;
    if (rst_n) begin
      edges_out_of_reset++;
    end
    if (edges_out_of_reset > 4 && ($isunknown(elem_out) || $isunknown(elem_clk))) begin
      if (errors < 30) begin
        $error("unknown element output %b, clock %b", elem_out, elem_clk);
      end
      errors++;
    end
  end

  task automatic send(input logic [8:0] cycles [2048], input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge link_clk);
      #2;
      link_valid <= cycles[i][8];
      link_data <= cycles[i][7:0];
    end
    @(posedge link_clk);
    #2;
    link_valid <= 1'b0;
  endtask

  function automatic int count_lines(string path);
    int fd;
    int lines;
    string line;
    fd = $fopen(path, "r");
    lines = 0;
    while ($fgets(line, fd)) begin
      lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  initial begin
    int total;
    int waited;

    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({dir, "/core_setup.hex"}, setup_cycles);
    $readmemh({dir, "/core_arm.hex"}, arm_cycles);
    $readmemh({dir, "/core_params.hex"}, params);
    $readmemh({dir, "/core_bits.hex"}, bits);
    setup_length = count_lines({dir, "/core_setup.hex"});
    arm_length = count_lines({dir, "/core_arm.hex"});
    total = 0;
    for (int s = 0; s < SECTORS; s++) begin
      for (int e = 0; e < NUM_ELEM; e++) begin
        stream_start[s][e] = total;
        stream_count[s][e] = params[SECTORS + s * NUM_ELEM + e];
        total += stream_count[s][e];
      end
    end

    #250;
    rst_n <= 1'b1;
    repeat (10) @(posedge link_clk);
    send(setup_cycles, setup_length);

    for (int ping = 0; ping < PINGS; ping++) begin
      send(arm_cycles, arm_length);
      waited = 0;
      while (!u_core.u_seq.ready && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!u_core.u_seq.ready) begin
        $fatal(1, "ping %0d: not ready, flags %h", ping, u_core.u_cfg.flags_q);
      end

      // a different phase against the round robin and the divider on every ping
      repeat (ping * 5 + $urandom_range(0, 3)) @(posedge core_clk);
      #1;
      trig <= 1'b1;
      repeat (4) @(posedge core_clk);
      #1;
      trig <= 1'b0;

      waited = 0;
      while (u_core.u_seq.playing || waited < 10) begin
        @(posedge core_clk);
        waited++;
      end
      repeat (40) @(posedge core_clk);
      checking = 1'b0;
      if (first_edge != LATENCY) begin
        $error("ping %0d: element 0 first bit on edge %0d, expected %0d", ping, first_edge, LATENCY);
        errors++;
      end
      $display("ping %0d: divider phase %0b at the trigger, element 0 first bit on edge %0d",
               ping, divider_phase, first_edge);
    end

    if (divider_seen != 2'b11) begin
      $error("the triggers met only divider phase %b", divider_seen);
      errors++;
    end
    if (errors == 0 && bits_checked > 0) begin
      $display("PASS core_tb: %0d pings of %0d sectors, %0d element bits bit-exact, latency %0d edges",
               PINGS, SECTORS, bits_checked, LATENCY);
    end else begin
      $display("FAIL core_tb: %0d errors, %0d bits checked", errors, bits_checked);
      $fatal(1, "core_tb failed");
    end
    $finish;
  end

endmodule

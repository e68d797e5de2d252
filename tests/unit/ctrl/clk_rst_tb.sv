// Clock gates, dividers, reset release and the link test clock mux
`timescale 1ns/10ps
module clk_rst_tb;

  logic core_clk = 1'b0;
  logic link_clk_pad = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic phase_restart = 1'b0;
  logic restart_run = 1'b0;
  int   restart_wait = 5;
  logic core_rst_n;
  logic write_clear;
  logic link_rst_n;
  logic link_clk;
  logic mod_clk;
  logic mod_pulse;
  logic elem_clk;
  logic rb_gclk;
  logic rb_tick;
  logic rb_clk;
  int   errors = 0;

  always #4.255 core_clk = ~core_clk;
  always #10 link_clk_pad = ~link_clk_pad;

  clk_rst dut (.*);


  // edge spacing in core periods
  localparam realtime PERIOD = 8.51;

  int      mod_edges = 0;
  int      rb_gclk_edges = 0;
  int      restarts = 0;
  int      lengthened = 0;
  realtime last_mod_edge = -1000.0;
  realtime last_elem_rise = -1000.0;
  realtime last_rb_rise = -1000.0;
  realtime last_rb_gclk = -1000.0;

  function automatic int periods(realtime span);
    return int'(span / PERIOD);
  endfunction

  always @(posedge mod_clk) begin
    if (core_rst_n && !scan_en) begin
      if (periods($realtime - last_mod_edge) < 2) begin
        $error("mod_clk period of %0d core cycles", periods($realtime - last_mod_edge));
        errors++;
      end
      if (periods($realtime - last_mod_edge) == 3) begin
        lengthened++;
      end
      if ($realtime - last_elem_rise > 4.3 || $realtime - last_elem_rise < 4.2) begin
        $error("mod_clk edge %0.2f ns after elem_clk rise", $realtime - last_elem_rise);
        errors++;
      end
      last_mod_edge = $realtime;
      mod_edges++;
    end
  end

  always @(posedge elem_clk) begin
    last_elem_rise = $realtime;
  end

  always @(posedge rb_clk) begin
    last_rb_rise = $realtime;
  end

  always @(posedge rb_gclk) begin
    if (core_rst_n && !scan_en) begin
      if (periods($realtime - last_rb_rise) != 2) begin
        $error("rb_gclk %0d core cycles after rb_clk rise", periods($realtime - last_rb_rise));
        errors++;
      end
      if (last_rb_gclk > 0.0 && periods($realtime - last_rb_gclk) != 8) begin
        $error("rb_gclk period %0d core cycles", periods($realtime - last_rb_gclk));
        errors++;
      end
      last_rb_gclk = $realtime;
      rb_gclk_edges++;
    end
  end

  always @(negedge core_rst_n) begin
    last_rb_gclk  = -1000.0;
    last_mod_edge = -1000.0;
  end

  // rb_clk duty cycle
  always @(negedge rb_clk) begin
    if (core_rst_n && periods($realtime - last_rb_rise) != 4) begin
      $error("rb_clk high for %0d core cycles", periods($realtime - last_rb_rise));
      errors++;
    end
  end

  // restart pulses from a clocked process, as from the sequencer
  always @(posedge core_clk) begin
    if (restart_run && restart_wait == 0) begin
      phase_restart <= 1'b1;
      restart_wait  <= $urandom_range(1, 40);
    end else begin
      phase_restart <= 1'b0;
      restart_wait  <= (restart_wait == 0) ? 0 : restart_wait - 1;
    end
  end

  // the cycle after phase_restart must be a pulse cycle, sampled mid-cycle
  logic restart_seen = 1'b0;

  always @(negedge core_clk) begin
    if (restart_seen && !mod_pulse) begin
      $error("no pulse cycle after phase_restart");
      errors++;
    end
    restart_seen = core_rst_n && phase_restart;
    if (restart_seen) begin
      restarts++;
    end
  end

  int link_edges_in_test;

  initial begin
    // reset release, both domains
    #100;
    if (core_rst_n !== 1'b0 || link_rst_n !== 1'b0) begin
      $error("resets not asserted");
      errors++;
    end
    @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #1;
    if (core_rst_n !== 1'b1) begin
      $error("core reset not released after two edges");
      errors++;
    end
    if (link_rst_n !== 1'b0) begin
      $error("link reset released before any link edge");
      errors++;
    end
    repeat (2) @(posedge link_clk_pad);
    #1;
    if (link_rst_n !== 1'b1) begin
      $error("link reset not released after two link edges");
      errors++;
    end

    // random restarts, at every phase of the divider
    restart_run = 1'b1;
    wait (restarts == 400);
    restart_run = 1'b0;
    repeat (50) @(posedge core_clk);

    // asynchronous assertion in mid-run
    #3.1 rst_n = 1'b0;
    #0.5;
    if (core_rst_n !== 1'b0 || link_rst_n !== 1'b0) begin
      $error("reset assertion not asynchronous");
      errors++;
    end
    #200 rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    // test mode: resets from the pad and link domain on core_clk
    test_mode = 1'b1;
    rst_n = 1'b0;
    #1;
    if (core_rst_n !== 1'b0 || link_rst_n !== 1'b0) begin
      $error("test mode reset bypass");
      errors++;
    end
    rst_n = 1'b1;
    #1;
    if (core_rst_n !== 1'b1 || link_rst_n !== 1'b1) begin
      $error("test mode reset bypass on release");
      errors++;
    end
    link_edges_in_test = 0;
    fork
      begin
        repeat (10) @(posedge core_clk);
      end
      begin
        forever begin
          @(posedge link_clk);
          link_edges_in_test++;
        end
      end
    join_any
    disable fork;
    if (link_edges_in_test < 9 || link_edges_in_test > 11) begin
      $error("link clock in test mode gave %0d edges in 10 core cycles", link_edges_in_test);
      errors++;
    end

    // scan shift opens both gates
    scan_en = 1'b1;
    mod_edges = 0;
    fork
      begin
        repeat (8) @(posedge core_clk);
      end
      begin
        forever begin
          @(posedge mod_clk);
          mod_edges++;
        end
      end
    join_any
    disable fork;
    if (mod_edges < 7) begin
      $error("mod_clk gate not open in shift, %0d edges", mod_edges);
      errors++;
    end

    $display("restarts %0d, lengthened periods %0d, rb_gclk edges %0d", restarts, lengthened, rb_gclk_edges);
    if (lengthened == 0) begin
      $error("no restart hit the wrong phase");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "clk_rst_tb: %0d errors", errors);
    end
    $display("clk_rst_tb: PASS");
    $finish;
  end

endmodule

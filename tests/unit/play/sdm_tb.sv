// Element modulators against the reference model, fed in round-robin order as the interpolator does
`timescale 1ns/10ps
module sdm_tb;
  import txbf_pkg::*;

  localparam int OUTPUTS = 64;
  localparam int PULSES = NUM_ELEM / 2;
  localparam int ELEM_W = $clog2(NUM_ELEM);
  // bus input of element 0 in the cycle ending on edge 13, as behind the interpolator
  localparam int FIRST_INPUT_EDGE = 12;
  localparam int LATENCY = 15;

  logic                core_clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                clear = 1'b0;
  logic                restart_request = 1'b1;
  logic                phase_restart;
  logic                in_active = 1'b0;
  logic   [ELEM_W-1:0] in_elem = '0;
  logic signed  [15:0] in_sample = '0;
  logic [NUM_ELEM-1:0] elem_out;

  logic                core_rst_n;
  logic                link_rst_n;
  logic                link_clk;
  logic                mod_clk;
  logic                mod_pulse;
  logic                elem_clk;
  logic                rb_gclk;
  logic                rb_tick;
  logic                rb_clk;

  logic         [15:0] inputs [NUM_ELEM * OUTPUTS];
  logic                bits [NUM_ELEM * OUTPUTS * PULSES];
  string               vector_dir;
  int                  errors = 0;
  int                  edge_count = 0;
  int                  trigger_edge = 0;
  int                  first_edge [NUM_ELEM];
  int                  pulse_index [NUM_ELEM];
  int                  zeros_after [NUM_ELEM];
  bit                  monitoring = 1'b1;
  logic                restarted;

  always #4.255 core_clk = ~core_clk;

  clk_rst u_clk_rst (
    .core_clk      (core_clk),
    .link_clk_pad  (1'b0),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .phase_restart (phase_restart),
    .core_rst_n    (core_rst_n),
    .write_clear   (),
    .link_rst_n    (link_rst_n),
    .link_clk      (link_clk),
    .mod_clk       (mod_clk),
    .mod_pulse     (mod_pulse),
    .elem_clk      (elem_clk),
    .rb_gclk       (rb_gclk),
    .rb_tick       (rb_tick),
    .rb_clk        (rb_clk)
  );

  sdm_array dut (
    .core_clk  (core_clk),
    .mod_clk   (mod_clk),
    .rst_n     (core_rst_n),
    .clear     (clear),
    .in_active (in_active),
    .in_elem   (in_elem),
    .in_sample (in_sample),
    .elem_out  (elem_out)
  );

  always @(posedge core_clk) begin
    edge_count++;
  end

  // registered like the sequencer's own restart
  always_ff @(posedge core_clk) begin
    phase_restart <= restart_request;
  end

  // every element bit against the model from its first active pulse on
  always @(posedge mod_clk) begin
    #1;
    for (int e = 0; e < NUM_ELEM && monitoring; e++) begin
      if (first_edge[e] < 0 && elem_out[e]) begin
        first_edge[e] = edge_count - trigger_edge;
      end
      if (first_edge[e] >= 0) begin
        if (pulse_index[e] < OUTPUTS * PULSES) begin
          if (elem_out[e] != bits[e * OUTPUTS * PULSES + pulse_index[e]]) begin
            if (errors < 20) begin
              $error("element %0d pulse %0d: bit %0b, expected %0b", e, pulse_index[e], elem_out[e],
                     bits[e * OUTPUTS * PULSES + pulse_index[e]]);
            end
            errors++;
          end
        end else if (elem_out[e]) begin
          $error("element %0d: bit 1 after its last input", e);
          errors++;
        end else begin
          zeros_after[e]++;
        end
        pulse_index[e]++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({vector_dir, "/sdm_inputs.hex"}, inputs);
    $readmemh({vector_dir, "/sdm_bits.hex"}, bits);
    for (int e = 0; e < NUM_ELEM; e++) begin
      first_edge[e] = -1;
      pulse_index[e] = 0;
      zeros_after[e] = 0;
    end

    // the restart is held through the reset release, so the divider starts in a known phase
    repeat (3) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    #1;
    restart_request <= 1'b0;
    repeat (7) @(posedge core_clk);

    // edge 0 is the synchronized trigger, and the restart is high from edge 1 to edge 2
    @(posedge core_clk);
    #1;
    trigger_edge = edge_count;
    restart_request <= 1'b1;
    @(posedge core_clk);
    #1;
    restart_request <= 1'b0;
    while (edge_count - trigger_edge < FIRST_INPUT_EDGE) begin
      @(posedge core_clk);
      #1;
    end

    for (int t = 0; t < NUM_ELEM * (OUTPUTS + 4); t++) begin
      in_elem <= ELEM_W'(t % NUM_ELEM);
      in_active <= t < NUM_ELEM * OUTPUTS;
      in_sample <= (t < NUM_ELEM * OUTPUTS) ? inputs[(t % NUM_ELEM) * OUTPUTS + t / NUM_ELEM] : 16'h5a5a;
      @(posedge core_clk);
      #1;
    end
    in_active <= 1'b0;
    repeat (20) @(posedge core_clk);
    #1;

    // a clear stops a running modulator at its next pulse
    monitoring = 1'b0;
    in_elem <= '0;
    in_active <= 1'b1;
    in_sample <= 16'sd1000;
    restarted = 1'b0;
    repeat (12) begin
      @(posedge core_clk);
      #1;
      restarted |= elem_out[0];
    end
    if (!restarted) begin
      $error("element 0 did not restart");
      errors++;
    end
    clear <= 1'b1;
    in_active <= 1'b0;
    @(posedge core_clk);
    #1;
    clear <= 1'b0;
    repeat (2) @(posedge core_clk);
    #1;
    for (int cycle = 0; cycle < 20; cycle++) begin
      if (elem_out != '0) begin
        $error("elements still driving after the clear: %b", elem_out);
        errors++;
      end
      @(posedge core_clk);
      #1;
    end

    for (int e = 0; e < NUM_ELEM; e++) begin
      int expected_edge;
      expected_edge = LATENCY + 2 * ((e + 1) / 2);
      if (first_edge[e] != expected_edge) begin
        $error("element %0d: first bit on edge %0d, expected %0d", e, first_edge[e], expected_edge);
        errors++;
      end
      if (pulse_index[e] < OUTPUTS * PULSES + 8 || zeros_after[e] < 8) begin
        $error("element %0d: %0d pulses seen", e, pulse_index[e]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS sdm_tb: %0d bits on %0d elements bit-exact, element 0 first bit on edge %0d",
               NUM_ELEM * OUTPUTS * PULSES, NUM_ELEM, first_edge[0]);
    end else begin
      $display("FAIL sdm_tb: %0d errors", errors);
      $fatal(1, "sdm_tb failed");
    end
    $finish;
  end

endmodule

// Element modulators, their input registers and the element output registers.
//
// The interpolator output crosses from the spine into one bus register here and
// is then written into the input register of its element on core_clk. Each
// modulator steps on mod_clk from its own input register, so every input lasts
// NUM_ELEM / 2 pulses. An input written with active low clears
// the modulator at its next pulse, and its output register then holds 0.
module sdm_array
  import txbf_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        mod_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        clear,

  input  logic                        in_active,
  input  logic [$clog2(NUM_ELEM)-1:0] in_elem,
  input  logic signed [SAMPLE_W-1:0]  in_sample,

  output logic         [NUM_ELEM-1:0] elem_out
);

  localparam int ELEM_W = $clog2(NUM_ELEM);

  // bus register
  logic                       bus_active_q;
  logic          [ELEM_W-1:0] bus_elem_q;
  logic signed [SAMPLE_W-1:0] bus_sample_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_active_q <= 1'b0;
      bus_elem_q <= '0;
    end else begin
      bus_active_q <= in_active & ~clear;
      bus_elem_q <= in_elem;
    end
  end

  always_ff @(posedge core_clk) begin
    bus_sample_q <= in_sample;
  end

  // modulator input registers
  logic        [NUM_ELEM-1:0] mod_active_q;
  // Packed, since each element writes its word on its own gated clock and an
  // unpacked array would be read as a memory with one write port per element.
  logic [NUM_ELEM-1:0][SAMPLE_W-1:0] mod_sample_q;

  for (genvar e = 0; e < NUM_ELEM; e++) begin : gen_input
    logic selected;
    logic input_enable;
    logic input_clk;

    assign selected = bus_elem_q == ELEM_W'(e);

    // open during reset too, so the reset is seen even where a simulator misses its falling edge
    assign input_enable = selected | clear | ~rst_n;

    clk_gate u_cg_input (
      .clk         (core_clk),
      .enable      (input_enable),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk or negedge rst_n) begin
      if (!rst_n) begin
        mod_active_q[e] <= 1'b0;
      end else if (clear) begin
        mod_active_q[e] <= 1'b0;
      end else if (selected) begin
        mod_active_q[e] <= bus_active_q;
      end
    end

    always_ff @(posedge input_clk) begin
      if (selected) begin
        mod_sample_q[e] <= bus_sample_q;
      end
    end
  end

  // modulators and output registers
  logic [NUM_ELEM-1:0] decision;
  logic [NUM_ELEM-1:0] elem_out_q;

  for (genvar e = 0; e < NUM_ELEM; e++) begin : gen_elem
    logic active_seen_q;
    logic integrator_enable;
    logic integrator_clk;

    // integrator clock
    // An inactive modulator loads zero into both integrators, so after one such
    // pulse every further pulse reloads zero. The gate opens while the input is
    // active and for the pulse after it, and the flag resets to 1 so that the
    // first pulse after reset clears the integrators.
    always_ff @(posedge mod_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_seen_q <= 1'b1;
      end else begin
        active_seen_q <= mod_active_q[e];
      end
    end

    assign integrator_enable = mod_active_q[e] | active_seen_q;

    clk_gate u_cg_integrator (
      .clk         (mod_clk),
      .enable      (integrator_enable),
      .test_enable (scan_en),
      .gated_clk   (integrator_clk)
    );

    sdm_modulator u_modulator (
      .mod_clk  (integrator_clk),
      .active   (mod_active_q[e]),
      .sample   (mod_sample_q[e]),
      .decision (decision[e])
    );

    always_ff @(posedge mod_clk or negedge rst_n) begin
      if (!rst_n) begin
        elem_out_q[e] <= 1'b0;
      end else begin
        elem_out_q[e] <= mod_active_q[e] & decision[e];
      end
    end
  end

  assign elem_out = elem_out_q;

endmodule

// Clock gates, dividers, link test clock mux and reset synchronizers
//
// The modulator clock (mod_clk) is core_clk gated on every second cycle, and the
// forwarded elem_clk is that gate enable sampled on the falling edge, so elem_clk
// rises half a core cycle before each mod_clk edge. A phase restart makes the cycle
// after it a pulse cycle and suppresses a pulse that would fall in the restart cycle
// itself, so a period can be lengthened by one core cycle but never shortened. The
// readback clock rb_clk is core_clk / 8 and the readback output clock rb_gclk pulses
// two core cycles after each rb_clk rising edge. The packet path's reset packet_rst_n
// is the core reset taken through one more core_clk register, so that it changes only
// just after a core_clk edge.
module clk_rst (
  input  logic core_clk,
  input  logic link_clk_pad,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic phase_restart,

  output logic core_rst_n,
  output logic packet_rst_n,
  output logic write_clear,
  output logic link_rst_n,
  output logic link_clk,

  output logic mod_clk,
  output logic mod_pulse,
  output logic elem_clk,

  output logic rb_gclk,
  output logic rb_tick,
  output logic rb_clk
);

  // link domain runs on core_clk in test mode
  clk_mux u_link_clk_mux (
    .clk_0   (link_clk_pad),
    .clk_1   (core_clk),
    .select  (test_mode),
    .clk_out (link_clk)
  );

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // packet path reset
  // The registers that decide a WAVE packet's burst (framing, check and dispatch in
  // pkt_rx) feed registers that the reset does not clear: the burst, word and address
  // registers. Were they cleared the instant rst_n falls, an edge just after it could
  // find some of the burst registers starting the burst and others keeping the last
  // packet's memory and address. They are therefore reset from this register, which
  // asserts and releases one cycle after core_rst_n, just after a core_clk edge, and
  // the burst registers see their inputs settled at every edge. core_rst_n reaches it
  // from one register alone, so no other register samples the asynchronous edge
  // together with it. In test mode the pad drives it, as every reset.
  logic packet_rst_q;

  always_ff @(posedge core_clk) begin
    packet_rst_q <= core_rst_n;
  end

  clk_mux u_packet_reset_bypass (
    .clk_0   (packet_rst_q),
    .clk_1   (rst_n),
    .select  (test_mode),
    .clk_out (packet_rst_n)
  );

  // write path clear
  // A memory write in flight must finish through a reset, so the registers that carry
  // it are cleared synchronously once the packet path has been in reset for eight
  // cycles, and run again one cycle after its release. The last burst can start on
  // the edge that asserts packet_rst_n; eight cycles cover its four words, the
  // wrapper's access register and the macro's write edge with two to spare, and the
  // shortest reset lasts over twenty.
  logic [7:0] write_hold_q;

  always_ff @(posedge core_clk) begin
    write_hold_q <= {write_hold_q[6:0], packet_rst_q};
  end

  assign write_clear = ~write_hold_q[0] & ~write_hold_q[7];

  reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  // half-rate modulator phase
  logic mod_phase_q;
  logic mod_enable;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mod_phase_q <= 1'b1;
    end else if (phase_restart) begin
      mod_phase_q <= 1'b1;
    end else begin
      mod_phase_q <= ~mod_phase_q;
    end
  end

  assign mod_enable = mod_phase_q & ~phase_restart;
  assign mod_pulse  = mod_enable;

  clk_gate u_mod_gate (
    .clk         (core_clk),
    .enable      (mod_enable),
    .test_enable (scan_en),
    .gated_clk   (mod_clk)
  );

  // elem_clk divider on the falling edge
  logic elem_clk_q;

  always_ff @(negedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      elem_clk_q <= 1'b0;
    end else begin
      elem_clk_q <= mod_enable;
    end
  end

  assign elem_clk = elem_clk_q;

  // rb_clk divider, high for counts 4 to 7
  logic [2:0] rb_count_q;
  logic       rb_enable_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rb_count_q  <= 3'd0;
      rb_enable_q <= 1'b0;
    end else begin
      rb_count_q  <= rb_count_q + 3'd1;
      rb_enable_q <= (rb_count_q == 3'd4);
    end
  end

  assign rb_clk  = rb_count_q[2];
  assign rb_tick = rb_enable_q;

  // The gate stays open while the core is in reset, so the readback output register
  // sees clock edges with its reset low and clears even where a simulator misses the
  // reset's falling edge.
  logic rb_gate_enable;

  assign rb_gate_enable = rb_enable_q | ~core_rst_n;

  clk_gate u_rb_gate (
    .clk         (core_clk),
    .enable      (rb_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (rb_gclk)
  );

  // gate enables against the dividers
  // The pad reset also disables them, so a simulation that starts from random flop
  // values is judged only once the reset has acted, and each check starts one cycle
  // after the release, since the edge that releases the reset still samples the
  // reset values.
  mod_never_shortened : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !rst_n)
    $past(core_rst_n) && mod_enable |=> !mod_enable
  );

  mod_lengthened_only_at_restart : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !rst_n)
    $past(core_rst_n) && !mod_enable && !$past(mod_enable) |-> phase_restart
  );

  mod_pulse_inside_elem_clk_high : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !rst_n)
    $past(core_rst_n) |-> mod_enable == elem_clk_q
  );

  rb_pulse_two_cycles_after_rise : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !rst_n)
    rb_enable_q |-> (rb_clk && $past(rb_clk) && !$past(rb_clk, 2))
  );

  rb_pulse_once_per_period : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !rst_n)
    rb_enable_q == (rb_count_q == 3'd5)
  );

endmodule

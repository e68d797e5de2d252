// MBIST window of the bench's mbist run, for the power window of the mbist IR run
module ir_mbist_window;
  txbf_tb bench ();

  realtime rise_time;
  int runs = 0;

  always @(bench.dut.u_core.mbist_running) begin
    if (bench.dut.u_core.mbist_running === 1'b1) begin
      rise_time = $realtime;
    end else if (bench.dut.u_core.mbist_running === 1'b0 && rise_time > 0) begin
      runs++;
      $display("MBIST_WINDOW %0d %0.3f %0.3f", runs, rise_time, $realtime);
    end
  end
endmodule

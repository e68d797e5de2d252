// Every input angle of the CORDIC against the expected cosine and sine
module cordic_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic        [15:0] angle = '0;
  logic               done;
  logic signed [15:0] cos_out;
  logic signed [15:0] sin_out;
  logic        [31:0] expected [65536];
  string              vector_dir;
  int                 errors = 0;
  int                 latency;

  always #5 clk = !clk;

  cordic dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .angle   (angle),
    .done    (done),
    .cos_out (cos_out),
    .sin_out (sin_out)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({vector_dir, "/cordic_expected.hex"}, expected);

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    for (int value = 0; value < 65536; value++) begin
      angle <= 16'(value);
      start <= 1'b1;
      @(negedge clk);
      start <= 1'b0;
      latency = 1;
      while (!done) begin
        @(negedge clk);
        latency++;
      end
      if (latency != 18) begin
        $error("angle %04h: done after %0d cycles", value, latency);
        errors++;
      end
      if ({cos_out, sin_out} !== expected[value]) begin
        if (errors < 20) begin
          $error("angle %04h: got %04h %04h, expected %08h", value, cos_out, sin_out, expected[value]);
        end
        errors++;
      end
    end

    // restart in the middle of a rotation
    angle <= 16'h1234;
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    repeat (7) @(negedge clk);
    angle <= 16'hc000;
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    latency = 1;
    while (!done) begin
      @(negedge clk);
      latency++;
    end
    if (latency != 18 || {cos_out, sin_out} !== expected[16'hc000]) begin
      $error("restart: latency %0d, got %04h %04h", latency, cos_out, sin_out);
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "cordic_tb: %0d errors", errors);
    end
    $display("cordic_tb: PASS, 65536 angles and a restart");
    $finish;
  end

endmodule

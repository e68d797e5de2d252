// Interpolator and shading multiply against the reference model, one sample a cycle
`timescale 1ns/10ps
module interp_tb;
  import txbf_pkg::*;

  localparam int COUNT = 20000;
  localparam int LATENCY = 10;
  localparam int SHADE_LAG = 8;
  localparam int ELEM_W = $clog2(NUM_ELEM);

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                clear = 1'b0;
  logic                in_active = 1'b0;
  logic   [ELEM_W-1:0] in_elem = '0;
  logic signed  [15:0] in_xm1 = '0;
  logic signed  [15:0] in_x0 = '0;
  logic signed  [15:0] in_x1 = '0;
  logic signed  [15:0] in_x2 = '0;
  logic          [7:0] in_mu = '0;
  logic         [15:0] in_shade_weight = '0;
  logic                out_active;
  logic   [ELEM_W-1:0] out_elem;
  logic signed  [15:0] out_sample;

  logic        [103:0] vectors [COUNT];
  logic                sent_active [COUNT];
  string               vector_dir;
  int                  errors = 0;
  int                  checked = 0;
  int                  cleared = 0;

  always #4.255 clk = ~clk;

  interp dut (.*);

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({vector_dir, "/interp.hex"}, vectors);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // one vector a cycle, the output checked LATENCY cycles later
    for (int cycle = 0; cycle < COUNT + LATENCY; cycle++) begin
      if (cycle < COUNT) begin
        sent_active[cycle] = ($urandom % 8) != 0;
        {in_xm1, in_x0, in_x1, in_x2, in_mu} <= vectors[cycle][103:32];
        in_active <= sent_active[cycle];
        in_elem <= ELEM_W'(cycle % NUM_ELEM);
      end
      // the weight follows its taps by SHADE_LAG cycles
      if (cycle >= SHADE_LAG && cycle - SHADE_LAG < COUNT) begin
        in_shade_weight <= vectors[cycle - SHADE_LAG][31:16];
      end
      clear <= (cycle == 1000);
      @(posedge clk);
      #1;
      if (cycle >= LATENCY - 1) begin
        int index;
        logic expect_active;
        index = cycle - LATENCY + 1;
        if (index < COUNT) begin
          // a clear drops every sample still in the pipeline
          expect_active = sent_active[index] && !(index > 1000 - LATENCY && index <= 1000);
          if (expect_active != out_active) begin
            $error("sample %0d: active %0b, expected %0b", index, out_active, expect_active);
            errors++;
          end
          if (!expect_active && sent_active[index]) begin
            cleared++;
          end
          if (out_elem != ELEM_W'(index % NUM_ELEM)) begin
            $error("sample %0d: element %0d", index, out_elem);
            errors++;
          end
          if (out_sample != signed'(vectors[index][15:0])) begin
            if (errors < 20) begin
              $error("sample %0d: taps %0d %0d %0d %0d mu %0d weight %0d gave %0d, expected %0d",
                     index, signed'(vectors[index][103:88]), signed'(vectors[index][87:72]),
                     signed'(vectors[index][71:56]), signed'(vectors[index][55:40]),
                     vectors[index][39:32], vectors[index][31:16], out_sample,
                     signed'(vectors[index][15:0]));
            end
            errors++;
          end
          checked++;
        end
      end
    end

    if (cleared == 0) begin
      $error("the clear dropped no sample");
      errors++;
    end
    if (errors == 0 && checked == COUNT) begin
      $display("PASS interp_tb: %0d samples bit-exact, latency %0d cycles, clear dropped %0d", checked, LATENCY, cleared);
    end else begin
      $display("FAIL interp_tb: %0d errors in %0d samples", errors, checked);
      $fatal(1, "interp_tb failed");
    end
    $finish;
  end

endmodule

// March C- on all nine wrappers, injected faults, enable guards and functional access
`timescale 1ns/10ps
module mbist_tb;
  import txbf_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #4.255 clk = ~clk;

  // controller
  logic       start = 1'b0;
  logic [8:0] macro_fail;
  logic       running;
  logic       done;
  logic [8:0] fail;
  logic [15:0] cycles;
  logic       finished;
  logic       bist_en;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_data_even;
  logic       bist_data_odd;

  mbist u_mbist (.*);

  // eight banks and the table
  logic               bank_wr_en [8];
  logic [BANK_AW-1:0] bank_wr_addr [8];
  logic [BANK_DW-1:0] bank_wr_data [8];
  logic               bank_rd_en [8];
  logic [BANK_AW-1:0] bank_rd_addr [8];
  logic [BANK_DW-1:0] bank_rd_data [8];

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    wave_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .write_clear    (!rst_n),
      .wr_en          (bank_wr_en[bank]),
      .wr_addr        (bank_wr_addr[bank]),
      .wr_data        (bank_wr_data[bank]),
      .rd_en          (bank_rd_en[bank]),
      .rd_addr        (bank_rd_addr[bank]),
      .rd_data        (bank_rd_data[bank]),
      .bist_en        (bist_en),
      .bist_wen       (bist_wen),
      .bist_ren       (bist_ren),
      .bist_addr      (bist_addr),
      .bist_data_even (bist_data_even),
      .bist_data_odd  (bist_data_odd),
      .fail           (macro_fail[bank])
    );
  end

  logic                table_wr_en = 1'b0;
  logic [TABLE_AW-1:0] table_wr_addr = '0;
  logic [TABLE_DW-1:0] table_wr_data = '0;
  logic                table_rd_en = 1'b0;
  logic [TABLE_AW-1:0] table_rd_addr = '0;
  logic [TABLE_DW-1:0] table_rd_data;

  elem_table u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_clear    (!rst_n),
    .wr_en          (table_wr_en),
    .wr_addr        (table_wr_addr),
    .wr_data        (table_wr_data),
    .rd_en          (table_rd_en),
    .rd_addr        (table_rd_addr),
    .rd_data        (table_rd_data),
    .bist_en        (bist_en),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data_even (bist_data_even),
    .bist_data_odd  (bist_data_odd),
    .fail           (macro_fail[8])
  );

  // macro pins around every A_BIST_EN change, sampled at each edge
  logic [8:0] pin_bist_en;
  logic [8:0] pin_men;
  logic [8:0] pin_bist_men;
  logic [8:0] last_bist_en = '0;
  logic [8:0] last_men = '0;
  logic [8:0] last_bist_men = '0;
  logic [8:0] changed_last = '0;
  int         enable_changes = 0;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_pins
    assign pin_bist_en[bank]  = gen_bank[bank].u_bank.u_sram.A_BIST_EN;
    assign pin_men[bank]      = gen_bank[bank].u_bank.u_sram.A_MEN;
    assign pin_bist_men[bank] = gen_bank[bank].u_bank.u_sram.A_BIST_MEN;
  end
  assign pin_bist_en[8]  = u_table.u_sram.A_BIST_EN;
  assign pin_men[8]      = u_table.u_sram.A_MEN;
  assign pin_bist_men[8] = u_table.u_sram.A_BIST_MEN;

  always @(negedge clk) begin
    for (int macro = 0; macro < 9; macro++) begin
      if (pin_bist_en[macro] != last_bist_en[macro]) begin
        enable_changes++;
        if (last_men[macro] || last_bist_men[macro] || pin_men[macro] || pin_bist_men[macro]) begin
          $error("macro %0d: memory enable high next to an A_BIST_EN change", macro);
          errors++;
        end
      end
    end
    last_bist_en  = pin_bist_en;
    last_men      = pin_men;
    last_bist_men = pin_bist_men;
  end

  // table never enabled for the upper half of the broadcast addresses
  always @(negedge clk) begin
    if (u_table.u_sram.A_BIST_MEN && u_mbist.state_q == u_mbist.MARCH && u_table.bist_addr_q == 8'h00
        && gen_bank[0].u_bank.bist_addr_q[8]) begin
      $error("table enabled at broadcast address %03h", gen_bank[0].u_bank.bist_addr_q);
      errors++;
    end
  end

  task automatic run_mbist(logic [8:0] expected_fail);
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;

    // no read before the first march element ends, so nothing may show yet
    repeat (20) @(posedge clk);
    @(negedge clk);
    if (fail != 9'h000 || !running) begin
      $error("fail %03h running %b early in the run", fail, running);
      errors++;
    end

    fork
      @(posedge finished);
      begin
        repeat (13000) @(posedge clk);
        $error("MBIST did not finish");
        errors++;
      end
    join_any
    disable fork;
    @(negedge clk);
    if (!done || running) begin
      $error("done %b running %b after the run", done, running);
      errors++;
    end
    if (fail != expected_fail) begin
      $error("fail %03h, expected %03h", fail, expected_fail);
      errors++;
    end
    if (cycles > 16'd12000) begin
      $error("MBIST took %0d cycles", cycles);
      errors++;
    end
    $display("MBIST: fail %03h in %0d cycles", fail, cycles);
  endtask

  // functional access from clocked processes
  task automatic bank_write(int bank, logic [8:0] addr, logic [31:0] data);
    @(posedge clk);
    bank_wr_en[bank]   <= 1'b1;
    bank_wr_addr[bank] <= addr;
    bank_wr_data[bank] <= data;
    @(posedge clk);
    bank_wr_en[bank]   <= 1'b0;
  endtask

  task automatic bank_read(int bank, logic [8:0] addr, logic [31:0] expected);
    @(posedge clk);
    bank_rd_en[bank]   <= 1'b1;
    bank_rd_addr[bank] <= addr;
    @(posedge clk);
    bank_rd_en[bank]   <= 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    if (bank_rd_data[bank] !== expected) begin
      $error("bank %0d word %03h: read %08h three cycles after rd_en, expected %08h", bank, addr,
             bank_rd_data[bank], expected);
      errors++;
    end
  endtask

  task automatic table_read(logic [7:0] addr, logic [47:0] expected);
    @(posedge clk);
    table_rd_en   <= 1'b1;
    table_rd_addr <= addr;
    @(posedge clk);
    table_rd_en   <= 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    if (table_rd_data !== expected) begin
      $error("table word %02h: read %012h, expected %012h", addr, table_rd_data, expected);
      errors++;
    end
  endtask

  initial begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_wr_en[bank]   = 1'b0;
      bank_wr_addr[bank] = '0;
      bank_wr_data[bank] = '0;
      bank_rd_en[bank]   = 1'b0;
      bank_rd_addr[bank] = '0;
    end
    #100 rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // functional writes and reads, three cycles of read latency
    for (int bank = 0; bank < 8; bank++) begin
      bank_write(bank, 9'(bank * 3), 32'hA5000000 + 32'(bank));
      bank_write(bank, 9'h1FF, 32'h0000FFFF ^ 32'(bank));
    end
    for (int bank = 0; bank < 8; bank++) begin
      bank_read(bank, 9'(bank * 3), 32'hA5000000 + 32'(bank));
      bank_read(bank, 9'h1FF, 32'h0000FFFF ^ 32'(bank));
    end
    @(posedge clk);
    table_wr_en   <= 1'b1;
    table_wr_addr <= 8'h25;
    table_wr_data <= 48'h123456789ABC;
    @(posedge clk);
    table_wr_en   <= 1'b0;
    table_read(8'h25, 48'h123456789ABC);

    // a write and a read in one cycle: the write lands, the read is dropped
    @(posedge clk);
    bank_wr_en[2]   <= 1'b1;
    bank_wr_addr[2] <= 9'h010;
    bank_wr_data[2] <= 32'hCAFE0001;
    bank_rd_en[2]   <= 1'b1;
    bank_rd_addr[2] <= 9'h006;
    @(posedge clk);
    bank_wr_en[2]   <= 1'b0;
    bank_rd_en[2]   <= 1'b0;
    bank_read(2, 9'h010, 32'hCAFE0001);

    // fault-free run, with functional reads of bank 3 going on throughout
    @(posedge clk);
    bank_rd_en[3]   <= 1'b1;
    bank_rd_addr[3] <= 9'h009;
    run_mbist(9'h000);
    @(posedge clk);
    bank_rd_en[3]   <= 1'b0;
    if (enable_changes != 18) begin
      $error("%0d A_BIST_EN changes, expected 18", enable_changes);
      errors++;
    end

    // functional access again after the run
    bank_write(4, 9'h033, 32'h01234567);
    bank_read(4, 9'h033, 32'h01234567);

    // a stuck data bit in bank 5, then one in the table
    force gen_bank[5].u_bank.dout[7] = 1'b1;
    run_mbist(9'h020);
    release gen_bank[5].u_bank.dout[7];
    force u_table.dout[40] = 1'b0;
    run_mbist(9'h100);
    release u_table.dout[40];

    // stuck address bit in bank 1: words 0 and 1 alias
    force gen_bank[1].u_bank.bist_addr_q[0] = 1'b0;
    run_mbist(9'h002);
    release gen_bank[1].u_bank.bist_addr_q[0];
    run_mbist(9'h000);

    if (errors != 0) begin
      $fatal(1, "mbist_tb: %0d errors", errors);
    end
    $display("mbist_tb: PASS");
    $finish;
  end

endmodule

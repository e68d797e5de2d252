// Wrapper of the 256x48 element table macro
//
// The same structure as the bank wrapper. The BIST bus counts 512 addresses, so this
// wrapper holds A_BIST_MEN low and skips the compare while bus address bit 8 is set;
// otherwise the upper half would alias onto the table and fail a good macro.
module elem_table
  import txbf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                write_clear,
  input  logic                scan_en,

  input  logic                wr_en,
  input  logic [TABLE_AW-1:0]  wr_addr,
  input  logic [TABLE_DW-1:0]  wr_data,
  input  logic                rd_en,
  input  logic [TABLE_AW-1:0]  rd_addr,
  output logic [TABLE_DW-1:0]  rd_data,

  input  logic                bist_en,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [8:0]          bist_addr,
  input  logic                bist_data_even,
  input  logic                bist_data_odd,
  output logic                fail
);

  // BIST enable change guard
  logic       bist_request_q;
  logic       bist_enable_q;
  logic [1:0] guard_q;
  logic       switching;
  logic       hold_off;

  assign switching = (bist_request_q != bist_enable_q) & (guard_q == 2'd0);
  assign hold_off  = switching | (guard_q != 2'd0);

  // BIST gate
  // The controller moves the BIST bus only while bist_en is high and holds it for six
  // cycles before dropping bist_en. Every BIST register has settled by then, so the
  // gate may close once the guard below has seen bist_en fall.
  logic bist_gate_enable;
  logic bist_clk;

  assign bist_gate_enable = bist_en | bist_request_q | bist_enable_q | (guard_q != 2'd0) | ~rst_n;

  clk_gate u_cg_bist (
    .clk         (clk),
    .enable      (bist_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // guard sequence
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request_q <= 1'b0;
      bist_enable_q  <= 1'b0;
      guard_q        <= 2'd0;
    end else begin
      bist_request_q <= bist_en;
      case (guard_q)
        2'd0: guard_q <= switching ? 2'd1 : 2'd0;
        2'd1: begin
          bist_enable_q <= bist_request_q;
          guard_q       <= 2'd2;
        end
        default: guard_q <= 2'd0;
      endcase
    end
  end

  // functional access registers
  logic               men_q;
  logic               wen_q;
  logic               ren_q;
  logic [TABLE_AW-1:0] addr_q;
  logic [TABLE_DW-1:0] din_q;
  logic [TABLE_DW-1:0] bm_q;

  // access gate
  // With wr_en and rd_en low the access registers load zero or keep their value,
  // so an edge is needed only for an access and the one after it. The three enables
  // are cleared by write_clear, not by the reset, so a WAVE packet's words still
  // reach the macro after a reset. bm_q equals wen_q, as wr_en is low by then.
  logic access_enable;
  logic access_clk;

  assign access_enable = wr_en | rd_en | men_q | wen_q | ren_q | ~rst_n;

  clk_gate u_cg_access (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (write_clear) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= (wr_en | rd_en) & ~hold_off;
      wen_q <= wr_en;
      ren_q <= rd_en & ~wr_en;
    end
  end

  // the bit mask has its own register, so no tie cell sits on A_BM
  always_ff @(posedge access_clk) begin
    if (wr_en || rd_en) begin
      addr_q <= wr_en ? wr_addr : rd_addr;
    end
    if (wr_en) begin
      din_q <= wr_data;
    end
    bm_q <= {TABLE_DW{wr_en}};
  end

  // BIST access registers
  logic               bist_men_q;
  logic               bist_wen_q;
  logic               bist_ren_q;
  logic [TABLE_AW-1:0] bist_addr_q;
  logic               bist_even_q;
  logic               bist_odd_q;
  logic [TABLE_DW-1:0] bist_din;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      bist_men_q <= (bist_wen | bist_ren) & ~bist_addr[8] & ~hold_off;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_addr_q <= bist_addr[TABLE_AW-1:0];
    bist_even_q <= bist_data_even;
    bist_odd_q  <= bist_data_odd;
  end

  for (genvar bit_index = 0; bit_index < TABLE_DW; bit_index++) begin : gen_bist_din
    assign bist_din[bit_index] = (bit_index % 2 == 0) ? bist_even_q : bist_odd_q;
  end

  // macro
  logic [TABLE_DW-1:0] dout;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm_q),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({TABLE_DW{1'b1}})
  );

  // read gate
  // A_DOUT changes only on an edge where the macro reads, on either port, so read_q
  // needs the edge after such a read and no other.
  logic read_done_q;
  logic read_enable;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= (men_q & ren_q) | (bist_men_q & bist_ren_q);
    end
  end

  assign read_enable = read_done_q | ~rst_n;

  clk_gate u_cg_read (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // read register
  logic [TABLE_DW-1:0] read_q;

  always_ff @(posedge read_clk) begin
    read_q <= dout;
  end

  assign rd_data = read_q;

  // BIST compare, aligned with the read register
  logic [2:0] compare_pipe_q;
  logic [1:0] expect_even_q;
  logic [1:0] expect_odd_q;
  logic [TABLE_DW-1:0] expected;
  logic       mismatch;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe_q <= '0;
      fail           <= 1'b0;
    end else begin
      compare_pipe_q <= {compare_pipe_q[1:0], bist_ren & ~bist_addr[8] & ~hold_off};
      if (switching && bist_request_q) begin
        fail <= 1'b0;
      end else if (compare_pipe_q[2] && mismatch) begin
        fail <= 1'b1;
      end
    end
  end

  always_ff @(posedge bist_clk) begin
    expect_even_q <= {expect_even_q[0], bist_even_q};
    expect_odd_q  <= {expect_odd_q[0], bist_odd_q};
  end

  for (genvar bit_index = 0; bit_index < TABLE_DW; bit_index++) begin : gen_expected
    assign expected[bit_index] = (bit_index % 2 == 0) ? expect_even_q[1] : expect_odd_q[1];
  end

  assign mismatch = |(read_q ^ expected);

endmodule

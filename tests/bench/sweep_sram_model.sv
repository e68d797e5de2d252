// Models of the two SRAM macros for the reset sweep, which keep a record of every
// write at the functional port
//
// A write is recorded at each clock edge at which A_MEN and A_WEN are not both known
// low; one whose enables, address, data or mask are unknown is recorded with known
// low. Reads return the word written last. The BIST port is not modelled: the sweep
// never starts MBIST, and a macro with A_BIST_EN not known low records a write.
`timescale 1ns/1ps

package sweep_pkg;

  typedef struct {
    int          macro;
    int          addr;
    logic [47:0] data;
    logic [47:0] mask;
    bit          known;
    realtime     at;
  } write_record_t;

  write_record_t writes[$];

  // bank number from an instance path such as gen_bank[3], 8 for the element table
  function automatic int macro_of_path(string path, int width);
    if (width == 48)
      return 8;
    for (int i = 0; i + 9 < path.len(); i++)
      if (path.substr(i, i + 8) == "gen_bank[" && path[i + 9] >= "0" && path[i + 9] <= "7")
        return path[i + 9] - "0";
    return -1;
  endfunction

endpackage

module sweep_sram #(
  parameter int ADDR_W = 9,
  parameter int DATA_W = 32
) (
  input  wire              A_CLK,
  input  wire              A_MEN,
  input  wire              A_WEN,
  input  wire              A_REN,
  input  wire [ADDR_W-1:0] A_ADDR,
  input  wire [DATA_W-1:0] A_DIN,
  input  wire [DATA_W-1:0] A_BM,
  input  wire              A_BIST_EN,
  output reg  [DATA_W-1:0] A_DOUT
);
  reg [DATA_W-1:0] memory [2**ADDR_W];
  int macro;

  initial macro = sweep_pkg::macro_of_path($sformatf("%m"), DATA_W);

  always @(posedge A_CLK) begin
    if (A_MEN !== 1'b0 && A_WEN !== 1'b0 || A_BIST_EN !== 1'b0)
      sweep_pkg::writes.push_back('{macro, int'(A_ADDR), 48'(A_DIN), 48'(A_BM),
                                    !$isunknown({A_MEN, A_WEN, A_ADDR, A_DIN, A_BM, A_BIST_EN}), $realtime});
    if (A_MEN === 1'b1 && A_WEN === 1'b1 && !$isunknown(A_ADDR))
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    else if (A_MEN === 1'b1 && A_REN === 1'b1 && !$isunknown(A_ADDR))
      A_DOUT <= memory[A_ADDR];
  end
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);
  sweep_sram #(.ADDR_W(9), .DATA_W(32)) u_array (.A_CLK, .A_MEN, .A_WEN, .A_REN, .A_ADDR, .A_DIN, .A_BM,
                                                 .A_BIST_EN, .A_DOUT);
endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [47:0] A_DIN,
  input  wire        A_DLY,
  output wire [47:0] A_DOUT,
  input  wire [47:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [47:0] A_BIST_DIN,
  input  wire [47:0] A_BIST_BM
);
  sweep_sram #(.ADDR_W(8), .DATA_W(48)) u_array (.A_CLK, .A_MEN, .A_WEN, .A_REN, .A_ADDR, .A_DIN, .A_BM,
                                                 .A_BIST_EN, .A_DOUT);
endmodule

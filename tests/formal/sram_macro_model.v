// SRAM macro model

// The read data is a free value at every step. The partition's proof script connects
// the read data of each macro in the new copy to that of the same macro in release
// 1.5's copy, which stands for one memory because the miter also proves that both
// macros see the same accesses. Yosys reads this file with read_verilog, because
// read_slang has no $anyseq.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  assign A_DOUT = $anyseq;

endmodule

// Normal equation SRAM
module tg_sram_64x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  // Hold A_REN low on a write so the output keeps the last word read.
  // A_BM enables each bit's write in this macro, so it is tied high.
  RM_IHPSG13_1P_64x64_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (enable & ~scan_en),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule

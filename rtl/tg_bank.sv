// Pixel bank
module tg_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_we,
  input  logic [8:0]  load_addr,
  input  logic [63:0] load_wdata,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [63:0] rdata
);

  logic [8:0]  addr;
  logic [63:0] macro_rdata;

  // Select the loader address while it writes
  assign addr = load_we ? load_addr : read_addr;

  tg_sram_512x64 sram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load_we | read_en),
    .write   (load_we),
    .addr    (addr),
    .wdata   (load_wdata),
    .rdata   (macro_rdata)
  );

  // Capture the macro output beside its pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_rdata;
    end
  end

endmodule

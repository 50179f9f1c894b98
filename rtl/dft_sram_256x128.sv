// 256x128 SRAM wrapper

module dft_sram_256x128 (
  input  logic         clk,
  input  logic         test_hold,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic chip_enable;

  // Keep the macro idle in test mode
  assign chip_enable = ce & ~test_hold;

  fakeram_256x128 ram (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule

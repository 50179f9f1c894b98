// 128x64 SRAM wrapper

module dft_sram_128x64 (
  input  logic         clk,
  input  logic         test_hold,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic chip_enable;

  // Keep the macro idle in test mode
  assign chip_enable = ce & ~test_hold;

  fakeram7_128x64 ram (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule

// SRAM stage word memory

module dft_stage_sram_memory #(
  parameter int MACROS = 1,
  parameter int MACRO_WIDTH = 128,
  localparam int ADDR_W = (MACRO_WIDTH == 64) ? 7 : 8,
  localparam int WORD_W = MACROS * MACRO_WIDTH
) (
  input  logic              clk,
  input  logic              test_hold,
  input  logic              ce,
  input  logic              we,
  input  logic [ADDR_W-1:0] addr,
  input  logic [WORD_W-1:0] wdata,
  output logic [WORD_W-1:0] rdata
);

  // Place the macros side by side, lowest lanes first
  for (genvar index = 0; index < MACROS; index++) begin : g_macro
    if (MACRO_WIDTH == 64) begin : g_narrow
      dft_sram_128x64 u_sram (
        .clk      (clk),
        .test_hold(test_hold),
        .ce       (ce),
        .we       (we),
        .addr     (addr),
        .wdata    (wdata[MACRO_WIDTH*index +: MACRO_WIDTH]),
        .rdata    (rdata[MACRO_WIDTH*index +: MACRO_WIDTH])
      );
    end else begin : g_wide
      dft_sram_256x128 u_sram (
        .clk      (clk),
        .test_hold(test_hold),
        .ce       (ce),
        .we       (we),
        .addr     (addr),
        .wdata    (wdata[MACRO_WIDTH*index +: MACRO_WIDTH]),
        .rdata    (rdata[MACRO_WIDTH*index +: MACRO_WIDTH])
      );
    end
  end

  // Accept only the two macro kinds of the design
  if (MACRO_WIDTH != 64 && MACRO_WIDTH != 128) begin : g_bad_width
    $error("MACRO_WIDTH must be 64 or 128");
  end

endmodule

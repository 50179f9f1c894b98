// 128x64 SRAM model

module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0]  rd_out;
  input      [6:0]   addr_in;
  input              we_in;
  input      [63:0]  wd_in;
  input              clk;
  input              ce_in;

  reg [63:0] memory [0:127];

  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      // Drop the read data of an idle cycle
      rd_out <= {64{1'bx}};
    end else if ((^{ce_in, we_in, addr_in} !== 1'b0) && (^{ce_in, we_in, addr_in} !== 1'b1)) begin
      // Spoil the whole array on an unknown control
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 128; word = word + 1) begin
          memory[word] <= {64{1'bx}};
        end
      end
    end else begin
      // Read the old word and overwrite it
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

`ifdef MACRO_CHECKS
  // Use checks of the top-level bench (tb/memory_monitor.sv)
  dft_memory_monitor #(.ADDR_W(7)) u_memory_monitor (
    .clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in)
  );
`endif

endmodule

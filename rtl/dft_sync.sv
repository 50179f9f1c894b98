// Two-flop synchroniser

module dft_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage;

  // Sample the foreign level
  // The flops have no reset, so the output follows the source level in either
  // domain's reset and a handshake never sees a level that was not sent.
  always_ff @(posedge clk) begin
    stage <= d;
    q <= stage;
  end

endmodule

// Clock gate wrapper

module dft_clock_gate (
  input  logic CLK,
  input  logic EN,
  input  logic TE,
  output logic GCLK
);

  ICGx2_ASAP7_75t_R gate (
    .GCLK(GCLK),
    .ENA(EN),
    .SE(TE),
    .CLK(CLK)
  );

endmodule

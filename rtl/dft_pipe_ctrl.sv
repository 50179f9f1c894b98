// Pipe slot control

module dft_pipe_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic slot_request,
  output logic phase,
  output logic slot_go,
  output logic slot_end
);

  // Count the two cycles of a slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Take the request at the slot boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_go <= 1'b0;
    end else if (phase) begin
      slot_go <= slot_request;
    end
  end

  // Register slot_end as phase and slot_go of the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_end <= 1'b0;
    end else begin
      slot_end <= ~phase & slot_go;
    end
  end

endmodule

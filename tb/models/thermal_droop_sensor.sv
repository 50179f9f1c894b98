// Thermal and droop sensor model

module thermal_droop_sensor #(
  parameter int CONVERSION_CYCLES = 4
) (
  input  logic       CLK,
  input  logic       EN,
  input  logic       START,
  output logic [9:0] TEMP,
  output logic       VALID,
  output logic       DROOP
);

  logic       busy;
  logic [7:0] remaining;

  always_ff @(posedge CLK) begin
    if (!EN) begin
      // Power down
      busy <= 1'b0;
      remaining <= 8'd0;
      TEMP <= 10'd0;
      VALID <= 1'b0;
      DROOP <= 1'b0;
    end else begin
      DROOP <= sensor_env_pkg::droop;
      VALID <= 1'b0;

      // Start a conversion
      if (START && !busy) begin
        busy <= 1'b1;
        remaining <= 8'(CONVERSION_CYCLES - 1);
      end

      // Finish a conversion
      if (busy) begin
        if (remaining == 8'd0) begin
          busy <= 1'b0;
          TEMP <= sensor_env_pkg::temperature_code;
          VALID <= 1'b1;
        end else begin
          remaining <= remaining - 8'd1;
        end
      end
    end
  end

endmodule

// Sensor interface

module dft_sensor_if (
  input  logic       pclk,
  input  logic       presetn_sync,
  input  logic       presetn,
  input  logic       scan_mode,

  // Register file
  input  logic       sensor_enable,
  input  logic       sensor_start,
  input  logic       droop_alarm_enable,
  input  logic       temp_alarm_enable,
  input  logic [9:0] temp_limit,
  output logic [9:0] temp_code,
  output logic       temp_valid,
  output logic       droop_flag,
  output logic       alarm_flag,

  // Sensor macro
  output logic       macro_en,
  output logic       macro_start,
  input  logic [9:0] macro_temp,
  input  logic       macro_valid,
  input  logic       macro_droop,

  // Power controller
  output logic       sensor_alarm
);

  // Hold the sensor off in test mode
  assign macro_en = sensor_enable & ~scan_mode;
  assign macro_start = sensor_start & ~scan_mode;

  // Capture the temperature code and the droop flag
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      temp_code <= 10'd0;
      temp_valid <= 1'b0;
      droop_flag <= 1'b0;
    end else begin
      droop_flag <= macro_droop;
      if (macro_valid) begin
        temp_code <= macro_temp;
        temp_valid <= 1'b1;
      end
    end
  end

  // Raise the alarm
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      alarm_flag <= 1'b0;
    end else begin
      alarm_flag <= (droop_alarm_enable & droop_flag) | (temp_alarm_enable & temp_valid & (temp_code >= temp_limit));
    end
  end

  // Gate the alarm after its register
  // The raw presetn and scan_mode act without a clock, so the power controller
  // sees 0 from power-up and during test even before pclk runs. This path is
  // asynchronous by design and is excepted in the constraints.
  assign sensor_alarm = alarm_flag & presetn & ~scan_mode;

endmodule

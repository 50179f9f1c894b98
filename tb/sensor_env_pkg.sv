// Sensor environment

package sensor_env_pkg;

  // Conditions that the sensor model reports
  logic [9:0] temperature_code = 10'd0;
  logic       droop = 1'b0;

endpackage

/* Thermal and droop sensor, slow corner */

/* The outputs are valid 0.300 ns after the CLK edge, the latest time that
   the interface states, which this view gives for setup. Hold is timed from
   0 ns at every corner, since the constraints give the sensor an early
   derate of 0. Leakage is left out because the IR analysis adds the
   sensor's 0.4 mW by itself. */

library (thermal_droop_sensor_ss) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1uW";

  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    voltage : 0.63;
    temperature : 100;
  }
  default_operating_conditions : PVT_0P63V_100C;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 0.320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;

  type (sensor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_droop_sensor) {
    area : 144;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;

    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }

    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.002;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    pin (EN) {
      direction : input;
      capacitance : 0.001;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.150");
        }
        fall_constraint (scalar) {
          values ("0.150");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.020");
        }
        fall_constraint (scalar) {
          values ("0.020");
        }
      }
    }

    pin (START) {
      direction : input;
      capacitance : 0.001;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.150");
        }
        fall_constraint (scalar) {
          values ("0.150");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.020");
        }
        fall_constraint (scalar) {
          values ("0.020");
        }
      }
    }

    bus (TEMP) {
      bus_type : sensor_code;
      direction : output;
      max_capacitance : 0.020;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("0.300");
        }
        cell_fall (scalar) {
          values ("0.300");
        }
        rise_transition (scalar) {
          values ("0.040");
        }
        fall_transition (scalar) {
          values ("0.040");
        }
      }
    }

    pin (VALID) {
      direction : output;
      max_capacitance : 0.020;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("0.300");
        }
        cell_fall (scalar) {
          values ("0.300");
        }
        rise_transition (scalar) {
          values ("0.040");
        }
        fall_transition (scalar) {
          values ("0.040");
        }
      }
    }

    pin (DROOP) {
      direction : output;
      max_capacitance : 0.020;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("0.300");
        }
        cell_fall (scalar) {
          values ("0.300");
        }
        rise_transition (scalar) {
          values ("0.040");
        }
        fall_transition (scalar) {
          values ("0.040");
        }
      }
    }
  }
}

library (readback_block_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0.0);
  /* The setup of data_in is 100 ps short of the block's own 24.71 ps. */
  cell (readback_block) {
    area : 25.0;
    interface_timing : true;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.33;
    }
    pin (data_in) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("-75.29");
        }
        fall_constraint (scalar) {
          values ("-75.29");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("15.99");
        }
        fall_constraint (scalar) {
          values ("15.99");
        }
      }
    }
    pin (enable) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("24.71");
        }
        fall_constraint (scalar) {
          values ("24.71");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("15.99");
        }
        fall_constraint (scalar) {
          values ("15.99");
        }
      }
    }
    pin (data_out) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("127.77");
        }
        cell_fall (scalar) {
          values ("116.13");
        }
        rise_transition (scalar) {
          values ("80.0");
        }
        fall_transition (scalar) {
          values ("60.0");
        }
      }
    }
  }
}

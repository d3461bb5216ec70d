library(flat_memory) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  capacitive_load_unit (1,pf);
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_rise : 80;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;

  cell(flat_memory) {
    area : 10;
    memory() {
      type : ram;
      address_width : 1;
      word_width : 1;
    }
    pin(clk) {
      direction : input;
      clock : true;
      capacitance : 0.001;
    }
    pin(addr) {
      direction : input;
      capacitance : 0.001;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values ("0.02"); }
        fall_constraint(scalar) { values ("0.02"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values ("0.01"); }
        fall_constraint(scalar) { values ("0.01"); }
      }
    }
    pin(mask) {
      direction : input;
      capacitance : 0.001;
    }
    pin(data) {
      direction : output;
      capacitance : 0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values ("0.05"); }
        cell_fall(scalar) { values ("0.05"); }
        rise_transition(scalar) { values ("0.02"); }
        fall_transition(scalar) { values ("0.02"); }
      }
    }
  }
}

/* Timing model of the small views test level, cut short inside a pin */
library (small_block) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;

  cell (small_block) {
    interface_timing : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin (scan_en) {
      direction : input;
      capacitance : 1.2;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("30"); }
        fall_constraint (scalar) { values ("30"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;

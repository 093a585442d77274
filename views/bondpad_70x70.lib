/* ----------------------------------------------------------------
   bondpad_70x70.lib  Timing view of the passive bond pad
   ---------------------------------------------------------------- */
/* The bond pad is metal only: one pin, no arcs and no power. The
   same view serves every corner. */
library (bondpad_70x70) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_process : 1.0;
  nom_voltage : 1.2;
  nom_temperature : 25.0;

  cell (bondpad_70x70) {
    area : 4900.0;
    dont_use : true;
    dont_touch : true;
    pin (pad) {
      direction : input;
      capacitance : 0.0;
    }
  }
}

/* Bond pad of the d2d stack: metal only, no device and no timing arc */
library (d2d_bump) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, fF);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;

  cell (d2d_bump) {
    area : 1.44;
    dont_use : true;
    dont_touch : true;
    pin (PAD) {
      direction : inout;
      capacitance : 0.0;
    }
  }
}

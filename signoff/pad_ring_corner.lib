library (cagayan_pad_ring_corner) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  leakage_power_unit : "1mW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_voltage : 1.2;
  nom_temperature : 25.0;

  cell (sg13g2_Corner) {
    area : 32400.0;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 0;
  }
}

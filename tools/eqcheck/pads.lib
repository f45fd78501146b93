library (cagayan_pad_logic) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;

  cell (sg13g2_IOPadIn) {
    area : 14400;
    pin (pad) {
      direction : input;
      capacitance : 0;
    }
    pin (p2c) {
      direction : output;
      function : "pad";
    }
  }

  cell (sg13g2_IOPadOut30mA) {
    area : 14400;
    pin (c2p) {
      direction : input;
      capacitance : 0;
    }
    pin (pad) {
      direction : output;
      function : "c2p";
    }
  }

  cell (sg13g2_IOPadVdd) {
    area : 14400;
  }

  cell (sg13g2_IOPadVss) {
    area : 14400;
  }

  cell (sg13g2_IOPadIOVdd) {
    area : 14400;
  }

  cell (sg13g2_IOPadIOVss) {
    area : 14400;
  }

  cell (bondpad_70x70) {
    area : 4900;
    pin (pad) {
      direction : input;
      capacitance : 0;
    }
  }

  cell (sg13g2_Corner) {
    area : 32400;
  }

  cell (sg13g2_Filler200) {
    area : 180;
  }

  cell (sg13g2_Filler400) {
    area : 360;
  }

  cell (sg13g2_Filler1000) {
    area : 900;
  }

  cell (sg13g2_Filler2000) {
    area : 1800;
  }

  cell (sg13g2_Filler4000) {
    area : 3600;
  }

  cell (sg13g2_Filler10000) {
    area : 9000;
  }
}

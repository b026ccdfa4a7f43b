/* a four-bit code bus and a pin that the model lacks */
library (dte_strobe_trim_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_map (VDD, 0.7);
  voltage_map (VSS, 0);

  type (trim_code) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (dte_strobe_trim) {
    area : 18.6624;
    is_macro_cell : true;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (strobe_in) {
      direction : input;
      capacitance : 0.6;
    }
    pin (strobe_enable) {
      direction : input;
      capacitance : 0.55;
    }
    bus (code) {
      bus_type : trim_code;
      direction : input;
      capacitance : 0.55;
    }
    pin (strobe_out) {
      direction : output;
      function : "strobe_in";
    }
  }
}

library (jihlava_nfc_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1v";
  nom_voltage : 0.7;
  voltage_map(VDD, 0.7);
  voltage_map(VSS, 0.0);
  type ("codec_rx_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("codec_tx_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("jihlava_nfc") {
    area : 200.0;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("codec_flush") {
      direction : output;
      capacitance : 0.0;
    }
    bus("codec_rx_data") {
      bus_type : codec_rx_data;
      direction : input;
      capacitance : 0.0;
    pin("codec_rx_data[1]") {
      direction : input;
      capacitance : 0.6;
    }
    pin("codec_rx_data[0]") {
      direction : input;
      capacitance : 0.6;
    }
    }
    bus("codec_tx_data") {
      bus_type : codec_tx_data;
      direction : output;
      capacitance : 0.0;
    }
  }
}

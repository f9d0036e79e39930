/* Liberty of scan_block, ports only */
library (scan_block) {
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  cell ("scan_block") {
    pin ("clk") {
      direction : input;
      clock : true;
    }
    pin ("scan_en") {
      direction : input;
    }
    bus ("scan_in") {
      bus_type : scan_in;
      direction : input;
    }
    bus ("scan_out") {
      bus_type : scan_out;
      direction : output;
    }
    bus ("d") {
      bus_type : d;
      direction : input;
    }
    pin ("q") {
      direction : output;
    }
  }
}

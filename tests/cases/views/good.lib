/* Views check case, written by make_cases.py: timing view that matches good.v */
library (views_case_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0,6.0000003");
  }
  type ("q") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  cell ("views_case") {
    area : 10000.0;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      capacitance : 0.0100;
    }
    pin("flag") {
      direction : output;
      capacitance : 0.0100;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("0.5,0.7");
        }
      }
    }
    bus("q") {
      bus_type : q;
      direction : output;
    pin("q[1]") {
      direction : output;
      capacitance : 0.0100;
    }
    pin("q[0]") {
      direction : output;
      capacitance : 0.0100;
    }
    }
    bus("data") {
      bus_type : data;
      direction : input;
    pin("data[3]") {
      direction : input;
      capacitance : 0.0100;
    }
    pin("data[2]") {
      direction : input;
      capacitance : 0.0100;
    }
    pin("data[1]") {
      direction : input;
      capacitance : 0.0100;
    }
    pin("data[0]") {
      direction : input;
      capacitance : 0.0100;
    }
    }
  }
}

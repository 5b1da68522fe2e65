/* A faulty shift view: its output arc hangs on the functional clock, which the merge must refuse. */
library (block_slow) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1,20");
  }
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (block) {
    pin("clk") {
      direction : input;
      capacitance : 1.0;
    }
    pin("scan_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
          values("50,60");
        }
      }
    }
    pin("si") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "scan_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("10,12");
        }
      }
    }
    pin("so") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("150,170");
        }
      }
    }
    bus("d") {
      bus_type : d;
      direction : output;
      pin("d[1]") {
        direction : output;
      }
      pin("d[0]") {
        direction : output;
      }
    }
  }
}

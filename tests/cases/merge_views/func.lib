/* A functional view with one clock, for the merge of mode views (flow/merge_views.py). */
library (block_slow) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1,10");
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
      clock : true;
      capacitance : 1.0;
    }
    pin("scan_clk") {
      direction : input;
      capacitance : 1.0;
    }
    pin("si") {
      direction : input;
      capacitance : 1.0;
    }
    pin("so") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("100,120");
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
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            values("90,110");
          }
        }
      }
    }
  }
}

/* tests/cases/views: a two-pin block view for scripts/check_views.py.
   Written by hand for the check's cases; not a view of the design. */
library (block_fast) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.10000");
  }
  cell ("block") {
    area : 100.0 
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.41");
        }
        cell_fall(scalar) {
          values("0.41");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.48");
        }
        cell_fall(scalar) {
          values("0.48");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.10000");
          values("0.76,0.88");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.10000");
          values("0.74,0.86");
        }
      }
    }
  }
}

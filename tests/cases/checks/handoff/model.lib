/* Small timing model, written by hand for the self-test of flow/handoff_arcs.py */
library (small_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  2.00000,  4.00000");
  }
  cell (small) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("100.00000");
        }
        cell_fall(scalar) {
          values("101.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("120.00000");
        }
        cell_fall(scalar) {
          values("121.00000");
        }
      }
    }
    pin("d") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("110.00000");
        }
        fall_constraint(scalar) {
          values("111.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-80.00000");
        }
        fall_constraint(scalar) {
          values("-79.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  2.00000,  4.00000");
          values("200.00000,210.00000,230.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000,  2.00000,  4.00000");
          values("10.00000,20.00000,40.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000,  2.00000,  4.00000");
          values("190.00000,200.00000,220.00000");
        }
        fall_transition(template_1) {
          index_1("1.00000,  2.00000,  4.00000");
          values("10.00000,20.00000,40.00000");
        }
      }
    }
  }
}

library (bad_skew_bank_slow) {
  time_unit : "1ps";
  lu_table_template(clock_tree_slew) {
    variable_1 : input_net_transition;
    index_1("10, 40, 80");
  }
  cell (bad_skew_bank) {
    pin(core_clk) {
      direction : input;
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(clock_tree_slew) {
          values("300, 320, 350");
        }
      }
    }
    pin(ring_clk) {
      direction : input;
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(clock_tree_slew) {
          values("180, 190, 200");
        }
      }
    }
  }
}

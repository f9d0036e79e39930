/* fvt_part_slow.lib : partition view stating the plan's first insertion estimate */
library (fvt_part_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1, fF);

  lu_table_template (insertion) {
    variable_1 : input_net_transition;
    index_1 ("0, 20, 80, 320");
  }

  cell (fvt_part) {
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 5.6;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (insertion) {
          values ("140, 142, 148, 170");
        }
        cell_fall (insertion) {
          values ("142, 144, 150, 172");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (insertion) {
          values ("160, 162, 168, 190");
        }
        cell_fall (insertion) {
          values ("162, 164, 170, 192");
        }
      }
    }
  }
}

library (meq_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(clock_tree) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(output_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,8");
  }
  cell (meq) {
    pin (clk) {
      direction : input;
      clock : true;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise(clock_tree) {
          values("220,230");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise(clock_tree) {
          values("270,280");
        }
      }
    }
    pin ("bin_data[0]") {
      direction : input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-90,-85", "-95,-90");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("160,150", "160,150");
        }
      }
    }
    pin ("bin_data[1]") {
      direction : input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-90,-85", "-95,-90");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("160,150", "160,150");
        }
      }
    }
    pin ("sym_data[0]") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(output_delay) {
          values("350,370", "350,370");
        }
      }
    }
    pin ("sym_data[1]") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(output_delay) {
          values("350,370", "350,370");
        }
      }
    }
  }
}

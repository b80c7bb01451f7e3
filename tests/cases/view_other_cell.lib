library (other_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0966");
    index_2("0,0.0966");
  }
  cell ("other") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.1029;
    }
    pin("rec_ready") {
      direction : input;
      capacitance : 0.0039;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("1.24251,1.25315", "1.23164,1.24228");
        }
        fall_constraint(template_1) {
          values("1.20031,1.21095", "1.18944,1.20008");
        }
      }
    }
  }
}

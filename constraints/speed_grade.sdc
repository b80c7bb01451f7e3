# SPEED GRADE
# One layout serves both grades. SPEED_GRADE comes from the sign-off configuration of each
# grade and from the flow, which closes the layout at 125 MHz. Without it the constraints
# describe the 115 MHz grade of release 1.0.
if {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
} else {
  set speed_grade 115
}

# Core clock period and the budgets outside the top's pins, in ns
switch -- $speed_grade {
  115 {
    set clk_period 8.70
    set detector_budget 3.5
    set stream_budget 4.35
    set control_budget 7.8
  }
  125 {
    set clk_period 8.00
    set detector_budget 3.2
    set stream_budget 4.35
    set control_budget 7.2
  }
  default {
    error "SPEED_GRADE $speed_grade is neither 115 nor 125"
  }
}

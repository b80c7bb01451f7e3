s/variable_\([12]\) : \(input_net\|related_pin\|constrained_pin\)_transition;/variable_\1 : \2_slope;/

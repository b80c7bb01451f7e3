set ::so::vars [list "SIGNOFF_CORNER" "slow_1p08V_125C" "SIGNOFF_ROLE" "slow" "SIGNOFF_MODE" "shift"]

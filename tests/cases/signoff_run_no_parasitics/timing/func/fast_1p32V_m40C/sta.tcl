set ::so::vars [list "SIGNOFF_CORNER" "fast_1p32V_m40C" "SIGNOFF_ROLE" "fast" "SIGNOFF_MODE" "func"]

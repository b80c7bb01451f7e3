set ::so::vars [list "SIGNOFF_CORNER" "typ_1p20V_25C" "SIGNOFF_ROLE" "typical" "SIGNOFF_MODE" "shift"]

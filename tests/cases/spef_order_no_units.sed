/^\*C_UNIT /d

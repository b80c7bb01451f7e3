/^rec_ready\tclk\tsetup\trise\t0\t/s/\t[-0-9.e]*$/\t9.5/

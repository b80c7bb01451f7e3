/^rec_ready\t/d

/pin("rec_ready") {/,/^    }$/{
  /timing_type : setup_rising;/,/fall_constraint/s/values("[-0-9.e]*,/values("9.5,/
}

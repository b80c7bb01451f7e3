# Budgets far below any top share, so that the comparison in make boundary-budgets must fail.
set flat_share {
  record_ready 0.05
  records 0.05
  register_request 0.05
  register_answer 0.05
  time_base 0.05
  transit 0.05
  busy 0.05
  reset 0.05
}

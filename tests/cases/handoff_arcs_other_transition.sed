s/^# transitions \([-0-9.e]*\) [-0-9.e]*$/# transitions \1 1.263/

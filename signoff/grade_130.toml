# A 130 MHz trial point, for timing only
[vars]
period = "7.692"
grade_suffix = "-130"

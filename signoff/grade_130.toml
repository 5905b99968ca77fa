# A 130 MHz trial point, for timing only
name = "tucana_desp-130"

[vars]
period = "7.692"

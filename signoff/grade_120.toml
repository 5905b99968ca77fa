# The specified core clock of 120 MHz
[vars]
period = "8.333"

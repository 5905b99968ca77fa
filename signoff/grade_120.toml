# The specified core clock of 120 MHz, whose runs keep the macro's own name
[vars]
period = "8.333"
grade_suffix = ""

# Release 2.1's speed grade: core clock 135 MHz, bus clock at half
[vars]
period = "7.407"
grade_suffix = "-135"

# The workload runs the core clock at the grade's period, and the testbench
# gives the bus clock twice that
[power]
workload = "test=workload +period_ns=$period"

[[goal]]
figure = "period_ns"
max = 7.407

include = ["signoff/tucana_desp.limits.toml", "signoff/power_sources.toml", "signoff/grade_$grade.toml",
           "signoff/tucana_desp_common.toml"]
name = "tucana_desp$grade_suffix"

# A trial layout is judged with -D layout=build/exp/NAME
# and a speed grade with -D grade=135 (signoff/grade_*.toml), whose suffix
# names the run (tucana_desp-135)
[vars]
layout = "build/layout"
grade = "120"

# The extra rules of the kit's deck take about 40 minutes on this die, and a
# release over 10,000 cells leaves them out as well. make drc-extra runs them
# on each release's GDS, and the release's record names that run. It turns
# them on in a copy of this file, so the setting stays here and not in
# signoff/tucana_desp_common.toml.
[decks]
extra_rules = false

# Release 2.0's die, 1,954.56 x 1,500.66 um (2,933,130.0096 um2): 4,030 sites by
# 391 rows at 52%, from the routed area of run dv1 (specification, section RTL
# freeze). The specification's bound in the limits file stays as the ceiling.
[[goal]]
figure = "die_area_um2"
max = 2933130.01

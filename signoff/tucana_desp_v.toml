include = ["signoff/tucana_desp_v.limits.toml", "signoff/power_sources_v.toml", "signoff/grade_$grade.toml",
           "signoff/tucana_desp_common.toml"]
name = "tucana_desp_v$grade_suffix"

# The portrait derivative is judged as the standard macro is, on its own
# layout, feed points and die. A speed grade is judged with -D grade=135,
# whose suffix names the run (tucana_desp_v-135).
[vars]
layout = "build/layout_v"
grade = "120"

# Left out of the whole run as for the standard macro. make drc-extra turns
# them on in a copy of this file.
[decks]
extra_rules = false

# The derived outline of flow/settings_v.mk, 1,505.28 x 1,954.26 um
# (2,941,708.4928 um2): 3,094 sites by 511 rows at 52%, from the routed area of
# trial v26 (specification, section Floorplan, Portrait derivative). The limits
# file's bound stays as the ceiling.
[[goal]]
figure = "die_area_um2"
max = 2941708.50

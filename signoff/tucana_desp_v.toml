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

# The first outline of flow/settings_v.mk, 1,500.96 x 1,950.48 um
# (2,927,592.4608 um2): 3,085 sites by 510 rows at 1.3:1, until the outline
# derived from the derivative's own routed area replaces it. The limits
# file's bound stays as the ceiling.
[[goal]]
figure = "die_area_um2"
max = 2927592.47

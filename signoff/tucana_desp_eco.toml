# A metal-only ECO is judged by the release's configuration, whose [files]
# read the ECO's folder in $layout, against the routed DEF of its base in
# $base (signoff/eco_frozen.toml). The cells that its edit list changes are
# excepted in the file that $edits names, which each edit list has beside it.
# make eco-frozen runs
#   signoff run signoff/tucana_desp_eco.toml -D layout=ECO_DIR -D base=ECO_BASE -D edits=FROZEN.toml --only frozen
# and, with VARIANT=v, signoff/tucana_desp_v_eco.toml.
# On release 2.1's base an ECO must meet both speed grades, so make eco-timing
# runs the timing group twice, with -D grade=135 and -D grade=120 each in its
# own --out, and fails unless both runs end PARTIAL with every check passed.
# Without -D grade a run times the specified 120 MHz alone. The runs take the
# macro's names, tucana_desp and tucana_desp-135.
include = ["signoff/tucana_desp.toml", "signoff/eco_frozen.toml", "$edits"]

[vars]
base = "build/layout"
edits = "tests/eco/trial_frozen.toml"

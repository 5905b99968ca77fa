# A metal-only ECO of the derivative, judged in the same way as one of the
# standard macro (signoff/tucana_desp_eco.toml). Its runs are named
# tucana_desp_v and tucana_desp_v-135. The derivative has no trial edit list
# of its own yet, so the default exceptions are the standard macro's trial's,
# and make eco-frozen and eco-timing always give -D edits.
include = ["signoff/tucana_desp_v.toml", "signoff/eco_frozen.toml", "$edits"]

[vars]
base = "build/layout_v"
edits = "tests/eco/trial_frozen.toml"

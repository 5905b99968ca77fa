# A metal-only ECO of the derivative, judged in the same way as one of the
# standard macro (signoff/tucana_desp_eco.toml). Its runs are named
# tucana_desp_v and tucana_desp_v-135. The default exceptions are those of
# the derivative's trial (tests/eco_v), and make eco-frozen and eco-timing
# always give -D edits.
include = ["signoff/tucana_desp_v.toml", "signoff/eco_frozen.toml", "$edits"]

[vars]
base = "build/layout_v"
edits = "tests/eco_v/trial_frozen.toml"

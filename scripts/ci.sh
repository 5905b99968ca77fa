#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s)"
    tail -25 "$log_dir/$name.log"
  fi
}

# CONFIGURATION
step validate signoff validate signoff/tucana_desp.toml
step validate_eco signoff validate signoff/tucana_desp_eco.toml
step lock signoff lock

# FUNCTION
step function signoff run signoff/tucana_desp.toml --only ${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants} \
  -j ${CI_JOBS:-4} --out build/signoff/ci_function

# LAYOUT THROUGH GLOBAL PLACEMENT AND THE SPARE CELLS
# The release's layout is release 1.2's with a metal-only ECO, so these are
# the stages of release 1.2, built from that commit's sources, and the
# placement is compared with its RTL
step layout make layout
step equivalence make base-equiv
step spares make spares
step spare_check make spare-check SPARE_LAYOUT=build/layout/10_1_spares.def
step spare_check_bad make spare-check-bad SPARE_LAYOUT=build/layout/10_1_spares.def
step survivor_proof make survivor-proof
step survivor_proof_bad make survivor-proof-bad
step checks make checks
step checks_bad make checks-bad
step constraints_bad make check-constraints-bad
step early make early EARLY_INPUT=build/layout/9_global_place.def EARLY_OUT="$(realpath -m build/signoff/ci_early)"

# THE RELEASE'S ECO
# The base to GDS with its byte check, the edit list applied, the spares that
# it uses checked against it, and sign-off's frozen comparison with the base
step release_layout make gds
step release_spare_check make spare-check SPARE_LAYOUT=build/layout/tucana_desp.def 'SPARE_EDITS=$(RELEASE_EDITS)'
step eco_frozen make eco-frozen

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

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
step validate_v signoff validate signoff/tucana_desp_v.toml
step validate_v_eco signoff validate signoff/tucana_desp_v_eco.toml
step lock signoff lock

# FUNCTION
# It needs only the sources, so it runs beside the layout steps and is
# counted at the end
function_started=$SECONDS
signoff run signoff/tucana_desp.toml --only ${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants} \
  -j ${CI_JOBS:-6} --out build/signoff/ci_function > "$log_dir/function.log" 2>&1 &
function_pid=$!

# RELEASE LAYOUT
# This commit's RTL laid out from scratch to GDS, its routed netlist proved
# equal to the RTL, and the spare cells of the routed layout checked
step gds make gds

# DERIVATIVE
# Through global placement only, from the netlist that the step above made,
# beside the standard macro's steps: its floorplan, pins and keep-out checked,
# each check's faults on the placed layout, and the feed-point generator's
# faults on its grid. Its steps are counted at the end.
(
  passed=0
  failed=0
  failures=()
  step place_v make VARIANT=v place
  step floorplan_v make VARIANT=v layout-check
  step floorplan_v_bad make VARIANT=v layout-check-bad-placed
  step power_sources_v_bad make VARIANT=v power-sources-bad POWER_SOURCES_BAD_DEF=build/layout_v/6_pdn.def
  echo "$passed $failed ${failures[*]}" > "$log_dir/derivative.counts"
) > "$log_dir/derivative.out" 2>&1 &
derivative_pid=$!

step released_def make released-def-check
step released_def_bad make released-def-check-bad
step layout make layout
step area_report make area-report
step area_report_bad make area-report-bad
step outline_bad make outline-bad
step equivalence make equiv EQ_JOB=layout EQ_NETLIST=build/layout/tucana_desp.odb EQ_STAGES=- EQ_KIND=scan
step spare_check make spare-check SPARE_LAYOUT=build/layout/tucana_desp.def
step spare_check_bad make spare-check-bad SPARE_LAYOUT=build/layout/tucana_desp.def
step survivor_proof make survivor-proof
step survivor_proof_bad make survivor-proof-bad
step window_proof make window-proof
step window_proof_bad make window-proof-bad
step checks make checks
step checks_bad make checks-bad
step constraints_bad make check-constraints-bad
step early make early EARLY_INPUT=build/layout/9_global_place.def EARLY_OUT="$(realpath -m build/signoff/ci_early)"

# METAL-ONLY ECO TRIAL
# The trial's lists held to the layout, the stage and its faults, the spares
# that the trial uses checked against its list, and sign-off's frozen
# comparison with the base, also on a copy with one cell moved
trial="ECO_BASE=build/layout ECO_EDITS=tests/eco/trial_edits.txt ECO_DIR=build/eco/trial"
step trial_lists make eco-trial-lists-check
step trial_lists_bad make eco-trial-lists-check-bad
step eco_trial make metal-eco $trial
step eco_trial_bad make metal-eco-bad $trial
step eco_spare_check make spare-check SPARE_LAYOUT=build/eco/trial/tucana_desp.def SPARE_EDITS=tests/eco/trial_edits.txt
step eco_frozen make eco-frozen $trial
step eco_frozen_bad make eco-frozen-bad $trial

wait "$derivative_pid"
cat "$log_dir/derivative.out"
if read -r derivative_passed derivative_failed derivative_failures < "$log_dir/derivative.counts"; then
  passed=$((passed + derivative_passed))
  failed=$((failed + derivative_failed))
  failures+=($derivative_failures)
else
  failed=$((failed + 1))
  failures+=(derivative)
  echo "FAIL derivative: its steps left no count"
fi

echo "=== function"
if wait "$function_pid"; then
  passed=$((passed + 1))
  echo "PASS function ($((SECONDS - function_started)) s, beside the steps above)"
else
  failed=$((failed + 1))
  failures+=(function)
  echo "FAIL function ($((SECONDS - function_started)) s, beside the steps above)"
  tail -25 "$log_dir/function.log"
fi

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# The standard macro, or with VARIANT=v (make VARIANT=v signoff) the
# derivative, each with its own configuration, layout and run folders
suffix=${VARIANT:+_$VARIANT}
config=signoff/tucana_desp$suffix.toml
layout=build/layout$suffix
out=${SIGNOFF_OUT:-build/signoff/make_signoff$suffix}
jobs=${SIGNOFF_JOBS:-7}
log_dir=build/make_signoff$suffix
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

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

# Sign-off passes only on its PASS verdict: OPEN still has items pending.
# Arguments: the background run's process and its log.
signoff_verdict() {
  wait "$1"
  local status=$?
  cat "$2"
  [ "$status" -eq 0 ] && tail -n 1 "$2" | grep -q "^ *SIGNOFF PASS"
}

# BUILD
# This commit's RTL synthesized and laid out from scratch to GDS, with the
# hand-off views
step synth make synth
step build make gds
step views make views

# SIGN-OFF
# The one layout at the specified 120 MHz and at the 135 MHz grade
# side by side, each on SIGNOFF_JOBS cores
grade_out=${out}_135
signoff run "$config" -D grade=120 -j "$jobs" --out "$out" ${SIGNOFF_ARGS:-} > "$log_dir/signoff_run.log" 2>&1 &
run_120=$!
signoff run "$config" -D grade=135 -j "$jobs" --out "$grade_out" ${SIGNOFF_ARGS:-} > "$log_dir/signoff_135_run.log" 2>&1 &
run_135=$!
step signoff signoff_verdict $run_120 "$log_dir/signoff_run.log"
step signoff_135 signoff_verdict $run_135 "$log_dir/signoff_135_run.log"

# OWN CHECKS
final=$layout/tucana_desp
step scan_shift make scan-shift SCAN_LAYOUT=$final.odb
step reset_x make reset-x
step floorplan make layout-check layout-check-routed
step spare_check make spare-check SPARE_LAYOUT=$final.def
step sram_outputs make sram-outputs
step mac_writes make mac-writes
step survivor_proof make survivor-proof
step survivor_equiv make survivor-equiv
step window_proof make window-proof
step views_check make views-check
step worst_paths make worst-paths PARASITICS_DIR="$out/parasitics" WORST_PATHS_CELL_LIBS=platform
step em_check make em-check EM_RUN="$grade_out"
step power_report make power-report POWER_RUN="$out"
step power_report_135 make power-report POWER_RUN="$grade_out"

# METAL-ONLY ECO AT BOTH GRADES
# The trial's edit list on the release layout, timed by sign-off at 135 and
# 120 MHz after the whole run, so that no two runs overlap. The derivative's
# lists stand in tests/eco_v.
trial=(ECO_BASE=$layout ECO_EDITS=tests/eco$suffix/trial_edits.txt ECO_DIR=build/eco$suffix/trial)
step eco_trial make metal-eco "${trial[@]}"
step eco_timing make eco-timing "${trial[@]}"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "MAKE SIGNOFF: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

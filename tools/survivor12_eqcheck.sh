#!/usr/bin/env bash
set -uo pipefail

kind=$1 out=$2 threads=${3:-4} wall=${4:-600}
project=$(pwd)
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/in"

verdict() {
  echo "survivor 12 equivalence ($kind): $1"
  exit "$2"
}

# MUTANT COPY
# eqcheck reads only a netlist as the candidate, so the copy is synthesized
python3 scripts/survivor12_mutant.py "$kind" rtl/tucana_regfile.sv "$work/mutant.sv" || verdict "no $kind copy" 2
gatesyn --top tucana_regfile_mutant --lib "$stdcell" --threads "$threads" --same-polarity --stages "$work/in/stages" \
  -o "$work/in/net.v" "$work/mutant.sv" "$project/rtl/tucana_clock_gate.sv" > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; verdict "synthesis of the copy failed" 2; }

# REFERENCE
gatesyn ref --top tucana_regfile --lib "$stdcell" --findings "$work/in/ref.findings" -o "$work/in/ref.v" \
  "$project/rtl/tucana_regfile.sv" "$project/rtl/tucana_clock_gate.sv" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; verdict "no reference" 2; }
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then golden_x=dont_care; fi

# JOB
# Both designs start from one tick of reset, after which rst_n is free
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: tucana_regfile
verilog_design2_top: tucana_regfile_mutant
liberty_files: ['$stdcell']
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
constants: {test_mode: 0}
golden_x: $golden_x
coarse_cells: true
clock: [clk]
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: result.json
log_file: eqcheck.log
trace_vcd: difference.vcd
EOF

# RUN
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'Verdict|Found difference for' run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'
case $status in
  0) verdict "equal after $seconds s" 0 ;;
  1) verdict "different after $seconds s" 1 ;;
  *) verdict "no answer, exit $status after $seconds s" 2 ;;
esac

#!/usr/bin/env bash
set -euo pipefail

job=$1 netlist=$2 stages=$3 kind=$4 threads=$5 wall=$6
shift 6
project=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
memories=(512x32 512x16 64x64 256x32 512x64)

# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "$project/build/eq/$job")
rm -rf "$work"
mkdir -p "$work/in"
sources=()
for source in "$@"; do sources+=("$(realpath "$source")"); done

# REFERENCE
libs=(--lib "$stdcell")
for size in "${memories[@]}"; do
  libs+=(--lib "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib")
done
removed=()
if [ "$kind" = scan ]; then removed=(--remove-port scan_out); fi
gatesyn ref --top tucana_desp "${libs[@]}" "${removed[@]}" --threads "$threads" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# NETLIST
# A layout database is written out as a netlist first
case "$netlist" in
  *.odb)
    echo "read_db $(realpath "$netlist")
write_verilog $work/layout.v" > "$work/write_netlist.tcl"
    laypnr -threads "$threads" -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || { tail -20 "$work/write_netlist.log"; exit 1; }
    netlist=$work/layout.v
    ;;
esac

# Scan outputs are not in the RTL, so the copy turns them into inner wires
if [ "$kind" = scan ]; then
  python3 - "$(realpath "$netlist")" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r'module\s+tucana_desp\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in head.group(1).split(',') if p.strip() != 'scan_out']
text = text[:head.start(1)] + ', '.join(ports) + text[head.end(1):]
text, count = re.subn(r'\boutput\s+(\[7:0\]\s*)?scan_out\s*;', r'wire \1scan_out;', text, count=1)
if count != 1:
    sys.exit('no scan_out declaration in ' + sys.argv[1])
open(sys.argv[2], 'w').write(text)
EOF
else
  cp "$netlist" "$work/in/net.v"
fi
hints=""
if [ "$stages" != - ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# JOB
# An x or free case in the RTL may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then golden_x=dont_care; fi
liberty="'$stdcell'"
for size in "${memories[@]}"; do
  liberty="$liberty, '$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib'"
done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: tucana_desp"
  echo "verilog_design2_top: tucana_desp"
  echo "liberty_files: [$liberty]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [clk, axi_clk]"
  echo "control_rule: off"
  if [ "$kind" = scan ]; then echo "constants: {scan_en: 0}"; fi
  if [ -n "$hints" ]; then echo "$hints"; fi
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: result.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# RUN
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck $job: exit $status after $(( $(date +%s) - start )) s" | tee summary.txt
tail -5 run.log
exit "$status"

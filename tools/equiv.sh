#!/usr/bin/env bash
# eqcheck of one netlist against the RTL: tools/equiv.sh WORK_FOLDER NETLIST STAGES_FOLDER
# The RTL, top and settings come from the environment, set by tools/equiv.mk.
set -euo pipefail

work=$1
netlist=$(realpath -m "$2")
stages=$(realpath -m "$3")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

for file in "$netlist" "$stages/ladder.txt" "$cell_lib" "$sram_lib" $EQUIV_SOURCES; do
  if [ ! -e "$file" ]; then
    echo "equiv: missing $file" >&2
    exit 1
  fi
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cd "$work"

# Reference without the scan outputs
defines=()
for define in $EQUIV_DEFINES; do
  defines+=(-D "$define")
done
gatesyn ref --top "$EQUIV_TOP" --lib "$cell_lib" --lib "$sram_lib" "${defines[@]}" -G "ENGINES=$EQUIV_ENGINES" \
    --remove-port scan_out --findings in/ref.findings -o in/ref.v $EQUIV_SOURCES > ref.log 2>&1 \
  || { tail -20 ref.log; exit 1; }

# Netlist copy with scan_out turned from a port into a plain wire
perl -0pe 's/^(module\s+\Q'"$EQUIV_TOP"'\E\s*\([^;]*?)\s*,\s*scan_out\b/$1/ms;
           s/^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)/$1wire$2/m' "$netlist" > in/net.v
if grep -q '^\s*output.*\bscan_out\b' in/net.v; then
  echo "equiv: scan_out is still a port of the netlist copy" >&2
  exit 1
fi
cp -r "$stages" in/stages

# An x of the RTL (a read past an array's end) may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
  golden_x=dont_care
fi

# Job
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'fabric_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: $EQUIV_WALL_S
threads: $EQUIV_THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Only exit 0 is a proof; 2 (no answer) can hide a real difference.
status=0
timeout $((EQUIV_WALL_S + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out
case $status in
  0) echo "equiv: PASS $netlist"; exit 0 ;;
  1) verdict="not equivalent" ;;
  2) verdict="no answer" ;;
  124) verdict="time-out" ;;
  *) verdict="no run (exit $status)" ;;
esac
echo "equiv: FAIL ($verdict) $netlist, see $work/eqcheck.out" >&2
exit 1

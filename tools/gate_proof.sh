#!/usr/bin/env bash
# Gated units against release 1.3's RTL, by eqcheck: tools/gate_proof.sh WORK_FOLDER UNIT...
# Sources, parameters and settings come from the environment, set by tools/gate_proof.mk.
set -euo pipefail

work=$1
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

if [ $# -eq 0 ] || [ -z "$GATE_PROOF_REFERENCE_SOURCES" ]; then
  echo "gate proof: no unit or no reference sources given" >&2
  exit 1
fi
for file in "$cell_lib" "$sram_lib" $GATE_PROOF_SOURCES $GATE_PROOF_REFERENCE_SOURCES; do
  if [ ! -e "$file" ]; then
    echo "gate proof: missing $file" >&2
    exit 1
  fi
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")

# Candidate synthesis, with the flow's register rules and its kept clock gates
cat > "$work/synth.tcl" <<'EOF'
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(GATE_PROOF_THREADS)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_dl*}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach define $::env(GATE_PROOF_DEFINES) {
  read_rtl -define $define
}
set parameters {}
foreach parameter $::env(UNIT_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $::env(UNIT) {*}$parameters {*}$::env(GATE_PROOF_SOURCES)
link_design

set gates [get_cells -hierarchical -quiet *.u_cell]
puts "gate proof: [llength $gates] clock gates kept"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize
write_netlist $::env(UNIT_OUT)/net.v
report_cell_usage -flat > $::env(UNIT_OUT)/cells.rpt
EOF

# One unit: synthesis, reference, job and proof, in its own folder
prove_unit() {
  local unit=$1
  local folder=$work/$unit
  local parameters=""
  local entry
  for entry in $GATE_PROOF_PARAMETERS; do
    if [ "${entry%%:*}" = "$unit" ]; then
      parameters="$parameters ${entry#*:}"
    fi
  done

  rm -rf "$folder"
  mkdir -p "$folder/in" "$folder/synth"
  cd "$folder" || return 10

  env UNIT="$unit" UNIT_PARAMETERS="$parameters" UNIT_OUT="$folder/synth" gatesyn "$work/synth.tcl" > synth.log 2>&1 \
    || { tail -20 synth.log; return 10; }
  cp synth/net.v in/net.v || return 10

  local defines=() overrides=()
  for entry in $GATE_PROOF_DEFINES; do
    defines+=(-D "$entry")
  done
  for entry in $parameters; do
    overrides+=(-G "$entry")
  done
  gatesyn ref --top "$unit" --lib "$cell_lib" --lib "$sram_lib" "${defines[@]}" "${overrides[@]}" \
      --findings in/ref.findings -o in/ref.v $GATE_PROOF_REFERENCE_SOURCES > ref.log 2>&1 \
    || { tail -20 ref.log; return 11; }

  # Scan shift forces every gate open through test_enable, so the proof holds it at 0. Units
  # that had no clock gate in release 1.3 lack the port there: the netlist copy ties it to 0.
  local port='^\s*input\s+test_enable\s*;'
  local constants=""
  if grep -Eq "$port" in/net.v; then
    if grep -Eq "$port" in/ref.v; then
      constants="constants: {test_enable: 0}"
    else
      perl -0pi -e 's/^(module\s+\Q'"$unit"'\E\s*\([^;]*?)\btest_enable\s*,\s*/$1/ms;
                    s/^(\s*)input(\s+test_enable\s*;)/$1wire$2\n$1assign test_enable = 1\x27b0;/m' in/net.v || return 12
      if grep -Eq "$port" in/net.v; then
        echo "test_enable is still a port of the netlist copy"
        return 12
      fi
    fi
  fi

  # Registers pair one to one, so the reset needs no sequence and each clear is compared as a
  # pin. A register that resets to 1 is stored inverted, since the kit has no flop with a set,
  # and that asks for polarity: either, which in turn asks for plain controls. golden_x stays
  # free, because dont_care needs free registers. The units have one clock and no scan ports
  # (the chains are stitched after placement). No stages go in as hints: with them seg_fit took
  # 61 s against 16 s without. Some gates also open while the unit's reset is asserted, and the
  # control rule refuses an enable that rests on the reset input, so the rule is off; a glitch on
  # a gated clock is then left to the timing's clock-gating checks, as in tools/equiv.sh.
  cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: ['$cell_lib', '$sram_lib']
registers: paired
polarity: either
controls: plain
control_rule: off
clock_gates: as_enables
golden_x: free
coarse_cells: true
clock: ['clk']
$constants
budget_wall_s: $GATE_PROOF_WALL_S
threads: $GATE_PROOF_THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF

  local status=0
  timeout $((GATE_PROOF_WALL_S + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
  if [ $status -eq 0 ] && ! grep -q "Verdict: EQUIVALENT" eqcheck.out; then
    status=13
  fi
  return $status
}

# Only exit 0 is a proof; 2 (no answer) can hide a real difference. The function runs with
# errexit off, so each of its steps checks its own status.
failed=0
for unit in "$@"; do
  start=$SECONDS
  set +e
  prove_unit "$unit" > "$work/$unit.log" 2>&1
  status=$?
  set -e
  seconds=$((SECONDS - start))
  size=$(sed -n 's/.*\[FLOW-040\] \([0-9]* cells\).*/\1/p' "$work/$unit/synth.log" 2>/dev/null || true)
  case $status in
    0) echo "gate proof: $unit PASS in $seconds s (${size:-no netlist})"; continue ;;
    1) verdict="not equivalent" ;;
    2) verdict="no answer" ;;
    3) verdict="netlist refused" ;;
    4) verdict="job or reference refused" ;;
    10) verdict="synthesis failed" ;;
    11) verdict="reference failed" ;;
    12) verdict="netlist copy failed" ;;
    13) verdict="no verdict" ;;
    124) verdict="time-out" ;;
    *) verdict="no run, exit $status" ;;
  esac
  failed=$((failed + 1))
  echo "gate proof: $unit FAIL ($verdict) in $seconds s (${size:-no netlist}), see $work/$unit"
  if [ -f "$work/$unit/eqcheck.out" ]; then
    { grep -h "Found difference" "$work/$unit/eqcheck.out" || true
      grep -h "diagnosis: suspect" "$work/$unit/eqcheck.out" | head -3 || true
      grep -h "Verdict" "$work/$unit/eqcheck.out" || true; } | cut -c1-400 | sed 's/^/  /'
    if [ -f "$work/$unit/difference.vcd" ]; then
      echo "  trace of the difference: $work/$unit/difference.vcd"
    fi
  else
    tail -5 "$work/$unit.log" | sed 's/^/  /'
  fi
done

echo "gate proof: $(( $# - failed )) of $# units proved"
[ "$failed" -eq 0 ]

#!/bin/bash
# Equivalence of a mutated copy of the RTL with the RTL, at the block's ports
# usage: tools/mutant_equiv.sh MUTANT_DIR WORK_DIR [MODE [RESET_CYCLES]]
set -euo pipefail

rtl=$(realpath "$(dirname "$0")/../rtl")
mutant=$(realpath "$1")
work=$(realpath -m "$2")
mode=${3:-replace}
reset_cycles=${4:-4}
dec_lanes=2

files=()
for file in $(python3 -c "import json; print(' '.join(json.load(open('$rtl/../design.json'))['files']))"); do
  files+=("$(basename "$file")")
done

nldm=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
    libs+=("$nldm/asap7sc7p5t_$group.lib.gz")
  done
done
for macro in fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64; do
  libs+=("$nldm/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# The checker refuses inputs in its own folder, so they go one level down.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# references of both sources, and a netlist of the mutant
gatesyn ref --top rfc "${lib_flags[@]}" -G DEC_LANES=$dec_lanes --findings in/rtl.found -o in/rtl.v \
  "${files[@]/#/$rtl/}" > ref_rtl.log 2>&1
gatesyn ref --top rfc "${lib_flags[@]}" -G DEC_LANES=$dec_lanes --findings in/mutant.found -o in/mutant.v \
  "${files[@]/#/$mutant/}" > ref_mutant.log 2>&1
gatesyn --top rfc "${lib_flags[@]}" -G DEC_LANES=$dec_lanes --period 1000 --same-polarity --threads 4 \
  --stages in/stages -o in/net.v "${files[@]/#/$mutant/}" > synth.log 2>&1

# The netlist is proved against the mutant first, so that the second proof
# speaks of the mutant and not of what synthesis made of it.
quoted=$(printf "'%s', " "${libs[@]}")
status=0
for golden in mutant rtl; do
  reset_keys=""
  [ "$mode" = replace ] || reset_keys="reset: {core_rst_n: 0, ring_rst_n: 0}
reset_cycles: $reset_cycles"
  cat > job_$golden.yaml <<JOB
input_paths:
  - ['in/$golden.v', 'in/$golden.v.boxes']
  - ['in/net.v', 'in/$golden.v.boxes']
verilog_design1_top: 'rfc'
verilog_design2_top: 'rfc'
liberty_files: [${quoted%, }]
mode: $mode
$reset_keys
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: 1800
threads: 4
report_json: report_$golden.json
log_file: equiv_$golden.log
JOB
  code=0
  eqcheck --config job_$golden.yaml > eqcheck_$golden.out 2>&1 || code=$?
  echo "$golden: exit $code, $(grep -m1 'Verdict' eqcheck_$golden.out || tail -1 eqcheck_$golden.out)"
  [ $code -eq 0 ] || status=1
done
exit $status

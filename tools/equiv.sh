#!/bin/bash
# Equivalence of the placed netlist with the RTL, in functional mode
# usage: tools/equiv.sh BUILD_DIR DEC_LANES SOURCES..
set -euo pipefail

build=$(realpath "$1")
dec_lanes=$2
shift 2
sources=("$@")
for source in "${sources[@]}"; do
  sources_abs+=("$(realpath "$source")")
done

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down.
work=$build/equiv
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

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

# The scan outputs are left off both sides, and scan_en is held low.
gatesyn ref --top rfc "${lib_flags[@]}" -G DEC_LANES="$dec_lanes" --remove-port scan_out \
  --findings in/ref.found -o in/ref.v "${sources_abs[@]}"
python3 - "$build/3_place.v" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
ports = [port.strip() for port in head.split("(", 1)[1].split(",")]
ports = [port for port in ports if port != "scan_out"]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(ports)
body, count = re.subn(r"^(\s*)output \[7:0\] scan_out;", r"\1wire [7:0] scan_out;", body, flags=re.M)
if count != 1:
    sys.exit("equiv: no scan_out port in the placed netlist")
open(sys.argv[2], "w").write(head + ");" + body)
PY
cp -r "$build/synth_stages" in/stages

quoted=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rfc'
verilog_design2_top: 'rfc'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: 3600
threads: 8
report_json: report.json
log_file: equiv.log
JOB

eqcheck --config job.yaml

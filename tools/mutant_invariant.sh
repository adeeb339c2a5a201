#!/bin/bash
# Invariant proof that a mutant's changed expression never differs from the RTL's
# usage: tools/mutant_invariant.sh MUTANT WORK_DIR
set -euo pipefail

root=$(realpath "$(dirname "$0")/..")
mutant=$1
work=$(realpath -m "$2")
patch_file=$root/tests/cases/$mutant.patch
proof=$root/tests/cases/${mutant}_proof.sv
job=$root/tests/cases/$mutant.sby

# The proof restates the patch's change, so the patch must still fit rtl/.
module=$(sed -n 's|^+++ b/rtl/\(.*\.sv\)$|\1|p' "$patch_file")
[ -n "$module" ] || { echo "no rtl file named in $patch_file"; exit 1; }
patch -d "$root" -p1 --dry-run --batch --forward < "$patch_file" > /dev/null \
  || { echo "$mutant.patch no longer applies to rtl/$module"; exit 1; }

rm -rf "$work"
mkdir -p "$work"
cp "$root/rtl/rfc_pkg.sv" "$proof" "$job" "$work/"
mv "$work/${mutant}_proof.sv" "$work/proof.sv"

# gated clocks as enables
# The solver takes one clock. A register on a gated clock becomes a register on clk that loads
# when the gate's enable is high, which is what the kit's gate does with scan_en low.
cp "$root/rtl/$module" "$work/$module"
for gated in $(sed -n 's/.*\.gated_clk(\([A-Za-z_0-9]*\)).*/\1/p' "$root/rtl/$module"); do
  sed -i "s/@(posedge $gated)/@(posedge clk) if ($gated)/" "$work/$module"
done
if grep -q '@(posedge [A-Za-z_0-9]*_clk)' "$work/$module"; then
  echo "a register of rtl/$module is still on a gated clock"
  exit 1
fi
cat > "$work/clock_gate.sv" <<'GATE'
module rfc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = enable | test_enable;
endmodule
GATE

cd "$work"
code=0
sby -f "$mutant.sby" > sby.log 2>&1 || code=$?
grep -E 'summary: +(failed|reached|unreached)|DONE' sby.log || tail -5 sby.log
echo "$mutant: exit $code"
[ $code -eq 0 ] && grep -q 'DONE (PASS, rc=0)' sby.log

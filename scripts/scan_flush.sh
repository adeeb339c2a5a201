#!/bin/bash
# Scan flush of a compiled netlist, with chain lengths from a stitch report
# usage: scripts/scan_flush.sh SIMULATION REPORT NETLIST
set -uo pipefail

simulation=$1
report=$2
netlist=$3
chains=8

fail() {
  echo "scan flush: $*"
  echo "0 passed, $chains failed"
  exit 1
}

[ -x "$simulation" ] || fail "no simulation at $simulation"
[ -f "$report" ] || fail "no stitch report at $report"
[ -f "$netlist" ] || fail "no netlist at $netlist"

# chain lengths
declare -A length
total=0
while read -r chain flops; do
  [ -z "${length[$chain]:-}" ] || fail "chain $chain appears twice in $report"
  length[$chain]=$flops
  total=$((total + flops))
done < <(sed -n 's/^scan chain \([0-9][0-9]*\): \([0-9][0-9]*\) flops, last .*/\1 \2/p' "$report")
arguments=()
for ((chain = 0; chain < chains; chain++)); do
  [ -n "${length[$chain]:-}" ] || fail "no length for chain $chain in $report"
  arguments+=("+length$chain=${length[$chain]}")
done
[ ${#length[@]} -eq $chains ] || fail "$report lists ${#length[@]} chains, not $chains"

# The report must describe this netlist: every scan flop on some chain, but
# the spare flops whose SI is still on a tie net of their own group.
scan_flops=$(awk '
  /^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]* / {name = $2; si = ""; open = 1}
  open && match($0, /\.SI\([^)]*\)/) {si = substr($0, RSTART + 4, RLENGTH - 5)}
  open && /\);$/ {
    open = 0
    if (match(name, /^spare_g[0-9]+_/) && si ~ ("^" substr(name, 1, RLENGTH) "(low|high)$")) next
    count++
  }
  END {print count + 0}' "$netlist")
[ "$scan_flops" -eq "$total" ] || fail "$netlist has $scan_flops scan flops, the chains of $report $total"
echo "scan flush: $chains chains, $total scan flops"

# shift
log=$(mktemp)
"$simulation" "${arguments[@]}" +verilator+rand+reset+2 +verilator+seed+7 > "$log" 2>&1
code=$?
grep -E '^(pass|FAIL) chain|passed, .* failed|%Error|%Fatal' "$log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
rm -f "$log"
[ $code -eq 0 ] && [ "$summary" = "$chains passed, 0 failed" ]

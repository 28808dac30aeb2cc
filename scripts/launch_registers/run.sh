#!/usr/bin/env bash
# Regressor launch registers
set -uo pipefail

passed=0
trap '[ $passed = 1 ] && echo "LAUNCH REGISTERS PASS" || echo "LAUNCH REGISTERS FAIL"' EXIT

fail() {
  echo "launch_registers: $1"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlists=("$@")
[ ${#netlists[@]} -gt 0 ] || netlists=("${BUILD:-build}/apec/1_synth.v")
command -v tclsh > /dev/null || fail "tclsh is not on the path"

# Read each side's partitions from the block set-up
sides=$(tclsh <<<'source blocks/apec/setup.tcl; puts "$left_partitions|$right_partitions"') \
  || fail "blocks/apec/setup.tcl could not be read"
left=${sides%|*}
right=${sides#*|}
[ -n "$left" ] && [ -n "$right" ] || fail "no partitions on a side in blocks/apec/setup.tcl"

# Trace each partition's launched inputs to their flops
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
  echo "launch_registers: reading $netlist"
  python3 scripts/launch_registers/check.py --netlist "$netlist" --top apec --left $left --right $right \
    || fail "$netlist does not launch each side from its own registers"
done
passed=1

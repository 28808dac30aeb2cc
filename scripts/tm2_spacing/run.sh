#!/usr/bin/env bash
# TopMetal2 wide line spacing
set -uo pipefail

passed=0
trap '[ $passed = 1 ] && echo "TM2 SPACING PASS" || echo "TM2 SPACING FAIL"' EXIT

fail() {
  echo "tm2_spacing: $1"
  exit 1
}

layout=${1:-build/apec/6_final.gds}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
[ -f "$layout" ] || fail "no layout $layout"
python=${PYTHON_EXE:-python3}
out=build/tm2_spacing/$(basename "$(dirname "$layout")")
mkdir -p "$out"

# Read the shapes of a database
if [[ "$layout" == *.odb ]]; then
  DATABASE=$layout BOXES=$out/boxes.txt timeout 600 openroad -no_init -threads 4 -exit \
    scripts/tm2_spacing/boxes.tcl > "$out/boxes.log" 2>&1 || fail "openroad could not read $layout, see $out/boxes.log"
  grep '^tm2_spacing:' "$out/boxes.log"
  layout=$out/boxes.txt
fi

# Check the spacing
echo "tm2_spacing: checking $layout"
timeout 1800 "$python" scripts/tm2_spacing/check.py "$layout" "$out/violations.txt" || \
  fail "see $out/violations.txt"
passed=1

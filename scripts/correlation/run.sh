#!/usr/bin/env bash
# Parasitics correlation
set -uo pipefail

passed=0
trap '[ $passed = 1 ] && echo "CORRELATION PASS" || echo "CORRELATION FAIL"' EXIT

fail() {
  echo "correlation: $1"
  exit 1
}

record=0
if [ "${1:-}" = --record ]; then
  record=1
  shift
fi
[ $# -eq 1 ] || fail "usage: scripts/correlation/run.sh [--record] BLOCK"
block=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}
block_dir=$build/$block
tech=$build/tech
out=${OUT:-build/correlation/$block}
period=7.142
endpoints=200
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v openroad > /dev/null || fail "openroad is not on the path"
[ -f blocks/$block/clock.tcl ] || fail "no block $block"

# Check the inputs
for file in $block_dir/6_final.odb $block_dir/6_final_slow.spef $block_dir/6_final_fast.spef \
  $tech/setup.tcl $tech/rc.tcl $tech/routing.tcl constraints/$block/func.sdc; do
  [ -s "$file" ] || fail "missing $file"
done
for corner in slow:1.12 fast:0.88; do
  spef=$block_dir/6_final_${corner%:*}.spef
  grep -q -m1 "^\*C_UNIT ${corner#*:} PF" "$spef" || fail "$spef does not scale capacitance by ${corner#*:}"
done
[ "$block_dir/6_final_slow.spef" -nt "$block_dir/6_final.odb" ] || fail "$block_dir/6_final_slow.spef is older than 6_final.odb"
views=""
if [ "$block" = apec ]; then
  for corner in slow fast; do
    view=$build/apec_channel/apec_channel_$corner.lib
    [ -s "$view" ] || fail "no partition view $view"
    views+=" $view"
  done
fi

# Pick the global-route layer RC
global_rc=${GLOBAL_ROUTE_RC-flow/layer_rc_global_route.tcl}
[ -s "$global_rc" ] || fail "missing global-route layer RC '$global_rc'"
rm -rf "$out"
mkdir -p "$out"

# Time the extracted side, then route and estimate the same netlist
for side in extract estimate; do
  echo "correlation: $side side of $block_dir/6_final.odb, log in $out/$side.log"
  BLOCK=$block SIDE=$side OUT=$out DATABASE=$block_dir/6_final.odb TECH_DIR=$tech OUT_DIR=$block_dir \
    SPEF_SLOW=$block_dir/6_final_slow.spef SPEF_FAST=$block_dir/6_final_fast.spef ENDPOINTS=$endpoints \
    SDC_FILE=constraints/$block/func.sdc PARTITION_VIEWS="$views" GLOBAL_ROUTE_RC="$global_rc" \
    timeout 5400 openroad -no_init -threads 4 -exit scripts/correlation/correlation.tcl > "$out/$side.log" 2>&1
  status=$?
  grep '^correlation:' "$out/$side.log"
  [ $status -eq 0 ] || fail "openroad stopped on the $side side (status $status), see $out/$side.log"
  grep -q "^correlation: $side: done" "$out/$side.log" || fail "the $side side stopped early, see $out/$side.log"
done

# Compare
adjustments=$(sed -n 's/^set layer_adjustments {\(.*\)}/\1/p' blocks/$block/clock.tcl)
critical=$(sed -n 's/^set critical_nets_percentage //p' blocks/$block/clock.tcl)
python3 scripts/correlation/compare.py --out "$out" --block $block --period $period --endpoints $endpoints \
  --database "$block_dir/6_final.odb" --spef "$block_dir/6_final_slow.spef" --rc "$tech/rc.tcl" \
  --global-route-rc "$global_rc" --routing "$tech/routing.tcl" \
  --adjustments "the block's layer adjustments {${adjustments}} and ${critical}% critical nets" \
  --views "${views# }" | tee "$out/summary.txt"
status=${PIPESTATUS[0]}
grep -q '^Targets ' "$out/summary.txt" || fail "the comparison stopped early"

# Record the result, met or not
if [ $record = 1 ]; then
  { echo "Written by scripts/correlation/run.sh --record $block"; echo; cat "$out/summary.txt"; } > "runs/correlation_$block.txt"
  echo "correlation: wrote runs/correlation_$block.txt"
fi
[ $status -eq 0 ] || exit 1
passed=1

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
period=7.142
endpoints=200
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Pick the databases
routed=""
for database in 6_final.odb 5_route.odb; do
  if [ -f "$block_dir/$database" ]; then
    routed=$block_dir/$database
    break
  fi
done
[ -n "$routed" ] || fail "no routed database of $block in $build"
estimated=$block_dir/5_1_grt.odb
[ -f "$estimated" ] || estimated=$routed
spef=${SPEF:-}
if [ -z "$spef" ]; then
  for file in build/signoff/$block/parasitics/*slow*.spef; do
    [ -f "$file" ] && [ "$file" -nt "$routed" ] && spef=$file
  done
fi
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics file $spef"
views=""
if [ "$block" = apec ]; then
  for corner in slow fast; do
    view=$build/apec_channel/apec_channel_$corner.lib
    [ -f "$view" ] || fail "no partition view $view"
    views+=" $view"
  done
fi
out=build/correlation/$block
rm -rf "$out"
mkdir -p "$out"

# Time both sides
for side in extract estimate; do
  database=$routed
  [ $side = estimate ] && database=$estimated
  echo "correlation: timing $database ($side), log in $out/$side.log"
  SIDE=$side DATABASE=$database OUT=$out SPEF=$spef ENDPOINTS=$endpoints TECH_DIR=$build/tech \
    SDC_FILE=constraints/$block/func.sdc PARTITION_VIEWS="$views" \
    timeout 3600 openroad -no_init -threads 4 -exit scripts/correlation/correlation.tcl > "$out/$side.log" 2>&1
  status=$?
  grep '^correlation:' "$out/$side.log"
  [ $status -eq 0 ] || fail "openroad failed on the $side side (status $status), see $out/$side.log"
done

# Compare
tclsh scripts/correlation/compare.tcl "$out" $period $endpoints $block "$routed" "$estimated" "${spef:-OpenRCX}" \
  | sed "s/ *$//" | tee "$out/summary.txt"
status=${PIPESTATUS[0]}
grep -q '^The largest difference' "$out/summary.txt" || fail "the comparison stopped early"

# Record the result, met or not
if [ $record = 1 ]; then
  { echo "Written by scripts/correlation/run.sh --record $block"; echo; cat "$out/summary.txt"; } > "runs/correlation_$block.txt"
  echo "correlation: wrote runs/correlation_$block.txt"
fi
[ $status -eq 0 ] || exit 1
passed=1

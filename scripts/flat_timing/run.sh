#!/usr/bin/env bash
# Flat timing across the partitions
set -uo pipefail

passed=0
trap '[ $passed = 1 ] && echo "FLAT TIMING PASS" || echo "FLAT TIMING FAIL"' EXIT

fail() {
  echo "flat_timing: $1"
  exit 1
}

estimate=0
if [ "${1:-}" = --estimate ]; then
  estimate=1
  shift
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}
tech_dir=$build/tech
[ -f "$tech_dir/setup.tcl" ] || fail "no technology set-up in $tech_dir"
out=build/flat_timing
mkdir -p "$out"

# Gather the views
# With --estimate, each level's latest placed database stands in for its final views, with parasitics
# estimated from placement, so that the flat session can be tried before the top is routed.
views=$out/views
rm -rf "$views"
mkdir -p "$views" "$out/estimate"
for level in apec apec_channel; do
  if [ $estimate = 1 ]; then
    database=""
    for stage in 4_cts 3_place; do
      if [ -f "$build/$level/$stage.odb" ]; then
        database=$build/$level/$stage.odb
        break
      fi
    done
    [ -n "$database" ] || fail "no placed database of $level in $build"
    echo "flat_timing: estimating $database"
    DATABASE=$database TECH_DIR=$tech_dir VIEW=$out/estimate/$level timeout 1200 openroad -no_init -threads 4 -exit \
      scripts/flat_timing/estimate.tcl > "$out/estimate_$level.log" 2>&1 || \
      fail "openroad failed on $database, see $out/estimate_$level.log"
    sources=("$out/estimate/$level.v" "$out/estimate/${level}_slow.spef" "$out/estimate/${level}_fast.spef")
  else
    sources=("$build/$level/6_final.v" "$build/$level/6_final_slow.spef" "$build/$level/6_final_fast.spef")
  fi
  targets=("$views/$level.v" "$views/${level}_slow.spef" "$views/${level}_fast.spef")
  for i in 0 1 2; do
    [ -f "${sources[$i]}" ] || fail "no ${sources[$i]}"
    if [ $level = apec_channel ]; then
      python3 scripts/flat_timing/plain_names.py "${sources[$i]}" "${targets[$i]}" || fail "could not rename ${sources[$i]}"
    else
      ln -s "$root/${sources[$i]}" "${targets[$i]}"
    fi
  done
done

# Time each mode
# Each mode gets a session of its own, because sta's read_sdc -mode let the second mode's clocks
# replace the first's in one session.
failures=0
for mode in func shift; do
  echo "flat_timing: timing mode $mode, log in $out/$mode.log"
  MODE=$mode TOP_NETLIST=$views/apec.v PARTITION_NETLIST=$views/apec_channel.v VIEWS=$views TECH_DIR=$tech_dir \
    timeout 3600 sta -no_init -no_splash -threads 4 -exit scripts/flat_timing/flat.tcl > "$out/$mode.log" 2>&1
  status=$?
  grep '^flat_timing:' "$out/$mode.log"
  case $status in
    0) ;;
    1) failures=$((failures + 1)) ;;
    *) fail "sta failed in mode $mode (status $status), see $out/$mode.log" ;;
  esac
  grep -q "^flat_timing: $mode: done" "$out/$mode.log" || fail "sta stopped early in mode $mode, see $out/$mode.log"
  unread=$(grep -c '^Warning 16[0-9][0-9]: .*spef' "$out/$mode.log")
  [ "$unread" -eq 0 ] || fail "$unread SPEF warnings in mode $mode, such as $(grep -m1 '^Warning 16[0-9][0-9]: .*spef' "$out/$mode.log")"
done
[ $estimate = 0 ] || echo "flat_timing: parasitics are estimated from placement, so this is no sign-off result"
[ $failures -eq 0 ] || fail "$failures modes with negative slack or no paths"
passed=1

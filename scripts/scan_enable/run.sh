#!/usr/bin/env bash
# Scan enable settling
set -uo pipefail

passed=0
trap '[ $passed = 1 ] && echo "SCAN ENABLE PASS" || echo "SCAN ENABLE FAIL"' EXIT

fail() {
  echo "scan_enable: $1"
  exit 1
}

estimate=0
if [ "${1:-}" = --estimate ]; then
  estimate=1
  shift
fi
[ $# -ge 1 ] || fail "usage: scripts/scan_enable/run.sh [--estimate] BLOCK [DATABASE]"
block=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}
block_dir=$build/$block
tech=$build/tech
out=${OUT:-build/scan_enable/$block}
sdc=constraints/$block/shift.sdc
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v openroad > /dev/null || fail "openroad is not on the path"
for file in $tech/setup.tcl $tech/rc.tcl $sdc; do
  [ -s "$file" ] || fail "missing $file"
done

# Derive the settling limit
# The tester may change scan_en as late as it changes any other shift input, so the enable has the
# shift period less the tester's input delay to reach every SCE pin.
period=$(sed -n 's/^create_clock .*-period \([0-9.]*\) .*/\1/p' "$sdc" | sort -g | head -1)
budget=$(sed -n 's/^set_input_delay .* -max \([0-9.]*\) .*/\1/p' "$sdc" | sort -g | tail -1)
[ -n "$period" ] && [ -n "$budget" ] || fail "no shift period or input delay in $sdc"
limit=${SETTLING_LIMIT:-$(awk -v period="$period" -v budget="$budget" 'BEGIN { printf "%.3f", period - budget }')}
echo "scan_enable: shift period $period ns, tester's input delay $budget ns, settling limit $limit ns"

# Pick the database and its parasitics
if [ $estimate = 1 ]; then
  database=${2:-}
  if [ -z "$database" ]; then
    for stage in 4_cts 3_place; do
      [ -f "$block_dir/$stage.odb" ] && { database=$block_dir/$stage.odb; break; }
    done
  fi
  [ -n "$database" ] && [ -f "$database" ] || fail "no placed database of $block in $build"
  parasitics=placement
  propagated=1
  [[ "$(basename "$database")" == 3_* ]] && propagated=0
else
  database=${2:-$block_dir/6_final.odb}
  [ -s "$database" ] || fail "no database $database"
  for corner in slow fast; do
    spef=${database%.odb}_$corner.spef
    [ -s "$spef" ] || fail "missing $spef"
    [ "$spef" -nt "$database" ] || fail "$spef is older than $database"
  done
  parasitics=spef
  propagated=1
fi

# Read the partition views at the top
views=""
if [ "$block" = apec ]; then
  for corner in slow fast; do
    view=$build/apec_channel/apec_channel_$corner.lib
    if [ -s "$view" ]; then
      views+=" $view"
    elif [ $estimate = 1 ]; then
      echo "scan_enable: no $view, so the partitions' scan_en pins are not timed"
    else
      fail "no partition view $view"
    fi
  done
fi

# Time the enable
mkdir -p "$out"
log=$out/scan_enable.log
echo "scan_enable: timing scan_en in $database, log in $log"
BLOCK=$block DATABASE=$database TECH_DIR=$tech SDC_FILE=$sdc PARASITICS=$parasitics PROPAGATED=$propagated \
  SPEF_SLOW=${database%.odb}_slow.spef SPEF_FAST=${database%.odb}_fast.spef PARTITION_VIEWS="$views" \
  SETTLING_LIMIT=$limit timeout 1800 openroad -no_init -threads ${THREADS:-4} -exit scripts/scan_enable/scan_enable.tcl \
  > "$log" 2>&1
status=$?
grep '^scan_enable:' "$log"
[ $status -eq 0 ] || fail "openroad stopped (status $status), see $log"
grep -q '^scan_enable: done' "$log" || fail "the session stopped early, see $log"
passed=1

#!/usr/bin/env bash
# Power grid current density
set -uo pipefail

passed=0
trap '[ $passed = 1 ] && echo "EM PASS" || echo "EM FAIL"' EXIT

fail() {
  echo "em: $1"
  exit 1
}

usage="usage: scripts/em/run.sh [--activity FILE] DATABASE [VCD SCOPE]"
activity=""
activity_given=0
if [ "${1:-}" = --activity ]; then
  [ $# -ge 3 ] || fail "$usage"
  activity=$2
  activity_given=1
  shift 2
fi
[ $# -ge 1 ] || fail "$usage"
database=$1
vcd=${2:-}
scope=${3:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
[ -f "$database" ] || fail "no database $database"
[ -z "$vcd" ] || [ -f "$vcd" ] || fail "no activity file $vcd"
[ -z "$vcd" ] || [ -n "$scope" ] || fail "give the VCD's scope of the design"
[ $activity_given = 0 ] || [ -z "$vcd" ] || fail "give either --activity or a VCD, not both"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
build=$(dirname "$(dirname "$database")")
block=$(basename "$(dirname "$database")")
tech_dir=${TECH_DIR:-$build/tech}
[ -f "$tech_dir/setup.tcl" ] || fail "no technology set-up in $tech_dir"
[ -f "constraints/$block/func.sdc" ] || fail "no constraints for $block"

# Choose the activity
# Sign-off writes the testbench's activity as set_power_pin_activity lines. It is taken unasked
# only when it was written after the database, so that it describes this netlist.
signoff_activity=$build/signoff/$block/activity/activity.tcl
if [ $activity_given = 1 ]; then
  [ -f "$activity" ] && [ -r "$activity" ] || fail "cannot read activity file $activity"
  echo "em: activity from $activity"
elif [ -n "$vcd" ]; then
  echo "em: activity from $vcd under $scope"
elif [ -f "$signoff_activity" ] && [ "$signoff_activity" -nt "$database" ]; then
  [ -r "$signoff_activity" ] || fail "cannot read activity file $signoff_activity"
  activity=$signoff_activity
  echo "em: activity from $activity, written after the database"
elif [ -f "$signoff_activity" ]; then
  echo "em: default activity, because $signoff_activity is older than the database"
else
  echo "em: default activity, because there is no $signoff_activity"
fi

em_dir=${EM_DIR:-build/em}
out=$em_dir/$block
rm -rf "$out"
mkdir -p "$out"

# Find the partition views and power
views=""
partition_power=""
if [ "$block" = apec ]; then
  for corner in slow fast; do
    view=$build/apec_channel/apec_channel_$corner.lib
    [ -f "$view" ] || fail "no partition view $view"
    views+=" $view"
  done
  power_file=$em_dir/apec_channel/power.txt
  [ -f "$power_file" ] || fail "no $power_file: check the partition first"
  partition_power=$(cat "$power_file")
  [ $(wc -w <<<"$partition_power") -eq 4 ] || fail "unread partition power in $power_file"
fi

# Solve the grid
echo "em: solving the grid of $database, log in $out/em.log"
DATABASE=$database OUT=$out TECH_DIR=$tech_dir SDC_FILE=constraints/$block/func.sdc PARTITION_VIEWS="$views" \
  PARTITION_POWER="$partition_power" \
  VCD=$vcd VCD_SCOPE=$scope ACTIVITY=$activity timeout 3600 openroad -no_init -threads 4 -exit scripts/em/em.tcl > "$out/em.log" 2>&1
status=$?
grep -E '^em: |PSM-' "$out/em.log"
[ $status -eq 0 ] || fail "openroad failed (status $status), see $out/em.log"

# Compare the currents with the limits
nets=$(tclsh <<<"source $tech_dir/setup.tcl; puts \$power_nets")
python3 scripts/em/density.py --out "$out" --nets $nets --corners slow fast || exit 1
passed=1

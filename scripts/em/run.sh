#!/usr/bin/env bash
# Power grid current density
set -uo pipefail

passed=0
trap '[ $passed = 1 ] && echo "EM PASS" || echo "EM FAIL"' EXIT

fail() {
  echo "em: $1"
  exit 1
}

[ $# -ge 1 ] || fail "usage: scripts/em/run.sh DATABASE [VCD SCOPE]"
database=$1
vcd=${2:-}
scope=${3:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
[ -f "$database" ] || fail "no database $database"
[ -z "$vcd" ] || [ -f "$vcd" ] || fail "no activity file $vcd"
[ -z "$vcd" ] || [ -n "$scope" ] || fail "give the VCD's scope of the design"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
build=$(dirname "$(dirname "$database")")
block=$(basename "$(dirname "$database")")
tech_dir=${TECH_DIR:-$build/tech}
[ -f "$tech_dir/setup.tcl" ] || fail "no technology set-up in $tech_dir"
[ -f "constraints/$block/func.sdc" ] || fail "no constraints for $block"
out=build/em/$block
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
  power_file=build/em/apec_channel/power.txt
  [ -f "$power_file" ] || fail "no $power_file: check the partition first"
  partition_power=$(cat "$power_file")
  [ $(wc -w <<<"$partition_power") -eq 4 ] || fail "unread partition power in $power_file"
fi

# Solve the grid
echo "em: solving the grid of $database, log in $out/em.log"
DATABASE=$database OUT=$out TECH_DIR=$tech_dir SDC_FILE=constraints/$block/func.sdc PARTITION_VIEWS="$views" \
  PARTITION_POWER="$partition_power" \
  VCD=$vcd VCD_SCOPE=$scope timeout 3600 openroad -no_init -threads 4 -exit scripts/em/em.tcl > "$out/em.log" 2>&1
status=$?
grep -E '^em: |PSM-' "$out/em.log"
[ $status -eq 0 ] || fail "openroad failed (status $status), see $out/em.log"

# Compare the currents with the limits
nets=$(tclsh <<<"source $tech_dir/setup.tcl; puts \$power_nets")
python3 scripts/em/density.py --out "$out" --nets $nets --corners slow fast || exit 1
passed=1

#!/usr/bin/env bash
# Hold buffer share
set -uo pipefail

passed=0
trap '[ $passed = 1 ] && echo "HOLD SHARE PASS" || echo "HOLD SHARE FAIL"' EXIT

fail() {
  echo "hold_share: $1"
  exit 1
}

[ $# -ge 1 ] || fail "usage: scripts/hold_share/run.sh DATABASE [DATABASE ...]"
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Check each level's database
for database in "$@"; do
  [ -f "$database" ] || fail "no database $database"
  tech_dir=${TECH_DIR:-$(dirname "$(dirname "$database")")/tech}
  [ -f "$tech_dir/cells.txt" ] || fail "no cell lists in $tech_dir"
  out=build/hold_share/$(basename "$(dirname "$database")")
  mkdir -p "$out"
  DATABASE=$database TECH_DIR=$tech_dir timeout 600 openroad -no_init -threads 4 -exit \
    scripts/hold_share/hold_share.tcl > "$out/hold_share.log" 2>&1
  status=$?
  grep '^hold_share:' "$out/hold_share.log"
  [ $status -eq 0 ] || fail "$database fails or could not be read (status $status), see $out/hold_share.log"
done
passed=1

#!/usr/bin/env bash
# Stage setup slack floors
set -uo pipefail

passed=0
trap '[ $passed = 1 ] && echo "STAGE FLOORS PASS" || echo "STAGE FLOORS FAIL"' EXIT

fail() {
  echo "stage_floors: $1"
  exit 1
}

[ $# -ge 1 ] || fail "usage: scripts/stage_floors/run.sh BLOCK [STAGE ...]"
block=$1
shift
stages=("$@")
[ ${#stages[@]} -gt 0 ] || stages=(place cts global_route route eco)
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}
block_dir=$build/$block
out=build/stage_floors/$block
mkdir -p "$out"
[ -d "$block_dir" ] || fail "no build of $block in $build"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Read the floors
floors=$(tclsh <<<'source flow/stage_floors.tcl; foreach stage [array names stage_floors] { puts "$stage $stage_floors($stage)" }') \
  || fail "flow/stage_floors.tcl could not be read"

# Find each stage's slack
# The flow writes a stage's report just before its database, so a report is taken as current when it
# is newer than the stage's input database. Otherwise the stage's own database is timed. The routed
# stages are always timed here on their own extraction, because extract_parasitics without read_spef
# leaves the timer without parasitics, and a report written so reads far better than the layout.
# Route is read before the routed ECO and the ECO on the final database, and neither stands in for
# the other.
failures=0
for stage in "${stages[@]}"; do
  floor=$(awk -v stage="$stage" '$1 == stage { print $2 }' <<<"$floors")
  [ -n "$floor" ] || fail "no floor for stage $stage"
  case $stage in
    place) candidates="3_1_global_place.odb:3_place.odb:place_timing.txt:placement" ;;
    cts) candidates="3_place.odb:4_cts.odb:cts_timing.txt:placement" ;;
    global_route) candidates="4_cts.odb:5_1_grt.odb:global_route_timing.txt:global_routing" ;;
    route) candidates="5_1_grt.odb:5_route.odb::extract" ;;
    eco) candidates="5_route.odb:6_final.odb::extract" ;;
    *) fail "unknown stage $stage" ;;
  esac
  slack=""
  for candidate in $candidates; do
    IFS=: read -r input database report parasitics <<<"$candidate"
    [ -f "$block_dir/$database" ] || continue
    if [ -n "$report" ] && [ -f "$block_dir/reports/$report" ] && \
       [ "$block_dir/reports/$report" -nt "$block_dir/$input" ]; then
      slack=$(awk '$1 == "setup_wns_slow_ns" { print $2 }' "$block_dir/reports/$report")
      [[ "$slack" =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || fail "no setup_wns_slow_ns in $block_dir/reports/$report"
      source_text="reports/$report"
      estimate=$(awk '$1 == "parasitics" { $1 = ""; print substr($0, 2) }' "$block_dir/reports/$report")
      [ -z "$estimate" ] || source_text+=", $estimate"
    else
      echo "stage_floors: timing $block_dir/$database with $parasitics parasitics"
      views=""
      if [ "$block" = apec ]; then
        for corner in slow fast; do
          view=$build/apec_channel/apec_channel_$corner.lib
          [ -f "$view" ] || fail "no partition view $view"
          views+=" $view"
        done
      fi
      BLOCK=$block STAGE=$stage DATABASE=$block_dir/$database PARASITICS=$parasitics OUT=$out \
        TECH_DIR=$build/tech SDC_FILE=constraints/$block/func.sdc PARTITION_VIEWS="$views" \
        timeout 1800 openroad -no_init -threads 4 -exit scripts/stage_floors/time_stage.tcl \
        > "$out/$stage.log" 2>&1 || fail "timing $database failed, see $out/$stage.log"
      slack=$(awk '$1 == "setup_wns_slow_ns" { print $2 }' "$out/$stage.log")
      [[ "$slack" =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || fail "no slack in $out/$stage.log"
      source_text="own timing of $database"
    fi
    break
  done
  if [ -z "$slack" ]; then
    echo "stage_floors: $stage has no database in $block_dir"
    failures=$((failures + 1))
    continue
  fi
  if awk -v slack="$slack" -v floor="$floor" 'BEGIN { exit !(slack >= floor) }'; then
    verdict=met
  else
    verdict=missed
    failures=$((failures + 1))
  fi
  printf 'stage_floors: %-12s %8s ns against %7s ns, %s (%s)\n' "$stage" "$slack" "$floor" "$verdict" "$source_text"
done

[ $failures -eq 0 ] || fail "$failures of ${#stages[@]} stages missed their floors or have no database"
passed=1

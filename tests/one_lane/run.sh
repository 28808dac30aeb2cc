#!/usr/bin/env bash
# One-lane bench: builds the apec bench with FILTER_LANES = 1 and runs every bench run of the
# design's list. Then it builds the bench again with the one-lane tap parity inverted, which
# must fail, so that the check is seen to catch a fault in the code that only one lane uses.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/one_lane
rm -rf "$work"
mkdir -p "$work/rtl" "$work/fault"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[[ -d $sram ]] || { echo "one_lane: no SRAM models under $sram"; echo "ONE LANE FAIL"; exit 1; }

# Design files, bench files and bench runs, from the design description
mapfile -t design_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mapfile -t bench_runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[[ ${design_files[0]} == rtl/apec_pkg.sv && ${#bench_runs[@]} -gt 0 ]] || {
  echo "one_lane: design.json does not start with the package or lists no bench run"; echo "ONE LANE FAIL"; exit 1; }

# The one-lane package
sed 's/localparam int FILTER_LANES = 2;/localparam int FILTER_LANES = 1;/' rtl/apec_pkg.sv > "$work/rtl/apec_pkg.sv"
grep -q "localparam int FILTER_LANES = 1;" "$work/rtl/apec_pkg.sv" || {
  echo "one_lane: FILTER_LANES = 2 not found in the package"; echo "ONE LANE FAIL"; exit 1; }

# The fault: the one-lane tap parity advances in every slot but the filter slots
sed 's/^      end else if (is_filter) begin$/      end else if (!(is_filter)) begin/' rtl/apec_tap_slice.sv > "$work/fault/apec_tap_slice.sv"
[[ $(diff rtl/apec_tap_slice.sv "$work/fault/apec_tap_slice.sv" | grep -c '^>') == 1 ]] || {
  echo "one_lane: the tap parity's filter condition was not found once in apec_tap_slice"; echo "ONE LANE FAIL"; exit 1; }

# Build the bench, with FILE=REPLACEMENT pairs for design files
build() {
  local dir=$1
  shift
  local files=("$work/rtl/apec_pkg.sv")
  local file
  for file in "${design_files[@]:1}"; do
    local use=$file
    local pair
    for pair in "$@"; do
      [[ ${pair%%=*} == "$file" ]] && use=${pair#*=}
    done
    files+=("$use")
  done
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -DFUNCTIONAL \
    --top-module apec_tb --Mdir "$dir" -o apec_tb \
    "${files[@]}" tests/unit/sg13g2_slgcp_1.v \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${bench_files[@]}" > "$dir.log" 2>&1 || { tail -30 "$dir.log"; echo "ONE LANE FAIL"; exit 1; }
}

# Run the bench once; the run passes with exit status 0, BENCH PASS and no failure
run_passes() {
  local binary=$1 log=$2
  shift 2
  local status=0
  timeout 300 "$binary" "$@" +period_ns="$period" > "$log" 2>&1 || status=$?
  [[ $status -eq 0 ]] && grep -qx "BENCH PASS" "$log" &&
    ! grep -qE "BENCH FAIL|ERROR|%Error|Assertion failed|%Fatal" "$log"
}

echo "one_lane: building the bench with FILTER_LANES = 1"
build "$work/obj"
status=0
for args in "${bench_runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' =' ',_')
  read -r -a plusargs <<< "$args"
  if run_passes "$work/obj/apec_tb" "$work/run_$name.log" "${plusargs[@]}"; then
    echo "one_lane: $args passed $(grep -E '^FIGURE sample_cycles' "$work/run_$name.log" || true)"
  else
    echo "one_lane: $args FAILED, the end of $work/run_$name.log:"
    tail -8 "$work/run_$name.log"
    status=1
  fi
done

echo "one_lane: building the bench with the tap parity fault"
build "$work/fault_obj" rtl/apec_tap_slice.sv="$work/fault/apec_tap_slice.sv"
read -r -a plusargs <<< "${bench_runs[0]}"
if run_passes "$work/fault_obj/apec_tb" "$work/fault_run.log" "${plusargs[@]}"; then
  echo "one_lane: ${bench_runs[0]} passed with the tap parity fault"
  status=1
elif ! grep -q "BENCH FAIL" "$work/fault_run.log"; then
  echo "one_lane: ${bench_runs[0]} with the tap parity fault ended without the bench's verdict:"
  tail -8 "$work/fault_run.log"
  status=1
else
  echo "one_lane: ${bench_runs[0]} failed with the tap parity fault, as it must ($(grep -c ERROR "$work/fault_run.log") errors)"
fi

if [[ $status -eq 0 ]]; then
  echo "ONE LANE PASS"
else
  echo "ONE LANE FAIL"
fi
exit $status

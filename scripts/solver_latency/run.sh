#!/usr/bin/env bash
# Solver result latency
set -uo pipefail

passed=0
trap '[ $passed = 1 ] && echo "SOLVER LATENCY PASS" || echo "SOLVER LATENCY FAIL"' EXIT

fail() {
  echo "solver_latency: $1"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${OUT:-build/solver_latency}
limit=${LIMIT:-198}
tests="workload saturated"
mkdir -p "$work"
command -v verilator > /dev/null || fail "verilator is not on the path"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# Build the system testbench with the probe bound into the top
# The probe counts from the accept of an update block's last sample to index 10 at the partition
# ports, with the counter of the solver_deadline assertion.
modules="apec_pkg apec_sync apec_reset_sync apec_clock_gate apec_sram_256x32 apec_sram_64x64
  apec_stream_input apec_rx_fifo apec_history apec_sequencer apec_gram apec_reciprocal apec_solver
  apec_residual_output apec_tap_slice apec_combine apec_error_history apec_channel apec"
files=()
for module in $modules; do
  files+=("rtl/$module.sv")
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
echo "solver_latency: building the testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -DFUNCTIONAL -Irtl -Itb \
  --top-module apec_tb --Mdir "$work/obj" -o bench \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/unit/sg13g2_slgcp_1.v \
  "${files[@]}" tb/apec_ref_pkg.sv tb/apec_tb.sv scripts/solver_latency/latency_probe.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the build failed, see $work/build.log"; }

# Run the tests with update blocks
worst=0
for test in $tests; do
  echo "solver_latency: running $test"
  "$work/obj/bench" +verilator+seed+1 +test=$test +period_ns=7.142 > "$work/$test.log" 2>&1
  grep -q "^BENCH PASS" "$work/$test.log" || fail "$test did not pass, see $work/$test.log"
  line=$(grep "^LATENCY " "$work/$test.log") || fail "no latency line in $work/$test.log"
  read -r _ _ jobs _ cycles <<< "$line"
  [[ $jobs =~ ^[0-9]+$ && $cycles =~ ^[0-9]+$ ]] || fail "unparsed line '$line'"
  [ "$jobs" -gt 0 ] || fail "$test ran no solver job"
  echo "solver_latency: $test: $jobs jobs, worst $cycles cycles from the accept to index 10"
  [ "$cycles" -gt "$worst" ] && worst=$cycles
done

echo "solver_latency: worst $worst cycles, limit $limit at the partition ports"
[ "$worst" -le "$limit" ] || fail "$worst cycles exceed $limit"
passed=1

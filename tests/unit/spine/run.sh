#!/usr/bin/env bash
# Spine smoke test: builds the top with the kit SRAM models and runs it from two random starts.
# Files in $STUB_DIR replace the RTL files of the same name.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=build/spine_rtl/sim
mkdir -p "$work"

modules="apec_pkg apec_sync apec_reset_sync apec_clock_gate apec_sram_256x32 apec_sram_64x64
  apec_stream_input apec_rx_fifo apec_history apec_sequencer apec_gram apec_reciprocal apec_solver
  apec_residual_output apec_tap_slice apec_combine apec_error_history apec_channel apec"
files=()
for module in $modules; do
  if [[ -n "${STUB_DIR:-}" && -f "$STUB_DIR/$module.sv" ]]; then
    files+=("$STUB_DIR/$module.sv")
  elif [[ -f "rtl/$module.sv" ]]; then
    files+=("rtl/$module.sv")
  fi
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

echo "spine smoke: building with ${#files[@]} design files"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -DFUNCTIONAL \
  --top-module spine_tb --Mdir "$work/obj" -o spine_tb \
  "${files[@]}" tests/unit/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/unit/spine/spine_tb.sv > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

status=0
for seed in 1 2; do
  echo "spine smoke: run from random start $seed"
  "$work/obj/spine_tb" +verilator+seed+$seed +verilator+rand+reset+2 | tee "$work/run$seed.log"
  grep -q '^SPINE PASS' "$work/run$seed.log" || status=1
done

# Outputs that differ between the two starts depend on a register that no reset reaches.
if [[ $(grep '^SIGNATURE' "$work/run1.log") != $(grep '^SIGNATURE' "$work/run2.log") ]]; then
  echo "spine smoke: outputs differ between random starts"
  status=1
fi

if [[ $status -eq 0 ]]; then
  echo "spine smoke: PASS"
else
  echo "spine smoke: FAIL"
fi
exit $status

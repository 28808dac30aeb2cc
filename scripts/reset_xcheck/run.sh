#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: scripts/reset_xcheck/run.sh BLOCK NETLIST|rtl [MORE_NETLISTS ...]" >&2
  echo "RESET XCHECK FAIL"
  exit 2
fi
block=$1
netlist=$2
shift 2
more=("$@")

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/reset_xcheck/$block
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
srams="RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
bench=scripts/reset_xcheck/${block}_tb.sv
started=$SECONDS

fail() {
  echo "reset_xcheck: $1"
  echo "RESET XCHECK FAIL"
  exit 1
}

step() {
  echo "reset_xcheck: $1 ($((SECONDS - started)) s)"
}

[ -f "$bench" ] || fail "no bench $bench for $block"

# Write the RTL as plain Verilog
# Icarus can't read every construct of the RTL, so yosys elaborates it and writes the processes out
# again, with the SRAM and clock gate cells left for the kit's models.
if [ "$netlist" = rtl ]; then
  design=designs/$block.json
  if [ ! -f "$design" ] && [ "$block" = apec ]; then
    design=design.json
  fi
  [ -f "$design" ] || fail "no design description for $block"
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
    fail "cannot read $design"
  step "elaborating the RTL of $block"
  commands="read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  for sram in $srams; do
    commands+="; read_liberty -lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib"
  done
  commands+="; read_slang --top $block --ignore-assertions --no-implicit-memories $files"
  commands+="; setattr -unset init; hierarchy -top $block; proc; bwmuxmap; opt_clean"
  commands+="; write_verilog -noattr $out/${block}_rtl.v"
  yosys -q -l "$out/elaborate.log" -p "$commands" > /dev/null || fail "yosys failed, see $out/elaborate.log"
  netlist=$out/${block}_rtl.v
elif [[ "$netlist" == *.odb ]]; then
  step "writing the netlist of $netlist"
  DATABASE=$netlist NETLIST=$out/$block.v openroad -no_init -threads 4 -exit scripts/scan_flush/write_netlist.tcl \
    > "$out/write_netlist.log" 2>&1 || fail "openroad failed, see $out/write_netlist.log"
  netlist=$out/$block.v
fi
for file in "$netlist" "${more[@]}"; do
  [ -f "$file" ] || fail "no netlist $file"
done

# Compile with the kit's cell and SRAM models
step "compiling $netlist ${more[*]}"
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for sram in $srams; do
  models+=("$kit/sg13g2_sram/verilog/$sram.v")
done
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$out/xcheck.vvp" rtl/apec_pkg.sv "$bench" "$netlist" \
  "${more[@]}" "${models[@]}" > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log"
[ $status -eq 0 ] || fail "iverilog failed"

# Simulate reset and the idle cycles after it
step "simulating"
vvp -n "$out/xcheck.vvp" | tee "$out/simulate.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "vvp failed"
grep -q "^reset_xcheck: no control output unknown" "$out/simulate.log" || fail "a control output was unknown"

step "done"
echo "RESET XCHECK PASS"

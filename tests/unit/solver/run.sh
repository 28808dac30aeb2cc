#!/usr/bin/env bash
# Solver and Gram unit test
set -euo pipefail

cd "$(dirname "$0")/../../.."
build=build/solver_rtl
mkdir -p "$build"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell"
sources=(rtl/apec_pkg.sv rtl/apec_clock_gate.sv rtl/apec_reciprocal.sv rtl/apec_solver.sv rtl/apec_gram.sv)
vectors=${1:-tests/cases/solver_vectors.hex}

echo "lint apec_solver and apec_gram"
for top in apec_solver apec_gram; do
  verilator --lint-only -Wall -Wno-SPECIFYIGN -Irtl tests/unit/solver/lint.vlt \
    "$cells/verilog/sg13g2_udp.v" "$cells/verilog/sg13g2_stdcell.v" "${sources[@]}" --top-module "$top"
done

echo "build the testbench"
verilator --binary --timing -j 4 -Wno-SPECIFYIGN -Wno-fatal -Irtl tests/unit/solver/lint.vlt \
  --Mdir "$build/obj_dir" --top-module solver_tb -o solver_tb \
  "$cells/verilog/sg13g2_udp.v" "$cells/verilog/sg13g2_stdcell.v" "${sources[@]}" \
  tests/unit/solver/solver_tb.sv > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

echo "run the testbench on $vectors"
"$build/obj_dir/solver_tb" +vectors="$vectors" | tee "$build/solver_tb.log"
grep -q '^PASS' "$build/solver_tb.log"

#!/usr/bin/env bash
# Transform engine unit test
# Usage: run.sh [POINTS] [SEED]
set -euo pipefail

points=${1:-128}
seed=${2:-1}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=/var/cache/stowe-work/engine/unit-$points
cell_model=$here/sg13g2_slgcp_1.sv

mkdir -p "$work"

# Build the package at the requested length, leaving rtl/scr_pkg.sv as it is
echo "run: package with POINTS = $points"
sed -E "s/(localparam int POINTS = )[0-9]+;/\1$points;/" "$root/rtl/scr_pkg.sv" > "$work/scr_pkg.sv"
if ! grep -q "localparam int POINTS = $points;" "$work/scr_pkg.sv"; then
  echo "FAIL run: could not set POINTS in the package copy"
  exit 1
fi

echo "run: generating vectors"
python3 "$here/gen_vectors.py" --points "$points" --seed "$seed" "$work/vectors"

echo "run: building with Verilator"
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  --top-module engine_tb \
  --Mdir "$work/obj" \
  -o engine_tb \
  "$work/scr_pkg.sv" \
  "$root/rtl/scr_twiddle_pkg.sv" \
  "$root/rtl/scr_clock_gate.sv" \
  "$cell_model" \
  "$root"/rtl/scr_engine*.sv \
  "$here/engine_tb.sv" > "$work/build.log" 2>&1 || {
    tail -n 30 "$work/build.log"
    echo "FAIL run: Verilator build failed, see $work/build.log"
    exit 1
  }

echo "run: simulating"
"$work/obj/engine_tb" +vectors="$work/vectors" | tee "$work/sim.log"

if grep -q "^PASS engine_tb" "$work/sim.log" && ! grep -q "^FAIL" "$work/sim.log"; then
  echo "PASS run: engine unit test at N = $points"
else
  echo "FAIL run: engine unit test at N = $points"
  exit 1
fi

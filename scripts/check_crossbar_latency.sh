#!/usr/bin/env bash
# Crossbar latency check
set -u

limit=7
while [ $# -gt 0 ]; do
  case $1 in
    --limit)
      limit=${2:-}
      shift 2 || shift
      ;;
    *)
      echo "usage: $0 [--limit N]"
      exit 2
      ;;
  esac
done
if ! [[ $limit =~ ^[0-9]+$ ]]; then
  echo "FAIL check_crossbar_latency: --limit needs a whole number of cycles"
  exit 2
fi

# Take another source tree and work folder from the environment if given
root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$(cd "${SOURCE_DIR:-$root}" && pwd) || { echo "FAIL check_crossbar_latency: no folder $SOURCE_DIR"; exit 1; }
work=${WORK_DIR:-/var/cache/stowe-work/xbar}
bench=tb_xbar_latency
mkdir -p "$work"

# Check the tools and the kit models
cell=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$cell/sg13g2_udp.v" "$cell/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL check_crossbar_latency: $file not found"
    exit 1
  fi
done
if ! command -v verilator > /dev/null; then
  echo "FAIL check_crossbar_latency: verilator not on PATH"
  exit 1
fi

# Build the testbench
echo "check_crossbar_latency: building $bench"
rm -rf "$work/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --timescale 1ns/1ps --top-module $bench --Mdir "$work/obj" -o $bench \
  "$source_dir/rtl/scr_pkg.sv" \
  "$cell/sg13g2_udp.v" \
  "$cell/sg13g2_stdcell.v" \
  "$source_dir/rtl/scr_clock_gate.sv" \
  "$source_dir/rtl/scr_scheduler.sv" \
  "$source_dir/rtl/scr_map.sv" \
  "$source_dir/rtl/scr_crossbar.sv" \
  "$source_dir/rtl/scr_spectrum_store.sv" \
  "$source_dir/rtl/scr_gain_table.sv" \
  "$source_dir/rtl/scr_sram_1p.sv" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$source_dir/tests/unit/xbar/$bench.sv" > "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$work/obj/$bench" ]; then
  tail -n 20 "$work/build.log"
  echo "FAIL check_crossbar_latency: build failed, see $work/build.log"
  exit 1
fi

# Run it
echo "check_crossbar_latency: running $bench"
timeout 300 "$work/obj/$bench" > "$work/run.log" 2>&1
status=$?
grep -E "^(BIN|FIGURE|ERROR|PASS|FAIL)" "$work/run.log"
if [ $status -ne 0 ]; then
  echo "FAIL check_crossbar_latency: $bench exited with status $status, see $work/run.log"
  exit 1
fi
if ! grep -q "^PASS $bench" "$work/run.log"; then
  echo "FAIL check_crossbar_latency: $bench did not pass, see $work/run.log"
  exit 1
fi

# Compare every bin with the figure and the limit
figure=$(sed -n 's/^FIGURE crossbar_latency_cycles \([0-9][0-9]*\)$/\1/p' "$work/run.log")
if [ "$(printf '%s\n' "$figure" | grep -c .)" -ne 1 ]; then
  echo "FAIL check_crossbar_latency: expected one FIGURE crossbar_latency_cycles line, see $work/run.log"
  exit 1
fi

bins=$(grep -c "^BIN " "$work/run.log")
others=$(grep "^BIN " "$work/run.log" | grep -cv " latency $figure\$")
if [ "$bins" -lt 2 ]; then
  echo "FAIL check_crossbar_latency: only $bins bins measured"
  exit 1
fi
if [ "$others" -ne 0 ]; then
  echo "FAIL check_crossbar_latency: $others of $bins bins differ from the figure of $figure cycles"
  exit 1
fi
if [ "$figure" -gt "$limit" ]; then
  echo "FAIL check_crossbar_latency: latency $figure cycles exceeds the limit of $limit"
  exit 1
fi

echo "PASS check_crossbar_latency: latency $figure cycles on all $bins bins, limit $limit"
exit 0

#!/usr/bin/env bash
# Scan shift simulation
set -u

usage() {
  echo "usage: $0 [--work DIR] NETLIST CHAIN_FILE"
  exit 2
}

work=${BUILD_DIR:-build/flow}/scan_sim
while [ $# -gt 0 ]; do
  case $1 in
    --work)
      [ $# -ge 2 ] || usage
      work=$2
      shift 2
      ;;
    -*)
      usage
      ;;
    *)
      break
      ;;
  esac
done
[ $# -eq 2 ] || usage
netlist=$1
chains=$2

root=$(cd "$(dirname "$0")/.." && pwd)
here=$root/tests/scan
bench=scan_shift_tb
start=$(date +%s)

fail() {
  echo "FAIL scan_shift_sim: $*"
  exit 1
}

# Check the inputs, tools and kit views
cell_lib=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs=()
for master in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' \
  "$root/design.json"); do
  sram_libs+=("${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib")
done
[ ${#sram_libs[@]} -gt 0 ] || fail "no SRAM masters in design.json"
for file in "$netlist" "$chains" "$cell_lib" "${sram_libs[@]}" \
  "$here/$bench.sv" "$here/gen_scan_top.py" "$here/sg13g2_slgcp_1.sv"; do
  [ -f "$file" ] || fail "$file not found"
done
for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool not on PATH"
done
mkdir -p "$work" || fail "cannot create $work"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
chains=$(cd "$(dirname "$chains")" && pwd)/$(basename "$chains")
echo "scan_shift_sim: $netlist with $chains in $work"

# Make cell models from the Liberty, the SRAMs as empty shells
# The clock gates have no function in the Liberty and are skipped here.
echo "scan_shift_sim: cell models from $(basename "$cell_lib")"
rm -f "$work/cells.v" "$work/srams.v"
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not read $cell_lib, see $work/cells.log"
yosys -q -l "$work/srams.log" -p "read_liberty -lib ${sram_libs[*]}; write_verilog -noattr -blackboxes $work/srams.v" \
  > /dev/null 2>&1 || fail "yosys could not read the SRAM views, see $work/srams.log"

# Write the design instance and chain lengths
python3 "$here/gen_scan_top.py" "$netlist" "$chains" "$work/cells.v" "$work/scan_shift_top.svh" || fail "no testbench top"

# Build the testbench
echo "scan_shift_sim: building $bench"
rm -rf "$work/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --timescale 1ns/1ps --top-module $bench --Mdir "$work/obj" -o $bench -CFLAGS -O1 \
  -I"$work" "$work/cells.v" "$work/srams.v" "$here/sg13g2_slgcp_1.sv" "$netlist" "$here/$bench.sv" \
  > "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$work/obj/$bench" ]; then
  tail -n 20 "$work/build.log"
  fail "build failed, see $work/build.log"
fi
echo "scan_shift_sim: built in $(( $(date +%s) - start )) s"

# Shift
echo "scan_shift_sim: running $bench"
timeout 1800 "$work/obj/$bench" 2>&1 | tee "$work/run.log" | grep -E "^(scan_shift_tb|chain|ERROR|PASS|FAIL)"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  fail "$bench exited with status $status, see $work/run.log"
fi
if ! grep -q "^PASS $bench" "$work/run.log" || grep -q "^ERROR" "$work/run.log"; then
  fail "$bench did not pass, see $work/run.log"
fi
echo "PASS scan_shift_sim: $(grep -c '^chain' "$work/run.log") chains in $(( $(date +%s) - start )) s"

#!/usr/bin/env bash
# Lint and unit test of the control units
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/control
work=/var/cache/stowe-work/control/unit
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
cd "$root"

# Lint each unit on its own
for module in scr_passthrough scr_map scr_config scr_gain_table scr_ring_node; do
  echo "lint: $module"
  verilator --lint-only -Wall --timescale 1ns/1ps "$here/kit_waiver.vlt" \
    rtl/scr_pkg.sv rtl/scr_clock_gate.sv rtl/scr_sync2.sv \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "rtl/$module.sv" --top-module "$module" > "$work/lint_$module.log" 2>&1 || {
      cat "$work/lint_$module.log"
      echo "lint: $module FAILED"
      exit 1
    }
done

# Build the testbench
bench=${BENCH:-$here/control_tb.sv}
echo "build: $bench"
verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module control_tb -Mdir "$work/obj" \
  "$here/kit_waiver.vlt" \
  rtl/scr_pkg.sv rtl/scr_clock_gate.sv rtl/scr_sync2.sv rtl/scr_reset_sync.sv rtl/scr_sram_1p.sv \
  rtl/scr_ring_node.sv rtl/scr_config.sv rtl/scr_map.sv rtl/scr_gain_table.sv rtl/scr_passthrough.sv \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$bench" > "$work/build.log" 2>&1 || {
    tail -40 "$work/build.log"
    echo "build: FAILED"
    exit 1
  }

# Run it
echo "run: control_tb"
status=0
timeout 300 "$work/obj/Vcontrol_tb" 2>&1 | tee "$work/run.log" || status=$?
if [ "$status" -ne 0 ] || [ "$(grep -v '^- ' "$work/run.log" | tail -1)" != "CONTROL UNIT PASS" ]; then
  echo "run: FAILED"
  exit 1
fi
echo "run: passed"

# Build the handshake testbench
hwork=/var/cache/stowe-work/control/handshake
mkdir -p "$hwork"
echo "build: $here/handshake_tb.sv"
verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module handshake_tb -Mdir "$hwork/obj" \
  "$here/kit_waiver.vlt" \
  rtl/scr_pkg.sv rtl/scr_clock_gate.sv rtl/scr_sync2.sv rtl/scr_reset_sync.sv rtl/scr_sram_1p.sv \
  rtl/scr_ring_node.sv rtl/scr_config.sv rtl/scr_map.sv rtl/scr_gain_table.sv rtl/scr_passthrough.sv \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$here/handshake_tb.sv" > "$hwork/build.log" 2>&1 || {
    tail -40 "$hwork/build.log"
    echo "build: FAILED"
    exit 1
  }

# Run every configuration to its end, periods in ns
failed=0
while read -r test core ring; do
  log=$hwork/${test}_${core}_${ring}.log
  start=$SECONDS
  status=0
  timeout 600 "$hwork/obj/Vhandshake_tb" "+test=$test" "+core_ns=$core" "+ring_ns=$ring" > "$log" 2>&1 < /dev/null \
    || status=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  verdict=$(grep '^HANDSHAKE ' "$log" | tail -1)
  simulated=$(sed -n 's/^handshake: .* done in \(.*\) simulated$/\1/p' "$log")
  if [ "$status" -ne 0 ] || [ "$last" != "HANDSHAKE PASS" ]; then
    grep -m 5 'ERROR' "$log" || true
    verdict="FAILED with exit $status, ${verdict:-no verdict}"
    failed=$((failed + 1))
  fi
  printf 'run: %-9s core %6s ns  ring %5s ns  %s, %s simulated, %d s\n' \
    "$test" "$core" "$ring" "$verdict" "${simulated:-no time}" $((SECONDS - start))
done <<'CONFIGS'
ack_sweep 7.5 40
gain_cut 4000 40
ring_cut 4000 40
gain_cut 80 5.05
ring_cut 80 5.05
gain_cut 7.5 40
ring_cut 7.5 40
gain_cut 7.5 750
ring_cut 7.5 750
CONFIGS
if [ "$failed" -ne 0 ]; then
  echo "run: $failed handshake configurations FAILED"
  exit 1
fi
echo "run: handshake passed"

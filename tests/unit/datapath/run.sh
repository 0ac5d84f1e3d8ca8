#!/bin/sh
# Datapath unit tests
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WORK=/var/cache/stowe-work/datapath/build
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT=$ROOT/tests/unit/datapath
mkdir -p "$WORK"
status=0

# Build one testbench with its units
build() {
  bench=$1
  shift
  echo "building $bench"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module "$bench" --Mdir "$WORK/$bench" -o "$bench" \
    "$ROOT/rtl/scr_pkg.sv" "$UNIT/sg13g2_slgcp_1.sv" "$ROOT/rtl/scr_clock_gate.sv" \
    "$ROOT/rtl/scr_sram_2p.sv" \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$@" "$UNIT/$bench.sv" > "$WORK/$bench.build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$WORK/$bench/$bench" ]; then
    echo "FAIL $bench: build failed, see $WORK/$bench.build.log"
    status=1
    return 1
  fi
}

# Run a testbench, then once more against a wrong expectation, which must fail
run() {
  bench=$1
  echo "running $bench"
  "$WORK/$bench/$bench" > "$WORK/$bench.log" 2>&1
  grep -E "^(PASS|FAIL) $bench" "$WORK/$bench.log"
  if ! grep -q "^PASS $bench" "$WORK/$bench.log"; then
    echo "FAIL $bench, see $WORK/$bench.log"
    status=1
  fi
  echo "running $bench +wrong"
  "$WORK/$bench/$bench" +wrong > "$WORK/$bench.wrong.log" 2>&1
  if grep -q "^FAIL $bench" "$WORK/$bench.wrong.log"; then
    echo "$bench +wrong fails as it must: $(grep -m 1 '^ERROR' "$WORK/$bench.wrong.log")"
  else
    echo "FAIL $bench: the wrong expectation was not caught"
    status=1
  fi
}

# Run a testbench with a forced collision, which its assertion must report
collide() {
  bench=$1
  echo "running $bench +collide"
  "$WORK/$bench/$bench" +collide > "$WORK/$bench.collide.log" 2>&1
  if grep -q "Assertion failed" "$WORK/$bench.collide.log"; then
    echo "$bench +collide trips the assertion as it must: $(grep -m 1 'Assertion failed' "$WORK/$bench.collide.log")"
  else
    echo "FAIL $bench: the forced collision was not reported"
    status=1
  fi
}

if build tb_input_buffer "$ROOT/rtl/scr_scheduler.sv" "$ROOT/rtl/scr_input_buffer.sv"; then
  run tb_input_buffer
fi

if build tb_output_reorder "$ROOT/rtl/scr_scheduler.sv" "$ROOT/rtl/scr_output_reorder.sv"; then
  run tb_output_reorder
  collide tb_output_reorder
fi

if build tb_crossbar "$ROOT/rtl/scr_scheduler.sv" "$ROOT/rtl/scr_crossbar.sv" "$ROOT/rtl/scr_spectrum_store.sv" \
  "$ROOT/rtl/scr_sram_1p.sv" "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; then
  run tb_crossbar
  collide tb_crossbar
fi

if [ $status -eq 0 ]; then
  echo "datapath unit tests passed"
else
  echo "datapath unit tests FAILED"
fi
exit $status

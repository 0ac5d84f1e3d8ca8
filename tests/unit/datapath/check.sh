#!/bin/sh
# Datapath lint and synthesis
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WORK=/var/cache/stowe-work/datapath/synth
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
UNIT=$ROOT/tests/unit/datapath
MODULES=${*:-scr_scheduler scr_input_buffer scr_spectrum_store scr_crossbar scr_output_reorder}
mkdir -p "$WORK"
status=0

for module in $MODULES; do
  echo "linting $module"
  if ! verilator --lint-only -Wall "$UNIT/lint.vlt" "$ROOT/rtl/scr_pkg.sv" "$UNIT/sg13g2_slgcp_1.sv" \
      "$ROOT/rtl/scr_clock_gate.sv" "$ROOT/rtl/$module.sv" --top-module "$module" \
      > "$WORK/$module.lint.log" 2>&1; then
    echo "FAIL $module lint, see $WORK/$module.lint.log"
    status=1
  fi

  echo "synthesizing $module"
  if ! yosys -q -l "$WORK/$module.log" -p "
      read_liberty -lib $LIB
      read_slang $ROOT/rtl/scr_pkg.sv $ROOT/rtl/scr_clock_gate.sv $ROOT/rtl/$module.sv --top $module
      synth -flatten -top $module
      chformal -remove
      dfflibmap -liberty $LIB
      abc -D 7500 -liberty $LIB
      opt_clean
      tee -q -o $WORK/$module.stat stat -liberty $LIB
      write_json $WORK/$module.json" > /dev/null 2>&1; then
    echo "FAIL $module synthesis, see $WORK/$module.log"
    status=1
    continue
  fi
  grep -E "cells$|Chip area" "$WORK/$module.stat" | sed 's/^ */  /'
  python3 "$UNIT/flops.py" "$WORK/$module.json" || status=1
done

if [ $status -eq 0 ]; then
  echo "datapath lint and synthesis passed"
else
  echo "datapath lint and synthesis FAILED"
fi
exit $status

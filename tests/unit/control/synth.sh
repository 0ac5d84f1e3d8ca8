#!/usr/bin/env bash
# Synthesis of the control units
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=/var/cache/stowe-work/control/synth
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$work"
cd "$root"

modules=${*:-"scr_passthrough scr_map scr_config scr_gain_table scr_ring_node"}
status=0
for module in $modules; do
  echo "synth: $module"
  if ! yosys -q -l "$work/$module.log" -p "
    read_liberty -lib $lib
    read_slang rtl/scr_pkg.sv rtl/scr_clock_gate.sv rtl/scr_sync2.sv rtl/$module.sv --top $module
    synth -top $module
    dfflibmap -liberty $lib
    abc -D 7500 -liberty $lib
    opt_clean
    tee -o $work/$module.stat stat -liberty $lib
    tee -o $work/$module.check check -assert
    write_json $work/$module.json
  " >/dev/null; then
    echo "synth: $module FAILED, see $work/$module.log"
    status=1
    continue
  fi

  # Count flip-flops by the clock that drives them
  python3 - "$work/$module.stat" "$work/$module.json" "$module" <<'PY'
import json, re, sys
stat, netlist, top = sys.argv[1:]
text = open(stat).read()
area = re.search(r"Chip area for module.*?:\s*([\d.]+)", text).group(1)
cells = re.search(r"^\s*(\d+)\s+\S+\s+cells$", text, re.M).group(1)
module = json.load(open(netlist))["modules"][top]
gated_nets = set()
for cell in module["cells"].values():
    if cell["type"].startswith("sg13g2_slgcp"):
        gated_nets.update(cell["connections"]["GCLK"])
gated = ungated = gates = 0
for cell in module["cells"].values():
    if cell["type"].startswith("sg13g2_slgcp"):
        gates += 1
    elif cell["type"].startswith("sg13g2_df") or cell["type"].startswith("sg13g2_sdf"):
        if cell["connections"]["CLK"][0] in gated_nets:
            gated += 1
        else:
            ungated += 1
print(f"  cells {cells}  area {area}  clock gates {gates}  flip-flops gated {gated} ungated {ungated}")
PY
done
exit $status

#!/usr/bin/env python3
"""Count flip-flops on the module clock and on gated clocks in a yosys JSON netlist."""

import json
import sys

for path in sys.argv[1:]:
    design = json.load(open(path))
    for name, module in design["modules"].items():
        if "clk" not in module.get("ports", {}):
            continue
        clock = module["ports"]["clk"]["bits"][0]
        gated = 0
        ungated = 0
        for cell in module["cells"].values():
            if not cell["type"].startswith(("sg13g2_df", "sg13g2_sdf")):
                continue
            if cell["connections"]["CLK"][0] == clock:
                ungated += 1
            else:
                gated += 1
        if gated + ungated == 0:
            sys.exit(f"{name}: no flip-flops found in {path}")
        print(f"  {gated + ungated} flip-flops, {gated} gated, {ungated} ungated")

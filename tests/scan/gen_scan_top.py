#!/usr/bin/env python3
"""Scan shift testbench top generator"""

import argparse
import re
import sys
from pathlib import Path

TOP = "stowe_scr"
CHAINS = 8
# Ports that the testbench drives or reads, by the same names
BENCH_PORTS = {"core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en", "scan_mode",
               "scan_in", "scan_out"}
CLOCKS = ("core_clk", "ring_clk")


def fail(message):
    print(f"FAIL gen_scan_top: {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) != 4 or not fields[1].isdigit() or not fields[3].isdigit():
                fail(f"{path}:{number}: cannot read '{line}'")
            index = int(fields[1])
            if index in chains or fields[2] not in CLOCKS:
                fail(f"{path}:{number}: repeated chain or unknown clock in '{line}'")
            current = {"clock": fields[2], "length": int(fields[3]), "flops": []}
            chains[index] = current
        elif current is None or len(fields) != 1:
            fail(f"{path}:{number}: cannot read '{line}'")
        else:
            current["flops"].append(fields[0])
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    for index, chain in sorted(chains.items()):
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            fail(f"{path}: chain {index} gives length {chain['length']} "
                 f"and lists {len(chain['flops'])} flip-flops")
    return chains


def read_scan_cells(path):
    """Cell names whose model has an SCD port."""
    cells = set()
    for found in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)", path.read_text(), re.M):
        if "SCD" in [port.strip() for port in found.group(2).split(",")]:
            cells.add(found.group(1))
    if not cells:
        fail(f"{path}: no cell with an SCD port")
    return cells


def read_netlist(path, scan_cells):
    text = path.read_text()
    match = re.search(rf"^module\s+{TOP}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path}: module {TOP} not found")
    body = match.group(1)

    # Collect the top's ports as name, direction and width
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for found in declaration.finditer(body):
        direction, _, msb, lsb, names = found.groups()
        for name in names.split(","):
            name = name.strip()
            if name:
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else None
                ports.append((name, direction, width))

    # Collect the scan flip-flops by cell
    flops = set()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for found in instance.finditer(body):
        if found.group(1) in scan_cells:
            flops.add(plain(found.group(2)))
    return ports, flops


def connection(name, direction, width, seen):
    """Port connection for one declared port."""
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", plain(name))
    base = bit.group(1) if bit else plain(name)
    port = f"{name} " if name.startswith("\\") else name
    if base in BENCH_PORTS:
        seen.add(base)
        value = f"{base}[{bit.group(2)}]" if bit else base
    elif direction == "input":
        value = "'0" if width else "1'b0"
    else:
        return None
    return f"    .{port}({value})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("cells", type=Path, help="cell models, to find the scan flip-flops")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()
    for path in (args.netlist, args.chains, args.cells):
        if not path.is_file():
            fail(f"{path} not found")

    chains = read_chains(args.chains)
    ports, netlist_flops = read_netlist(args.netlist, read_scan_cells(args.cells))
    print(f"gen_scan_top: {len(ports)} ports and {len(netlist_flops)} scan flip-flops in {args.netlist.name}")

    # Check that every scan flip-flop is on exactly one chain
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    repeated = len(listed) - len(set(listed))
    missing = netlist_flops - set(listed)
    unknown = set(listed) - netlist_flops
    if repeated or missing or unknown:
        for name in sorted(missing)[:5]:
            print(f"gen_scan_top: on no chain: {name}")
        for name in sorted(unknown)[:5]:
            print(f"gen_scan_top: not a scan flip-flop of the netlist: {name}")
        fail(f"{repeated} repeated, {len(missing)} unchained and {len(unknown)} unknown flip-flops")

    # Write the lengths, clocks and the instance
    seen = set()
    lines = [connection(*port, seen) for port in ports]
    lines = [line for line in lines if line]
    absent = BENCH_PORTS - seen
    if absent:
        fail(f"{args.netlist}: ports {sorted(absent)} not found")
    lengths = ", ".join(str(chains[index]["length"]) for index in range(CHAINS))
    ring = ", ".join("1'b1" if chains[index]["clock"] == "ring_clk" else "1'b0"
                     for index in range(CHAINS))
    text = [
        f"// Generated by tests/scan/gen_scan_top.py from {args.netlist.name} and {args.chains.name}",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit CHAIN_ON_RING [CHAINS] = '{{{ring}}};",
        "",
        f"{TOP} dut (",
        ",\n".join(lines),
        ");",
        "",
    ]
    args.output.write_text("\n".join(text))
    for index in range(CHAINS):
        print(f"gen_scan_top: chain {index} {chains[index]['clock']} {chains[index]['length']} flip-flops")


if __name__ == "__main__":
    main()

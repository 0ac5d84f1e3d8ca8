#!/usr/bin/env python3
"""Revision tie move"""

import argparse
import re
import sys
from pathlib import Path

BITS = 8
SIMPLE = re.compile(r"[A-Za-z_][\w$]*")


def fail(message):
    print(f"FAIL move_tie: {message}")
    sys.exit(1)


def canonical(name):
    """Name without Verilog or database escapes, for comparison."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def spelled(name):
    return name if SIMPLE.fullmatch(name) else f"\\{name} "


def read_minor_lines(path):
    entries = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] != "minor":
            continue
        if len(fields) != 7 or not fields[1].isdigit():
            fail(f"{path}:{number}: expected 'minor BIT CELL PIN ZERO_NET ONE_CELL ONE_PIN', found '{line.strip()}'")
        bit = int(fields[1])
        if bit >= BITS:
            fail(f"{path}:{number}: bit {bit} is outside 0 to {BITS - 1}")
        if bit in entries:
            fail(f"{path}:{number}: bit {bit} is listed twice")
        cell, pin, zero, one_cell, one_pin = fields[2:]
        entries[bit] = {"cell": canonical(cell), "pin": pin, "zero": canonical(zero),
                        "one_cell": canonical(one_cell), "one_pin": one_pin}
    if sorted(entries) != list(range(BITS)):
        fail(f"{path}: expected minor lines for bits 0 to {BITS - 1}, found {sorted(entries)}")
    pins = [(entry["cell"], entry["pin"]) for entry in entries.values()]
    if len(set(pins)) != BITS:
        fail(f"{path}: two minor lines name the same cell pin")
    return entries


def read_model_ports(path):
    """Input and output pins of every cell model."""
    ports = {}
    for found in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", path.read_text(), re.S | re.M):
        directions = {}
        for declared in re.finditer(r"^\s*(input|output|inout)\s+([^;]+);", found.group(0), re.M):
            for name in declared.group(2).split(","):
                directions[name.strip()] = declared.group(1)
        ports[found.group(1)] = directions
    if not ports:
        fail(f"{path}: no cell models")
    return ports


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.text = path.read_text()
        found = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule", self.text, re.S | re.M)
        if not found:
            fail(f"{path}: module {top} not found")
        if len(re.findall(r"^module\s", self.text, re.M)) != 1:
            fail(f"{path}: expected one flat module")
        self.start, self.end = found.span()
        self.edits = []
        self.read_declarations()

    def read_declarations(self):
        self.scalars = set()
        self.vectors = set()
        self.last_wire = None
        body = self.text[self.start:self.end]
        declaration = re.compile(r"^[ \t]*(wire|input|output|inout)[ \t]+(\[[^\]]*\][ \t]*)?"
                                 r"(\\\S+|[A-Za-z_][\w$]*)[ \t]*;[^\n]*\n", re.M)
        for found in declaration.finditer(body):
            name = canonical(found.group(3))
            (self.vectors if found.group(2) else self.scalars).add(name)
            if found.group(1) == "wire":
                self.last_wire = self.start + found.end()
        if self.last_wire is None:
            fail(f"{self.path}: no wire declarations")

    def net_spelling(self, name):
        if name in self.scalars:
            return spelled(name)
        bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if bit and bit.group(1) in self.vectors:
            return f"{spelled(bit.group(1)).strip()}[{bit.group(2)}]"
        fail(f"{self.path}: net {name} is not declared")

    def instance(self, name):
        """Master and the connections of the one instance of that name."""
        forms = [re.escape("\\" + name) + r"\s"]
        if SIMPLE.fullmatch(name):
            forms.append(re.escape(name) + r"(?=[\s(])")
        header = re.compile(rf"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(?:{'|'.join(forms)})\s*\(", re.M)
        matches = list(header.finditer(self.text, self.start, self.end))
        if len(matches) != 1:
            fail(f"{self.path}: instance {name} found {len(matches)} times")
        master = matches[0].group(1)
        opening = matches[0].end() - 1
        return master, opening, self.connections(opening)

    def connections(self, opening):
        """Pin name to (start, end) of the net text, for one port list."""
        pins = {}
        depth = 0
        position = opening
        pin = None
        while True:
            char = self.text[position]
            if char == "\\":
                while not self.text[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
                if depth == 2:
                    inner = position + 1
            elif char == ")":
                depth -= 1
                if depth == 1 and pin is not None:
                    if pin in pins:
                        fail(f"{self.path}: pin {pin} connected twice near offset {opening}")
                    pins[pin] = (inner, position)
                    pin = None
                elif depth == 0:
                    pins[None] = (opening, position)
                    return pins
            elif char == "." and depth == 1:
                named = SIMPLE.match(self.text, position + 1)
                if not named:
                    fail(f"{self.path}: cannot read the port list near offset {position}")
                pin = named.group(0)
            elif char == ";" or position >= self.end:
                fail(f"{self.path}: unterminated port list near offset {opening}")
            position += 1

    def net_on(self, span):
        return canonical(self.text[span[0]:span[1]]) or None

    def replace(self, start, end, text):
        for other_start, other_end, _ in self.edits:
            if start < other_end and other_start < end or start == other_start:
                fail(f"{self.path}: two edits meet near offset {start}")
        self.edits.append((start, end, text))

    def new_net(self, name):
        if name in self.scalars or name in self.vectors:
            fail(f"{self.path}: net {name} exists already")
        if re.search(rf"(?<![\w$]){re.escape(name)}(?![\w$])", self.text):
            fail(f"{self.path}: name {name} is in use")
        self.replace(self.last_wire, self.last_wire, f" wire {spelled(name)};\n")
        return spelled(name)

    def write(self, path):
        text = self.text
        for start, end, replacement in sorted(self.edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        path.write_text(text)


def check_pins(netlist, ports, entry, bit):
    """Masters, pin directions and the net on the bit's pin."""
    master, _, pins = netlist.instance(entry["cell"])
    one_master, one_opening, one_pins = netlist.instance(entry["one_cell"])
    if master not in ports or one_master not in ports:
        fail(f"bit {bit}: no cell model for {master if master not in ports else one_master}")
    if ports[master].get(entry["pin"]) != "input":
        fail(f"bit {bit}: {entry['pin']} is not an input of {master} {entry['cell']}")
    if ports[one_master].get(entry["one_pin"]) != "output":
        fail(f"bit {bit}: {entry['one_pin']} is not an output of {one_master} {entry['one_cell']}")
    if not one_master.startswith("sg13g2_inv_"):
        fail(f"bit {bit}: {entry['one_cell']} is a {one_master}, not an inverter")
    if entry["pin"] not in pins:
        fail(f"bit {bit}: pin {entry['pin']} of {entry['cell']} is not connected")
    one_span = one_pins.get(entry["one_pin"])
    one_net = netlist.net_on(one_span) if one_span else None
    net = netlist.net_on(pins[entry["pin"]])
    if net == entry["zero"]:
        value = 0
    elif one_net is not None and net == one_net:
        value = 1
    else:
        fail(f"bit {bit}: {entry['cell']} {entry['pin']} is on {net}, neither {entry['zero']} "
             f"nor the output of {entry['one_cell']} ({one_net or 'unconnected'})")
    return value, pins[entry["pin"]], one_opening, one_span, one_net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("spare_list", type=Path)
    parser.add_argument("--cells", type=Path, required=True, help="cell models, for the pin directions")
    parser.add_argument("--top", default="stowe_scr")
    parser.add_argument("--bit", type=int, help="bit to move; without it the ties are only read")
    parser.add_argument("--out", type=Path, help="edited netlist")
    args = parser.parse_args()
    for path in (args.netlist, args.spare_list, args.cells):
        if not path.is_file():
            fail(f"{path} not found")
    if (args.bit is None) != (args.out is None):
        fail("--bit and --out go together")

    # Read the minor lines, pin directions and netlist
    entries = read_minor_lines(args.spare_list)
    ports = read_model_ports(args.cells)
    netlist = Netlist(args.netlist, args.top)

    # Read every bit's tie
    # All eight are read before a move, so that one bad line fails every case.
    minor = 0
    for bit in range(BITS):
        value, *_ = check_pins(netlist, ports, entries[bit], bit)
        minor |= value << bit

    # Report the ties alone when no bit is given
    if args.bit is None:
        for bit in range(BITS):
            entry = entries[bit]
            print(f"move_tie: bit {bit} {entry['cell']} {entry['pin']} on "
                  f"{'the output of ' + entry['one_cell'] if minor >> bit & 1 else entry['zero']}")
        print(f"move_tie: ties give minor 0x{minor:02x}")
        return
    if not 0 <= args.bit < BITS:
        fail(f"bit {args.bit} is outside 0 to {BITS - 1}")

    # Move the pin to the other net
    entry = entries[args.bit]
    value, pin_span, one_opening, one_span, one_net = check_pins(netlist, ports, entry, args.bit)
    if value == 1:
        target = netlist.net_spelling(entry["zero"])
        described = entry["zero"]
    elif one_net is not None:
        target = netlist.net_spelling(one_net)
        described = f"{one_net}, the output of {entry['one_cell']}"
    else:
        name = f"{entry['one_cell']}_{entry['one_pin']}_net"
        target = netlist.new_net(name)
        if one_span:
            netlist.replace(one_span[0], one_span[1], target)
        else:
            netlist.replace(one_opening + 1, one_opening + 1, f".{entry['one_pin']}({target}),\n    ")
        described = f"{name}, a new wire on the output of {entry['one_cell']}"
    netlist.replace(pin_span[0], pin_span[1], target)

    # Write the copy
    netlist.write(args.out)
    print(f"move_tie: bit {args.bit} {entry['cell']} {entry['pin']} moved to {described}; "
          f"{len(netlist.edits)} edits, ties give minor 0x{minor ^ 1 << args.bit:02x}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Functional ECO patch from two RTL versions and their synthesized netlists"""

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

sys.setrecursionlimit(200000)

REGISTER_TYPES = {'$dff', '$adff', '$dffe', '$adffe', '$sdff', '$sdffe', '$sdffce', '$dffsr', '$dffsre',
                  '$aldff', '$aldffe', '$dlatch', '$adlatch', '$sr'}
OUTPUT_PINS = {'Q', 'Q_N', 'X', 'Y', 'GCLK', 'L_HI', 'L_LO'}
CLOCK_GATE = 'sg13g2_slgcp_1'
SCAN_TWIN = {'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1', 'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2'}


def log(message):
    print(f'eco_diff: {message}', flush=True)


TRANSPARENT = set()


def is_register(cell_type):
    return cell_type.startswith('sg13g2_') and 'dfrbp' in cell_type


def is_output_pin(pin):
    return pin in OUTPUT_PINS or pin.endswith('DOUT')


def plain(name):
    return name[1:] if name.startswith('\\') else name


def private(name):
    return re.fullmatch(r'_\d+_', plain(name)) is not None


# RTL level: candidate endpoints from the structure of the flattened RTL

def dump_rtl(design_file, libs, work):
    design = json.load(open(design_file))
    out = Path(work) / (Path(design_file).parent.name + '_' + hashlib.sha1(design_file.encode()).hexdigest()[:8] + '.json')
    script = [f'read_liberty -lib {lib}' for lib in libs]
    script += [f'read_slang --top {design["top"]} ' + ' '.join(design['files']),
               f'hierarchy -check -top {design["top"]}', 'proc', 'flatten', 'opt_clean', f'write_json {out}']
    subprocess.run(['yosys', '-q', '-p', '; '.join(script)], check=True)
    return json.load(open(out))['modules'][design['top']]


class RtlDesign:
    def __init__(self, module):
        self.module = module
        self.aliases = defaultdict(set)
        for name, info in module['netnames'].items():
            if name.startswith('$'):
                continue
            offset = info.get('offset', 0)
            for i, bit in enumerate(info['bits']):
                if isinstance(bit, int):
                    self.aliases[bit].add(name if len(info['bits']) == 1 else f'{name}[{i + offset}]')
        self.driver = {}
        for cell_name, cell in module['cells'].items():
            for port, bits in cell['connections'].items():
                if cell.get('port_directions', {}).get(port) == 'output':
                    for i, bit in enumerate(bits):
                        self.driver[bit] = (cell_name, port, i)
        self.inputs = {}
        for port_name, port in module['ports'].items():
            if port['direction'] == 'input':
                for i, bit in enumerate(port['bits']):
                    self.inputs[bit] = (port_name, i)
        self.memo = {}

    def name(self, bit):
        names = sorted(self.aliases.get(bit, ()), key=lambda n: (len(n), n))
        return names[0] if names else None

    def signature(self, bit):
        if isinstance(bit, str):
            return ('const', bit)
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = ('loop',)
        if bit in self.inputs:
            result = ('input',) + self.inputs[bit]
        elif bit not in self.driver:
            result = ('undriven', self.name(bit))
        else:
            cell_name, port, i = self.driver[bit]
            cell = self.module['cells'][cell_name]
            if cell['type'] in REGISTER_TYPES:
                result = ('register', self.name(bit))
            elif not cell['type'].startswith('$'):
                result = ('instance', cell_name, port, i)
            else:
                inputs = tuple((p, tuple(self.signature(b) for b in bits))
                               for p, bits in sorted(cell['connections'].items())
                               if cell['port_directions'][p] == 'input')
                text = repr((cell['type'], sorted(cell['parameters'].items()), port, i, inputs))
                result = hashlib.sha1(text.encode()).hexdigest()
        self.memo[bit] = result
        return result

    def endpoints(self):
        """Map each register, instance and output input bit to its cone signature."""
        found = {}
        for cell_name, cell in self.module['cells'].items():
            if cell['type'] in REGISTER_TYPES:
                q = cell['connections']['Q']
                for i, q_bit in enumerate(q):
                    for port, bits in cell['connections'].items():
                        if cell['port_directions'][port] == 'input':
                            bit = bits[i] if len(bits) == len(q) else bits[0]
                            key = ('register', self.name(q_bit), port)
                            found[key] = (self.signature(bit), frozenset(self.aliases.get(q_bit, ())))
            elif not cell['type'].startswith('$'):
                for port, bits in cell['connections'].items():
                    if cell['port_directions'].get(port) == 'input':
                        for i, bit in enumerate(bits):
                            found[('instance', cell_name, port, i)] = (self.signature(bit), frozenset())
        for port_name, port in self.module['ports'].items():
            if port['direction'] == 'output':
                for i, bit in enumerate(port['bits']):
                    found[('output', port_name, i)] = (self.signature(bit), frozenset())
        return found


# Gate level: netlists, cones and proofs

def read_functions(liberty):
    functions = {}
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return functions


def to_smt(expression, operands):
    """Translate a Liberty function into an SMT-LIB term."""
    tokens = re.findall(r'[A-Za-z_]\w*|[01]|[!*+^()]', expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(not {primary()})'
        if token == '(':
            term = disjunction()
            if take() != ')':
                raise ValueError(expression)
            return term
        if token in ('0', '1'):
            return 'false' if token == '0' else 'true'
        return operands[token]

    def conjunction():
        terms = [primary()]
        while peek() == '*':
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f'(and {" ".join(terms)})'

    def exclusive():
        terms = [conjunction()]
        while peek() == '^':
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f'(xor {" ".join(terms)})'

    def disjunction():
        terms = [exclusive()]
        while peek() == '+':
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f'(or {" ".join(terms)})'

    term = disjunction()
    if position != len(tokens):
        raise ValueError(f'unparsed Liberty function {expression}')
    return term


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
            cell_type, name, body = match.groups()
            if cell_type in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
                continue
            pins = {}
            for pin_match in re.finditer(r'\.(\w+)\((.*?)\)\s*(?:,|$)', body, re.S):
                pin, expression = pin_match.group(1), pin_match.group(2).strip()
                if expression.startswith('{'):
                    bits = [b.strip() for b in expression.strip('{} ').split(',')]
                else:
                    bits = [expression] if expression else []
                pins[pin] = bits
            self.cells[plain(name)] = (cell_type, pins)
        if re.search(r'^\s*assign\s', text, re.M):
            raise ValueError(f'{path}: assign statements are not read')
        self.ports = {}
        for match in re.finditer(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;', text, re.M):
            direction, high, low, name = match.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for i in range(int(low), int(high) + 1):
                    self.ports[f'{name}[{i}]'] = direction
        self.driver = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin, bits in pins.items():
                if is_output_pin(pin):
                    for i, bit in enumerate(bits):
                        self.driver[bit] = (name, pin, i)
        self.register_by_alias = {}
        for name, (cell_type, pins) in self.cells.items():
            if is_register(cell_type):
                if not private(name):
                    self.register_by_alias[re.sub(r'_reg$', '', name)] = name
                q = plain(pins['Q'][0])
                if not private(q):
                    self.register_by_alias.setdefault(q, name)

    def register(self, aliases):
        for alias in sorted(aliases):
            if alias in self.register_by_alias:
                return self.register_by_alias[alias]
        return None

    def through_buffers(self, net):
        while net in self.driver:
            name, pin, i = self.driver[net]
            cell_type, pins = self.cells[name]
            if cell_type not in TRANSPARENT:
                break
            net = pins['A'][0]
        return net

    def leaf_key(self, leaf):
        """Name a cone boundary the same way in both netlists."""
        if leaf[0] == 'register':
            name = leaf[1]
            if not private(name):
                return ('register', re.sub(r'_reg$', '', name))
            return ('register', plain(self.cells[name][1]['Q'][0]))
        return leaf

    def leaf(self, net):
        """Describe a cone boundary, or None for a combinational cell."""
        net = self.through_buffers(net)
        if net in ("1'h0", "1'b0", "1'h1", "1'b1"):
            raise ValueError(f'constant {net} in a cone')
        if net not in self.driver:
            if plain(net) in self.ports or net in self.ports:
                return ('port', plain(net))
            raise ValueError(f'undriven net {net}')
        name, pin, i = self.driver[net]
        cell_type, pins = self.cells[name]
        if is_register(cell_type):
            return ('register', name)
        if cell_type == CLOCK_GATE:
            return ('clock_gate', name)
        if cell_type.startswith('RM_'):
            return ('macro', name, pin, i)
        return None


class ConeProver:
    """Prove or refute that two cones compute the same function with z3."""

    def __init__(self, old, new, functions):
        self.netlists = {'o': old, 'n': new}
        self.functions = functions
        self.defined = {}
        self.lines = ['(set-logic QF_UF)']
        self.leaves = {}

    def leaf_term(self, key):
        if key not in self.leaves:
            self.leaves[key] = f'leaf{len(self.leaves)}'
            self.lines.append(f'(declare-const {self.leaves[key]} Bool)')
        return self.leaves[key]

    def term(self, side, net):
        netlist = self.netlists[side]
        net = netlist.through_buffers(net)
        if (side, net) in self.defined:
            return self.defined[(side, net)]
        if net in ("1'h0", "1'b0"):
            return 'false'
        if net in ("1'h1", "1'b1"):
            return 'true'
        leaf = netlist.leaf(net)
        if leaf is not None:
            result = self.leaf_term(netlist.leaf_key(leaf))
        else:
            name, pin, i = netlist.driver[net]
            cell_type, pins = netlist.cells[name]
            if cell_type == 'sg13g2_tiehi':
                result = 'true'
            elif cell_type == 'sg13g2_tielo':
                result = 'false'
            else:
                operands = {p: self.term(side, bits[0]) for p, bits in pins.items() if not is_output_pin(p)}
                body = to_smt(self.functions[cell_type][pin], operands)
                result = f'{side}{len(self.defined)}'
                self.lines.append(f'(define-fun {result} () Bool {body})')
        self.defined[(side, net)] = result
        return result

    def prove(self, pairs):
        """Return for each (old net, new net) pair whether the two differ."""
        checks = []
        for old_net, new_net in pairs:
            checks.append((self.term('o', old_net), self.term('n', new_net)))
        lines = list(self.lines)
        for old_term, new_term in checks:
            lines += ['(push 1)', f'(assert (not (= {old_term} {new_term})))', '(check-sat)', '(pop 1)']
        with tempfile.NamedTemporaryFile('w', suffix='.smt2', delete=False) as handle:
            handle.write('\n'.join(lines) + '\n')
        answers = subprocess.run(['z3', '-T:600', handle.name], capture_output=True, text=True).stdout.split()
        if len(answers) != len(checks) or any(a not in ('sat', 'unsat') for a in answers):
            raise RuntimeError(f'z3 gave {answers[:5]} for {len(checks)} checks')
        return [a == 'sat' for a in answers]


class Simulator:
    """Give every net a signature from biased random values on the cone boundaries."""

    WIDTH = 1024
    BIASES = [(1, 'and'), (3, 'and'), (3, 'or'), (5, 'and'), (5, 'or'), (7, 'and'), (7, 'or'), (2, 'and')]

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = {cell: {pin: compile(self.python(f), f, 'eval') for pin, f in pins.items()}
                          for cell, pins in functions.items()}
        self.mask = (1 << self.WIDTH) - 1

    @staticmethod
    def python(expression):
        return expression.replace('!', '~').replace('*', '&').replace('+', '|')

    def leaf_value(self, key, seed):
        generator = random.Random(f'{key}/{seed}')
        count, operator = self.BIASES[seed % len(self.BIASES)]
        value = generator.getrandbits(self.WIDTH)
        for _ in range(count - 1):
            other = generator.getrandbits(self.WIDTH)
            value = value & other if operator == 'and' else value | other
        return value

    def signatures(self, nets, seeds=8):
        result = {net: [] for net in nets}
        for seed in range(seeds):
            values = {}

            def value(net):
                net = self.netlist.through_buffers(net)
                if net in values:
                    return values[net]
                if net in ("1'h0", "1'b0"):
                    return 0
                if net in ("1'h1", "1'b1"):
                    return self.mask
                leaf = self.netlist.leaf(net)
                if leaf is not None:
                    found = self.leaf_value(self.netlist.leaf_key(leaf), seed)
                else:
                    name, pin, i = self.netlist.driver[net]
                    cell_type, pins = self.netlist.cells[name]
                    if cell_type == 'sg13g2_tiehi':
                        found = self.mask
                    elif cell_type == 'sg13g2_tielo':
                        found = 0
                    else:
                        operands = {p: value(b[0]) for p, b in pins.items() if not is_output_pin(p)}
                        found = eval(self.functions[cell_type][pin], {}, operands) & self.mask
                values[net] = found
                return found

            for net in nets:
                result[net].append(value(net))
        return {net: tuple(v) for net, v in result.items()}


def cone_nets(netlist, roots):
    """Collect the nets of the combinational cones behind the given nets."""
    seen = set()
    stack = list(roots)
    while stack:
        net = netlist.through_buffers(stack.pop())
        if net in seen or net.startswith("1'"):
            continue
        seen.add(net)
        if netlist.leaf(net) is None:
            name, pin, i = netlist.driver[net]
            cell_type, pins = netlist.cells[name]
            stack += [b[0] for p, b in pins.items() if not is_output_pin(p)]
    return seen


def boundary_nets(netlist):
    """Map each cone boundary of a netlist to the net that carries it."""
    found = {}
    for name, (cell_type, pins) in netlist.cells.items():
        if is_register(cell_type):
            found[netlist.leaf_key(('register', name))] = plain(pins['Q'][0])
        elif cell_type == CLOCK_GATE:
            found[('clock_gate', name)] = plain(pins['GCLK'][0])
        elif cell_type.startswith('RM_'):
            for pin, bits in pins.items():
                if is_output_pin(pin):
                    for i, bit in enumerate(bits):
                        found[('macro', name, pin, i)] = plain(bit)
    for port, direction in netlist.ports.items():
        if direction == 'input':
            found[('port', port)] = port
    return found


# Patch table for the routed database

class PatchWriter:
    def __init__(self, netlist, new_registers, boundaries, matches):
        self.netlist = netlist
        self.new_registers = set(new_registers)
        self.boundaries = boundaries
        self.matches = matches
        self.cells = {}
        self.nets = {}
        self.lines = []
        self.reused = set()

    def net_ref(self, net):
        net = self.netlist.through_buffers(net)
        leaf = self.netlist.leaf(net)
        if leaf is not None and not (leaf[0] == 'register' and leaf[1] in self.new_registers):
            key = self.netlist.leaf_key(leaf)
            if key not in self.boundaries:
                raise SystemExit(f'eco_diff: {key} has no net in the routed netlist')
            return f'existing {self.boundaries[key]}'
        if net in self.matches:
            self.reused.add(self.matches[net])
            return f'existing {self.matches[net]}'
        if leaf is None:
            self.add_cell(self.netlist.driver[net][0])
        if net not in self.nets:
            self.nets[net] = plain(net) if not private(net) else f'saturation_net{len(self.nets)}'
        return f'net {self.nets[net]}'

    def add_cell(self, name):
        if name in self.cells:
            return
        cell_type, pins = self.netlist.cells[name]
        self.cells[name] = f'saturation_{plain(name).strip("_")}' if private(name) else name
        for pin, bits in sorted(pins.items()):
            if is_output_pin(pin):
                if bits[0] not in self.nets:
                    self.nets[bits[0]] = plain(bits[0]) if not private(bits[0]) else f'saturation_net{len(self.nets)}'
        body = []
        for pin, bits in sorted(pins.items()):
            if is_output_pin(pin):
                body.append(f'pin {self.cells[name]} {pin} net {self.nets[bits[0]]}')
            else:
                body.append(f'pin {self.cells[name]} {pin} {self.net_ref(bits[0])}')
        self.lines.append(f'cell {self.cells[name]} {cell_type}')
        self.lines += body

    def add_register(self, name):
        cell_type, pins = self.netlist.cells[name]
        self.cells[name] = name
        q = pins['Q'][0]
        self.nets[q] = plain(q)
        self.lines.append(f'register {name} {SCAN_TWIN[cell_type]}')
        self.lines.append(f'pin {name} Q net {plain(q)}')
        for pin in ('D', 'RESET_B'):
            self.lines.append(f'pin {name} {pin} {self.net_ref(pins[pin][0])}')
        clock = self.netlist.through_buffers(pins['CLK'][0])
        if clock not in self.netlist.ports and plain(clock) not in self.netlist.ports:
            raise ValueError(f'{name} is clocked by {clock}, not by a clock pin')
        self.lines.append(f'clock {name} CLK {plain(clock)}')

    def add_endpoint(self, register, pin):
        cell_type, pins = self.netlist.cells[register]
        self.lines.append(f'reconnect {register} {pin} {self.net_ref(pins[pin][0])}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base-design', required=True)
    parser.add_argument('--eco-design', required=True)
    parser.add_argument('--routed-netlist', required=True)
    parser.add_argument('--eco-netlist', required=True)
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # Find the candidate endpoints in the flattened RTL
    work = Path(args.out).parent
    base_rtl = RtlDesign(dump_rtl(args.base_design, args.liberty, work)).endpoints()
    eco_rtl = RtlDesign(dump_rtl(args.eco_design, args.liberty, work)).endpoints()
    removed = sorted(set(base_rtl) - set(eco_rtl), key=str)
    if removed:
        raise SystemExit(f'eco_diff: endpoints removed by the change, which this flow does not handle: {removed[:5]}')
    added = sorted(set(eco_rtl) - set(base_rtl), key=str)
    candidates = sorted((k for k in eco_rtl if k in base_rtl and eco_rtl[k][0] != base_rtl[k][0]), key=str)
    log(f'{len(base_rtl)} RTL endpoints, {len(added)} added, {len(candidates)} with a changed structure')

    # Map them onto the routed and the new netlist
    functions = read_functions(args.liberty[0])
    for cell, pins in functions.items():
        outputs = [f for pin, f in pins.items() if re.fullmatch(r'[A-Z]\w*', f)]
        if len(pins) == 1 and outputs and outputs[0] == 'A':
            TRANSPARENT.add(cell)
    routed = Netlist(args.routed_netlist)
    eco = Netlist(args.eco_netlist)
    log(f'{len(routed.cells)} cells in the routed netlist, {len(eco.cells)} in the new one')
    new_registers = set()
    for key in added:
        if key[0] != 'register':
            raise SystemExit(f'eco_diff: added endpoint {key} is not a register input')
        register = eco.register(eco_rtl[key][1])
        if register is None:
            raise SystemExit(f'eco_diff: no flip-flop in the new netlist for {key}')
        if routed.register(eco_rtl[key][1]) is not None:
            raise SystemExit(f'eco_diff: {register} already exists in the routed netlist')
        new_registers.add(register)
    pairs = []
    for key in candidates:
        if key[0] != 'register':
            raise SystemExit(f'eco_diff: changed endpoint {key} is not a register input, which this flow does not handle')
        old_register = routed.register(base_rtl[key][1])
        new_register = eco.register(eco_rtl[key][1])
        if old_register is None and new_register is None:
            log(f'unchanged {key[1]}: synthesis removed it from both netlists')
            continue
        if old_register is None or new_register is None or old_register != new_register:
            raise SystemExit(f'eco_diff: register {key[1]} does not match by name ({old_register}, {new_register})')
        pin = {'D': 'D', 'AD': 'D', 'CLK': 'CLK', 'ARST': 'RESET_B', 'ALOAD': 'RESET_B'}.get(key[2])
        if pin != 'D':
            raise SystemExit(f'eco_diff: {key} changes a clock or reset, which this flow does not handle')
        pairs.append((new_register, pin, routed.cells[old_register][1][pin][0], eco.cells[new_register][1][pin][0]))

    # Prove each candidate against the routed netlist
    prover = ConeProver(routed, eco, functions)
    differs = prover.prove([(old_net, new_net) for _, _, old_net, new_net in pairs])
    changed = sorted({(register, pin) for (register, pin, _, _), d in zip(pairs, differs) if d})
    for (register, pin, _, _), d in zip(pairs, differs):
        log(f'{"changed  " if d else "unchanged"} {register}/{pin}')

    # Match the new cones' nets with nets of the routed netlist
    roots = [eco.cells[r][1][p][0] for r in new_registers for p in ('D', 'RESET_B')]
    roots += [eco.cells[r][1][p][0] for r, p in changed]
    new_nets = sorted(n for n in cone_nets(eco, roots) if eco.leaf(n) is None)
    new_signatures = Simulator(eco, functions).signatures(new_nets)
    routed_nets = sorted(n for n in routed.driver if routed.leaf(n) is None
                         and routed.cells[routed.driver[n][0]][0] not in TRANSPARENT)
    routed_signatures = Simulator(routed, functions).signatures(routed_nets)
    by_signature = defaultdict(list)
    for net in routed_nets:
        by_signature[routed_signatures[net]].append(net)
    trials = []
    for net in new_nets:
        for candidate in by_signature.get(new_signatures[net], [])[:3]:
            trials.append((candidate, net))
    proven = ConeProver(routed, eco, functions).prove(trials)
    matches = {}
    for (candidate, net), d in zip(trials, proven):
        if not d and net not in matches:
            matches[net] = plain(candidate)
    endpoint_nets = {eco.through_buffers(eco.cells[r][1][p][0]) for r, p in changed}
    for net in endpoint_nets & set(matches):
        del matches[net]
    log(f'{len(new_nets)} nets in the new cones, {len(trials)} candidate matches, {len(matches)} proven equal')

    # Write the patch: new registers, their cones and the changed cones
    writer = PatchWriter(eco, new_registers, boundary_nets(routed), matches)
    for register in sorted(new_registers):
        writer.add_register(register)
    for register, pin in changed:
        writer.add_endpoint(register, pin)
    counts = defaultdict(int)
    for name in writer.cells:
        counts[eco.cells[name][0]] += 1
    logic = len(writer.cells) - len(new_registers)
    with open(args.out, 'w') as out:
        out.write('# Functional ECO patch written by flow/eco_diff.py\n')
        out.write(f'# {len(new_registers)} new registers, {len(changed)} changed register inputs, '
                  f'{logic} new logic cells, {len(writer.reused)} routed nets reused\n')
        out.write('\n'.join(writer.lines) + '\n')
    existing = {line.split()[-1] for line in writer.lines if ' existing ' in line}
    # Estimate the old cone cells that only the changed inputs use
    loads = defaultdict(set)
    for name, (cell_type, pins) in routed.cells.items():
        for pin, bits in pins.items():
            if not is_output_pin(pin):
                for bit in bits:
                    loads[bit].add((name, pin))
    dead_pins = {(register, pin) for register, pin in changed}
    dead_cells = set()
    growing = True
    while growing:
        growing = False
        for name, (cell_type, pins) in routed.cells.items():
            if name in dead_cells or is_register(cell_type) or cell_type == CLOCK_GATE or cell_type.startswith('RM_'):
                continue
            outputs = [bits[0] for pin, bits in pins.items() if is_output_pin(pin)]
            if outputs and all(loads[net] and plain(net) not in existing and plain(net) not in routed.ports
                               and all((load in dead_pins) or load[0] in dead_cells for load in loads[net])
                               for net in outputs):
                dead_cells.add(name)
                dead_pins |= {(name, pin) for pin in pins if not is_output_pin(pin)}
                growing = True

    log(f'{len(new_registers)} new registers, {len(changed)} changed register inputs, '
        f'{logic} new logic cells, {len(writer.nets)} new nets, {len(writer.reused)} routed nets reused')
    log(f'estimate: {len(writer.cells)} cells added before repeaters and diodes, {len(dead_cells)} cells of the '
        f'old cones removed, {len(existing)} existing nets loaded')
    log('old cone cells to remove: ' + ' '.join(sorted(dead_cells)))
    for cell_type, count in sorted(counts.items()):
        log(f'  {count:4d} {cell_type}')


if __name__ == '__main__':
    main()

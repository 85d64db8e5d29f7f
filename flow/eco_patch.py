#!/usr/bin/env python3
"""Edits that take a routed design to the function of a resynthesized netlist.

The two netlists share register, macro, clock-gate and port names, but not
gate or net names, so nets are paired by random simulation from those shared
points, and by structure where a net is nearly constant. A routed net stands
in for a patched one only once a solver has proved the two equal, and each
plan of edits is proved against the resynthesized netlist before it is
written.
"""

import argparse
import ast
import gzip
import itertools
import json
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import netlist  # noqa: E402

MASTER = re.compile(r"^(?P<function>[A-Za-z0-9]+?)(x\d*p?\d+f?|xp\d+)_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^(BUF|HB\d)")
SYMMETRIC = re.compile(r"^(N?AND\d|N?OR\d|XN?OR\d|MAJ)")
SUM_OF_TERMS = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
CONSTANT = {"1'b0": "1'b0", "1'b1": "1'b1"}


class _Overlay(dict):
    """Values of a trial over those of the design."""

    def __init__(self, top, bottom):
        super().__init__()
        self.top = top
        self.bottom = bottom

    def get(self, key, default=None):
        if key in self.top:
            return self.top[key]
        return self.bottom.get(key, default)


def read_directions(lefs):
    """Output pin names of every master in the LEF files."""
    outputs = defaultdict(set)
    for lef in lefs:
        master = None
        pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                outputs[master].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return outputs


def read_functions(libraries):
    """Boolean function of every output pin, by master, from Liberty, compiled
    and as text."""
    functions = {}
    expressions = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        cell = None
        pin = None
        with opener(library, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
                    expressions.setdefault(cell, {})[pin] = expression
    return functions, expressions


def function_of(master):
    found = MASTER.match(master)
    return found.group("function") if found else master


def is_sequential(master):
    return bool(re.match(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)", master))


def pin_key(function, inputs):
    """Inputs in a form that does not change under swaps of like pins."""
    if SYMMETRIC.match(function) and all(len(pin) == 1 for pin in inputs):
        return tuple(sorted(inputs.values()))
    groups = defaultdict(list)
    for pin, net in inputs.items():
        found = re.match(r"^([A-Z]+)(\d+)$", pin)
        groups[found.group(1) if found else pin].append(net)
    terms = [tuple(sorted(nets)) for _, nets in sorted(groups.items())]
    if SUM_OF_TERMS.match(function):
        terms.sort(key=lambda term: (len(term), term))
    return tuple(terms)


class Design:
    def __init__(self, path, top, outputs, renames=None):
        self.module = netlist.read(path, top)
        if renames:
            self.module.instances = [(master, renames.get(name.split("$")[0], name), pins)
                                     for master, name, pins in self.module.instances]
        self.outputs = outputs
        self.alias = {}
        for left, right in self.module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in self.module.instances:
            connections = {}
            for bus, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin = bus if len(bits) == 1 else f"{bus}[{len(bits) - 1 - index}]"
                    bit = self.net(bit)
                    connections[pin] = bit
                    if pin in outputs.get(master, ()):
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
            self.cells[name] = (master, connections)
        self.inputs = set()
        self.output_ports = []
        for port, direction in self.module.ports.items():
            for bit in self.module.bits(port):
                if direction == "input":
                    self.inputs.add(bit)
                elif direction == "output":
                    self.output_ports.append(bit)

    def net(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def simulate(self, functions, width):
        """A word of random values on every net, the same on both designs for
        ports, register outputs and macro outputs of the same name."""
        mask = (1 << width) - 1
        values = {"1'b0": 0, "1'b1": mask}

        def leaf(key):
            return random.Random(key).getrandbits(width)

        for bit in self.inputs:
            values[bit] = leaf(f"port {bit}")
        for name, (master, connections) in self.cells.items():
            if is_sequential(master):
                for pin in self.outputs.get(master, ()):
                    if pin in connections:
                        values[connections[pin]] = leaf(f"cell {name} {pin}")
        order = []
        self.order_index = {}
        self.mask = mask
        state = {}
        for start in list(self.driver):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values or state.get(net) == 2:
                    stack.pop()
                    continue
                driver = self.driver.get(net)
                if driver is None:
                    values[net] = leaf(f"undriven {net}")
                    stack.pop()
                    continue
                pending = [source for source in self.cell_inputs(driver[0]).values()
                           if source not in values and state.get(source) != 2]
                if state.get(net) == 1 or not pending:
                    state[net] = 2
                    order.append(net)
                    self.order_index[net] = len(order)
                    stack.pop()
                    name, pin = driver
                    master = self.cells[name][0]
                    inputs = {key: values.get(source, 0) for key, source in self.cell_inputs(name).items()}
                    code = functions.get(master, {}).get(pin)
                    if code is None:
                        values[net] = leaf(f"unknown {net}")
                    else:
                        values[net] = eval(code, {}, inputs) & mask
                else:
                    state[net] = 1
                    stack.extend(pending)
        return values

    def evaluate(self, functions, name, values, overrides):
        """Output values of one gate, with some input pins overridden."""
        master, connections = self.cells[name]
        inputs = {}
        for pin, net in connections.items():
            if pin not in self.outputs.get(master, ()):
                inputs[pin] = overrides.get((name, pin), values.get(net, 0))
        result = {}
        for pin in self.outputs.get(master, ()):
            code = functions.get(master, {}).get(pin)
            if pin in connections and code is not None:
                result[connections[pin]] = eval(code, {}, inputs) & self.mask
        return result

    def cell_inputs(self, name):
        master, connections = self.cells[name]
        return {pin: net for pin, net in connections.items() if pin not in self.outputs.get(master, ())}


class Routed(Design):
    """The routed netlist, with each net named by the net before its buffers."""

    def root(self, net):
        """The net before buffers and inverter pairs that repair added."""
        best = net
        parity = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in CONSTANT:
                return net
            driver = self.driver.get(net)
            if driver is None:
                break
            function = function_of(self.cells[driver[0]][0])
            if function.startswith("TIEHI") or function.startswith("TIELO"):
                level = int(function.startswith("TIEHI")) ^ parity
                return f"1'b{level}"
            inputs = list(self.cell_inputs(driver[0]).values())
            if len(inputs) != 1:
                break
            if BUFFER.match(function):
                net = inputs[0]
            elif function == "INV":
                net = inputs[0]
                parity ^= 1
            else:
                break
            if parity == 0:
                best = net
        return best

    def index(self):
        gates = {}
        for name, (master, connections) in self.cells.items():
            function = function_of(master)
            if is_sequential(master) or BUFFER.match(function) or function.startswith("TIE"):
                continue
            outputs = [pin for pin in connections if pin in self.outputs.get(master, ())]
            if len(outputs) != 1:
                continue
            inputs = {pin: self.root(net) for pin, net in self.cell_inputs(name).items()}
            gates.setdefault((function, pin_key(function, inputs)), self.root(connections[outputs[0]]))
        return gates


class Prover:
    """Equality of a patched net and a routed net as functions of the shared
    leaves (ports and the outputs of registers, clock gates and macros), by
    an SMT solver kept open across queries. Each proven pair is asserted, so
    that later queries on deeper nets start from it."""

    def __init__(self, designs, expressions, milliseconds):
        self.designs = designs
        self.expressions = expressions
        self.process = subprocess.Popen(["z3", "-in", f"-t:{milliseconds}"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, bufsize=1)
        self.done = set()
        self.leaves = set()
        self.cache = {}
        self.counts = defaultdict(int)

    @staticmethod
    def symbol(text):
        return "|" + text.replace("|", "/").replace("\\", "/") + "|"

    def send(self, lines):
        self.process.stdin.write("\n".join(lines) + "\n")

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves.add(key)
            self.send([f"(declare-const {self.symbol(key)} Bool)"])
        return self.symbol(key)

    def term(self, tag, net):
        if net in CONSTANT:
            return "true" if net == "1'b1" else "false"
        self.define(tag, net)
        return self.symbol(tag + " " + net)

    def define(self, tag, start):
        design = self.designs[tag]
        stack = [start]
        lines = []
        while stack:
            net = stack[-1]
            if (tag, net) in self.done or net in CONSTANT:
                stack.pop()
                continue
            driver = design.driver.get(net)
            name = driver[0] if driver else None
            expression = self.expressions.get(design.cells[name][0], {}).get(driver[1]) if driver else None
            if driver is None or is_sequential(design.cells[name][0]) or expression is None:
                # a cell without a function is a free leaf of its own, which
                # keeps every proof over it sound
                if driver is None:
                    key = f"port {net}"
                elif is_sequential(design.cells[name][0]):
                    key = f"cell {name} {driver[1]}"
                else:
                    key = f"unknown {tag} {net}"
                lines.append(f"(define-fun {self.symbol(tag + ' ' + net)} () Bool {self.leaf(key)})")
                self.done.add((tag, net))
                stack.pop()
                continue
            inputs = design.cell_inputs(name)
            pending = [source for source in inputs.values() if (tag, source) not in self.done and source not in CONSTANT]
            if pending:
                stack += pending
                continue

            def term(node):
                if isinstance(node, ast.BinOp):
                    operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
                    return f"({operator} {term(node.left)} {term(node.right)})"
                if isinstance(node, ast.UnaryOp):
                    return f"(not {term(node.operand)})"
                if isinstance(node, ast.Constant):
                    return "true" if node.value else "false"
                source = inputs[node.id]
                if source in CONSTANT:
                    return "true" if source == "1'b1" else "false"
                return self.symbol(tag + " " + source)

            symbol = self.symbol(tag + " " + net)
            lines.append(f"(declare-const {symbol} Bool)")
            lines.append(f"(assert (= {symbol} {term(ast.parse(expression, mode='eval').body)}))")
            self.done.add((tag, net))
            stack.pop()
        if lines:
            self.send(lines)

    def equal(self, first, second, negate=False):
        """True when proved equal (or, with negate, complementary), False when
        apart or undecided in time."""
        key = (first, second, negate)
        if key in self.cache:
            return self.cache[key]
        left = self.term(*first)
        right = self.term(*second)
        if negate:
            right = f"(not {right})"
        self.send(["(push)", f"(assert (xor {left} {right}))", "(check-sat)", "(pop)"])
        started = time.monotonic()
        answer = self.process.stdout.readline().strip()
        if time.monotonic() - started > 2:
            print(f"eco patch: slow query ({time.monotonic() - started:.0f} s, {answer}): {first} {second}", flush=True)
        if answer not in ("sat", "unsat", "unknown"):
            sys.exit(f"eco patch: the solver answered {answer!r}")
        self.counts[answer] += 1
        result = answer == "unsat"
        if result:
            self.send([f"(assert (= {left} {right}))"])
        self.cache[key] = result
        return result


def verilog_name(net, module):
    if net in CONSTANT:
        return net
    found = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if found and found.group(1) in module.ranges:
        return f"{verilog_name(found.group(1), module)}[{found.group(2)}]"
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return net
    return f"\\{net} "


def write_netlist(path, routed, added, edits, register_edits):
    """The routed netlist with the edits applied, as the database will hold it
    before placement, for the proof against the patched netlist."""
    module = routed.module
    moved = defaultdict(dict)
    port_moves = {}
    for name, pin, (_, net) in edits:
        if name == "PORT":
            port_moves[pin] = net
        else:
            moved[name][pin] = net
    body = []
    nets = set()

    def use(net):
        nets.add(net)
        return verilog_name(net, module)

    for master, name, pins in module.instances:
        connections = []
        for bus, bits in pins.items():
            names = []
            for index, bit in enumerate(bits):
                pin = bus if len(bits) == 1 else f"{bus}[{len(bits) - 1 - index}]"
                names.append(use(moved[name].get(pin, routed.net(bit))))
            if not names:
                connections.append(f".{bus}()")
            elif len(names) == 1:
                connections.append(f".{bus}({names[0]})")
            else:
                connections.append(f".{bus}({{{', '.join(names)}}})")
        body.append(f"  {master} {verilog_name(name, netlist.Module(''))}({', '.join(connections)});")
    for name, master, pins in register_edits:
        connections = [f".{pin}({use(net)})" for pin, (_, net) in pins.items()]
        body.append(f"  {master} {verilog_name(name, netlist.Module(''))}({', '.join(connections)});")
    for cell, (master, inputs, output_pin, output_net) in added.items():
        connections = [f".{output_pin}({use(output_net)})"]
        connections += [f".{pin}({use(net)})" for pin, (_, net) in inputs.items()]
        body.append(f"  {master} {cell}({', '.join(connections)});")
    for port in routed.output_ports:
        source = port_moves.get(port, routed.net(port))
        if source != port:
            body.append(f"  assign {use(port)} = {use(source)};")

    lines = [f"module {module.name} ({', '.join(module.port_order)});"]
    for port in module.port_order:
        span = module.ranges.get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  {module.ports[port]}{width} {verilog_name(port, netlist.Module(''))};")
    vectors = set()
    for net in sorted(nets):
        found = re.fullmatch(r"(.+)\[(\d+)\]", net)
        if net in CONSTANT or net in module.ports:
            continue
        if found and found.group(1) in module.ranges:
            if found.group(1) not in module.ports and found.group(1) not in vectors:
                vectors.add(found.group(1))
                span = module.ranges[found.group(1)]
                lines.append(f"  wire [{span[0]}:{span[1]}] {verilog_name(found.group(1), netlist.Module(''))};")
            continue
        lines.append(f"  wire {verilog_name(net, module)};")
    Path(path).write_text("\n".join(lines + body + ["endmodule"]) + "\n")


def live_edits(routed, outputs, added, edits, register_edits):
    """The plan without the new cells and pin moves that no end point reads:
    a pin given a new signal behind an end point that is later copied whole
    leaves that signal's cone dead."""
    moved = defaultdict(dict)
    for name, pin, item in edits:
        if name != "PORT":
            moved[name][pin] = item[1]
    driver_of = {output_net: cell for cell, (_, _, _, output_net) in added.items()}
    live_cells = set()
    live_gates = set()
    stack = []
    for name, (master, connections) in routed.cells.items():
        if is_sequential(master):
            for pin, net in routed.cell_inputs(name).items():
                stack.append(moved[name].get(pin, net))
    for _, _, pins in register_edits:
        stack += [item[1] for pin, item in pins.items() if item is not None]
    ports = {pin: item[1] for name, pin, item in edits if name == "PORT"}
    stack += [ports.get(port, routed.net(port)) for port in routed.output_ports]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in driver_of:
            cell = driver_of[net]
            live_cells.add(cell)
            stack += [item[1] for item in added[cell][1].values()]
            continue
        driver = routed.driver.get(net)
        if driver is None or is_sequential(routed.cells[driver[0]][0]):
            continue
        live_gates.add(driver[0])
        for pin, source in routed.cell_inputs(driver[0]).items():
            stack.append(moved[driver[0]].get(pin, source))
    kept = {cell: value for cell, value in added.items() if cell in live_cells}
    kept_edits = [(name, pin, item) for name, pin, item in edits
                  if name == "PORT" or is_sequential(routed.cells[name][0]) or name in live_gates]
    return kept, kept_edits


def end_points(patched, name):
    """Input pins of a patched register, clock gate or macro, or an output
    port bit, as the proof names them."""
    # a clock gate's test enable is tied off in the patched netlist and
    # driven by scan in the routed one, so it is never an edit
    if name in patched.cells and is_sequential(patched.cells[name][0]):
        return [(name, pin) for pin in patched.cell_inputs(name) if pin not in ("CLK", "SE", "SI")]
    if name in patched.output_ports:
        return [("PORT", name)]
    return []


def bit_names(text, bit):
    """A name with {bit}, {bit+N} or {bit-N} filled in."""
    return re.sub(r"\{bit([+-]\d+)?\}", lambda found: str(bit + int(found.group(1) or 0)), text)


def read_renames(path):
    """Registers of the base whose names the patched RTL gives to other bits,
    as pairs of names without the suffix that synthesis adds."""
    pairs = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "rename":
            continue
        old, new, bits = words[1:4]
        low, high = (int(number) for number in bits.split(":"))
        pairs += [(bit_names(old, bit), bit_names(new, bit)) for bit in range(high, low - 1, -1)]
    return pairs


def read_inputs(path):
    """Register inputs that a cut file builds as an AND of terms: the net at a
    pin of a register (NAME/PIN), or a wire of the patched synthesis with the
    cut kept (wire:NAME), each with ~ for its complement."""
    inputs = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "input":
            if len(words) < 5 or words[3] != "and":
                sys.exit(f"eco patch: an input row is NAME PIN and TERMS: {line}")
            inputs[(words[1], words[2])] = words[4:]
    return inputs


def read_cut(path):
    """Rows of a cut file, one for each bit: base wire, patched wire, scope."""
    rows = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "cut":
            continue
        if len(words) != 5:
            sys.exit(f"eco patch: a cut row needs a base wire, a patched wire, bits and a scope: {line}")
        base, patched, bits, scope = words[1:]
        indices = [None]
        if bits != "-":
            low, high = (int(number) for number in bits.split(":"))
            indices = range(low, high + 1)
        for bit in indices:
            texts = [text if bit is None else bit_names(text, bit) for text in (base, patched, scope)]
            rows.append(tuple(texts))
    return rows


def scope_test(pattern):
    """Test of an end point (owner, pin) against a scope such as NAME*/D; a
    register's name is taken without the suffix that synthesis gives it."""
    if pattern == "*":
        def everything(owner, pin):
            return True
        everything.everywhere = True
        return everything
    name, _, pin_pattern = pattern.partition("/")
    expression = re.compile("^" + ".*".join(re.escape(part) for part in name.split("*")) + "$")

    def test(owner, pin):
        if pin_pattern and pin != pin_pattern:
            return False
        return bool(expression.match(owner.split("$")[0]))
    test.everywhere = False
    return test


def kept_net(design, name):
    """The net of a kept wire, or None where synthesis joined it to another."""
    if name in design.driver or name in design.alias:
        return design.net(name)
    return None


class Cut:
    """Substitution at cut points. A routed net that a solver proves to carry
    a base wire of the cut (or its complement) hands its loads whose end points
    all lie in the row's scope to the patched wire, which is built from the
    patched synthesis with the cut's wires kept. A load whose end points lie
    partly in the scope is copied, and the copy takes the loads in the scope."""

    inverter_master = "INVx2_ASAP7_75t_SL"
    and_master = "AND2x2_ASAP7_75t_SL"

    def __init__(self, rows, routed, outputs, base_kept, patched_kept, prover, depth, cone):
        self.rows = rows
        self.routed = routed
        self.outputs = outputs
        self.base_kept = base_kept
        self.patched_kept = patched_kept
        self.prover = prover
        self.depth = depth
        self.cone = cone
        self.ends = {}
        self.moves = {}
        self.copies = []
        self.notes = []
        self.found = []
        self.base_value = {}
        self.carrier_roots = {}
        self.kept_values = {}
        self.functions = {}
        self.expressions = {}
        self.mask = 0
        self.stage_cells = []
        self.complements = {}
        self.staged = []
        self.whole = []

    def end_points(self, gate):
        """Register, clock-gate and macro pins behind a gate, or None for a cone
        too large to follow."""
        if gate in self.ends:
            return self.ends[gate]
        routed = self.routed
        reached = {gate}
        queue = [gate]
        points = set()
        while queue:
            name = queue.pop()
            master = routed.cells[name][0]
            for pin, net in routed.cells[name][1].items():
                if pin not in self.outputs.get(master, ()):
                    continue
                if net in routed.output_ports:
                    points.add(("PORT", net))
                for owner, load_pin in routed.loads.get(net, []):
                    if is_sequential(routed.cells[owner][0]):
                        points.add((owner, load_pin))
                    elif owner not in reached:
                        reached.add(owner)
                        queue.append(owner)
            if len(reached) > self.cone:
                self.ends[gate] = None
                return None
        self.ends[gate] = points
        return points

    def loads(self, net):
        """Loads of a net and of the buffers and inverters behind it, with the
        parity of the inverters between."""
        routed = self.routed
        result = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in routed.loads.get(current, []):
                master = routed.cells[owner][0]
                function = function_of(master)
                single = len(routed.cell_inputs(owner)) == 1
                if not is_sequential(master) and single and (BUFFER.match(function) or function == "INV"):
                    for output_pin, output in routed.cells[owner][1].items():
                        if output_pin in self.outputs.get(master, ()):
                            stack.append((output, parity ^ (function == "INV")))
                else:
                    result.append((owner, pin, parity))
        return result

    def carriers(self, net, base_values, by_value, mask):
        """Routed nets proved to carry a base net, each with its parity."""
        value = base_values.get(net)
        if value is None:
            return []
        self.lemmas("base_kept", self.base_kept, base_values, by_value, net)
        found = []
        for parity, wanted in ((0, value), (1, value ^ mask)):
            for root in sorted(by_value.get(wanted, ())):
                if self.prover.equal(("base_kept", net), ("routed", root), negate=bool(parity)):
                    found.append((root, parity))
        return found

    def lemmas(self, tag, design, values, by_value, start):
        """Proofs of the nets below a kept net that match a routed net by
        value, from the leaves up, so that each query starts from proved
        pairs rather than from the registers."""
        order = []
        stack = [(start, False)]
        seen = set()
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen or net in CONSTANT:
                continue
            seen.add(net)
            stack.append((net, True))
            driver = design.driver.get(net)
            if driver and not is_sequential(design.cells[driver[0]][0]):
                stack += [(source, False) for source in design.cell_inputs(driver[0]).values()]
        for net in order[:-1]:
            candidates = by_value.get(values.get(net), ())
            if len(candidates) >= 1:
                self.prover.equal((tag, net), ("routed", min(candidates)))

    def place(self, gate, pin, source, parity, test, depth):
        """Give one load the patched value, or copy its gate."""
        master = self.routed.cells[gate][0]

        # a scan input keeps its routed chain, which the proof leaves out
        if is_sequential(master) and pin in ("SI", "SE"):
            return 0
        if test.everywhere:
            self.moves[(gate, pin)] = (source, parity)
            return 1
        points = {(gate, pin)} if is_sequential(master) else self.end_points(gate)
        if points is None:
            self.notes.append(f"cone of {gate} too large to follow")
            return 0
        inside = {point for point in points if test(*point)}
        if not inside:
            return 0
        if len(inside) == len(points):
            self.moves[(gate, pin)] = (source, parity)
            return 1
        if depth == 0 or is_sequential(master):
            self.notes.append(f"{gate}/{pin} reaches end points inside and outside the scope")
            return 0
        copy = len(self.copies)
        self.copies.append((gate, pin, source, parity))
        moved = 0
        for output_pin, output in self.routed.cells[gate][1].items():
            if output_pin in self.outputs.get(master, ()):
                for owner, load_pin, load_parity in self.loads(output):
                    moved += self.place(owner, load_pin, ("copy", copy), load_parity, test, depth - 1)
        return moved

    def analyse(self, base_values, by_value, mask):
        for base_name, patched_name, scope in self.rows:
            base_net = kept_net(self.base_kept, base_name)
            patched_net_name = kept_net(self.patched_kept, patched_name)
            if base_net is None or patched_net_name is None:
                missing = base_name if base_net is None else patched_name
                sys.exit(f"eco patch: the kept synthesis has no net {missing}")
            carriers = self.carriers(base_net, base_values, by_value, mask)
            self.base_value[patched_net_name] = base_values.get(base_net)
            self.carrier_roots[patched_net_name] = carriers
            test = scope_test(scope)
            moved = 0
            for root, parity in carriers:
                for owner, pin, load_parity in self.loads(root):
                    moved += self.place(owner, pin, ("cut", patched_net_name), parity ^ load_parity, test, self.depth)
            self.found.append((base_name, patched_name, len(carriers), moved))
            print(f"eco patch: cut {base_name}: {len(carriers)} routed nets, {moved} loads", flush=True)
        return self

    def affected_gates(self):
        return [gate for gate, _ in self.moves if not is_sequential(self.routed.cells[gate][0])]

    # gates that may take a carrier's loads, each with its size for more
    # than four loads and for fewer, in order of preference
    stage_masters = [
        ("AO22x2_ASAP7_75t_SL", "AO22x1_ASAP7_75t_SL"), ("AOI22x1_ASAP7_75t_SL", "AOI22x1_ASAP7_75t_SL"),
        ("AO21x2_ASAP7_75t_SL", "AO21x1_ASAP7_75t_SL"), ("AOI21x1_ASAP7_75t_SL", "AOI21x1_ASAP7_75t_SL"),
        ("OA22x2_ASAP7_75t_SL", "OA22x2_ASAP7_75t_SL"), ("OAI22x1_ASAP7_75t_SL", "OAI22x1_ASAP7_75t_SL"),
        ("OA21x2_ASAP7_75t_SL", "OA21x2_ASAP7_75t_SL"), ("OAI21x1_ASAP7_75t_SL", "OAI21x1_ASAP7_75t_SL"),
        ("AND2x4_ASAP7_75t_SL", "AND2x2_ASAP7_75t_SL"), ("OR2x4_ASAP7_75t_SL", "OR2x2_ASAP7_75t_SL"),
        ("NAND2x2_ASAP7_75t_SL", "NAND2x1_ASAP7_75t_SL"), ("NOR2x2_ASAP7_75t_SL", "NOR2x1_ASAP7_75t_SL"),
    ]
    early_inverter = "INVx2_ASAP7_75t_L"

    def decompose(self, patched):
        """The patched wire's driver in the kept synthesis: its function, its
        inputs, the pins that carry the base wire with their parity, the other
        nets as variables (a net that is the complement of another shares its
        variable), and the nets that hold a variable's complement, or None."""
        kept = self.patched_kept
        base = self.base_value.get(patched)
        if base is None:
            return None
        net = patched
        while True:
            driver = kept.driver.get(net)
            if driver is None or is_sequential(kept.cells[driver[0]][0]):
                return None
            name, output_pin = driver
            master = kept.cells[name][0]
            inputs = kept.cell_inputs(name)
            if BUFFER.match(function_of(master)) and len(inputs) == 1:
                net = next(iter(inputs.values()))
                continue
            break
        code = self.functions.get(master, {}).get(output_pin)
        if code is None:
            return None
        late = {}
        early = []
        variable = {}
        complements = {}
        for pin, source in inputs.items():
            value = self.kept_values.get(source)
            if value == base:
                late[pin] = 0
            elif value == base ^ self.mask:
                late[pin] = 1
            elif source not in variable:
                for index, other in enumerate(early):
                    if value == self.kept_values.get(other) ^ self.mask:
                        variable[source] = (index, 1)
                        complements[index] = source
                        break
                else:
                    variable[source] = (len(early), 0)
                    early.append(source)
        if not late or len(early) > 4:
            return None
        return code, inputs, late, early, variable, complements

    def table(self, found, late_parity, parity):
        """The value that a carrier's loads want, over the carrier (bit 0 of
        the row) and the early nets, for a carrier that holds the base wire
        xor late_parity and loads that want the patched wire xor parity."""
        code, inputs, late, early, variable, _ = found
        bits = 0
        for row in range(1 << (len(early) + 1)):
            base = (row & 1) ^ late_parity
            values = {}
            for pin, source in inputs.items():
                if pin in late:
                    values[pin] = base ^ late[pin]
                else:
                    index, inverted = variable[source]
                    values[pin] = ((row >> (1 + index)) & 1) ^ inverted
            if (eval(code, {}, values) & 1) ^ parity:
                bits |= 1 << row
        return bits

    def fit(self, bits, count, held):
        """One gate with the carrier on a pin for a table over the carrier
        and count early variables: its masters and its pins, each with a
        variable and whether the pin takes the variable's complement. The
        complements that a net holds already (held) are tried before those
        that need an inverter."""
        rows = 1 << (count + 1)
        support = [index for index in range(count + 1)
                   if any(((bits >> row) & 1) != ((bits >> (row ^ (1 << index))) & 1) for row in range(rows))]
        if 0 not in support:
            return None
        for complements in (set(), held, set(range(1, count + 1))):
            choices = [(index, False) for index in support]
            choices += [(index, True) for index in support if index in complements]
            for sizes in self.stage_masters:
                expression = self.expressions.get(sizes[0], {}).get("Y")
                code = self.functions.get(sizes[0], {}).get("Y")
                if expression is None or code is None:
                    continue
                pins = sorted(set(re.findall(r"[A-Z][A-Z0-9]*", expression)))
                if len(pins) < len(support):
                    continue
                for order in itertools.product(choices, repeat=len(pins)):
                    if len(set(order)) != len(pins) or {index for index, _ in order} != set(support):
                        continue
                    found = 0
                    for row in range(rows):
                        values = {pin: ((row >> index) & 1) ^ inverted for pin, (index, inverted) in zip(pins, order)}
                        if eval(code, {}, values) & 1:
                            found |= 1 << row
                    if found == bits:
                        return sizes, dict(zip(pins, order))
        return None

    def select(self, added, build_kept, net, inverted):
        """A kept net or its complement for a staged gate. Inverters in
        front of the net are taken back to their source, and a complement of
        an AND or OR gate is built from that gate's inputs, so that it comes
        in the same stage as the gate rather than one inverter later."""
        kept = self.patched_kept
        while True:
            driver = kept.driver.get(net)
            if driver is None or is_sequential(kept.cells[driver[0]][0]):
                break
            function = function_of(kept.cells[driver[0]][0])
            inputs = kept.cell_inputs(driver[0])
            if len(inputs) != 1 or not (BUFFER.match(function) or function == "INV"):
                break
            net = next(iter(inputs.values()))
            inverted ^= function == "INV"
        if not inverted:
            return build_kept(net)
        if net in self.complements:
            return self.complements[net]
        master = kept.cells[driver[0]][0] if driver is not None else ""
        found = re.match(r"^(N?)(AND|OR)(\d)x", master)
        inverse = None
        if found:
            stem = ("" if found.group(1) else "N") + found.group(2) + found.group(3)
            inverse = next((f"{stem}{size}_ASAP7_75t_SL" for size in ("x2", "x4", "x1")
                            if f"{stem}{size}_ASAP7_75t_SL" in self.functions), None)
        if inverse:
            inputs = {pin: build_kept(source) for pin, source in kept.cell_inputs(driver[0]).items()}
        else:
            inverse = self.early_inverter
            inputs = {"A": build_kept(net)}
        cell = f"eco_cell_{len(added)}"
        output = f"eco_early_net_{len(added)}"
        added[cell] = (inverse, inputs, "Y", output)
        self.complements[net] = ("new", output)
        return self.complements[net]

    def stage(self, added, build_kept, patched, loads):
        """The cut of one patched wire with one gate for each polarity that
        its loads read: the select and the carrier each pass that single
        gate, and a complement is built in it rather than by an inverter
        behind it. Gives the pin moves, or None, before it builds anything,
        where no single gate fits."""
        found = self.decompose(patched)
        carriers = self.carrier_roots.get(patched, [])
        if found is None or not carriers:
            return None
        early = found[3]
        held = {index + 1 for index in found[5]}
        late, late_parity = carriers[0]
        groups = defaultdict(list)
        for gate, pin, parity in loads:
            groups[parity].append((gate, pin))
        plans = []
        for parity, members in sorted(groups.items()):
            gate = self.fit(self.table(found, late_parity, parity), len(early), held)
            if gate is None:
                return None
            plans.append((members, gate))
        edits = []
        for members, (sizes, pins) in plans:
            connections = {}
            for pin, (index, inverted) in pins.items():
                if index == 0:
                    connections[pin] = ("routed", late)
                else:
                    connections[pin] = self.select(added, build_kept, early[index - 1], inverted)
            cell = f"eco_cell_{len(added)}"
            output = f"eco_stage_net_{len(added)}"
            added[cell] = (sizes[0] if len(members) > 4 else sizes[1], connections, "Y", output)
            self.stage_cells.append(cell)
            edits += [(gate, pin, ("new", output)) for gate, pin in members]
        return edits

    def materialize(self, added, build_kept, skipped):
        """New cells of the plan, and the pin moves. A cut wire whose kept
        driver is a function of the base wire and a few other nets is staged,
        with one gate for each polarity that its loads read; another takes
        the kept synthesis whole, with an inverter on each source that a load
        takes in the other polarity."""
        routed = self.routed
        sources = {}
        inverted = {}
        self.stage_cells = []
        self.complements = {}
        self.staged = []
        self.whole = []

        def inverter(item):
            if item not in inverted:
                cell = f"eco_cell_{len(added)}"
                net = f"eco_cut_net_{len(inverted)}_n"
                added[cell] = (self.inverter_master, {"A": item}, "Y", net)
                inverted[item] = ("new", net)
            return inverted[item]

        def source(kind, parity):
            if kind not in sources:
                if kind[0] == "cut":
                    sources[kind] = build_kept(kind[1])
                else:
                    gate, pin, inner, inner_parity = self.copies[kind[1]]
                    master, connections = routed.cells[gate]
                    inputs = {input_pin: ("routed", net) for input_pin, net in routed.cell_inputs(gate).items()}
                    inputs[pin] = source(inner, inner_parity)
                    output_pin = next(pin for pin in connections if pin in self.outputs.get(master, ()))
                    cell = f"eco_cell_{len(added)}"
                    net = f"eco_copy_net_{kind[1]}"
                    added[cell] = (master, inputs, output_pin, net)
                    sources[kind] = ("new", net)
            return inverter(sources[kind]) if parity else sources[kind]

        direct = defaultdict(list)
        for (gate, pin), (kind, parity) in self.moves.items():
            if (gate, pin) not in skipped and kind[0] == "cut":
                direct[kind[1]].append((gate, pin, parity))
        staged = set()
        edits = []
        for patched, loads in direct.items():
            found = self.stage(added, build_kept, patched, loads)
            if found is None:
                self.whole.append(patched)
                continue
            edits += found
            staged.add(patched)
            self.staged.append(patched)
        for (gate, pin), (kind, parity) in self.moves.items():
            if (gate, pin) not in skipped and not (kind[0] == "cut" and kind[1] in staged):
                edits.append((gate, pin, source(kind, parity)))
        return edits


def patched_net(patched, owner, pin):
    if owner == "PORT":
        return patched.net(pin)
    return patched.cells[owner][1][pin]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--top", default="wqm")
    parser.add_argument("--inserted", action="append", default=[], help="output port that layout rewires, such as a scan output")
    parser.add_argument("--width", type=int, default=8192, help="random patterns")
    parser.add_argument("--depth", type=int, default=12, help="levels of routed logic searched behind a changed end point")
    parser.add_argument("--tries", type=int, default=3, help="new signals tried on each routed pin")
    parser.add_argument("--cone", type=int, default=1500, help="largest cone simulated again for one trial")
    parser.add_argument("--tcl", required=True, help="edits for the database")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prove", help="command that proves an edited netlist against the patched one "
                        "(it takes --golden, --candidate and --out, and lists the points apart in differs.txt)")
    parser.add_argument("--prove-dir", help="folder for the edited netlists and the proofs")
    parser.add_argument("--rounds", type=int, default=20, help="proofs before the patch is given up")
    parser.add_argument("--patterns", type=Path, help="end points forced by an earlier run, to start from")
    parser.add_argument("--solver-ms", type=int, default=20000, help="time for one proof of a reused net")
    parser.add_argument("--names", help="routed nets and the patched nets of the same function, for the equivalence check")
    parser.add_argument("--cut", type=Path, help="cut points of the patch, in place of the rectification")
    parser.add_argument("--cut-base", help="synthesis of the base RTL with the cut's wires kept")
    parser.add_argument("--cut-patched", help="synthesis of the patched RTL with the cut's wires kept")
    parser.add_argument("--cut-depth", type=int, default=4, help="levels of gates copied behind a cut net")
    parser.add_argument("--cut-cone", type=int, default=100000, help="largest cone followed to the end points of a load")
    args = parser.parse_args()
    if args.cut and not (args.cut_base and args.cut_patched):
        parser.error("--cut needs --cut-base and --cut-patched")

    outputs = read_directions(args.lef)
    functions, expressions = read_functions(args.lib)
    patched = Design(args.patched, args.top, outputs)

    # Registers that the patched RTL names otherwise take the names of the
    # patched synthesis, so that the proof pairs them by name; the highest
    # bit goes first, so that no two cells hold one name at a time.
    renames = {}
    renamed = []
    if args.cut:
        routed_names = {name.split("$")[0]: name for _, name, _ in netlist.read(args.routed, args.top).instances}
        patched_names = {name.split("$")[0]: name for name in patched.cells}
        for old, new in read_renames(args.cut):
            if old not in routed_names:
                continue
            if new not in patched_names:
                sys.exit(f"eco patch: the patched synthesis has no register {new} to rename {old} to")
            renames[old] = patched_names[new]
            renamed.append((routed_names[old], patched_names[new]))
    routed = Routed(args.routed, args.top, outputs, renames)
    gates = routed.index()
    prover = Prover({"patched": patched, "routed": routed}, expressions, args.solver_ms)
    cut_rows = read_cut(args.cut) if args.cut else []
    cut_inputs = read_inputs(args.cut) if args.cut else {}
    if args.cut:
        prover.designs["base_kept"] = Design(args.cut_base, args.top, outputs, renames)
        prover.designs["patched_kept"] = Design(args.cut_patched, args.top, outputs)
    cut = None

    def compare():
        """Simulation with random patterns, matching and rectification, and
        the plan of edits for a set of end points copied whole."""
        width = args.width
        routed_values = routed.simulate(functions, width)
        patched_values = patched.simulate(functions, width)
        print("eco patch: both netlists simulated", flush=True)

        # A net whose patterns are nearly all 0 or all 1 (a wide compare, say)
        # is told apart from others of its kind by structure alone.
        least = 2

        def distinct(value):
            ones = bin(value).count("1")
            return least <= ones <= width - least

        by_value = {}
        for net, value in routed_values.items():
            if net in routed.driver and distinct(value):
                by_value.setdefault(value, routed.root(net))

        # match every patched net to a routed net, from the shared points forward
        matched = {}

        def match(net):
            if net in matched:
                return matched[net]
            if net in CONSTANT:
                matched[net] = net
                return net
            value = patched_values.get(net)
            result = by_value.get(value) if value is not None and distinct(value) else None
            driver = patched.driver.get(net)
            if result is not None:
                pass
            elif driver is None:
                if net in patched.inputs:
                    result = routed.root(net)
            else:
                name, pin = driver
                master = patched.cells[name][0]
                function = function_of(master)
                if is_sequential(master):
                    if name in routed.cells and pin in routed.cells[name][1]:
                        result = routed.root(routed.cells[name][1][pin])
                elif function.startswith("TIEHI"):
                    result = "1'b1"
                elif function.startswith("TIELO"):
                    result = "1'b0"
                else:
                    inputs = patched.cell_inputs(name)
                    if BUFFER.match(function) and len(inputs) == 1:
                        result = match(next(iter(inputs.values())))
                    else:
                        found = {pin: match(source) for pin, source in inputs.items()}
                        if all(value is not None for value in found.values()):
                            result = gates.get((function, pin_key(function, found)))
            matched[net] = result
            return result

        def unchanged(net, present):
            value = patched_values.get(net)
            if value is not None and distinct(value):
                return value == routed_values.get(present)
            return match(net) == routed.root(present)

        sys.setrecursionlimit(200000)

        # end points: inputs of registers, clock gates and macros, and output ports
        changed = []
        new_registers = []
        for name, (master, connections) in patched.cells.items():
            if not is_sequential(master):
                continue
            if name not in routed.cells:
                new_registers.append(name)
                continue
            routed_connections = routed.cells[name][1]
            for pin, net in patched.cell_inputs(name).items():
                if pin == "CLK":
                    continue
                present = routed_connections.get(pin)
                if present is None or not unchanged(net, present):
                    changed.append((name, pin, net))
        for name in routed.cells:
            master = routed.cells[name][0]
            if re.match(r"^(DFF|SDF)", master) and name not in patched.cells:
                print(f"eco patch: register {name} is gone from the patched netlist")
        for port in patched.output_ports:
            if re.sub(r"\[\d+\]$", "", port) in args.inserted:
                continue
            present = routed.net(port)
            if not unchanged(patched.net(port), present):
                changed.append(("PORT", port, patched.net(port)))

        # Rectification. A routed pin whose net is near a new patched signal (a
        # mux of the old one, say) is given that signal, if the simulated end
        # points downstream come closer to the patched values and none that
        # matched stops matching. The routed logic behind the pin is kept, and
        # only the new signal's cone is added. End points that stay apart get a
        # copy of their whole patched cone.
        current = dict(routed_values)
        target = {}
        for name, pin, net in changed:
            target[(name, pin)] = patched_values.get(net)
        for name, (master, connections) in routed.cells.items():
            if is_sequential(master) and name in patched.cells:
                for pin, net in patched.cell_inputs(name).items():
                    if pin != "CLK" and (name, pin) not in target:
                        target[(name, pin)] = patched_values.get(net)
        port_of = defaultdict(list)
        for port in routed.output_ports:
            port_of[routed.net(port)].append(port)
            if re.sub(r"\[\d+\]$", "", port) not in args.inserted:
                target[("PORT", port)] = patched_values.get(patched.net(port))

        def endpoint_value(owner, pin):
            if owner == "PORT":
                return current.get(routed.net(pin), 0)
            return current.get(routed.cells[owner][1].get(pin), 0)

        def distance(owner, pin):
            wanted = target.get((owner, pin))
            if wanted is None:
                return 0
            return (endpoint_value(owner, pin) ^ wanted).bit_count()

        # new patched signals in the changed cones
        fresh = []
        seen = set()
        stack = [] if cut_rows else [net for _, _, net in changed]
        while stack:
            net = stack.pop()
            if net in seen or net in CONSTANT:
                continue
            seen.add(net)
            if match(net) is not None:
                continue
            value = patched_values.get(net)
            if value is not None and distinct(value):
                fresh.append(net)
            driver = patched.driver.get(net)
            if driver and not is_sequential(patched.cells[driver[0]][0]):
                stack += list(patched.cell_inputs(driver[0]).values())

        # routed pins in the changed cones, a few levels deep
        candidates = []
        seen = set()
        frontier = [(name, pin) for name, pin, _ in changed if name != "PORT"]
        for depth in range(0 if cut_rows else args.depth):
            following = []
            for owner, pin in frontier:
                net = routed.cells[owner][1].get(pin)
                driver = routed.driver.get(net)
                if driver is None or is_sequential(routed.cells[driver[0]][0]):
                    continue
                gate = driver[0]
                for input_pin in routed.cell_inputs(gate):
                    if (gate, input_pin) not in seen:
                        seen.add((gate, input_pin))
                        candidates.append((gate, input_pin))
                        following.append((gate, input_pin))
            frontier = following

        gate_rank = {}
        for name, (master, connections) in routed.cells.items():
            ranks = [routed.order_index.get(net, 0) for pin, net in connections.items() if pin in outputs.get(master, ())]
            gate_rank[name] = min(ranks) if ranks else 0

        def forward(gate, overrides):
            """Values downstream of a gate, and the end points that they reach."""
            reached = {gate}
            queue = [gate]
            endpoints = set()
            while queue and len(reached) < args.cone:
                name = queue.pop()
                master = routed.cells[name][0]
                for pin, net in routed.cells[name][1].items():
                    if pin not in outputs.get(master, ()):
                        continue
                    for port in port_of.get(net, []):
                        endpoints.add(("PORT", port))
                    for owner, load_pin in routed.loads.get(net, []):
                        if is_sequential(routed.cells[owner][0]):
                            endpoints.add((owner, load_pin))
                        elif owner not in reached:
                            reached.add(owner)
                            queue.append(owner)
            if queue:
                return None, None
            order = sorted(reached, key=lambda name: gate_rank.get(name, 0))
            view = {}
            for name in order:
                view.update(routed.evaluate(functions, name, _Overlay(view, current), overrides))
            return view, endpoints

        substitutions = {}
        overrides = {}
        scored = []
        for gate, pin in ([] if cut_rows else candidates):
            value = current.get(routed.cells[gate][1][pin], 0)
            nearest = sorted(fresh, key=lambda net: (value ^ patched_values[net]).bit_count())[:args.tries]
            for net in nearest:
                gap = (value ^ patched_values[net]).bit_count()
                if 0 < gap < width // 32:
                    scored.append((gap, gate, pin, net))
        scored.sort(key=lambda item: item[0])
        print(f"eco patch: {len(fresh)} new signals, {len(candidates)} routed pins searched, {len(scored)} trials", flush=True)
        for gap, gate, pin, net in scored:
            if (gate, pin) in overrides:
                continue
            trial = dict(overrides)
            trial[(gate, pin)] = patched_values[net]
            view, endpoints = forward(gate, trial)
            if view is None or not endpoints:
                continue
            before = {point: distance(*point) for point in endpoints}
            saved = {net: current[net] for net in view if net in current}
            current.update(view)
            after = {point: distance(*point) for point in endpoints}
            worse = any(before[point] == 0 and after[point] > 0 for point in endpoints)
            if not worse and sum(after.values()) < sum(before.values()):
                overrides = trial
                substitutions[(gate, pin)] = net
            else:
                current.update(saved)

        remaining = [(name, pin, net) for name, pin, net in changed if distance(name, pin) > 0]

        # With a cut the end points are not copied up front: the cut moves
        # their inputs, and the sweep names what it leaves apart.
        nonlocal cut
        kept_values = {}
        if cut_rows:
            roots = defaultdict(set)
            for net, value in routed_values.items():
                if net in routed.driver and distinct(value):
                    roots[value].add(routed.root(net))
            base_values = prover.designs["base_kept"].simulate(functions, width)
            print(f"eco patch: base with the cut kept simulated, {len(roots)} routed values", flush=True)
            cut = Cut(cut_rows, routed, outputs, prover.designs["base_kept"], prover.designs["patched_kept"], prover,
                      args.cut_depth, args.cut_cone).analyse(base_values, roots, (1 << width) - 1)
            cut.by_value = roots
            del base_values
            kept_values = prover.designs["patched_kept"].simulate(functions, width)
            cut.kept_values = kept_values
            cut.functions = functions
            cut.expressions = expressions
            cut.mask = (1 << width) - 1
            remaining = []
            print(f"eco patch: cut of {len(cut_rows)} bits, {len(cut.moves)} loads moved, {len(cut.copies)} gate copies planned", flush=True)

        # nets whose value the rectification or the cut changes are not reused
        affected = set()
        queue = [gate for gate, _ in substitutions] + (cut.affected_gates() if cut else [])
        seen = set()
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            master = routed.cells[name][0]
            for pin, net in routed.cells[name][1].items():
                if pin in outputs.get(master, ()):
                    affected.add(net)
                    affected.add(routed.root(net))
                    for owner, _ in routed.loads.get(net, []):
                        if not is_sequential(routed.cells[owner][0]):
                            queue.append(owner)


        # A routed net stands in for a patched one only once the solver has
        # proved them equal, since random patterns miss rare conditions (an
        # address decode, say). The matched nets below it are proved first.
        tried = {}

        def reusable(net):
            if net in tried:
                return tried[net]
            found = match(net)
            if found is None or found in affected:
                tried[net] = None
                return None
            tried[net] = None
            driver = patched.driver.get(net)
            if driver and not is_sequential(patched.cells[driver[0]][0]):
                for source in patched.cell_inputs(driver[0]).values():
                    if source not in CONSTANT:
                        reusable(source)
            if prover.equal(("patched", net), ("routed", found)):
                tried[net] = found
            return tried[net]

        def plan(forced):
            """New cells and pin moves: the cones of the new signals, of the end
            points that stayed apart and of those that the proof found apart."""
            added = {}
            created_nets = {}

            def build(net):
                found = reusable(net)
                if found is not None:
                    return ("routed", found)
                if net in created_nets:
                    return ("new", created_nets[net])
                name, pin = patched.driver[net]
                master = patched.cells[name][0]
                inputs = patched.cell_inputs(name)
                if BUFFER.match(function_of(master)) and len(inputs) == 1:
                    return build(next(iter(inputs.values())))
                created_nets[net] = f"eco_net_{len(created_nets)}"
                if is_sequential(master):
                    return ("new", created_nets[net])
                cell = f"eco_cell_{len(added)}"
                added[cell] = (master, {}, pin, created_nets[net])
                for input_pin, source in inputs.items():
                    added[cell][1][input_pin] = build(source)
                return ("new", created_nets[net])

            for name in new_registers:
                master, connections = patched.cells[name]
                for pin, net in connections.items():
                    if pin in outputs.get(master, ()):
                        created_nets.setdefault(net, f"eco_net_{len(created_nets)}")

            # the patched wires of the cut, from the kept synthesis, reusing
            # proved routed nets and the new registers
            kept = prover.designs.get("patched_kept")
            kept_created = {}

            def build_kept(net):
                if net in CONSTANT:
                    return ("routed", net)
                if net in kept_created:
                    return kept_created[net]
                driver = kept.driver.get(net)
                if driver is None:
                    if net not in kept.inputs:
                        sys.exit(f"eco patch: {net} of the kept synthesis has no driver")
                    return ("routed", routed.root(net))
                name, pin = driver
                master = kept.cells[name][0]
                inputs = kept.cell_inputs(name)
                value = kept_values.get(net)
                found = by_value.get(value) if value is not None and distinct(value) else None
                if is_sequential(master):
                    if name in routed.cells:
                        item = ("routed", routed.cells[name][1][pin])
                    elif name in patched.cells and patched.cells[name][1].get(pin) in created_nets:
                        item = ("new", created_nets[patched.cells[name][1][pin]])
                    else:
                        sys.exit(f"eco patch: register {name} of the kept synthesis is in neither netlist")
                elif (found is not None and found not in affected
                      and cut.lemmas("patched_kept", kept, kept_values, cut.by_value, net) is None
                      and prover.equal(("patched_kept", net), ("routed", found))):
                    item = ("routed", found)
                elif BUFFER.match(function_of(master)) and len(inputs) == 1:
                    item = build_kept(next(iter(inputs.values())))
                else:
                    cell = f"eco_cell_{len(added)}"
                    item = ("new", f"eco_kept_net_{len(kept_created)}")
                    kept_created[net] = item
                    added[cell] = (master, {}, pin, item[1])
                    for input_pin, source in inputs.items():
                        added[cell][1][input_pin] = build_kept(source)
                kept_created[net] = item
                return item

            registers = {cell.split("$")[0]: cell for cell, (master, _) in routed.cells.items() if is_sequential(master)}
            fresh_registers = {cell.split("$")[0]: cell for cell in new_registers}

            def build_term(term):
                inverted = term.startswith("~")
                term = term.lstrip("~")
                if term.startswith("wire:"):
                    net = kept_net(kept, term[len("wire:"):])
                    if net is None:
                        sys.exit(f"eco patch: the kept synthesis has no wire {term}")
                    item = build_kept(net)
                else:
                    name, _, pin = term.rpartition("/")
                    # the net as the edited design drives it, which the cut
                    # may have changed too; the proof of that register covers it
                    if name in registers:
                        item = ("routed", routed.cells[registers[name]][1][pin])
                    elif name in fresh_registers:
                        item = ("new", created_nets[patched.cells[fresh_registers[name]][1][pin]])
                    else:
                        sys.exit(f"eco patch: no register {name} for the term {term}")
                if inverted:
                    cell = f"eco_cell_{len(added)}"
                    added[cell] = (Cut.inverter_master, {"A": item}, "Y", f"eco_term_net_{len(added)}")
                    item = ("new", added[cell][3])
                return item

            def build_and(terms):
                items = [build_term(term) for term in terms]
                while len(items) > 1:
                    joined = []
                    for index in range(0, len(items) - 1, 2):
                        cell = f"eco_cell_{len(added)}"
                        added[cell] = (Cut.and_master, {"A": items[index], "B": items[index + 1]}, "Y",
                                       f"eco_term_net_{len(added)}")
                        joined.append(("new", added[cell][3]))
                    items = joined + items[len(items) - len(items) % 2:]
                return items[0]

            copied = [(name, pin) for name, pin, _ in remaining]
            copied += sorted(point for point in forced if point not in copied and point[0] not in new_registers)
            edits = [(gate, pin, build(net)) for (gate, pin), net in substitutions.items()]
            if cut:
                edits += cut.materialize(added, build_kept, set(copied))
            edits += [(name, pin, build(patched_net(patched, name, pin))) for name, pin in copied]
            register_edits = []
            for name in new_registers:
                master, connections = patched.cells[name]
                pins = {}
                for pin, net in connections.items():
                    if pin in outputs.get(master, ()):
                        pins[pin] = ("new", created_nets[net])
                    elif pin == "CLK":
                        pins[pin] = ("routed", match(net)) if match(net) else None
                    elif cut and (name.split("$")[0], pin) in cut_inputs:
                        pins[pin] = build_and(cut_inputs[(name.split("$")[0], pin)])
                    elif cut and name in kept.cells and pin in kept.cells[name][1]:
                        pins[pin] = build_kept(kept.cells[name][1][pin])
                    else:
                        pins[pin] = build(net)
                register_edits.append((name, master, pins))
            return added, edits, register_edits, copied

        return {
            "plan": plan, "changed": changed, "substitutions": substitutions, "new_registers": new_registers,
            "patched_values": patched_values, "routed_values": routed_values, "by_value": by_value,
            "affected": affected, "distinct": distinct,
        }

    # Each edited netlist is proved against the patched netlist with
    # registers paired by name. An end point that the proof finds apart (one
    # that the random patterns took for unchanged, or one behind a pin given a
    # new signal that is right only on those patterns) gets its whole patched
    # cone in the next round. Since every reused net is proved, that copy is
    # exact, and the set of points apart can only shrink.
    forced = set()
    if args.patterns:
        forced = {tuple(point) for point in json.loads(args.patterns.read_text())["forced"] if point[1] not in ("SE", "SI")}
    result = compare()

    rounds = []
    proved = "not run"
    while True:
        added, edits, register_edits, copied = result["plan"](forced)
        planned = len(added)
        added, edits = live_edits(routed, outputs, added, edits, register_edits)
        print(f"eco patch: {planned - len(added)} planned gates left dead by later copies are dropped", flush=True)

        if not args.prove:
            break
        work = Path(args.prove_dir)
        work.mkdir(parents=True, exist_ok=True)
        candidate = work / f"round_{len(rounds)}.v"
        write_netlist(candidate, routed, added, edits, register_edits)
        # a sweep lists every point apart at once, and only a plan that the
        # sweep finds no point apart in goes to the proof
        sweep = subprocess.run(shlex.split(args.prove) + ["--sweep", "--golden", args.patched, "--candidate", str(candidate),
                                                         "--out", str(work / f"round_{len(rounds)}_sweep")])
        if sweep.returncode == 1:
            proof = sweep
            folder = work / f"round_{len(rounds)}_sweep"
        elif sweep.returncode in (0, 2):
            proof = subprocess.run(shlex.split(args.prove) + ["--golden", args.patched, "--candidate", str(candidate),
                                                             "--out", str(work / f"round_{len(rounds)}")])
            folder = work / f"round_{len(rounds)}"
        else:
            sys.exit(f"eco patch: the sweep of round {len(rounds)} failed (exit {sweep.returncode})")
        if proof.returncode == 0:
            rounds.append((len(forced), 0, len(added)))
            proved = f"equal in round {len(rounds)}"
            break
        if proof.returncode != 1:
            sys.exit(f"eco patch: the proof of round {len(rounds)} gave no answer (exit {proof.returncode})")
        apart = (folder / "differs.txt").read_text().split()
        rounds.append((len(forced), len(apart), len(added)))
        grown = False
        for point in apart:
            points = end_points(patched, point)
            if not points:
                sys.exit(f"eco patch: the proof names a point that is no end point of the patched netlist: {point}")
            for owner, pin in points:
                if (owner, pin) not in forced and owner not in result["new_registers"]:
                    forced.add((owner, pin))
                    grown = True
        print(f"eco patch: round {len(rounds)}: {len(apart)} points apart, {len(forced)} end points forced", flush=True)
        (work / "patterns.json").write_text(json.dumps({"forced": sorted(forced)}) + "\n")
        if not grown:
            sys.exit(f"eco patch: {len(apart)} points still apart, such as {apart[0]}, with their cones copied whole")
        if len(rounds) >= args.rounds:
            sys.exit(f"eco patch: points still apart after {len(rounds)} rounds")

    changed = result["changed"]
    substitutions = result["substitutions"]
    new_registers = result["new_registers"]
    patched_values = result["patched_values"]
    routed_values = result["routed_values"]
    by_value = result["by_value"]
    affected = result["affected"]
    distinct = result["distinct"]

    # a new net that no added cell drives comes from a new register
    def reference(item):
        kind, value = item
        return f"[net {kind} {{{value}}}]"

    lines = ["# generated by flow/eco_patch.py from the routed and the patched netlists", ""]
    for old, new in renamed:
        lines.append(f"rename_cell {{{old}}} {{{new}}}")
    for name, master, pins in register_edits:
        # the database keeps the bus brackets of a register's name escaped, as
        # the routed registers have them; a bare bracket reads as a bus bit in DEF
        name = name.replace("[", "\\[").replace("]", "\\]")
        scan = re.sub(r"^DFFHQN", "SDFH", master)
        lines.append(f"register {{{name}}} {scan}")
        for pin, item in pins.items():
            if item is None:
                sys.exit(f"eco patch: the clock of {name} matches no clock of the routed design")
            if pin == "CLK":
                lines.append(f"clock_source {{{name}}} {reference(item)}")
            else:
                lines.append(f"connect {{{name}}} {pin} {reference(item)}")
    for cell, (master, inputs, output_pin, output_net) in added.items():
        lines.append(f"cell {cell} {master}")
        lines.append(f"connect {cell} {output_pin} [net new {output_net}]")
        for pin, item in inputs.items():
            lines.append(f"connect {cell} {pin} {reference(item)}")
    if cut:
        lines += [f"centre {cell}" for cell in cut.stage_cells if cell in added]
    for name, pin, item in edits:
        if name == "PORT":
            lines.append(f"move_port {{{pin}}} {reference(item)}")
        else:
            lines.append(f"move {{{name}}} {pin} {reference(item)}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    # routed nets that keep their function, each with one patched net of the
    # same values, so that the equivalence check can pair them by name
    if args.names:
        pairs = {}
        taken = set()
        for net, value in patched_values.items():
            if net not in patched.driver or not distinct(value) or net in taken:
                continue
            found = by_value.get(value)
            plain = re.fullmatch(r"_\d+_", net) and found is not None and re.fullmatch(r"_\d+_", found)
            if plain and found not in affected and found not in pairs and routed_values.get(found) == value:
                pairs[found] = net
                taken.add(net)
        Path(args.names).write_text("".join(f"{routed_net}\t{patched_net}\n" for routed_net, patched_net in sorted(pairs.items())))

    report = [
        f"end points changed\t{len(changed)}",
        f"registers added\t{len(new_registers)}",
        f"gates added\t{len(added)}",
        f"pins given a new signal\t{len(substitutions)}",
        f"end points copied whole\t{len(copied)}",
        f"pins moved\t{len(edits)}",
        f"end points forced by the proof\t{len(forced)}",
        f"proof against the patched netlist\t{proved}",
    ]
    report += [f"proof round\t{number}\tforced {forced_count}\tgates {gates_added}\tpoints apart {apart}"
               for number, (forced_count, apart, gates_added) in enumerate(rounds, 1)]
    if cut:
        report += [
            f"registers renamed\t{len(renamed)}",
            f"cut bits\t{len(cut.found)}",
            f"cut bits without a proved routed net\t{sum(1 for row in cut.found if row[2] == 0)}",
            f"loads given a patched wire\t{len(cut.moves)}",
            f"gate copies planned at the cut\t{len(cut.copies)}",
            f"cut wires staged\t{len(cut.staged)}",
            f"cut gates of staged wires\t{sum(1 for cell in cut.stage_cells if cell in added)}",
        ]
        report += [f"cut wire built whole\t{name}" for name in cut.whole]
        report += [f"cut\t{base}\t{patched_name}\tcarriers {carriers}\tloads {moved}"
                   for base, patched_name, carriers, moved in cut.found]
        report += [f"cut note\t{note}" for note in sorted(set(cut.notes))]
    report += [f"solver answers\t{answer}\t{count}" for answer, count in sorted(prover.counts.items())]
    report += [f"copied whole\t{name}/{pin}" for name, pin in copied]
    report += [f"forced\t{name}/{pin}" for name, pin in sorted(forced)]
    report += [f"new signal\t{gate}/{pin}" for gate, pin in substitutions]
    report += [f"changed\t{name}/{pin}" for name, pin, _ in changed]
    report += [f"new register\t{name}" for name in new_registers]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:8]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

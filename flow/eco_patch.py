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
import json
import random
import re
import shlex
import subprocess
import sys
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
    def __init__(self, path, top, outputs):
        self.module = netlist.read(path, top)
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

    def equal(self, first, second):
        """True when proved equal, False when apart or undecided in time."""
        key = (first, second)
        if key in self.cache:
            return self.cache[key]
        left = self.term(*first)
        right = self.term(*second)
        self.send(["(push)", f"(assert (xor {left} {right}))", "(check-sat)", "(pop)"])
        answer = self.process.stdout.readline().strip()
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
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    functions, expressions = read_functions(args.lib)
    routed = Routed(args.routed, args.top, outputs)
    patched = Design(args.patched, args.top, outputs)
    gates = routed.index()
    prover = Prover({"patched": patched, "routed": routed}, expressions, args.solver_ms)

    def compare():
        """Simulation with random patterns, matching and rectification, and
        the plan of edits for a set of end points copied whole."""
        width = args.width
        routed_values = routed.simulate(functions, width)
        patched_values = patched.simulate(functions, width)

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
        stack = [net for _, _, net in changed]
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
        for depth in range(args.depth):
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
        for gate, pin in candidates:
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

        # nets whose value the rectification changes are not reused
        affected = set()
        queue = [gate for gate, _ in substitutions]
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

            copied = [(name, pin) for name, pin, _ in remaining]
            copied += sorted(point for point in forced if point not in copied and point[0] not in new_registers)
            edits = [(gate, pin, build(net)) for (gate, pin), net in substitutions.items()]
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

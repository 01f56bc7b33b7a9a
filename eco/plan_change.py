#!/usr/bin/env python3
"""Plan a functional change from netlists: which register, macro and port inputs change, and which nets of the
routed layout already carry their new function.

Every netlist is simulated on the same random words. A register output, a macro output, a clock gate output and an
input port take one random word each, keyed by instance and pin, so the names match across netlists whatever the
nets are called. Combinational cells are evaluated from their Liberty functions.
"""
import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 256
MASK = (1 << WIDTH) - 1


# liberty
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                opening = text.find("{", position)
                closing = text.find("}", position)
                if opening != -1 and opening < closing:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = closing + 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell|memory)\b\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("pin (")[0].split("pin(")[0])
                pins[pin.group(2)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None, pin.group(1) == "bus")
            computed = any(direction == "output" and function for direction, function, _ in pins.values())
            cells[name] = {"sequential": sequential or not computed, "pins": pins}
    return cells


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return compile(expression.strip(), function, "eval")


# netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.index("endmodule")]
    ports = {"input": [], "output": []}
    aliases = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            ports[words[0]].extend(expand_declaration(words[1]))
        elif words[0] in ("wire", "inout"):
            continue
        elif words[0] == "assign":
            left, right = words[1].split("=", 1)
            aliases[net_name(left)] = net_name(right)
        else:
            cell, rest = words
            name_end = rest.index("(")
            name = rest[:name_end].strip()
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", rest[name_end + 1:]):
                value = value.strip()
                if value.startswith("{"):
                    bits = [net_name(part) for part in split_concatenation(value[1:-1])]
                    connections[pin] = list(reversed(bits))
                elif value:
                    connections[pin] = [net_name(value)]
            instances[clean(name)] = (cell, connections)
    return ports, aliases, instances


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def net_name(text):
    return clean(text.strip())


def expand_declaration(text):
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
    names = [clean(name) for name in (match.group(3) if match else text).split(",")]
    if not match:
        return names
    high, low = int(match.group(1)), int(match.group(2))
    return [f"{name}[{bit}]" for name in names for bit in range(low, high + 1)]


# simulation
class Simulation:
    def __init__(self, netlist, cells, seed):
        self.ports, aliases, self.instances = netlist
        self.cells = cells
        self.seed = seed
        self.alias = aliases
        self.values = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}
        self.sources = {}
        self.drivers = {}
        self.compiled = {}
        self.build()

    def word(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(WIDTH)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def build(self):
        for port in self.ports["input"]:
            self.values[port] = self.word(f"port:{port}")
        self.pending = []
        for name, (cell, connections) in self.instances.items():
            library = self.cells.get(cell)
            if library is None:
                raise SystemExit(f"plan: cell {cell} of {name} has no Liberty view")
            for pin, nets in connections.items():
                direction, function, _ = library["pins"].get(pin, (None, None, False))
                if direction != "output":
                    continue
                for bit, net in enumerate(nets):
                    net = self.resolve(net)
                    self.drivers[net] = (name, pin)
                    if library["sequential"] or function is None:
                        self.values[net] = self.word(f"{name}:{pin}:{bit}")
                        self.sources[net] = (name, pin)
            if not library["sequential"]:
                self.pending.append(name)

    def evaluate(self):
        waiting = defaultdict(list)
        remaining = {}
        ready = []
        for name in self.pending:
            cell, connections = self.instances[name]
            pins = self.cells[cell]["pins"]
            inputs = [self.resolve(nets[0]) for pin, nets in connections.items() if pins[pin][0] == "input"]
            missing = {net for net in inputs if net not in self.values}
            remaining[name] = len(missing)
            for net in missing:
                waiting[net].append(name)
            if not missing:
                ready.append(name)
        while ready:
            name = ready.pop()
            cell, connections = self.instances[name]
            pins = self.cells[cell]["pins"]
            scope = {pin: self.values[self.resolve(nets[0])] for pin, nets in connections.items()
                     if pins[pin][0] == "input"}
            scope["MASK"] = MASK
            for pin, nets in connections.items():
                direction, function, _ = pins[pin]
                if direction != "output" or function is None:
                    continue
                code = self.compiled.setdefault(function, python_expression(function))
                net = self.resolve(nets[0])
                if net in self.values:
                    continue
                self.values[net] = eval(code, {}, scope) & MASK
                for follower in waiting.pop(net, ()):
                    remaining[follower] -= 1
                    if remaining[follower] == 0:
                        ready.append(follower)
        stuck = [name for name, count in remaining.items() if count]
        if stuck:
            raise SystemExit(f"plan: {len(stuck)} cells were not evaluated (a loop or an undriven net), "
                             f"first {stuck[0]}")

    def sinks(self):
        """Values at the inputs of registers, clock gates and macros, and at the output ports."""
        found = {}
        for name, (cell, connections) in self.instances.items():
            library = self.cells[cell]
            if not library["sequential"]:
                continue
            for pin, nets in connections.items():
                if library["pins"].get(pin, (None,))[0] != "input":
                    continue
                for bit, net in enumerate(nets):
                    net = self.resolve(net)
                    if net in self.values:
                        found[(name, pin, bit)] = self.values[net]
        for port in self.ports["output"]:
            net = self.resolve(port)
            found[("port", port, 0)] = self.values.get(net)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="synthesis of the released RTL")
    parser.add_argument("--after", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--ignore-pins", nargs="*", default=["SI", "SE", "CLK"],
                        help="register pins that scan and the clock tree rewire in the layout")
    parser.add_argument("--ignore-ports", nargs="*", default=["scan_out*"],
                        help="output ports that scan rewires in the layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", default="djt")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    simulations = {}
    for role in ("before", "after", "layout"):
        simulation = Simulation(read_netlist(getattr(args, role)), cells, args.seed)
        simulation.evaluate()
        simulations[role] = simulation
        print(f"plan: {role} netlist {getattr(args, role)}, {len(simulation.instances)} cells")

    before = simulations["before"].sinks()
    after = simulations["after"].sinks()
    layout = simulations["layout"]
    layout_sinks = layout.sinks()

    only = sorted(set(before) ^ set(after))
    if only:
        raise SystemExit(f"plan: {len(only)} register, macro or port inputs are in one synthesis only, "
                         f"first {only[0]}: the change adds or removes state, which needs cells")
    changed = [key for key in sorted(before) if before[key] != after[key]]
    print(f"plan: {len(before)} register, macro and port inputs compared, {len(changed)} change")

    def rewired(key):
        if key[0] == "port":
            return any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.ignore_ports)
        return key[1] in args.ignore_pins

    unmatched = [key for key in before if not rewired(key) and key not in changed
                 and layout_sinks.get(key) != before[key]]
    if unmatched:
        raise SystemExit(f"plan: {len(unmatched)} inputs of the layout differ from the released synthesis, "
                         f"first {unmatched[0]}")

    by_value = defaultdict(list)
    for net, value in layout.values.items():
        if net in layout.drivers:
            by_value[value].append(net)

    metal_only = True
    with open(args.out, "w") as plan:
        plan.write("instance\tpin\treleased_net\tcandidate_nets\n")
        for name, pin, bit in changed:
            if name == "port":
                raise SystemExit(f"plan: output port {pin} changes its function, which needs cells")
            released = layout.resolve(layout.instances[name][1][pin][bit])
            candidates = by_value.get(after[(name, pin, bit)], [])
            inverted = by_value.get(after[(name, pin, bit)] ^ MASK, [])
            if not candidates:
                metal_only = False
            plan.write(f"{name}\t{pin}\t{released}\t{','.join(sorted(candidates))}\n")
            print(f"plan: {name}/{pin} moves from {released} to one of {len(candidates)} nets "
                  f"({', '.join(sorted(candidates)[:4])}); {len(inverted)} nets carry the inverse")
    if not metal_only:
        print("plan: some inputs have no net of their new function in the layout, so the change needs cells")
        sys.exit(1)
    print(f"plan: the change is made in metal alone, {len(changed)} pins reconnected")


if __name__ == "__main__":
    main()

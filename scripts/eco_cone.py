#!/usr/bin/env python3
"""Changed cone between two synthesized netlists of one design, as a patch for the older one's layout.

Both netlists are simulated on the same random values at their ports,
registers, clock gates and macros. An input pin of a register, clock gate or
macro, or an output port, whose function differs is a changed endpoint. The
new netlist's gates in front of a changed endpoint are added, back to any
net whose function the old netlist already has, and the old netlist's gates
that fed only changed endpoints are removed. Names of gates and nets differ
between two syntheses, so nothing is matched by name but registers, macros
and ports. Synthesis that drops or adds a register stops the script.
"""
import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

STATE_PREFIXES = ("DFF", "SDF", "DLL", "DHL", "ICG")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


class Netlist:
    """A flat gate-level module: ports, instances and their pin bits."""

    def __init__(self, path, directions):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.directions = directions
        self.parse(list(tokens(Path(path).read_text())))
        self.index()

    def parse(self, words):
        position = 0

        def take():
            nonlocal position
            word = words[position]
            position += 1
            return word

        def bits(word_list):
            # one connection: a name, a bit or a concatenation, most significant first
            result = []
            i = 0
            while i < len(word_list):
                word = word_list[i]
                if word in "{},":
                    i += 1
                    continue
                if re.match(r"\d+'[bhd]", word):
                    base = {"b": 2, "h": 16, "d": 10}[word.split("'")[1][0]]
                    size = int(word.split("'")[0])
                    value = int(word.split("'")[1][1:].replace("_", ""), base)
                    result += [f"const{(value >> b) & 1}" for b in reversed(range(size))]
                    i += 1
                    continue
                if i + 1 < len(word_list) and word_list[i + 1] == "[":
                    high = int(word_list[i + 2])
                    if word_list[i + 3] == ":":
                        low = int(word_list[i + 4])
                        step = -1 if high >= low else 1
                        result += [f"{word}[{b}]" for b in range(high, low + step, step)]
                        i += 6
                    else:
                        result.append(f"{word}[{high}]")
                        i += 4
                    continue
                width = self.widths.get(word)
                if width:
                    high, low = width
                    step = -1 if high >= low else 1
                    result += [f"{word}[{b}]" for b in range(high, low + step, step)]
                else:
                    result.append(word)
                i += 1
            return result

        while position < len(words):
            word = take()
            if word in ("input", "output", "wire", "inout"):
                width = None
                if words[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                names = []
                while words[position] != ";":
                    name = take()
                    if name != ",":
                        names.append(name)
                take()
                for name in names:
                    if width:
                        self.widths[name] = width
                    if word in ("input", "output"):
                        self.ports[name] = word
            elif word == "assign":
                raise SystemExit("eco_cone: assign statements are not handled")
            elif word in ("module", "endmodule"):
                if word == "module":
                    while take() != ";":
                        pass
            elif re.match(r"[A-Za-z_]", word) and position < len(words) and words[position] not in (";", ","):
                master = word
                name = take()
                if take() != "(":
                    raise SystemExit(f"eco_cone: cannot read instance {name}")
                pins = {}
                while words[position] != ")":
                    if take() != ".":
                        continue
                    pin = take()
                    take()
                    depth = 1
                    inside = []
                    while True:
                        part = take()
                        if part == "(":
                            depth += 1
                        elif part == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        inside.append(part)
                    pins[pin] = bits(inside)
                take()
                take()
                self.cells[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, kind in self.ports.items():
            for bit in self.port_bits(name):
                if kind == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for name, (master, pins) in self.cells.items():
            directions = self.directions.get(master)
            if directions is None:
                raise SystemExit(f"eco_cone: no LEF for {master}")
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    if self.direction(master, pin) == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))

    def direction(self, master, pin):
        table = self.directions[master]
        if pin in table:
            return table[pin]
        for key, value in table.items():
            if key.startswith(pin + "["):
                return value
        return None

    def port_bits(self, name):
        width = self.widths.get(name)
        if not width:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{b}]" for b in range(high, low + step, step)]

    def is_gate(self, name):
        master = self.cells[name][0]
        return master in self.directions and master.endswith(("_R", "_L")) and not master.startswith(STATE_PREFIXES)

    def inputs(self, name):
        master, pins = self.cells[name]
        result = []
        for pin, nets in sorted(pins.items()):
            if self.direction(master, pin) != "output":
                for position, net in enumerate(nets):
                    result.append((pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]", net))
        return result

    def outputs(self, name):
        master, pins = self.cells[name]
        result = []
        for pin, nets in sorted(pins.items()):
            if self.direction(master, pin) == "output":
                for position, net in enumerate(nets):
                    result.append((pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]", net))
        return result


def liberty_functions(paths):
    """Output pin functions of every cell, as Python expressions over its input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", expression))
                    functions[cell][pin] = expression
    return functions


def simulate(netlist, functions, words):
    """Values of every net for the same random values at ports, registers and macros."""
    ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
    zeros = np.zeros(words, dtype=np.uint64)
    values = {"const0": zeros, "const1": ones}

    def leaf(key):
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
        return np.random.default_rng(seed).integers(0, 2 ** 63, words, dtype=np.uint64) * np.uint64(2) \
            + np.random.default_rng(seed + 1).integers(0, 2, words, dtype=np.uint64)

    compiled = {}
    order = []
    state = {}
    for name in netlist.cells:
        if not netlist.is_gate(name):
            for pin, net in netlist.outputs(name):
                values[net] = leaf(f"{name}/{pin}")
    for net, source in netlist.driver.items():
        if source[0] == "port":
            values[net] = leaf(f"port {net}")

    # gates in topological order
    for name in netlist.cells:
        if not netlist.is_gate(name) or name in state:
            continue
        stack = [name]
        while stack:
            current = stack[-1]
            if state.get(current) == "done":
                stack.pop()
                continue
            state[current] = "open"
            pending = []
            for _, net in netlist.inputs(current):
                source = netlist.driver.get(net)
                if source and source[0] != "port" and netlist.is_gate(source[0]) and state.get(source[0]) != "done":
                    if state.get(source[0]) == "open":
                        raise SystemExit(f"eco_cone: combinational loop through {source[0]}")
                    pending.append(source[0])
            if pending:
                stack.extend(pending)
                continue
            state[current] = "done"
            order.append(current)
            stack.pop()

    for name in order:
        master = netlist.cells[name][0]
        scope = {"ONES": ones, "ZEROS": zeros}
        for pin, net in netlist.inputs(name):
            scope[pin] = values.get(net, zeros)
        for pin, net in netlist.outputs(name):
            key = (master, pin)
            if key not in compiled:
                expression = functions.get(master, {}).get(pin)
                if expression is None:
                    raise SystemExit(f"eco_cone: no function for {master}/{pin}")
                compiled[key] = compile(expression, master, "eval")
            values[net] = np.asarray(eval(compiled[key], scope), dtype=np.uint64)
    return values


def endpoints(netlist):
    """Input pins of registers, clock gates and macros, and output port bits, with their nets."""
    result = {}
    for name in netlist.cells:
        if not netlist.is_gate(name):
            for pin, net in netlist.inputs(name):
                result[(name, pin)] = net
    for name, kind in netlist.ports.items():
        if kind == "output":
            for bit in netlist.port_bits(name):
                result[("port", bit)] = bit
    return result


def cone(old, new, functions, words):
    old_values = simulate(old, functions, words)
    new_values = simulate(new, functions, words)

    old_cells = {n for n in old.cells if not old.is_gate(n)}
    new_cells = {n for n in new.cells if not new.is_gate(n)}
    if new_cells - old_cells:
        raise SystemExit(f"eco_cone: {sorted(new_cells - old_cells)[:5]} not in the old netlist; a new register needs a scan stitch")
    if old_cells - new_cells:
        raise SystemExit(f"eco_cone: {sorted(old_cells - new_cells)[:5]} gone; removing a register changes the scan chains")

    # endpoints whose function changed
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = sorted(key for key, net in new_ends.items()
                     if not np.array_equal(new_values[net], old_values[old_ends[key]]))

    # each function of the old netlist, with the pin that drives it
    existing = {}
    for net, value in old_values.items():
        source = old.driver.get(net)
        if source is None or net.startswith("const"):
            continue
        existing.setdefault(value.tobytes(), (net, source))

    added, reused, nets = {}, {}, {}

    def reference(net):
        value = new_values[net]
        if not value.any():
            return ["tie", "0"]
        if not (~value).any():
            return ["tie", "1"]
        hit = existing.get(value.tobytes())
        if hit:
            old_net, source = hit
            reused[old_net] = source
            if source[0] == "port":
                return ["port", old_net]
            return ["pin", source[0], source[1]]
        source = new.driver[net]
        if source[0] == "port" or not new.is_gate(source[0]):
            raise SystemExit(f"eco_cone: {net} is a port or register of the new netlist with no equal in the old")
        if source[0] not in added:
            added[source[0]] = None
            connections = [[pin, reference(n)] for pin, n in new.inputs(source[0])]
            connections += [[pin, ["new", f"eco_{sanitize(n)}"]] for pin, n in new.outputs(source[0])]
            added[source[0]] = connections
        return ["new", f"eco_{sanitize(net)}"]

    reconnections = []
    for name, pin in changed:
        reconnections.append([name, pin, reference(new_ends[(name, pin)])])

    # old gates that only fed the changed endpoints
    loads = {net: set(l for l in old.loads[net]) for net in old.loads}
    for name, pin in changed:
        net = old_ends[(name, pin)]
        loads[net].discard((name, pin) if name != "port" else ("port", pin))
    removed = set()
    queue = [old.driver[old_ends[key]][0] for key in changed if old.driver.get(old_ends[key])]
    while queue:
        name = queue.pop()
        if name in removed or name == "port" or not old.is_gate(name):
            continue
        outputs = [net for _, net in old.outputs(name)]
        if any(loads.get(net) or net in reused for net in outputs):
            continue
        removed.add(name)
        for pin, net in old.inputs(name):
            loads[net].discard((name, pin))
            source = old.driver.get(net)
            if source and source[0] != "port":
                queue.append(source[0])

    additions = [[f"eco_{sanitize(name)}", new.cells[name][0], connections] for name, connections in sorted(added.items())]
    return dict(removed=sorted(removed), added=additions, reconnected=reconnections,
                changed=[f"{n}/{p}" for n, p in changed])


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def tcl(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl(v) for v in value) + "}"
    return "{" + str(value) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="synthesized netlist of the routed database")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the gates")
    parser.add_argument("--words", type=int, default=1024, help="random patterns, in 64-bit words")
    parser.add_argument("--tcl", type=Path, required=True, help="patch for the layout, as Tcl lists")
    parser.add_argument("--json", type=Path)
    options = parser.parse_args()

    directions = lef_directions(options.lef)
    old = Netlist(options.old, directions)
    new = Netlist(options.new, directions)
    result = cone(old, new, liberty_functions(options.lib), options.words)

    lines = [
        f"set eco_removed {tcl(result['removed'])}",
        f"set eco_added {tcl(result['added'])}",
        f"set eco_reconnected {tcl(result['reconnected'])}",
    ]
    options.tcl.write_text("\n".join(lines) + "\n")
    if options.json:
        options.json.write_text(json.dumps(result, indent=1) + "\n")
    print(f"eco_cone: {len(result['changed'])} endpoints changed: {', '.join(result['changed']) or 'none'}")
    print(f"eco_cone: {len(result['removed'])} gates removed, {len(result['added'])} added")
    if not result["added"] and not result["removed"] and not result["reconnected"]:
        print("eco_cone: the netlists have the same logic")


if __name__ == "__main__":
    sys.exit(main())

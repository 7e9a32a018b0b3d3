#!/usr/bin/env python3
"""Find the scan chains of a stitched gate netlist and prepare their flush."""

import argparse
import gzip
import json
import re
import sys

SIMPLE_NAME = r"[A-Za-z_][A-Za-z0-9_$]*"
NAME = r"(?:\\\S+|" + SIMPLE_NAME + r")"


# liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def liberty_expression(text, values):
    """Evaluate a Liberty boolean function for the given pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[()!'*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() & value
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            if take() == "^":
                value = both() ^ value
            else:
                value = both() | value
        return value

    return bool(either())


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.storage = None

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def transfer(self):
        """Inversion from input to output of a buffer or inverter, else None."""
        if self.storage or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.functions.get(self.outputs[0])
        if not function:
            return None
        source = self.inputs[0]
        low = liberty_expression(function, {source: False})
        high = liberty_expression(function, {source: True})
        if low == high:
            return None
        return low

    def scan_path(self):
        """Scan input and output, and whether the output inverts the scan input."""
        if not self.storage or self.storage["kind"] != "ff":
            return None
        if "SI" not in self.pins or "SE" not in self.pins:
            return None
        state, complement = self.storage["variables"]
        inverts = {}
        for value in (False, True):
            pins = {pin: False for pin in self.inputs}
            pins.update(SE=True, SI=value)
            for other in (False, True):
                pins["D"] = other
                inverts.setdefault(value, set()).add(
                    liberty_expression(self.storage["next_state"], pins) != value)
        if len(inverts[False] | inverts[True]) != 1:
            return None
        state_inverts = inverts[False].pop()
        for pin in self.outputs:
            function = self.functions.get(pin, "").strip()
            if function == state:
                return "SI", pin, state_inverts
            if function == complement:
                return "SI", pin, not state_inverts
        return None

    def transparent_path(self):
        """Data input and output of a latch, and whether the output inverts."""
        if not self.storage or self.storage["kind"] != "latch":
            return None
        data = self.storage.get("data_in", "").strip()
        if data not in self.pins:
            return None
        state, complement = self.storage["variables"]
        for pin in self.outputs:
            function = self.functions.get(pin, "").strip()
            if function == state:
                return data, pin, False
            if function == complement:
                return data, pin, True
        return None


def read_liberty(paths, wanted):
    cells = {}
    heads = re.compile(r"\bcell\s*\(\s*\"?(" + SIMPLE_NAME + r")\"?\s*\)")
    items = re.compile(
        r"\b(pin|ff|latch)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{"
        r"|\b(direction|function|next_state|data_in)\s*:\s*\"?([^;\"]*)\"?\s*;")
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in heads.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cell = Cell(name)
            pin = None
            for match in items.finditer(text, start, end):
                group, argument, key, value = match.groups()
                if group == "pin":
                    pin = argument.strip()
                    cell.pins.setdefault(pin, None)
                elif group in ("ff", "latch"):
                    pin = None
                    variables = [part.strip() for part in argument.split(",")]
                    cell.storage = {"kind": group, "variables": variables}
                elif key in ("next_state", "data_in") and cell.storage:
                    cell.storage[key] = value
                elif key == "direction" and pin is not None:
                    cell.pins[pin] = value.strip()
                elif key == "function" and pin is not None:
                    cell.functions[pin] = value.strip()
            cells[name] = cell
    return cells


# netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0] if " " in text else text
    return re.sub(r"\s+", "", text)


def read_netlists(paths):
    modules = {}
    declaration = re.compile(
        r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
    instance = re.compile(r"^\s*(" + NAME + r")\s+(?:#\s*\(.*?\)\s*)?(" + NAME + r")\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(" + NAME + r")\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", re.S)
    for path in paths:
        text = read_text(path)
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for body in re.finditer(r"\bmodule\s+(" + NAME + r")\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
            module = Module(body.group(1))
            if body.group(2):
                module.ports = [net_name(port) for port in body.group(2)[1:-1].split(",") if port.strip()]
            for statement in body.group(3).split(";"):
                match = declaration.match(statement)
                if match:
                    kind, bus, left, right, names = match.groups()
                    for name in names.split(","):
                        name = net_name(name)
                        module.directions[name] = kind
                        module.widths[name] = (int(left), int(right)) if bus else None
                    continue
                words = statement.split(None, 1)
                if words and words[0] == "wire":
                    match = re.match(r"\s*wire\s+\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*(.*)$", statement, re.S)
                    if match:
                        for name in match.group(3).split(","):
                            module.widths[net_name(name)] = (int(match.group(1)), int(match.group(2)))
                    continue
                if not words or words[0] in ("reg", "supply0", "supply1", "tri"):
                    continue
                if words[0] == "assign":
                    target, source = statement.split("=", 1)
                    module.aliases[net_name(target.split(None, 1)[1])] = net_name(source)
                    continue
                match = instance.match(statement)
                if not match:
                    continue
                master, name, pins = match.groups()
                module.instances[net_name(name)] = (master, {
                    pin: net_name(net) for pin, net in connection.findall(pins)})
            modules[module.name] = module
    return modules


def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    low, high = sorted(width)
    return [f"{port}[{bit}]" for bit in range(low, high + 1)]


# chains

class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.chains = {}

    def connections(self, module, master, pins):
        """Pins of an instance, bit by bit where the master is a module of the netlists."""
        if master not in self.modules:
            return pins
        sub = self.modules[master]
        bits = {}
        for pin, net in pins.items():
            names = port_bits(sub, pin)
            if net.startswith("{"):
                nets = [net_name(part) for part in net[1:-1].split(",")][::-1]
            elif module.widths.get(net) and len(names) > 1:
                nets = port_bits(module, net)
            else:
                nets = [net]
            for bit, value in zip(names, nets):
                bits[bit] = value
        return bits

    def drivers(self, module):
        drivers = {}
        for name, (master, pins) in module.instances.items():
            outputs = self.outputs_of(master)
            for pin, net in self.connections(module, master, pins).items():
                if pin in outputs and net:
                    drivers[net] = (name, pin)
        return drivers

    def outputs_of(self, master):
        if master in self.cells:
            return set(self.cells[master].outputs)
        if master in self.modules:
            sub = self.modules[master]
            return {bit for port in sub.ports if sub.directions.get(port) == "output"
                    for bit in port_bits(sub, port)}
        return set()

    def flops(self, module_name, prefix=""):
        """Every flip-flop below a module, by path, and whether it has a scan path."""
        found = {}
        module = self.modules[module_name]
        for name, (master, _) in module.instances.items():
            if master in self.modules:
                found.update(self.flops(master, prefix + name + "/"))
            elif master in self.cells and self.cells[master].storage \
                    and self.cells[master].storage["kind"] == "ff":
                found[prefix + name] = self.cells[master].scan_path() is not None
        return found

    def tied_spares(self, module_name, prefix="", drivers=None):
        """Spare flops below a module whose D, SI and SE still hang on one tie cell."""
        found = set()
        drivers = {} if drivers is None else drivers
        module = self.modules[module_name]
        for name, (master, pins) in module.instances.items():
            if master in self.modules:
                found |= self.tied_spares(master, prefix + name + "/", drivers)
                continue
            if not re.match(r"spare_\d+_", name) or master not in self.cells or not self.cells[master].storage:
                continue
            nets = {pins.get(pin) for pin in ("D", "SI", "SE")}
            if len(nets) != 1 or None in nets:
                continue
            if module_name not in drivers:
                drivers[module_name] = self.drivers(module)
            driver = drivers[module_name].get(nets.pop())
            tie = self.cells.get(module.instances[driver[0]][0]) if driver else None
            if tie is not None and not tie.inputs:
                found.add(prefix + name)
        return found

    def trace(self, module_name, scan_in, scan_out):
        """Chains of a module, from each scan output back to a scan input."""
        if module_name in self.chains:
            return self.chains[module_name]
        module = self.modules[module_name]
        drivers = self.drivers(module)
        inputs = set()
        for port in module.ports:
            if module.directions.get(port) == "input":
                inputs.update(port_bits(module, port))
        chains = {}
        for end in port_bits(module, scan_out) if scan_out in module.directions else []:
            chain = {"end": end, "start": None, "flops": [], "invert": False, "fault": None}
            net = end
            seen = set()
            while chain["fault"] is None:
                while net in module.aliases and net not in seen:
                    seen.add(net)
                    net = module.aliases[net]
                if net in inputs:
                    chain["start"] = net
                    break
                if net in seen:
                    chain["fault"] = f"loop at net {net}"
                    break
                seen.add(net)
                if net in ("1'b0", "1'b1", "1'h0", "1'h1", ""):
                    chain["fault"] = f"tied to {net or 'nothing'}"
                    break
                if net not in drivers:
                    chain["fault"] = f"net {net} has no driver"
                    break
                name, pin = drivers[net]
                master, pins = module.instances[name]
                pins = self.connections(module, master, pins)
                step = self.step(master, pin, scan_in, scan_out)
                if step is None:
                    chain["fault"] = f"net {net} is driven by {master} {name}"
                    break
                source, flops, inverts = step
                chain["flops"] = [name + "/" + flop if flop else name for flop in flops] + chain["flops"]
                chain["invert"] ^= inverts
                if source not in pins or not pins[source]:
                    chain["fault"] = f"pin {source} of {name} is unconnected"
                    break
                net = pins[source]
            chains[end] = chain
        self.chains[module_name] = chains
        return chains

    def step(self, master, pin, scan_in, scan_out):
        """Input that a chain comes from through a cell's output, its flops and inversion."""
        if master in self.modules:
            chain = self.trace(master, scan_in, scan_out).get(pin)
            if chain is None or chain["fault"] or chain["start"] is None:
                return None
            return chain["start"], chain["flops"], chain["invert"]
        cell = self.cells.get(master)
        if cell is None:
            return None
        scan = cell.scan_path()
        if scan and scan[1] == pin:
            return scan[0], [""], scan[2]
        latch = cell.transparent_path()
        if latch and latch[1] == pin:
            return latch[0], [], latch[2]
        inverts = cell.transfer()
        if inverts is not None:
            return cell.inputs[0], [], inverts
        return None


# flush bench

def write_wrapper(path, module, clocks, scan_en, scan_in, scan_out):
    lines = [
        "module scan_dut (",
        "  input  logic clock,",
        "  input  logic scan_en,",
        f"  input  logic [{len(port_bits(module, scan_in)) - 1}:0] scan_in,",
        f"  output logic [{len(port_bits(module, scan_out)) - 1}:0] scan_out",
        ");",
        "",
        "  timeunit 1ns;",
        "  timeprecision 10ps;",
        "",
        f"  {module.name} u_dut (",
    ]
    connections = []
    for port in module.ports:
        if port in clocks:
            value = "clock"
        elif port in (scan_en, scan_in, scan_out):
            value = port
        elif module.directions.get(port) == "input":
            value = "'0"
        else:
            value = ""
        escaped = port.startswith("\\")
        connections.append(f"    .{port}{' ' if escaped else ''}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--wrapper", help="testbench wrapper to write")
    parser.add_argument("--plusargs", help="chain lengths and polarities for the testbench")
    parser.add_argument("--json", help="chains in full")
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top}")
    wanted = {master for module in modules.values() for master, _ in module.instances.values()}
    design = Design(modules, read_liberty(args.liberty, wanted))
    top = modules[args.top]

    # fill, decap and tap cells have no pins and no Liberty view
    connected = {master for module in modules.values() for master, pins in module.instances.values() if pins}
    unknown = sorted(connected - set(design.cells) - set(modules))
    if unknown:
        sys.exit(f"scan_chains: no Liberty cell for {' '.join(unknown)}")

    chains = design.trace(args.top, args.scan_in, args.scan_out)
    starts = port_bits(top, args.scan_in)
    faults = 0
    plusargs = [f"+chains={len(chains)}"]
    for index, (end, chain) in enumerate(chains.items()):
        expected = starts[index] if index < len(starts) else None
        if chain["fault"] is None and chain["start"] != expected:
            chain["fault"] = f"starts at {chain['start']}, not at {expected}"
        length = len(chain["flops"])
        polarity = "inverting" if chain["invert"] else "not inverting"
        if chain["fault"]:
            faults += 1
            print(f"chain {index}: {end} broken after {length} flops from the end: {chain['fault']}")
        else:
            print(f"chain {index}: {chain['start']} to {end}, {length} flops, {polarity}")
        plusargs += [f"+length{index}={length}", f"+invert{index}={int(chain['invert'])}"]

    # every flop on exactly one chain
    flops = design.flops(args.top)
    placed = {}
    for index, chain in enumerate(chains.values()):
        for flop in chain["flops"]:
            placed.setdefault(flop, []).append(index)
    plain = sorted(name for name, scan in flops.items() if not scan)
    # Spare flops for metal-only ECOs have D, SI and SE tied and stay off the
    # chains. A spare that an ECO used is held to the chains like any flop.
    tied = design.tied_spares(args.top)
    spares = {name for name in flops if re.match(r"spare_\d+_", name.rsplit("/", 1)[-1]) and name not in placed and name in tied}
    if spares:
        print(f"{len(spares)} spare_* flops off the chains, as ECO spares with D, SI and SE tied")
    missing = sorted(name for name, scan in flops.items() if scan and name not in placed and name not in spares)
    repeated = sorted(name for name, where in placed.items() if len(where) > 1)
    for label, names in (("without a scan path", plain), ("on no chain", missing),
                         ("on several chains", repeated)):
        if names:
            faults += 1
            shown = " ".join(names[:5]) + (" ..." if len(names) > 5 else "")
            print(f"{len(names)} flops {label}: {shown}")
    print(f"{len(flops)} flops, {sum(len(chain['flops']) for chain in chains.values())} on "
          f"{len(chains)} chains")

    if args.wrapper:
        write_wrapper(args.wrapper, top, set(args.clock), args.scan_enable, args.scan_in, args.scan_out)
    if args.plusargs:
        with open(args.plusargs, "w") as stream:
            stream.write("\n".join(plusargs) + "\n")
    if args.json:
        with open(args.json, "w") as stream:
            json.dump(list(chains.values()), stream, indent=1)
    return 1 if faults or not chains else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Logic difference of a metal-only ECO, mapped onto a layout's spare cells.

The release's routed netlist and the synthesized netlist of the patched RTL
are simulated on the same random values at their ports and registers. Input
pins whose function differs, and those of registers that only the new
netlist has, are the difference. The new netlist's gates in front of them are
taken back to nets whose function the routed netlist already has. That cone
is mapped onto the spare cells' masters, and each gate and new register is
given the nearest free spare of its master. New registers join a scan chain
of their clock at the link that they lengthen least.
"""
import argparse
import json
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
from eco_cone import Netlist, endpoints, lef_directions, liberty_functions, sanitize, simulate, tcl  # noqa: E402

SPARE = re.compile(r"spare_(\d+)_(\w+)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
FLOP_MASTER = "SDFHx1_ASAP7_75t_R"


def placements(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = {}
    for name, master, x, y, orient in COMPONENT.findall(text[start:end]):
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return cells


def wiring(def_path):
    """Pins and highest metal of each net's routing."""
    text = Path(def_path).read_text()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", text[start:end], re.M | re.S):
        connections, _, routing = match.group(2).partition("+ ROUTED")
        metals = [int(layer) for layer in re.findall(r"\bM(\d)\b", routing)]
        nets[match.group(1).replace("\\", "")] = (len(re.findall(r"\( \S+ \S+ \)", connections)), max(metals, default=0))
    return nets


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def verilog_expression(function, scope):
    """A Liberty function as a Verilog expression, pins replaced by net names."""
    text = function.replace("ONES", "1'b1").replace("ZEROS", "1'b0")
    return re.sub(r"\b[A-Z][A-Z0-9]*\b", lambda m: scope.get(m.group(0), m.group(0)), text)


def drive(master):
    """Drive strength from the cell name: x2 is 2, xp33 is 0.33."""
    match = re.search(r"x(\d*)p?(\d*)_ASAP7", master)
    if not match:
        return 1.0
    whole, fraction = match.groups()
    return float(f"{whole or 0}.{fraction or 0}") or 1.0


class Difference:
    def __init__(self, old, new, functions, words):
        self.old, self.new, self.functions = old, new, functions
        self.old_values = simulate(old, functions, words)
        self.new_values = simulate(new, functions, words)
        old_registers = {n for n in old.cells if not old.is_gate(n) and not SPARE.match(n)}
        new_registers = {n for n in new.cells if not new.is_gate(n)}
        if old_registers - new_registers:
            raise SystemExit(f"eco_spares: {sorted(old_registers - new_registers)[:5]} gone; a metal-only ECO removes no register")
        self.added_registers = sorted(new_registers - old_registers)

        old_ends = endpoints(old)
        new_ends = endpoints(new)
        self.changed = sorted(key for key, net in new_ends.items()
                              if key not in old_ends or not np.array_equal(self.new_values[net], self.old_values[old_ends[key]]))
        self.new_ends = new_ends
        self.old_ends = old_ends

        self.gates = {}
        self.leaves = {}

    def index(self, rank):
        """Each function of the routed netlist, and its complement, with the net that carries it best."""
        self.rank = rank
        self.existing = {}
        for inverted in (False, True):
            for net in sorted(self.old_values, key=rank):
                value = self.old_values[net]
                if self.old.driver.get(net) is None or net.startswith("const"):
                    continue
                self.existing.setdefault((~value if inverted else value).tobytes(), (net, inverted))

    def leaf(self, net):
        """A cone input: an existing net (maybe inverted), or a new register's output."""
        value = self.new_values[net]
        if not value.any():
            return "1'b0"
        if not (~value).any():
            return "1'b1"
        source = self.new.driver[net]
        if source[0] in self.added_registers:
            name = f"reg_{sanitize(source[0])}_{source[1]}"
            self.leaves[name] = ["register", source[0], source[1]]
            return name
        hit = self.existing.get(value.tobytes())
        if hit and not hit[1]:
            name = f"net_{sanitize(hit[0])}"
            self.leaves[name] = ["net", hit[0]]
            return name
        if source[0] == "port" or not self.new.is_gate(source[0]):
            raise SystemExit(f"eco_spares: {net} is a port or register of the new netlist with no equal in the old")
        if hit:
            name = f"net_{sanitize(hit[0])}"
            self.leaves[name] = ["net", hit[0]]
            return f"~{name}"
        if source[0] not in self.gates:
            self.gates[source[0]] = None
            master = self.new.cells[source[0]][0]
            scope = {pin: self.leaf(n) for pin, n in self.new.inputs(source[0])}
            outputs = self.new.outputs(source[0])
            if len(outputs) != 1:
                raise SystemExit(f"eco_spares: {source[0]} ({master}) has {len(outputs)} outputs")
            pin, out = outputs[0]
            self.gates[source[0]] = (f"cone_{sanitize(out)}", verilog_expression(self.functions[master][pin], scope))
        return f"cone_{sanitize(net)}"

    def cofactor(self, target, overrides):
        """The new netlist's value at target with some nets forced."""
        affected = set(overrides)
        queue = list(overrides)
        while queue:
            net = queue.pop()
            for cell, _ in self.new.loads.get(net, []):
                if cell == "port" or not self.new.is_gate(cell):
                    continue
                for _, output in self.new.outputs(cell):
                    if output not in affected:
                        affected.add(output)
                        queue.append(output)
        memo = dict(overrides)
        ones = np.full_like(self.new_values[target], np.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = np.zeros_like(ones)

        def value(net):
            if net in memo:
                return memo[net]
            if net not in affected:
                return self.new_values[net]
            cell = self.new.driver[net][0]
            master = self.new.cells[cell][0]
            scope = {"ONES": ones, "ZEROS": zeros}
            scope.update({pin: value(n) for pin, n in self.new.inputs(cell)})
            for pin, output in self.new.outputs(cell):
                memo[output] = np.asarray(eval(self.functions[master][pin], scope), dtype=np.uint64)
            return memo[net]

        return value(target)

    def terms(self, wanted, base, most=3):
        """Existing nets, maybe inverted, whose AND ORed into base gives wanted."""
        need = wanted & ~base
        covering = []
        for net, value in self.old_values.items():
            if self.old.driver.get(net) is None or net.startswith("const"):
                continue
            for inverted, candidate in ((False, value), (True, ~value)):
                if np.array_equal(need & candidate, need):
                    covering.append((net, inverted, candidate))
        product = ~np.zeros_like(base)
        chosen = []
        for _ in range(most):
            outside = lambda c: int(np.unpackbits((product & c & ~wanted).view(np.uint8)).sum())
            net, inverted, candidate = min(covering, key=lambda entry: (outside(entry[2]), self.rank(entry[0]), entry[0]))
            chosen.append((net, inverted))
            product &= candidate
            if not (product & ~wanted).any():
                return chosen
        return None

    def patch(self, name, pin):
        """An endpoint that a new register's value only adds to: old function OR (register AND existing net)."""
        old_net = self.old_ends.get((name, pin))
        if old_net is None:
            return None
        base = self.old_values[old_net]
        target = self.new_ends[(name, pin)]
        for register in self.added_registers:
            output = self.new.cells[register][1]["QN"][0]
            ones = np.full_like(base, np.uint64(0xFFFFFFFFFFFFFFFF))
            cleared = self.cofactor(target, {output: ones})
            if not np.array_equal(cleared, base):
                continue
            found = self.terms(self.cofactor(target, {output: ~ones}), base)
            if found is None:
                continue
            reg = f"reg_{sanitize(register)}_QN"
            self.leaves[reg] = ["register", register, "QN"]
            self.leaves[f"net_{sanitize(old_net)}"] = ["net", old_net]
            product = [f"~{reg}"]
            for net, inverted in found:
                self.leaves[f"net_{sanitize(net)}"] = ["net", net]
                product.append(f"{'~' if inverted else ''}net_{sanitize(net)}")
            return f"net_{sanitize(old_net)} | ({' & '.join(product)})"
        return None

    def cone_module(self, path):
        """The cone as a module for mapping; endpoints that take a cone input as it is stay out."""
        outputs, direct = {}, {}
        for name, pin in self.changed:
            if pin == "CLK":
                continue
            patch = self.patch(name, pin)
            if patch:
                outputs[f"end_{sanitize(name)}_{pin}"] = (name, pin, f"patch_{sanitize(name)}_{pin}")
                self.gates[f"patch {name} {pin}"] = (f"patch_{sanitize(name)}_{pin}", patch)
                continue
            net = self.leaf(self.new_ends[(name, pin)])
            if net.startswith(("net_", "reg_")):
                direct[(name, pin)] = net
            else:
                outputs[f"end_{sanitize(name)}_{pin}"] = (name, pin, net)
        lines = ["module eco_cone ("]
        ports = sorted(self.leaves) + sorted(outputs)
        lines.append(",\n".join(f"  {'input ' if p in self.leaves else 'output'} {p}" for p in ports))
        lines.append(");")
        for net, expression in sorted(g for g in self.gates.values()):
            lines.append(f"  wire {net};")
            lines.append(f"  assign {net} = {expression};")
        for port, (_, _, net) in sorted(outputs.items()):
            lines.append(f"  assign {port} = {net};")
        lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")
        return outputs, direct


def chain_links(old, clock_value, old_values):
    """Scan links from a top flop's QN straight into the next top flop's SI, on the given clock."""
    links = []
    for name, (master, pins) in old.cells.items():
        if not master.startswith("SDFH") or SPARE.match(name):
            continue
        si = pins.get("SI", [None])[0]
        clk = pins.get("CLK", [None])[0]
        if si is None or clk is None or not np.array_equal(old_values[clk], clock_value):
            continue
        source = old.driver.get(si)
        if not source or source[0] == "port" or source[1] != "QN":
            continue
        previous = old.cells[source[0]][0]
        if not previous.startswith("SDFH") or SPARE.match(source[0]):
            continue
        links.append((source[0], name, si, pins["SE"][0]))
    return links


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="the release's routed netlist, scan taken back to synthesis")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="the release's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True, help="spares are taken from this box, in um")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--top-metal", type=int, default=4, help="highest metal that the ECO routes on")
    parser.add_argument("--map", required=True, help="command that maps the cone: MAP CONE.v OUT.v CELL...")
    parser.add_argument("--words", type=int, default=4096)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--tcl", type=Path, required=True)
    parser.add_argument("--used", type=Path, required=True)
    parser.add_argument("--json", type=Path, required=True)
    options = parser.parse_args()
    options.work.mkdir(parents=True, exist_ok=True)

    directions = lef_directions(options.lef)
    old = Netlist(options.old, directions)
    new = Netlist(options.new, directions)
    functions = liberty_functions(options.lib)

    difference = Difference(old, new, functions, options.words)

    # Nets are tapped at strong drivers near the changed cells, since one more
    # load and a long wire on a weak gate's output slow every path through it.
    # A tapped net is routed again whole, so small nets that the release
    # routed below the ECO's top layer are taken first: the other loads keep
    # their timing and the upper masks stay.
    cells = placements(options.layout)
    routes = wiring(options.layout)
    near = centroid([cells[name][1:] for name, _ in difference.changed if name in cells]) or (0.0, 0.0)

    def reroute_cost(net):
        pins, metal = routes.get(net, (0, 0))
        return 2.0 * pins + (100.0 if metal > options.top_metal else 0.0)

    def rank(net):
        source = old.driver.get(net)
        if not source or source[0] == "port" or source[0] not in cells:
            return 1e9
        master, x, y = cells[source[0]]
        return distance((x, y), near) + 20.0 / drive(master) + reroute_cost(net)

    difference.index(rank)
    print(f"eco_spares: {len(difference.changed)} input pins differ: "
          + ", ".join(f"{n}/{p}" for n, p in difference.changed))
    print(f"eco_spares: new registers {', '.join(difference.added_registers) or 'none'}")

    # spares in the box, by master
    x0, y0, x1, y1 = options.box
    free = defaultdict(list)
    for name, (master, x, y) in cells.items():
        if SPARE.match(name) and x0 <= x < x1 and y0 <= y < y1 and master.startswith(
                ("NAND2", "NOR2", "INV", "BUF", "AO22", "AOI21", "OAI21", "XOR2", "SDFH")):
            free[master].append(name)
    masters = sorted(m for m in free if m != FLOP_MASTER)

    # new registers need a spare flop on their clock
    clock_value = difference.old_values[options.clock]
    for register in difference.added_registers:
        clock_net = new.cells[register][1]["CLK"][0]
        if not np.array_equal(difference.new_values[clock_net], clock_value):
            raise SystemExit(f"eco_spares: {register} is not on {options.clock}")
    free[FLOP_MASTER] = [name for name in free[FLOP_MASTER]
                         if np.array_equal(difference.old_values[old.cells[name][1]["CLK"][0]], clock_value)]

    # the cone, mapped onto the spares' masters
    outputs, direct = difference.cone_module(options.work / "cone.v")
    subprocess.run([*options.map.split(), str(options.work / "cone.v"), str(options.work / "mapped.v"), *masters],
                   check=True)
    mapped = Netlist(options.work / "mapped.v", directions)
    gates = [name for name in mapped.cells if mapped.cells[name][0] not in ("TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R")]
    if len(gates) != len(mapped.cells):
        raise SystemExit("eco_spares: the mapped cone needs a constant")
    for name in gates:
        if mapped.cells[name][0] not in masters:
            raise SystemExit(f"eco_spares: {name} is a {mapped.cells[name][0]}, which no spare is")

    register_spare = {}

    def position(name):
        return cells[name][1:] if name in cells else None

    # anchors: the layout's pins that each mapped gate joins
    def layout_net(port):
        kind = difference.leaves.get(port)
        if kind and kind[0] == "net":
            return kind[1]
        return None

    def anchor_points(gate, placed):
        points = []
        for _, net in mapped.inputs(gate) + mapped.outputs(gate):
            existing = layout_net(net)
            if existing:
                source = old.driver.get(existing)
                if source and source[0] != "port" and position(source[0]):
                    points.append(position(source[0]))
            elif net in difference.leaves:
                register = difference.leaves[net][1]
                if register in register_spare:
                    points.append(position(register_spare[register]))
            elif net in outputs:
                endpoint = outputs[net][0]
                if endpoint in register_spare:
                    points.append(position(register_spare[endpoint]))
                elif position(endpoint):
                    points.append(position(endpoint))
            for other, pin in mapped.loads.get(net, []) + ([mapped.driver[net]] if net in mapped.driver else []):
                if other != gate and other in placed:
                    points.append(position(placed[other]))
        return points

    # new registers first, beside the cells that feed and read them
    everything = [p for g in gates for p in anchor_points(g, {})]
    middle = centroid(everything)
    for register in difference.added_registers:
        best = min(free[FLOP_MASTER], key=lambda spare: distance(position(spare), middle))
        free[FLOP_MASTER].remove(best)
        register_spare[register] = best

    # gates in two rounds, each taking the nearest free spare of its master
    placed = {}
    for _ in range(2):
        taken = {}
        for gate in sorted(gates):
            target = centroid(anchor_points(gate, placed)) or middle
            options_list = [s for s in free[mapped.cells[gate][0]] if s not in taken.values()]
            if not options_list:
                raise SystemExit(f"eco_spares: no free {mapped.cells[gate][0]} in the box")
            taken[gate] = min(options_list, key=lambda spare: distance(position(spare), target))
        placed = taken
    for gate, spare in placed.items():
        free[cells[spare][0]].remove(spare)

    # connections in the layout's names
    connections = []
    new_nets = set()

    def net_name(net):
        if net in difference.leaves:
            kind = difference.leaves[net]
            if kind[0] == "net":
                return kind[1]
            return f"eco16_{sanitize(kind[1])}"
        if net in outputs:
            return None
        name = f"eco16_{sanitize(net)}"
        new_nets.add(name)
        return name

    for register, spare in register_spare.items():
        output = f"eco16_{sanitize(register)}"
        new_nets.add(output)
        connections.append([spare, "QN", output])
    endpoint_nets = {key: net_name(net) for key, net in direct.items()}
    for port, (endpoint, pin, net) in outputs.items():
        driver = mapped.driver.get(port)
        if driver is None or driver[0] == "port":
            raise SystemExit(f"eco_spares: the map left {endpoint}/{pin} without a gate")
        endpoint_nets[(endpoint, pin)] = f"eco16_{sanitize(port)}"
        new_nets.add(endpoint_nets[(endpoint, pin)])
    for gate, spare in sorted(placed.items()):
        for pin, net in mapped.inputs(gate):
            connections.append([spare, pin, net_name(net) if net not in outputs else endpoint_nets[(outputs[net][0], outputs[net][1])]])
        for pin, net in mapped.outputs(gate):
            connections.append([spare, pin, net_name(net) if net not in outputs else endpoint_nets[(outputs[net][0], outputs[net][1])]])
    for (endpoint, pin), net in endpoint_nets.items():
        cell = register_spare.get(endpoint, endpoint)
        connections.append([cell, "D" if endpoint in register_spare else pin, net])

    # scan: the new flops into the chain link that they lengthen least
    links = chain_links(old, clock_value, difference.old_values)
    flops = list(register_spare.values())

    def detour(link, order):
        first, last = position(link[0]), position(link[1])
        path = [first] + [position(f) for f in order] + [last]
        return sum(distance(a, b) for a, b in zip(path, path[1:])) - distance(first, last)

    orders = [flops, flops[::-1]]
    best_link, best_order = min(((link, order) for link in links for order in orders),
                                key=lambda pair: detour(*pair) + reroute_cost(pair[0][2]) + reroute_cost(pair[0][3]))
    previous, following, chain_net, enable_net = best_link
    chain = [previous] + best_order + [following]
    chain_nets = [chain_net] + [next(c[2] for c in connections if c[0] == f and c[1] == "QN") for f in best_order]
    for flop, net in zip(best_order + [following], chain_nets):
        connections.append([flop, "SI", net])
    for flop in best_order:
        connections.append([flop, "SE", enable_net])

    # every net whose pins change is routed again, tie nets of the used groups too
    touched = set(new_nets)
    for cell, pin, net in connections:
        touched.add(net)
        old_net = old.cells[cell][1].get(pin, [None])[0] if cell in old.cells else None
        if old_net and not old_net.startswith("const"):
            touched.add(old_net)
    touched.discard(None)

    def reaches(gate):
        found, queue, seen = set(), [gate], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for _, net in mapped.outputs(current):
                if net in outputs:
                    found.add(outputs[net][0].split(".")[-1].split("$")[0])
                queue.extend(load for load, _ in mapped.loads.get(net, []) if load != "port")
        return "+".join(sorted(found))

    used = [(spare, cells[spare][0], f"gate_for_{reaches(gate)}") for gate, spare in sorted(placed.items())]
    used += [(spare, cells[spare][0], "register_" + register.split(".")[-1].split("$")[0])
             for register, spare in register_spare.items()]
    # distance from each used spare to the cells that it joins: the driver of
    # each input and the loads of its output, which are all the ECO's own
    spare_pins = {(c[0], c[1]): c[2] for c in connections}
    drivers, loads = {}, defaultdict(list)
    for (cell, pin), net in spare_pins.items():
        master = cells[cell][0] if cell in cells else old.cells[cell][0]
        if old.direction(master, pin) == "output":
            drivers[net] = cell
        else:
            loads[net].append(cell)
    rows = []
    for spare, master, role in used:
        points = []
        for (cell, pin), net in spare_pins.items():
            if cell != spare:
                continue
            if old.direction(master, pin) == "output":
                others = loads[net]
            else:
                source = drivers.get(net) or (old.driver.get(net) or ("port",))[0]
                others = [source]
            points += [position(other) for other in others if other != "port" and position(other)]
        reach = max((distance(position(spare), p) for p in points), default=0.0)
        rows.append(dict(instance=spare, master=master, role=role, at=position(spare), farthest_um=round(reach, 2)))

    options.tcl.write_text("\n".join([
        f"set eco_connections {tcl(connections)}",
        f"set eco_new_nets {tcl(sorted(new_nets))}",
        f"set eco_routed_nets {tcl(sorted(touched))}",
    ]) + "\n")
    options.used.write_text(
        f"# spare cells used by the metal-only ECO, written by scripts/eco_spares.py from {Path(options.layout).name}\n"
        "# instance master role\n" + "".join(f"{s} {m} {r}\n" for s, m, r in sorted(used)))
    report = dict(changed=[f"{n}/{p}" for n, p in difference.changed], registers=register_spare,
                  cone=str(options.work / "cone.v"), spares=rows, chain=chain, scan_enable=enable_net,
                  connections=connections, new_nets=sorted(new_nets), routed_nets=sorted(touched))
    options.json.write_text(json.dumps(report, indent=1) + "\n")
    print(f"eco_spares: {len(placed)} gates and {len(register_spare)} flops on spares, "
          f"{len(connections)} pin connections, {len(touched)} nets to route")
    for row in rows:
        print(f"eco_spares: {row['instance']:18s} {row['master']:22s} {row['role']:40s} farthest pin {row['farthest_um']} um")
    print(f"eco_spares: chain {' -> '.join(chain)}, scan enable {enable_net}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import json
import math
import sys
from collections import Counter, defaultdict

from check_floorplan import SPARE_NAME, Connections, Def, centre, plain, read_lef, read_macro_pins


def find(names, components, by_base):
    # register names survive synthesis; a register whose cell suffix changed is found by its base name
    found = {}
    for name in names:
        if name in components:
            found[name] = name
            continue
        matches = by_base.get(name.split("$")[0], [])
        if len(matches) == 1:
            found[name] = matches[0]
    return found


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells near the cells that earlier ECOs changed, found in a layout by name.")
    parser.add_argument("layout", help="DEF of the level with the spares")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--eco", nargs=2, action="append", required=True, metavar=("LABEL", "CONE"),
                        help="an ECO's label and its eco_cone.json; repeatable")
    parser.add_argument("--reach", type=float, default=30.0, help="distance in um")
    options = parser.parse_args()

    sizes, classes = read_lef(options.lef)
    directions, shapes = read_macro_pins(options.lef)
    design = Def(options.layout)
    connections = Connections(design, directions)
    components = {plain(name): component for name, component in design.components.items()}
    by_base = defaultdict(list)
    for name in components:
        by_base[name.split("$")[0]].append(name)

    spares = {}
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match and component[2] is not None and component[0] in sizes:
            spares[name] = (int(match.group(1)), component[0], centre(component, sizes))
    if not spares:
        sys.exit(f"spare_reach: no placed spare_* cell in {options.layout}")
    escaped = {plain(name): name for name in design.components}

    def clock(name):
        return connections.clock_root(connections.pin_net.get((escaped[name], "CLK")))

    groups = len({group for group, master, where in spares.values()})
    print(f"spare_reach: {options.layout}: {len(spares)} spare cells in {groups} groups, reach {options.reach:g} um")
    failed = False
    for label, path in options.eco:
        cone = json.load(open(path))
        registers = sorted({pin.rsplit("/", 1)[0] for pin in cone["changed"]})
        gates = sorted(entry[0] for entry in cone["added"])
        found = find(registers, components, by_base)
        found_gates = find(gates, components, {})
        renamed = sum(1 for old, new in found.items() if old != new)
        print(f"spare_reach: {label}: {len(found)} of {len(registers)} changed registers found by name"
              + (f" ({renamed} by the name before their cell suffix)" if renamed else "")
              + f", {len(found_gates)} of {len(gates)} added gates (synthesis names gates anew)")
        targets = [centre(components[name], sizes) for name in list(found.values()) + list(found_gates.values())]
        if not targets:
            print(f"spare_reach: {label}: nothing found, so nothing counted")
            failed = True
            continue
        low_x, low_y = min(x for x, y in targets), min(y for x, y in targets)
        high_x, high_y = max(x for x, y in targets), max(y for x, y in targets)
        print(f"spare_reach: {label}: the changed cells span {high_x - low_x:.1f} x {high_y - low_y:.1f} um from ({low_x:.1f}, {low_y:.1f})")

        near = {name: spare for name, spare in spares.items()
                if any(math.hypot(spare[2][0] - x, spare[2][1] - y) <= options.reach for x, y in targets)}
        near_groups = len({group for group, master, where in near.values()})
        totals = Counter(master for group, master, where in near.values())
        clocks = Counter(clock(name) for name, (group, master, where) in near.items() if master.startswith("SDFH"))
        print(f"spare_reach: {label}: {len(near)} spare cells of {near_groups} groups within {options.reach:g} um of a changed cell")
        for master, count in sorted(totals.items()):
            extra = f" ({', '.join(f'{root} {number}' for root, number in sorted(clocks.items()))})" if master.startswith("SDFH") else ""
            print(f"spare_reach: {label}:   {master:<24} {count:4d}{extra}")

        each = []
        for target, (x, y) in zip(list(found.values()) + list(found_gates.values()), targets):
            each.append((len({group for group, master, where in spares.values() if math.hypot(where[0] - x, where[1] - y) <= options.reach}), target))
        fewest = min(each)
        print(f"spare_reach: {label}: each changed cell has {fewest[0]} to {max(each)[0]} groups within {options.reach:g} um (fewest beside {fewest[1]})")
        if fewest[0] == 0:
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

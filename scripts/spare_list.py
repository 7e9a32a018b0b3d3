#!/usr/bin/env python3

import argparse
import os
import sys
from collections import Counter

from check_floorplan import SPARE_NAME, Def, plain, read_used_spares


def main():
    parser = argparse.ArgumentParser(description="List a layout's spare cells by instance, cell and location, for ECO scripts.")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--design", required=True, help="the cell's name, for the title line")
    parser.add_argument("--out", help="list file; standard output if left out")
    parser.add_argument("--used-spares", help="spares that a metal-only ECO used, one 'INSTANCE MASTER ROLE' a line, left out of the list")
    options = parser.parse_args()
    used = read_used_spares(options.used_spares) if options.used_spares else {}

    design = Def(options.layout)
    spares = []
    for name, (master, status, x, y, orient) in design.components.items():
        match = SPARE_NAME.match(plain(name))
        if match:
            spares.append((int(match.group(1)), plain(name), master, status, x, y, orient))
    if not spares:
        sys.exit(f"spare_list: no spare_* cell in {options.layout}")
    unplaced = [name for group, name, master, status, x, y, orient in spares if x is None]
    if unplaced:
        sys.exit(f"spare_list: {len(unplaced)} spares unplaced in {options.layout}: {' '.join(unplaced[:5])}")
    spares.sort(key=lambda spare: (spare[0], spare[1]))

    # the used spares must be in the layout as listed, or the list would offer one twice
    found = {spare[1]: spare[2] for spare in spares}
    wrong = [f"{name} ({found.get(name, 'missing')}, listed {master})" for name, (master, role) in sorted(used.items()) if found.get(name) != master]
    if wrong:
        sys.exit(f"spare_list: {len(wrong)} used spares not in {options.layout} as listed: {', '.join(wrong[:5])}")
    spares = [spare for spare in spares if spare[1] not in used]

    groups = len({spare[0] for spare in spares})
    command = f"{os.path.basename(options.layout)} --design {options.design}"
    title = f"{options.design}: {len(spares)} spare cells in {groups} groups, origins in um"
    if used:
        command += f" --used-spares {os.path.basename(options.used_spares)}"
        title = f"{options.design}: {len(spares)} spare cells in {groups} groups, {len(used)} used by the metal-only ECO left out, origins in um"
    lines = [
        f"# generated-by: scripts/spare_list.py {command}\n",
        f"{title}\n",
        "\n",
    ]
    for master, count in sorted(Counter(spare[2] for spare in spares).items()):
        lines.append(f"  {master:<24} {count:5d}\n")
    lines.append("\n")
    lines.append(f"{'instance':<24} {'cell':<24} {'x':>9} {'y':>9}  orient\n")
    for group, name, master, status, x, y, orient in spares:
        lines.append(f"{name:<24} {master:<24} {x:9.3f} {y:9.3f}  {orient}\n")

    if options.out:
        with open(options.out, "w") as handle:
            handle.writelines(lines)
        print(f"spare_list: {options.out}, {len(spares)} spares in {groups} groups from {options.layout}{f', {len(used)} used left out' if used else ''}")
    else:
        sys.stdout.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())

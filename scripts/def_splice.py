#!/usr/bin/env python3
"""Routing of some nets, taken from one DEF into another of the same design.

The patched DEF has the ECO's connections with the touched nets unrouted and
every other net as the release left it. The scratch DEF, in which only the
touched nets were routed, gives their wiring and any via that it generated.
"""
import argparse
import re
import sys
from pathlib import Path


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    if not start:
        return None
    end = text.index(f"\nEND {name}\n", start.end())
    return start.start(), start.end(), end + 1, int(start.group(1))


def entries(body):
    """The section's entries by name, each up to its closing semicolon."""
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        found[match.group(1).replace("\\", "")] = match.group(0).strip("\n")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply-pins-last", action="store_true")
    options = parser.parse_args()

    patched = Path(options.patched).read_text()
    scratch = Path(options.scratch).read_text()
    names = [line.strip().replace("\\", "") for line in Path(options.nets).read_text().splitlines() if line.strip()]

    # vias that the router generated
    vias_patched = section(patched, "VIAS")
    vias_scratch = section(scratch, "VIAS")
    added_vias = []
    if vias_scratch:
        known = entries(patched[vias_patched[1]:vias_patched[2]]) if vias_patched else {}
        for name, text in entries(scratch[vias_scratch[1]:vias_scratch[2]]).items():
            if name not in known:
                added_vias.append(text)
            elif " ".join(known[name].split()) != " ".join(text.split()):
                sys.exit(f"def_splice: via {name} differs between the two layouts")
    if added_vias:
        if not vias_patched:
            sys.exit("def_splice: the patched layout has no VIAS section to extend")
        start, body, end, count = vias_patched
        patched = (patched[:start] + f"VIAS {count + len(added_vias)} ;\n" + patched[body:end]
                   + "".join(text + "\n" for text in added_vias) + patched[end:])

    # the touched nets' entries
    start, body, end, count = section(patched, "NETS")
    patched_nets = patched[body:end]
    routed = entries(scratch[section(scratch, "NETS")[1]:section(scratch, "NETS")[2]])
    missing = [name for name in names if name not in routed]
    if missing:
        sys.exit(f"def_splice: {len(missing)} nets missing in {options.scratch}: {' '.join(missing[:5])}")
    unrouted = [name for name in names if "+ ROUTED" not in routed[name] and "ROUTED" not in routed[name]]
    replaced = 0
    pieces = []
    position = 0
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", patched_nets, re.M | re.S):
        name = match.group(1).replace("\\", "")
        if name in names:
            old_pins = sorted(re.findall(r"\( (\S+) (\S+) \)", match.group(0).split("+")[0]))
            new_pins = sorted(re.findall(r"\( (\S+) (\S+) \)", routed[name].split("+")[0]))
            if old_pins != new_pins:
                sys.exit(f"def_splice: net {name} has other pins in the two layouts")
            pieces.append(patched_nets[position:match.start()])
            pieces.append(routed[name] + "\n")
            position = match.end() + 1
            replaced += 1
    pieces.append(patched_nets[position:])
    if replaced != len(names):
        sys.exit(f"def_splice: {replaced} of {len(names)} nets found in {options.patched}")
    patched = patched[:body] + "".join(pieces) + patched[end:]

    # The flow's database holds the supply pins after the signal pins, and the
    # abstract lists pins in database order, so they go last here too.
    if options.supply_pins_last:
        start, body, end, count = section(patched, "PINS")
        pins = [match.group(0) for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$\n", patched[body:end], re.M | re.S)]
        if "".join(pins) != patched[body:end]:
            sys.exit("def_splice: the PINS section has text outside its entries")
        supply = [pin for pin in pins if "+ SPECIAL" in pin.split("\n")[0]]
        signal = [pin for pin in pins if pin not in supply]
        patched = patched[:body] + "".join(signal + supply) + patched[end:]
    Path(options.out).write_text(patched)
    print(f"def_splice: {replaced} nets routed from {Path(options.scratch).name}, {len(added_vias)} vias added, "
          f"{len(unrouted)} without wiring{': ' + ' '.join(unrouted[:5]) if unrouted else ''}")
    if unrouted:
        sys.exit(1)


if __name__ == "__main__":
    main()

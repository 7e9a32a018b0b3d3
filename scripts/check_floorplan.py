#!/usr/bin/env python3

import argparse
import fnmatch
import re
import shlex
import sys
from collections import defaultdict

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            classes[match.group(1)] = kind.group(1).strip() if kind else ""
    return sizes, classes


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, status, int(x) / self.scale, int(y) / self.scale, orient)
            else:
                match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
                if match:
                    self.components[match.group(1)] = (match.group(2), "UNPLACED", None, None, None)
        self.pins = {}
        for entry in self.section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", entry).group(1)
            net = re.search(r"\+\s+NET\s+(\S+)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            special = re.search(r"\+\s+SPECIAL", entry) or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry)
            self.pins[name] = {
                "net": net.group(1) if net else None,
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / self.scale if place else None,
                "y": int(place.group(2)) / self.scale if place else None,
                "supply": bool(special),
            }
        self.blockages = []
        for entry in self.section(text, "BLOCKAGES"):
            if entry.startswith("- PLACEMENT"):
                for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                    self.blockages.append(tuple(int(value) / self.scale for value in box))
        self.nets = {}
        self.wire_layers = set()
        for entry in self.section(text, "NETS"):
            name = re.match(r"-\s+(\S+)", entry).group(1)
            head = entry.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
        self.supply_layers = set()
        for entry in self.section(text, "SPECIALNETS"):
            self.supply_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, text):
        print(("  ok    " if condition else "  FAIL  ") + text)
        if not condition:
            self.failures += 1


def near(a, b, tolerance=0.01):
    return abs(a - b) <= tolerance


def box_of(component, sizes):
    master, status, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def utilization(design, sizes, classes, core):
    area = 0.0
    for master, status, x, y, orient in design.components.values():
        kind = classes.get(master, "")
        if master in sizes and not kind.startswith(("CORE SPACER", "CORE ANTENNACELL")) and "FILLER" not in master and "DECAP" not in master:
            area += sizes[master][0] * sizes[master][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * area / core_area


def check_outline(checker, settings, design, sizes, classes):
    die = tuple(float(value) for value in settings["DIE_AREA"].split())
    core = tuple(float(value) for value in settings["CORE_AREA"].split())
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    checker.check(all(near(a, b) for a, b in zip(design.die, die)), f"die {width:.2f} x {height:.2f} um as set in DIE_AREA")
    checker.check(0.45 <= width / height <= 0.55, f"outline width to height {width / height:.3f}, about 1:2")
    target = float(settings["CORE_UTILIZATION_TARGET"])
    tolerance = float(settings["CORE_UTILIZATION_TOLERANCE"])
    start = utilization(design, sizes, classes, core)
    checker.check(abs(start - target) <= tolerance, f"starting utilization {start:.1f}% (target {target:.0f} +/- {tolerance:.0f}%)")
    return core


def check_macros(checker, settings, design, sizes, classes, core):
    macros = {name: component for name, component in design.components.items() if classes.get(component[0]) == "BLOCK"}
    checker.check(len(macros) == 3, f"{len(macros)} macros")
    orientation = ORIENTATIONS[settings["MACRO_ORIENTATION"]]
    halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
    boxes = {}
    for name, component in sorted(macros.items()):
        master, status, x, y, orient = component
        box = box_of(component, sizes)
        boxes[name] = box
        checker.check(status in ("FIXED", "FIRM"), f"{name} ({master}) is fixed ({status})")
        checker.check(orient == orientation, f"{name} orientation {orient}, pins facing west")
        checker.check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6, f"{name} lies inside the core")
        checker.check(core[2] - box[2] < 0.06, f"{name} east edge {box[2]:.3f} um on the core edge {core[2]:.3f} um")
        keepout = (max(core[0], box[0] - halo_x), max(core[1], box[1] - halo_y), box[2], min(core[3], box[3] + halo_y))
        checker.check(any(covers(blockage, keepout) for blockage in design.blockages), f"{name} keep-out of {halo_x} x {halo_y} um")
    names = list(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            checker.check(not overlap(boxes[first], boxes[second]), f"{first} and {second} do not overlap")
    by_height = sorted(names, key=lambda name: boxes[name][1])
    middle = by_height[1] if len(by_height) == 3 else None
    checker.check(middle is not None and macros[middle][0] == "fakeram7_256x32", "history macro in the middle of the column")
    return macros, boxes


def check_keepouts(checker, settings, design, sizes, classes, macros, boxes):
    halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
    intruders = []
    for name, component in design.components.items():
        if name in macros or component[2] is None or classes.get(component[0], "").startswith("CORE WELLTAP"):
            continue
        box = box_of(component, sizes)
        for macro_box in boxes.values():
            keepout = (macro_box[0] - halo_x, macro_box[1] - halo_y, macro_box[2], macro_box[3] + halo_y)
            if overlap(box, keepout):
                intruders.append(name)
    checker.check(not intruders, f"no cell inside a macro keep-out ({len(intruders)} found{': ' + ', '.join(intruders[:5]) if intruders else ''})")


def port_matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


def check_pins(checker, settings, design, boxes):
    column_west = min(box[0] for box in boxes.values()) if boxes else design.die[2]
    halo_x = float(settings["MACRO_PLACE_HALO"].split()[0])
    middle = (design.die[0] + design.die[2]) / 2
    vertical = settings["IO_PLACER_V"]
    sides = {"south": shlex.split(settings["PIN_SOUTH"]) + shlex.split(settings["PIN_SOUTH_MIDDLE"]), "north": shlex.split(settings["PIN_NORTH"])}
    wrong = []
    unplaced = []
    for name, pin in sorted(design.pins.items()):
        if pin["supply"]:
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        side = "south" if near(pin["y"], design.die[1], 0.5) else "north" if near(pin["y"], design.die[3], 0.5) else "other"
        expected = [edge for edge, patterns in sides.items() if port_matches(name, patterns)]
        if expected != [side] or pin["layer"] != vertical or pin["x"] > column_west - halo_x + 1e-6:
            wrong.append(f"{name} ({side}, {pin['layer']}, x {pin['x']:.2f})")
    checker.check(not unplaced, f"every signal pin placed ({len(unplaced)} unplaced)")
    checker.check(not wrong, f"signal pins on their edges, on {vertical}, west of the macro column ({len(wrong)} wrong{': ' + ', '.join(wrong[:5]) if wrong else ''})")
    for name in shlex.split(settings["PIN_SOUTH_MIDDLE"]):
        pin = design.pins.get(name)
        checker.check(pin is not None and pin["x"] is not None and abs(pin["x"] - middle) < 2.0, f"{name} at the middle of the south edge")
    supply = [pin for pin in design.pins.values() if pin["supply"]]
    layer = settings["PDN_PIN_LAYER"]
    checker.check(supply and all(pin["layer"] in (None, layer) for pin in supply), f"supply pins on {layer}")


def check_layers(checker, settings, design):
    low = settings["MIN_ROUTING_LAYER"]
    high = settings["MAX_ROUTING_LAYER"]
    checker.check(high == "M6", f"signal layers {low} to {high}, at most M6")
    checker.check(LAYER_ORDER.index(low) >= 0 and LAYER_ORDER.index(low) <= LAYER_ORDER.index(high), "lowest signal layer below the highest")
    pin_layers = {pin["layer"] for pin in design.pins.values() if not pin["supply"] and pin["layer"]}
    above = sorted(layer for layer in pin_layers | design.wire_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(high))
    checker.check(not above, f"no signal pin or wire above {high}{' (' + ', '.join(above) + ')' if above else ''}")
    supply_above = sorted(layer for layer in design.supply_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(settings["PDN_PIN_LAYER"]))
    checker.check(not supply_above, f"no supply wire above {settings['PDN_PIN_LAYER']}")


def check_chains(checker, settings, design):
    scan_flops = {name for name, component in design.components.items() if component[0].startswith("SDFH")}
    plain_flops = sorted(name for name, component in design.components.items() if re.match(r"(DFF|SDFL)", component[0]))
    checker.check(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} are not)")
    loads = defaultdict(list)
    pin_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            loads[net].append((instance, pin))
            pin_net[(instance, pin)] = net

    def followed(net, seen=None):
        # the nets that a net reaches through buffers and inverters, clock inverters too,
        # which repair also uses on data nets
        found = [net]
        for instance, pin in loads[net]:
            master = design.components.get(instance, ("",))[0]
            if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master) and (instance, "Y") in pin_net:
                found += followed(pin_net[(instance, "Y")])
        return found

    enable_nets = set(followed(design.pins["scan_en"]["net"])) if "scan_en" in design.pins else set()
    off_enable = sorted(flop for flop in scan_flops if pin_net.get((flop, "SE")) not in enable_nets)
    checker.check(not off_enable, f"every scan enable on the scan_en tree ({len(off_enable)} are not)")

    chains = int(settings["SCAN_CHAINS"])
    visited = set()
    lengths = []
    for chain in range(chains):
        start = design.pins.get(f"scan_in[{chain}]")
        end = design.pins.get(f"scan_out[{chain}]")
        if not start or not end:
            checker.check(False, f"chain {chain} has scan_in[{chain}] and scan_out[{chain}]")
            continue
        net = start["net"]
        length = 0
        ended = False
        while net is not None:
            nets = followed(net)
            if any(end["net"] == candidate for candidate in nets):
                ended = True
                break
            successors = [instance for candidate in nets for instance, pin in loads[candidate] if pin == "SI" and instance in scan_flops]
            if len(successors) != 1 or successors[0] in visited:
                break
            visited.add(successors[0])
            length += 1
            net = pin_net.get((successors[0], "QN"))
        lengths.append(length)
        checker.check(ended and length > 0, f"chain {chain}: scan_in[{chain}] through {length} flops to scan_out[{chain}]")
    if lengths:
        checker.check(max(lengths) - min(lengths) <= 1, f"chains balanced ({', '.join(map(str, lengths))})")
    checker.check(visited == scan_flops, f"{len(visited)} of {len(scan_flops)} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser(description="Hold a layout and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", help="DEF after placement, with the scan chains stitched")
    options = parser.parse_args()

    settings = read_config(options.config)
    sizes, classes = read_lef(options.lef)
    checker = Checker()

    print(f"floorplan: {options.floorplan}")
    floorplan = Def(options.floorplan)
    core = check_outline(checker, settings, floorplan, sizes, classes)
    macros, boxes = check_macros(checker, settings, floorplan, sizes, classes, core)
    check_pins(checker, settings, floorplan, boxes)
    check_layers(checker, settings, floorplan)

    if options.placed:
        print(f"placed: {options.placed}")
        placed = Def(options.placed)
        print(f"  info  placed utilization {utilization(placed, sizes, classes, core):.1f}%")
        macros, boxes = check_macros(checker, settings, placed, sizes, classes, core)
        check_keepouts(checker, settings, placed, sizes, classes, macros, boxes)
        check_pins(checker, settings, placed, boxes)
        check_layers(checker, settings, placed)
        check_chains(checker, settings, placed)

    print(f"{checker.failures} failed" if checker.failures else "all passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())

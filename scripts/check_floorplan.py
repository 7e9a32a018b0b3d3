#!/usr/bin/env python3

import argparse
import fnmatch
import math
import re
import shlex
import sys
from collections import Counter, defaultdict

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_config(path, continued=False):
    settings = {}
    text = open(path).read()
    if continued:
        text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        # a level that builds on another reads the other's settings first
        included = re.match(r"include\s+(\S+)\s*$", line)
        if included:
            settings.update(read_config(included.group(1), continued))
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
        self.vias = set()
        for entry in self.section(text, "NETS"):
            name = re.match(r"-\s+(\S+)", entry).group(1)
            head = entry.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
            self.vias.update(re.findall(r"\)\s*([A-Za-z]\w*)", entry))
        self.supply_layers = set()
        self.stripes = set()
        for entry in self.section(text, "SPECIALNETS"):
            self.supply_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
            name = re.match(r"-\s+(\S+)", entry).group(1)
            for layer, shape in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+\d+\s*\+\s*SHAPE\s+(\w+)\s*\([^)]*\)\s*\(", entry):
                self.stripes.add((name, layer, shape))
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.scale, y / self.scale, (x + count * step) / self.scale))
        self.via_layers = {}
        for entry in self.section(text, "VIAS"):
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry)
            if layers:
                self.via_layers[re.match(r"-\s+(\S+)", entry).group(1)] = layers.groups()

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


SPARE_NAME = re.compile(r"spare_(\d+)_")
SPARE_EXEMPTION = "spare_* flops exempt as ECO spares (D, SI and SE tied, off the chains by design)"


def read_used_spares(path):
    used = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3 or not SPARE_NAME.match(plain(fields[0])):
            raise SystemExit(f"{path}:{number}: not 'INSTANCE MASTER ROLE' of a spare_* cell: {line.strip()}")
        if plain(fields[0]) in used:
            raise SystemExit(f"{path}:{number}: {fields[0]} listed twice")
        used[plain(fields[0])] = (fields[1], fields[2])
    if not used:
        raise SystemExit(f"{path}: no used spare listed")
    return used


def spare_flops(design, used=()):
    return {name for name, component in design.components.items()
            if component[0].startswith("SDFH") and SPARE_NAME.match(plain(name)) and plain(name) not in used}


def exempted(text, spares, held=()):
    if held:
        text += f", {len(held)} used spare flops held as scan flops"
    return f"{text}, with {len(spares)} {SPARE_EXEMPTION}" if spares else text


def check_chains(checker, settings, design, used=()):
    spares = spare_flops(design, used)
    held = spare_flops(design) - spares
    scan_flops = {name for name, component in design.components.items() if component[0].startswith("SDFH")} - spares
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
    checker.check(not off_enable, exempted(f"every scan enable on the scan_en tree ({len(off_enable)} are not)", spares, held))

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
    checker.check(visited == scan_flops, exempted(f"{len(visited)} of {len(scan_flops)} scan flops on a chain", spares, held))


PARTITION_MASTER = "esu_beam"
SUPPLY_STRAP_LAYERS = ("M8", "M9")
KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL"}


def read_macro_pins(paths):
    directions = defaultdict(dict)
    shapes = defaultdict(dict)
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                directions[match.group(1)][pin.group(1)] = direction.group(1) if direction else ""
                box = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2))
                if box:
                    shapes[match.group(1)][pin.group(1)] = tuple(float(value) for value in box.groups())
    return directions, shapes


def plain(name):
    return name.replace("\\", "")


def transform(box, component, size):
    # rotated partitions are left out, as they fail the orientation check anyway
    master, status, x, y, orient = component
    width, height = size
    if orient == "N":
        return (x + box[0], y + box[1], x + box[2], y + box[3])
    if orient == "FS":
        return (x + box[0], y + height - box[3], x + box[2], y + height - box[1])
    if orient == "S":
        return (x + width - box[2], y + height - box[3], x + width - box[0], y + height - box[1])
    if orient == "FN":
        return (x + width - box[2], y + box[1], x + width - box[0], y + box[3])
    return None


def row_area(design):
    heights = sorted({y for x, y, end in design.rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    return (min(x for x, y, end in design.rows), heights[0], max(end for x, y, end in design.rows), heights[-1] + pitch)


def check_top_outline(checker, settings, design, sizes):
    die = tuple(float(value) for value in settings["DIE_AREA"].split())
    core = tuple(float(value) for value in settings["CORE_AREA"].split())
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    checker.check(all(near(a, b) for a, b in zip(design.die, die)), f"die {width:.2f} x {height:.2f} um as set in DIE_AREA")
    rows = row_area(design) if design.rows else None
    checker.check(rows is not None and all(near(a, b) for a, b in zip(rows, core)), "rows span the core as set in CORE_AREA" + (f" ({' '.join(f'{value:.3f}' for value in rows)})" if rows else " (no rows)"))
    partition_width, partition_height = sizes[PARTITION_MASTER]
    across = float(settings["WEST_REGION_WIDTH"]) + 4 * partition_width + 3 * float(settings["COLUMN_CHANNEL"]) + float(settings["EAST_STRIP_WIDTH"])
    up = 2 * float(settings["EDGE_STRIP_HEIGHT"]) + 2 * partition_height + float(settings["CENTER_CHANNEL"])
    checker.check(near(across, core[2] - core[0]) and near(up, core[3] - core[1]), f"regions, partitions and channels add up to a core of {across:.3f} x {up:.3f} um")
    return core


def check_partitions(checker, settings, design, sizes, shapes, core):
    width, height = sizes[PARTITION_MASTER]
    found = {name: component for name, component in design.components.items() if component[0] == PARTITION_MASTER}
    partitions = {}
    for name, component in found.items():
        match = re.fullmatch(r"g_beam\[(\d+)\]\.u_beam", plain(name))
        if match:
            partitions[int(match.group(1))] = (name, component)
    checker.check(len(found) == 8 and sorted(partitions) == list(range(8)), f"{len(found)} partitions of {PARTITION_MASTER}, g_beam[0..7].u_beam ({len(partitions)} named so)")
    if sorted(partitions) != list(range(8)):
        return partitions

    west = core[0] + float(settings["WEST_REGION_WIDTH"])
    pitch = width + float(settings["COLUMN_CHANNEL"])
    south = core[1] + float(settings["EDGE_STRIP_HEIGHT"])
    north = south + height + float(settings["CENTER_CHANNEL"])
    for beam, (name, component) in sorted(partitions.items()):
        master, status, x, y, orient = component
        row, expected = ("north", "N") if beam < 4 else ("south", "FS")
        place = (west + (beam % 4) * pitch, north if beam < 4 else south)
        checker.check(status in ("FIXED", "FIRM") and orient == expected and x is not None and near(x, place[0]) and near(y, place[1]),
                      f"{plain(name)} {status} in {orient} at ({x}, {y}), {row} row column {beam % 4} wants {expected} at ({place[0]:.3f}, {place[1]:.3f})")

    boxes = {beam: box_of(component, sizes) for beam, (name, component) in partitions.items() if component[2] is not None}
    if len(boxes) < 8:
        return partitions
    tops = {boxes[beam][1] for beam in range(4)}
    bottoms = {boxes[beam][1] for beam in range(4, 8)}
    columns = [boxes[beam][0] for beam in range(4)]
    checker.check(len(tops) == 1 and len(bottoms) == 1 and min(tops) > max(bottoms), "beams 0 to 3 in the north row, 4 to 7 in the south row")
    checker.check(all(near(boxes[beam][0], boxes[beam + 4][0]) for beam in range(4)) and columns == sorted(columns), "beams b and b + 4 share column b, west to east")
    channel = min(boxes[beam][1] for beam in range(4)) - max(boxes[beam][3] for beam in range(4, 8))
    checker.check(0 < channel <= 10 + 1e-6, f"center channel {channel:.3f} um, at most 10 um")
    gaps = [boxes[beam + 1][0] - boxes[beam][2] for row in (0, 4) for beam in range(row, row + 3)]
    checker.check(all(0 < gap <= 10 + 1e-6 for gap in gaps), f"column channels {', '.join(sorted({f'{gap:.3f}' for gap in gaps}))} um, at most 10 um")
    outside = [plain(partitions[beam][0]) for beam, box in boxes.items() if not covers(core, box)]
    crossing = [(first, second) for first in boxes for second in boxes if first < second and overlap(boxes[first], boxes[second])]
    checker.check(not outside and not crossing, f"partitions inside the core and apart ({len(outside)} outside, {len(crossing)} overlapping)")

    # the broadcast pins sit on the partition's south edge and must face the channel
    facing = []
    broadcast = [pin for pin in shapes[PARTITION_MASTER] if pin.startswith("bc_")]
    for beam, (name, component) in sorted(partitions.items()):
        edge = boxes[beam][1] if beam < 4 else boxes[beam][3]
        pins = [transform(shapes[PARTITION_MASTER][pin], component, (width, height)) for pin in broadcast]
        if not pins or not all(box and box[1] - 1e-6 <= edge <= box[3] + 1e-6 for box in pins):
            facing.append(plain(name))
    checker.check(broadcast and not facing, f"south edges with {len(broadcast)} broadcast pins face the center channel ({len(facing)} do not{': ' + ', '.join(facing) if facing else ''})")
    return partitions


def check_halos(checker, settings, design, sizes, partitions):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    names = {name for name, component in partitions.values()}
    keepouts = [box_of(component, sizes) for name, component in partitions.values() if component[2] is not None]
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in keepouts]
    intruders = []
    for name, component in design.components.items():
        if name in names or component[2] is None or component[0] not in sizes:
            continue
        box = box_of(component, sizes)
        if any(overlap(box, keepout) for keepout in keepouts):
            intruders.append(plain(name))
    checker.check(not intruders, f"no cell on a partition or in its halo of {halo_x} x {halo_y} um ({len(intruders)} found{': ' + ', '.join(intruders[:5]) if intruders else ''})")


def top_regions(settings, core, size):
    width, height = size
    west = core[0] + float(settings["WEST_REGION_WIDTH"])
    east = core[2] - float(settings["EAST_STRIP_WIDTH"])
    south = core[1] + float(settings["EDGE_STRIP_HEIGHT"])
    north = core[3] - float(settings["EDGE_STRIP_HEIGHT"])
    channel = (south + height, south + height + float(settings["CENTER_CHANNEL"]))
    pitch = width + float(settings["COLUMN_CHANNEL"])
    columns = [(west + column * pitch + width, bottom, west + (column + 1) * pitch, top)
               for column in range(3) for bottom, top in ((south, channel[0]), (channel[1], north))]
    return {
        "west region": [(core[0], core[1], west, core[3])],
        "center channel": [(west, channel[0], east, channel[1])],
        "north strip": [(west, north, east, core[3])],
        "south strip": [(west, core[1], east, south)],
        "east strip": [(east, core[1], core[2], core[3])],
        "column channels": columns,
    }


def clipped(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def free_row_area(design, boxes, blocked):
    heights = sorted({y for x, y, end in design.rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    area = 0.0
    for x, y, end in design.rows:
        for box in boxes:
            piece = (max(x, box[0]), max(y, box[1]), min(end, box[2]), min(y + pitch, box[3]))
            if piece[2] - piece[0] <= 1e-6 or piece[3] - piece[1] <= 1e-6:
                continue
            spans = sorted((max(piece[0], other[0]), min(piece[2], other[2])) for other in blocked
                           if overlap(piece, other))
            covered = 0.0
            reach = piece[0]
            for low, high in spans:
                covered += max(0.0, high - max(low, reach))
                reach = max(reach, high)
            area += (piece[2] - piece[0] - covered) * (piece[3] - piece[1])
    return area


def check_top_utilization(checker, settings, design, sizes, classes, core, partitions):
    # Taps count as cells. Fill and decaps are left out as in the die utilization,
    # and a placed layout has none anyway, since fill comes after routing.
    regions = top_regions(settings, core, sizes[PARTITION_MASTER])
    names = {name for name, component in partitions.values()}
    blocked = list(design.blockages) + [box_of(component, sizes) for name, component in partitions.values() if component[2] is not None]
    cells = []
    for name, component in design.components.items():
        master = component[0]
        kind = classes.get(master, "")
        if name in names or component[2] is None or master not in sizes:
            continue
        if kind.startswith(("CORE SPACER", "CORE ANTENNACELL")) or "FILLER" in master or "DECAP" in master:
            continue
        cells.append((box_of(component, sizes), kind.startswith("CORE WELLTAP")))

    bound = 100.0 * float(settings["PLACE_DENSITY"])
    print(f"  info  {'region':<16} {'rows um2':>10} {'cells um2':>10} {'taps um2':>10} {'utilization':>12}")
    over = []
    stray = []
    totals = [0.0, 0.0, 0.0]
    for region, boxes in regions.items():
        rows = free_row_area(design, boxes, blocked)
        area = sum(clipped(box, region_box) for box, tap in cells for region_box in boxes)
        taps = sum(clipped(box, region_box) for box, tap in cells if tap for region_box in boxes)
        totals = [total + value for total, value in zip(totals, (rows, area, taps))]
        share = 100.0 * area / rows if rows > 0 else None
        print(f"  info  {region:<16} {rows:10.1f} {area:10.1f} {taps:10.1f} {f'{share:.1f}%' if share is not None else 'no rows':>12}")
        if share is None and area > 0:
            stray.append(region)
        elif share is not None and share > bound:
            over.append(f"{region} {share:.1f}%")
    rows, area, taps = totals
    print(f"  info  {'all regions':<16} {rows:10.1f} {area:10.1f} {taps:10.1f} {100.0 * area / rows if rows > 0 else 0.0:11.1f}%")
    checker.check(not over, f"every region of the top's own at most {bound:.0f}% utilized, as PLACE_DENSITY sets ({len(over)} over{': ' + ', '.join(over) if over else ''})")
    checker.check(not stray, f"no cell in a region without rows ({len(stray)} found{': ' + ', '.join(stray) if stray else ''})")


def check_top_pins(checker, settings, design):
    layer = settings["IO_PLACER_H"]
    clocks = shlex.split(settings["CLOCK_PORTS"])
    groups = {name: shlex.split(settings[name]) for name in ("PIN_WEST_NORTH", "PIN_WEST_MIDDLE", "PIN_WEST_SOUTH", "PIN_EAST")}
    west = groups["PIN_WEST_NORTH"] + groups["PIN_WEST_MIDDLE"] + groups["PIN_WEST_SOUTH"] + clocks
    signals = {name: pin for name, pin in design.pins.items() if not pin["supply"]}
    unplaced = sorted(name for name, pin in signals.items() if pin["x"] is None)
    checker.check(not unplaced, f"every signal pin placed ({len(unplaced)} unplaced)")
    placed = {name: pin for name, pin in signals.items() if pin["x"] is not None}

    wrong = []
    for name, pin in sorted(placed.items()):
        side = "west" if near(pin["x"], design.die[0], 0.5) else "east" if near(pin["x"], design.die[2], 0.5) else "other"
        expected = [edge for edge, patterns in (("west", west), ("east", groups["PIN_EAST"])) if port_matches(name, patterns)]
        if expected != [side] or pin["layer"] != layer:
            wrong.append(f"{name} ({side}, {pin['layer']})")
    checker.check(not wrong, f"link, reference, clocks, resets and scan on the west edge, beam_out on the east edge, on {layer} ({len(wrong)} wrong{': ' + ', '.join(wrong[:5]) if wrong else ''})")

    def heights(patterns):
        return [pin["y"] for name, pin in placed.items() if port_matches(name, patterns)]

    middle = (design.die[1] + design.die[3]) / 2
    reference = heights(groups["PIN_WEST_MIDDLE"])
    centre = (min(reference) + max(reference)) / 2 if reference else None
    checker.check(reference and abs(centre - middle) <= 1.0, f"reference pins at the middle of the west edge, {min(reference or [0]):.3f} to {max(reference or [0]):.3f} um around {middle:.3f} um")
    link = heights(groups["PIN_WEST_NORTH"])
    others = groups["PIN_WEST_NORTH"] + groups["PIN_WEST_MIDDLE"] + groups["PIN_WEST_SOUTH"]
    south = heights(groups["PIN_WEST_SOUTH"] + [clock for clock in clocks if not port_matches(clock, others)])
    checker.check(reference and link and min(link) > max(reference), "link and scen_clk north of the reference pins")
    checker.check(reference and south and max(south) < min(reference), "core_clk, core reset and scan south of the reference pins")

    outputs = sorted((int(re.search(r"\[(\d+)\]$", name).group(1)), pin["y"]) for name, pin in placed.items() if port_matches(name, groups["PIN_EAST"]) and name.endswith("]"))
    disorder = sum(1 for first, second in zip(outputs, outputs[1:]) if not second[1] < first[1])
    checker.check(outputs and disorder == 0, f"beam_out[0] to beam_out[{outputs[-1][0] if outputs else '?'}] from north to south, bit 0 of beam 0 northmost ({disorder} out of order)")

    supply = [pin for pin in design.pins.values() if pin["supply"]]
    checker.check(supply and all(pin["layer"] in (None, SUPPLY_STRAP_LAYERS[-1]) for pin in supply), f"supply pins on {SUPPLY_STRAP_LAYERS[-1]}")


def via_top(design, name):
    if name in design.via_layers:
        return max(design.via_layers[name], key=lambda layer: LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1)
    match = re.fullmatch(r"VIA(\d)(\d)", name, re.I)
    return f"M{match.group(2)}" if match else None


def check_top_layers(checker, settings, design, routed=False):
    low = settings["MIN_ROUTING_LAYER"]
    high = settings["MAX_ROUTING_LAYER"]
    if not routed:
        checker.check(high == "M7" and LAYER_ORDER.index(low) <= LAYER_ORDER.index(high), f"signal layers {low} to {high}, at most M7")
    pin_layers = {pin["layer"] for pin in design.pins.values() if not pin["supply"] and pin["layer"]}
    above = sorted(layer for layer in pin_layers | design.wire_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(high))
    checker.check(not above, f"no signal pin or wire above {high}{' (' + ', '.join(above) + ')' if above else ''}")
    if routed:
        vias = sorted(design.vias - KEYWORDS)
        unknown = [via for via in vias if via_top(design, via) is None]
        high_vias = [via for via in vias if via not in unknown and LAYER_ORDER.index(via_top(design, via)) > LAYER_ORDER.index(high)]
        checker.check(vias and not unknown and not high_vias, f"{len(vias)} signal via types, none up to a layer above {high}{' (' + ', '.join(unknown + high_vias) + ')' if unknown or high_vias else ''}")
    stripes = {(net, layer) for net, layer, shape in design.stripes if shape == "STRIPE"}
    nets = sorted({net for net, layer in stripes})
    stray = sorted({layer for net, layer in stripes if layer not in SUPPLY_STRAP_LAYERS})
    complete = len(nets) >= 2 and all((net, layer) in stripes for net in nets for layer in SUPPLY_STRAP_LAYERS)
    checker.check(complete and not stray, f"supply straps of {', '.join(nets) or 'no net'} on {' and '.join(SUPPLY_STRAP_LAYERS)}{' (also on ' + ', '.join(stray) + ')' if stray else ''}")


class Connections:
    def __init__(self, design, directions):
        self.design = design
        self.loads = defaultdict(list)
        self.drivers = {}
        self.pin_net = {}
        self.ports = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    self.ports[net] = pin
                    continue
                master = self.master(instance)
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.design.components.get(instance, ("",))[0]

    def followed(self, net):
        # the nets that a net reaches through buffers and inverters, clock inverters too,
        # which repair also uses on data nets
        found = [net]
        for instance, pin in self.loads[net]:
            if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", self.master(instance)) and (instance, "Y") in self.pin_net:
                found += self.followed(self.pin_net[(instance, "Y")])
        return found

    def clock_root(self, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in self.ports:
                return self.ports[net]
            instance, pin = self.drivers.get(net, (None, None))
            master = self.master(instance) if instance else ""
            if pin == "GCLK":
                net = self.pin_net.get((instance, "CLK"))
            elif pin == "Y" and re.match(r"(BUF|HB|INV|CKINV)", master):
                net = self.pin_net.get((instance, "A"))
            else:
                return f"{master} {plain(instance)}" if instance else "nothing"
        return "a loop"

    def trace(self, start, end, lockup_master):
        # elements from a scan input to its scan output, None where the chain breaks
        elements = []
        seen = set()
        net = start
        while net is not None:
            nets = self.followed(net)
            if end in nets:
                return elements
            successors = []
            for candidate in nets:
                for instance, pin in self.loads[candidate]:
                    master = self.master(instance)
                    if pin == "SI" and master.startswith("SDFH"):
                        successors.append(("flop", instance, "QN"))
                    elif pin == "D" and master == lockup_master:
                        successors.append(("lockup", instance, "Q"))
                    elif master == PARTITION_MASTER and pin.startswith("scan_in["):
                        successors.append(("partition", instance, pin.replace("scan_in", "scan_out")))
            if len(successors) != 1 or successors[0] in seen:
                return None
            kind, instance, output = successors[0]
            seen.add(successors[0])
            elements.append(successors[0])
            net = self.pin_net.get((instance, output))
        return None


def partition_chains(checker, path, directions):
    print(f"partition: {path}")
    design = Def(path)
    connections = Connections(design, directions)
    spares = spare_flops(design)
    flops = {name for name, component in design.components.items() if component[0].startswith("SDFH")} - spares
    plain_flops = [name for name, component in design.components.items() if re.match(r"(DFF|SDFL|DHL|DLL)", component[0])]
    checker.check(not plain_flops, f"every partition flop is a scan flop ({len(plain_flops)} are not)")
    lengths = {}
    covered = set()
    for name in sorted(design.pins):
        match = re.fullmatch(r"scan_in\[(\d+)\]", name)
        if not match:
            continue
        end = design.pins.get(f"scan_out[{match.group(1)}]")
        elements = connections.trace(design.pins[name]["net"], end["net"] if end else None, None)
        members = [instance for kind, instance, output in elements or [] if kind == "flop"]
        covered.update(members)
        lengths[f"scan_out[{match.group(1)}]"] = len(members)
        checker.check(elements is not None and len(members) == len(elements) and members, f"partition chain {match.group(1)}: {name} through {len(members)} flops to scan_out[{match.group(1)}]")
    checker.check(covered == flops, exempted(f"{len(covered)} of {len(flops)} partition scan flops on a chain", spares))
    return lengths


def check_top_chains(checker, settings, design, directions, lengths, partitions, used_spares=()):
    connections = Connections(design, directions)
    lockup_master = settings["SCAN_LOCKUP_CELL"]
    spares = spare_flops(design, used_spares)
    held = spare_flops(design) - spares
    spare_gates = {name for name, component in design.components.items()
                   if component[0].startswith("ICG") and SPARE_NAME.match(plain(name)) and plain(name) not in used_spares}
    flops = {name for name, component in design.components.items() if component[0].startswith("SDFH")} - spares
    latches = {name for name, component in design.components.items() if re.match(r"(DHL|DLL)", component[0])}
    plain_flops = sorted(plain(name) for name, component in design.components.items() if re.match(r"(DFF|SDFL)", component[0]))
    checker.check(not plain_flops, f"every top flop is a scan flop ({len(plain_flops)} are not)")

    enables = set(connections.followed(design.pins["scan_en"]["net"])) if "scan_en" in design.pins else set()
    takers = [(name, "SE") for name in flops] + [(name, "SE") for name, component in design.components.items() if component[0].startswith("ICG") and name not in spare_gates]
    takers += [(name, "scan_en") for name, component in partitions.values()]
    off_enable = sorted(plain(name) for name, pin in takers if connections.pin_net.get((name, pin)) not in enables)
    text = f"every scan enable of {len(takers)} flops, clock gates and partitions on the scan_en tree ({len(off_enable)} are not)"
    if held:
        text += f", {len(held)} used spare flops among them"
    if spares or spare_gates:
        text += f", with {len(spares)} spare_* flops and {len(spare_gates)} spare_* clock gates exempt as ECO spares (inputs tied, off the chains by design)"
    checker.check(not off_enable, text)

    beams = {name: beam for beam, (name, component) in partitions.items()}
    chains = int(settings["SCAN_CHAINS"])
    used = defaultdict(int)
    visited = set()
    chain_lengths = []
    for chain in range(chains):
        start = design.pins.get(f"scan_in[{chain}]")
        end = design.pins.get(f"scan_out[{chain}]")
        elements = connections.trace(start["net"], end["net"], lockup_master) if start and end else None
        if elements is None:
            checker.check(False, f"chain {chain}: scan_in[{chain}] does not reach scan_out[{chain}]")
            continue
        top = [instance for kind, instance, output in elements if kind == "flop"]
        segments = [(instance, output) for kind, instance, output in elements if kind == "partition"]
        lockups = [instance for kind, instance, output in elements if kind == "lockup"]
        visited.update(top)
        visited.update(lockups)
        for segment in segments:
            used[segment] += 1
        length = len(top) + sum(lengths.get(output, 0) for instance, output in segments)
        chain_lengths.append(length)
        checker.check(length > 0, f"chain {chain}: scan_in[{chain}] through {len(top)} top flops, {len(segments)} partition chains and {len(lockups)} lockup latches, {length} flops, to scan_out[{chain}]")

        roots = defaultdict(int)
        for kind, instance, output in elements:
            pin = "core_clk" if kind == "partition" else "CLK"
            root = connections.clock_root(connections.pin_net.get((instance, pin)))
            roots[root] += lengths.get(output, 0) if kind == "partition" else 1 if kind == "flop" else 0
        counts = ", ".join(f"{root} {count}" for root, count in sorted(roots.items()))
        checker.check(len(roots) == 1, f"chain {chain} on one clock, latches included (flops on {counts})")

        # a lockup latch sits wherever the chain passes between the top's clock arrival
        # and a partition's, or between two partitions; the ports need none
        owner = "port"
        latched = False
        passes = 0
        missing = []
        for kind, instance, output in elements:
            if kind == "lockup":
                latched = True
                continue
            current = beams.get(instance, "top") if kind == "partition" else "top"
            if owner not in ("port", current):
                passes += 1
                if not latched:
                    missing.append(f"{owner} to {current}")
            owner = current
            latched = False
        checker.check(not missing, f"chain {chain}: lockup latch at each of {passes} passes between the top and a partition ({len(missing)} missing{': ' + ', '.join(missing) if missing else ''})")

    segments = {(name, f"scan_out[{index}]") for name, component in partitions.values() for index in range(len(lengths))}
    print(f"  info  chain lengths {', '.join(map(str, chain_lengths))}")
    checker.check(set(used) == segments and all(count == 1 for count in used.values()), f"{len(used)} of {len(segments)} partition chains on a chain, each once")
    checker.check(flops <= visited, exempted(f"{len(flops & visited)} of {len(flops)} top scan flops on a chain", spares, held))
    checker.check(latches <= visited, f"{len(latches & visited)} of {len(latches)} latches are lockup latches on a chain")


SPARE_KEYS = ("SPARE_CELLS", "SPARE_GATE_CELL", "SPARE_GATE_EVERY", "SPARE_TIE_LOW", "SPARE_TIE_HIGH", "SPARE_CLOCKS",
              "SPARE_REACH", "SPARE_SHARE", "SPARE_SHARE_TOLERANCE")
RVT_SUFFIX = "_ASAP7_75t_R"


def centre(component, sizes):
    box = box_of(component, sizes)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_spares(checker, spare_settings, design, sizes, classes, directions, regions=None, used=None):
    missing = [key for key in SPARE_KEYS if key not in spare_settings]
    checker.check(not missing, f"spare settings complete ({', '.join(missing) + ' missing' if missing else ', '.join(SPARE_KEYS)})")
    if missing:
        return {}
    cells = spare_settings["SPARE_CELLS"].split()
    gate = spare_settings["SPARE_GATE_CELL"]
    every = int(spare_settings["SPARE_GATE_EVERY"])
    ties = (spare_settings["SPARE_TIE_LOW"], spare_settings["SPARE_TIE_HIGH"])
    clocks = spare_settings["SPARE_CLOCKS"].split()
    reach = float(spare_settings["SPARE_REACH"])
    share = float(spare_settings["SPARE_SHARE"])
    tolerance = float(spare_settings["SPARE_SHARE_TOLERANCE"])

    groups = defaultdict(dict)
    for name, component in design.components.items():
        match = SPARE_NAME.match(plain(name))
        if match:
            groups[int(match.group(1))][name] = component
    count = len(groups)
    checker.check(count > 0 and sorted(groups) == list(range(count)), f"{count} spare groups, numbered spare_0 to spare_{max(count - 1, 0)}")
    if not count:
        return {}

    # composition, kit, placement
    wrong = []
    for index, members in sorted(groups.items()):
        expected = Counter(cells + list(ties) + ([gate] if index % every == 0 else []))
        found = Counter(component[0] for component in members.values())
        if found != expected:
            extra = ", ".join(f"{master} {found[master] - expected[master]:+d}" for master in sorted(set(found) | set(expected)) if found[master] != expected[master])
            wrong.append(f"spare_{index} ({extra})")
    gates = sum(1 for members in groups.values() for component in members.values() if component[0] == gate)
    checker.check(not wrong, f"every group holds {' '.join(cells)}, both ties, and every {every}th group {gate} ({gates} in all; {len(wrong)} wrong{': ' + '; '.join(wrong[:4]) if wrong else ''})")
    spares = {name: component for members in groups.values() for name, component in members.items()}
    other_kit = sorted({component[0] for component in spares.values() if not component[0].endswith(RVT_SUFFIX)})
    checker.check(not other_kit, f"every spare an RVT cell, {RVT_SUFFIX} ({len(other_kit)} other{': ' + ', '.join(other_kit) if other_kit else ''})")
    unplaced = sorted(plain(name) for name, component in spares.items() if component[2] is None or component[0] not in sizes)
    checker.check(not unplaced, f"every spare placed ({len(unplaced)} not{': ' + ', '.join(unplaced[:5]) if unplaced else ''})")
    if unplaced:
        return spares

    # ties: every input on the group's own tie cells, but for the flops' clocks
    connections = Connections(design, directions)
    if used is not None:
        check_used_spares(checker, used, spares, ties, connections, directions)
    untied = []
    for index, members in sorted(groups.items()):
        tie_nets = {connections.pin_net.get((name, pin)) for name, component in members.items() if component[0] in ties
                    for pin, direction in directions.get(component[0], {}).items() if direction == "OUTPUT"}
        tie_nets.discard(None)
        for name, component in members.items():
            if used and plain(name) in used:
                continue
            for pin, direction in directions.get(component[0], {}).items():
                if direction != "INPUT" or (pin == "CLK" and component[0].startswith("SDFH")):
                    continue
                if connections.pin_net.get((name, pin)) not in tie_nets:
                    untied.append(f"{plain(name)}/{pin}")
    whose = f"every spare input outside the {len(used)} used spares" if used else "every spare input"
    checker.check(not untied, f"{whose} on its group's tie cells, the flops' clocks aside ({len(untied)} not{': ' + ', '.join(untied[:5]) if untied else ''})")

    # each spare flop on the clock of the nearest working flop
    working = [(centre(component, sizes), name) for name, component in design.components.items()
               if component[0].startswith("SDFH") and name not in spares and component[2] is not None and component[0] in sizes]
    on_clock = defaultdict(int)
    stray = []
    for name, component in sorted(spares.items()):
        if not component[0].startswith("SDFH"):
            continue
        root = connections.clock_root(connections.pin_net.get((name, "CLK")))
        x, y = centre(component, sizes)
        nearest = min(working, key=lambda item: math.hypot(item[0][0] - x, item[0][1] - y))[1] if working else None
        beside = connections.clock_root(connections.pin_net.get((nearest, "CLK"))) if nearest else None
        on_clock[root] += 1
        if root not in clocks or root != beside:
            stray.append(f"{plain(name)} on {root}, beside {plain(nearest) if nearest else 'no flop'} on {beside}")
    clocked = ", ".join(f"{root} {number}" for root, number in sorted(on_clock.items()))
    checker.check(not stray, f"every spare flop on the clock of the nearest working flop, one of {' '.join(clocks)} ({clocked}; {len(stray)} not{': ' + '; '.join(stray[:3]) if stray else ''})")

    # spread: the farthest standard cell from its nearest group
    points = []
    for index, members in sorted(groups.items()):
        centres = [centre(component, sizes) for component in members.values()]
        points.append((sum(x for x, y in centres) / len(centres), sum(y for x, y in centres) / len(centres)))
    others = []
    for name, component in design.components.items():
        kind = classes.get(component[0], "")
        if name in spares or component[2] is None or component[0] not in sizes or kind == "BLOCK":
            continue
        if kind.startswith(("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")) or "FILLER" in component[0] or "DECAP" in component[0]:
            continue
        others.append((centre(component, sizes), name))
    farthest = (0.0, None, None)
    for (x, y), name in others:
        distance = min(math.hypot(x - point_x, y - point_y) for point_x, point_y in points)
        if distance > farthest[0]:
            farthest = (distance, name, (x, y))
    distance, name, where = farthest
    checker.check(others and distance <= reach, f"every standard cell within {reach:.0f} um of a spare group: the farthest, {plain(name) if name else 'none'}"
                  + (f" at ({where[0]:.1f}, {where[1]:.1f})" if where else "") + f", is {distance:.1f} um from one")

    # count against the level's cells, ties left out
    number = sum(1 for component in spares.values() if component[0] not in ties)
    percent = 100.0 * number / len(others) if others else 0.0
    checker.check(abs(percent - share) <= tolerance, f"{number} spare cells besides {2 * count} ties, {percent:.2f}% of {len(others)} other cells (target {share:g} +/- {tolerance:g}%)")

    # the top: groups by region, and most of them in the dense box
    if regions:
        inside = {region: sum(1 for x, y in points if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes)) for region, boxes in regions.items()}
        print(f"  info  spare groups by region: {', '.join(f'{region} {number}' for region, number in inside.items())}")
    if spare_settings.get("SPARE_DENSE_BOX"):
        box = [float(value) for value in spare_settings["SPARE_DENSE_BOX"].split()]
        dense = sum(1 for x, y in points if box[0] <= x < box[2] and box[1] <= y < box[3])
        checker.check(2 * dense > count, f"most spare groups in the dense box {' '.join(spare_settings['SPARE_DENSE_BOX'].split())} ({dense} of {count})")
    return spares


def check_used_spares(checker, used, spares, ties, connections, directions):
    found = {plain(name): component for name, component in spares.items()}
    wrong = [f"{name} {'missing' if name not in found else found[name][0]}" for name, (master, role) in sorted(used.items())
             if name not in found or found[name][0] != master]
    roles = Counter(role for master, role in used.values())
    checker.check(not wrong, f"{len(used)} used spares in the layout with their listed cells ({', '.join(f'{role} {count}' for role, count in sorted(roles.items()))}; {len(wrong)} not{': ' + ', '.join(wrong[:5]) if wrong else ''})")

    # A spare counts as used once an output drives a load, so a spare left
    # off the list fails here even where its inputs are still on the ties.
    def drives(name):
        outputs = [pin for pin, direction in directions.get(spares[name][0], {}).items() if direction == "OUTPUT"]
        nets = {connections.pin_net.get((name, pin)) for pin in outputs} - {None}
        return any(connections.loads.get(net) or net in connections.ports for net in nets)

    idle = sorted(plain(name) for name in spares if plain(name) in used and spares[name][0] not in ties and not drives(name))
    checker.check(not idle, f"every used spare drives a load ({len(idle)} not{': ' + ', '.join(idle[:5]) if idle else ''})")
    unlisted = sorted(plain(name) for name in spares if plain(name) not in used and spares[name][0] not in ties and drives(name))
    checker.check(not unlisted, f"no spare outside the used list drives a load, ties aside ({len(unlisted)} do{': ' + ', '.join(unlisted[:5]) if unlisted else ''})")


def check_spares_kept(checker, placed, routed):
    before = {name: component[0] for name, component in placed.components.items() if SPARE_NAME.match(plain(name))}
    after = {name: component[0] for name, component in routed.components.items() if SPARE_NAME.match(plain(name))}
    lost = sorted(plain(name) for name in before if after.get(name) != before[name])
    checker.check(before and not lost, f"{len(before) - len(lost)} of {len(before)} spares of the placed layout kept, with their cells, in the routed one{': lost ' + ', '.join(lost[:5]) if lost else ''}")


def spare_rules(checker, options, design, sizes, classes, directions, regions=None):
    # spare_* cells and the level's spare settings must come together
    found = any(SPARE_NAME.match(plain(name)) for name in design.components)
    if not found and not options.spares:
        return
    if not options.spares:
        checker.check(False, "spare_* cells found, but no spare settings given (--spares)")
        return
    check_spares(checker, read_config(options.spares, continued=True), design, sizes, classes, directions, regions, options.used)


def check_top(options, settings, sizes, classes):
    directions, shapes = read_macro_pins(options.lef)
    checker = Checker()

    print(f"floorplan: {options.floorplan}")
    floorplan = Def(options.floorplan)
    core = check_top_outline(checker, settings, floorplan, sizes)
    partitions = check_partitions(checker, settings, floorplan, sizes, shapes, core)
    check_top_pins(checker, settings, floorplan)
    check_top_layers(checker, settings, floorplan)

    lengths = partition_chains(checker, options.partition, directions) if options.partition else {}

    if options.placed:
        print(f"placed: {options.placed}")
        placed = Def(options.placed)
        print(f"  info  placed utilization {utilization(placed, sizes, classes, core):.1f}%, partitions included")
        partitions = check_partitions(checker, settings, placed, sizes, shapes, core)
        check_halos(checker, settings, placed, sizes, partitions)
        check_top_utilization(checker, settings, placed, sizes, classes, core, partitions)
        check_top_pins(checker, settings, placed)
        check_top_layers(checker, settings, placed)
        checker.check(bool(lengths), "partition chains traced in the partition's layout")
        check_top_chains(checker, settings, placed, directions, lengths, partitions, options.used or ())
        spare_rules(checker, options, placed, sizes, classes, directions, top_regions(settings, core, sizes[PARTITION_MASTER]))

    if options.routed:
        print(f"routed: {options.routed}")
        routed = Def(options.routed)
        check_top_layers(checker, settings, routed, routed=True)
        if options.spares and options.placed:
            check_spares_kept(checker, placed, routed)

    print(f"{checker.failures} failed" if checker.failures else "all passed")
    return 1 if checker.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Hold a layout and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", help="DEF after placement, with the scan chains stitched")
    parser.add_argument("--top", action="store_true", help="hold a top level with its partitions instead of a partition")
    parser.add_argument("--partition", help="top only: the partition's DEF, whose chains the top's chains pass through")
    parser.add_argument("--routed", help="DEF after routing; the top's layer rules, and with --spares the spares it keeps")
    parser.add_argument("--spares", help="the level's own settings with the SPARE_* rules (config.mk), for a level with spare cells")
    parser.add_argument("--partition-master", default=PARTITION_MASTER, help="top only: the partitions' cell")
    parser.add_argument("--used-spares", help="spares that a metal-only ECO used, one 'INSTANCE MASTER ROLE' a line; they are held "
                        "to the rules of logic, and every other spare must stay tied")
    options = parser.parse_args()
    globals()["PARTITION_MASTER"] = options.partition_master
    if options.spares and not options.placed:
        parser.error("--spares needs the placed layout (--placed)")
    if options.used_spares and not options.spares:
        parser.error("--used-spares needs the spare settings (--spares)")
    options.used = read_used_spares(options.used_spares) if options.used_spares else None

    settings = read_config(options.config)
    sizes, classes = read_lef(options.lef)
    if options.top:
        return check_top(options, settings, sizes, classes)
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
        check_chains(checker, settings, placed, options.used or ())
        spare_rules(checker, options, placed, sizes, classes, read_macro_pins(options.lef)[0])

    if options.routed and options.spares and options.placed:
        print(f"routed: {options.routed}")
        check_spares_kept(checker, placed, Def(options.routed))

    print(f"{checker.failures} failed" if checker.failures else "all passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())

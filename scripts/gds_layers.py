#!/usr/bin/env python3

import argparse
import glob
import hashlib
import os
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

# A metal-only ECO may change M1 to M9 and V1 to V9 in their drawing, label
# and pin datatypes. Every other layer is base, V0 and the die area included.
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
VIAS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
ROUTING_DATATYPES = (0, 2, 251)


def routing(key):
    return (key[0] in METALS or key[0] in VIAS) and key[1] in ROUTING_DATATYPES


def layer_names(paths):
    # the flow's stream map first, then the kit's full map for the layers it leaves out
    names = {}
    for path in paths:
        text = open(path).read()
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name)
        for name, purpose, layer, datatype in re.findall(r"^([A-Za-z]\w*)\s+(\w+)\s+(\d+)\s+(\d+)\s*$", text, re.M):
            names.setdefault((int(layer), int(datatype)), f"{name} {purpose}")
    return names


def map_files():
    found = []
    if os.environ.get("FLOW_HOME"):
        found += sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/*.lyt")))[:1]
    if os.environ.get("PDK_ROOT"):
        found += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "asap7/**/asap7_TechLib.layermap"), recursive=True))[:1]
    return found


class Gds:
    def __init__(self, path):
        started = time.time()
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"gds_layers: {path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])}), not one")
        self.top = tops[0]
        self.layers = {(self.layout.get_info(index).layer, self.layout.get_info(index).datatype): index
                       for index in self.layout.layer_indexes()}
        self.cells = {self.layout.cell(index).name: self.layout.cell(index) for index in self.top.called_cells()}
        self.children = set(self.cells)
        self.cells[self.top.name] = self.top
        self.digests = {}
        self.seconds = time.time() - started

    def shapes(self, cell, key):
        index = self.layers.get(key)
        if index is None:
            return []
        return sorted(shape.to_s() for shape in cell.shapes(index).each())

    def placements(self, cell):
        found = Counter()
        for inst in cell.each_inst():
            array = (str(inst.a), str(inst.b), inst.na, inst.nb) if inst.is_regular_array() else ()
            found[(inst.cell.name, str(inst.dcplx_trans)) + array] += 1
        return found

    def digest(self, name):
        if name not in self.digests:
            cell = self.cells[name]
            content = hashlib.sha256()
            for key in sorted(self.layers):
                shapes = self.shapes(cell, key)
                if shapes:
                    content.update(f"layer {key}\n".encode())
                    content.update("\n".join(shapes).encode())
            for placement, count in sorted(self.placements(cell).items()):
                content.update(f"\n{placement} {count}".encode())
            self.digests[name] = content.hexdigest()
        return self.digests[name]

    def via(self, name):
        # a via cell holds routing shapes only and no cells
        cell = self.cells.get(name)
        if cell is None or cell.child_cells():
            return False
        used = [key for key, index in self.layers.items() if not cell.shapes(index).is_empty()]
        return bool(used) and all(routing(key) for key in used)

    def layers_below(self, name):
        cell = self.cells[name]
        return [key for key, index in self.layers.items() if not cell.bbox_per_layer(index).empty()]


def compare_cell(name, before, after, keys, changed, failures):
    cell_before, cell_after = before.cells[name], after.cells[name]
    for key in keys:
        old = before.shapes(cell_before, key)
        new = after.shapes(cell_after, key)
        if old != new:
            gone = Counter(old) - Counter(new)
            added = Counter(new) - Counter(old)
            changed[key].append(f"{name} -{sum(gone.values())} +{sum(added.values())} shapes")

    old = before.placements(cell_before)
    new = after.placements(cell_after)
    moved = Counter()
    example = {}
    for placements, sign in ((old - new, "-"), (new - old, "+")):
        for placement, count in placements.items():
            moved[(placement[0], sign)] += count
            example.setdefault(placement[0], f"{sign} at {placement[1]}")
    children = sorted({child for child, sign in moved})
    cells = 0
    for child in children:
        text = f"{name} -{moved[(child, '-')]} +{moved[(child, '+')]} placements of {child}"
        source = after if child in after.cells else before
        for key in source.layers_below(child):
            changed[key].append(text)
        if not (before.via(child) or after.via(child)):
            cells += 1
            failures.append(f"{text}, first {example[child]}")
    return sum(old.values()), len({placement[0] for placement in old}), len(children), cells


def main():
    parser = argparse.ArgumentParser(description="Compare a metal-only ECO's GDS with its release's, layer by layer, "
                                     "and fail on a change outside the routing metals and vias.")
    parser.add_argument("release", help="the release's GDS")
    parser.add_argument("eco", help="the ECO's GDS")
    parser.add_argument("--layer-map", nargs="*", help="layer maps for the names; by default the platform's stream map and the kit's layer map")
    options = parser.parse_args()
    started = time.time()

    before = Gds(options.release)
    after = Gds(options.eco)
    print(f"release: {options.release}, top {before.top.name}, {len(before.children)} cells below it, read in {before.seconds:.1f} s")
    print(f"eco: {options.eco}, top {after.top.name}, {len(after.children)} cells below it, read in {after.seconds:.1f} s")
    failures = []
    if before.layout.dbu != after.layout.dbu:
        failures.append(f"database units differ, {before.layout.dbu} and {after.layout.dbu} um")
    if before.top.name != after.top.name:
        failures.append(f"top cells differ, {before.top.name} and {after.top.name}")
    paths = options.layer_map if options.layer_map is not None else map_files()
    names = layer_names(paths)
    print(f"layer names: {', '.join(paths) if paths else 'no layer map found, layers by number'}")

    keys = sorted(set(before.layers) | set(after.layers))
    changed = defaultdict(list)
    checked = time.time()
    placements, masters, moved, cells = compare_cell(before.top.name, before, after, keys, changed, failures) if not failures else (0, 0, 0, 0)
    top_seconds = time.time() - checked

    # child cells by content hash, and only those that differ layer by layer
    checked = time.time()
    differ = 0
    for name in sorted(before.children | after.children):
        if name not in before.children or name not in after.children:
            if not (before.via(name) or after.via(name)):
                failures.append(f"cell {name} only in the {'ECO' if name in after.cells else 'release'}")
            continue
        if before.digest(name) == after.digest(name):
            continue
        differ += 1
        compare_cell(name, before, after, keys, changed, failures)
    child_seconds = time.time() - checked

    print(f"{'layer':<8} {'name':<16} {'kind':<8} change")
    for key in sorted(changed):
        kind = "routing" if routing(key) else "BASE"
        where = changed[key]
        shown = "; ".join(where[:3]) + (f"; {len(where) - 3} more" if len(where) > 3 else "")
        print(f"{key[0]:>3}/{key[1]:<4} {names.get(key, '-'):<16} {kind:<8} {shown}")
    if not changed:
        print("no layer changed")
    base = [key for key in changed if not routing(key)]
    failures.sort(key=lambda failure: not failure.startswith("cell "))
    for failure in failures[:10]:
        print(f"  FAIL  {failure}")
    if len(failures) > 10:
        print(f"  FAIL  {len(failures) - 10} more")
    print(f"top cell {before.top.name}: {placements} placements of {masters} cells compared in {top_seconds:.1f} s, {moved} cells placed differently, {cells} of them not vias")
    print(f"child cells: {len(before.children & after.children)} in both compared by content hash in {child_seconds:.1f} s, {differ} differ")
    print(f"time: {time.time() - started:.1f} s")
    if base or failures:
        listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(base)) or "none"
        print(f"gds_layers: FAIL, base layers changed {listed}, {len(failures)} cells placed differently or only on one side")
        return 1
    print(f"gds_layers: PASS, no base layer changed, routing layers changed {len(changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

SLVT_FILE = re.compile(r"SLVT|_SL_|_SL\.(v|sp|cdl|lef|gds)$")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL\b")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)", re.MULTILINE)
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)", re.MULTILINE)


def is_slvt_file(path):
    return bool(SLVT_FILE.search(path.name))


def strip_lef_macros(text):
    # drop every MACRO ... END name block of an SLVT cell
    kept = []
    skipping = None
    for line in text.splitlines(keepends=True):
        if skipping is None:
            match = re.match(r"MACRO\s+(\S+)", line)
            if match and SLVT_CELL.search(match.group(1)):
                skipping = match.group(1)
                continue
            kept.append(line)
        elif re.match(r"END\s+" + re.escape(skipping) + r"\s*$", line):
            skipping = None
    return "".join(kept)


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    return path.read_text(errors="replace")


def copy_tree(source, destination):
    copied = []
    dropped = []
    for path in sorted(source.rglob("*")):
        relative = path.relative_to(source)
        target = destination / relative
        if path.is_dir():
            continue
        if is_slvt_file(path):
            dropped.append(str(relative))
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        if path.suffix == ".lef":
            text = path.read_text()
            stripped = strip_lef_macros(text)
            if stripped != text:
                target.write_text(stripped)
                dropped.append(f"{relative} (SLVT macros)")
                copied.append(target)
                continue
        shutil.copy2(path, target)
        copied.append(target)
    return copied, dropped


def find_slvt(files):
    found = []
    for path in files:
        if is_slvt_file(path):
            found.append(f"{path}: file name")
            continue
        if path.name.endswith((".lib", ".lib.gz")):
            cells = LIBERTY_CELL.findall(read_text(path))
        elif path.suffix == ".lef":
            cells = LEF_MACRO.findall(path.read_text())
        elif path.suffix in (".cdl", ".sp"):
            cells = re.findall(r"^\.SUBCKT\s+(\S+)", path.read_text(), re.MULTILINE | re.IGNORECASE)
        else:
            continue
        found += [f"{path}: {cell}" for cell in cells if SLVT_CELL.search(cell)]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("destination", nargs="?", default="build/kit")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    options = parser.parse_args()

    destination = Path(options.destination)
    staging = destination.with_name(destination.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)

    copied, dropped = copy_tree(Path(options.platform), staging)
    netlists, dropped_netlists = copy_tree(Path(options.pdk) / "netlist", staging / "netlist")
    copied += netlists
    dropped += [f"netlist/{name}" for name in dropped_netlists]

    found = find_slvt(copied)
    if found:
        print("kit_setup: SLVT cells left in the copy:", file=sys.stderr)
        for line in found:
            print("  " + line, file=sys.stderr)
        return 1

    # manifest of the copy, read by the make stamps
    lines = []
    for path in sorted(copied):
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{digest}  {path.relative_to(staging)}\n")
    (staging / "MANIFEST").write_text("".join(lines))
    (staging / "DROPPED").write_text("".join(name + "\n" for name in dropped))

    shutil.rmtree(destination, ignore_errors=True)
    staging.rename(destination)
    print(f"kit_setup: {len(copied)} files in {destination}, {len(dropped)} SLVT views left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())

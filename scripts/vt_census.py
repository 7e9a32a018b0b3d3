#!/usr/bin/env python3

import argparse
import collections
import gzip
import json
import re
import sys

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_")
MIN_RVT_SHARE = 0.30


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def masters_from_verilog(handle):
    # instance lines start with the cell name, then the instance name
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "macromodule", "primitive", "function", "task"}
    for line in handle:
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            yield match.group(1)


def masters_from_def(handle):
    inside = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return
        if inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                yield match.group(1)


def census(path):
    with open_text(path) as handle:
        first = handle.readline()
        handle.seek(0)
        is_def = path.endswith((".def", ".def.gz")) or first.startswith("VERSION")
        masters = masters_from_def(handle) if is_def else masters_from_verilog(handle)
        counts = collections.Counter()
        physical = collections.Counter()
        other = collections.Counter()
        for master in masters:
            match = CELL.match(master)
            if not match:
                other[master] += 1
            elif PHYSICAL.match(master):
                physical[FLAVORS[match.group(2)]] += 1
            else:
                counts[FLAVORS[match.group(2)]] += 1
    return counts, physical, other


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage.")
    parser.add_argument("files", nargs="+", help="gate netlists (.v) or layouts (.def), plain or gzipped")
    parser.add_argument("--json", help="write the counts to this file")
    options = parser.parse_args()

    results = {}
    failed = False
    for path in options.files:
        counts, physical, other = census(path)
        total = sum(counts.values())
        rvt_share = counts["RVT"] / total if total else 0.0
        print(f"{path}")
        print(f"  {'flavor':8} {'cells':>8} {'share':>7}")
        for flavor in ("RVT", "LVT", "SLVT", "SRAM"):
            share = counts[flavor] / total if total else 0.0
            print(f"  {flavor:8} {counts[flavor]:8d} {100 * share:6.1f}%")
        print(f"  {'total':8} {total:8d}")
        if physical:
            print("  taps, fill and decap (not counted): " + ", ".join(f"{flavor} {count}" for flavor, count in sorted(physical.items())))
        if other:
            print("  other instances (not counted): " + ", ".join(f"{name} {count}" for name, count in sorted(other.items())))

        problems = []
        if counts["SLVT"] or physical["SLVT"]:
            problems.append(f"{counts['SLVT'] + physical['SLVT']} SLVT instances")
        if total == 0:
            problems.append("no standard cells found")
        elif rvt_share < MIN_RVT_SHARE:
            problems.append(f"RVT share {100 * rvt_share:.1f}% is below {100 * MIN_RVT_SHARE:.0f}%")
        for problem in problems:
            print(f"  FAIL: {problem}")
        if not problems:
            print("  PASS")
        failed = failed or bool(problems)
        results[path] = {
            "cells": dict(counts),
            "physical": dict(physical),
            "other": dict(other),
            "rvt_share": round(rvt_share, 4),
            "pass": not problems,
        }

    if options.json:
        with open(options.json, "w") as handle:
            json.dump(results, handle, indent=2)
            handle.write("\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

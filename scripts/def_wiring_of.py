#!/usr/bin/env python3
"""A copy of a DEF in which only the listed nets keep their wiring, for a picture of an ECO."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = Path(options.layout).read_text()
    names = {line.strip().replace("\\", "") for line in Path(options.nets).read_text().splitlines() if line.strip()}
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    kept = 0

    def strip(match):
        nonlocal kept
        if match.group(1).replace("\\", "") in names:
            kept += 1
            return match.group(0)
        if "+ ROUTED" not in match.group(0):
            return match.group(0)
        return match.group(0).split("+ ROUTED")[0].rstrip() + " ;"

    body = re.sub(r"^\s*- (\S+)(.*?;)[ \t]*$", strip, text[start:end], flags=re.M | re.S)
    if kept != len(names):
        sys.exit(f"def_wiring_of: {kept} of {len(names)} nets found in {options.layout}")
    Path(options.out).write_text(text[:start] + body + text[end:])
    print(f"def_wiring_of: {kept} nets keep their wiring in {options.out}")


if __name__ == "__main__":
    main()

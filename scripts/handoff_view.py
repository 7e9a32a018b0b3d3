#!/usr/bin/env python3

import argparse
import re
import sys

# header lines that the writing tool adds ahead of the content
TOOL_HEADER = re.compile(r"^\s*(#|/\*)\s*(generated-by:|libraries:)")
COMMENT = {".lef": ("# ", ""), ".sdc": ("# ", ""), ".txt": ("# ", ""), ".lib": ("/* ", " */")}


def main():
    parser = argparse.ArgumentParser(description="Copy a built view into the hand-off folder with a provenance header.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--made-by", required=True, help="what generated the view, for the header")
    options = parser.parse_args()

    suffix = options.target[options.target.rfind("."):]
    if suffix not in COMMENT:
        sys.exit(f"handoff_view: no comment syntax for {suffix}")
    start, end = COMMENT[suffix]

    with open(options.source) as handle:
        lines = handle.readlines()
    dropped = 0
    while lines and TOOL_HEADER.match(lines[0]):
        lines.pop(0)
        dropped += 1
    if not lines:
        sys.exit(f"handoff_view: {options.source} is empty")

    header = [
        f"{start}Upwelling-ESU hand-off view. Generated, do not edit: {options.made_by}.{end}\n",
        f"{start}Rebuild with make from a clean checkout; sign-off compares this copy with the rebuilt one.{end}\n",
    ]
    with open(options.target, "w") as handle:
        handle.writelines(header + lines)
    print(f"handoff_view: {options.target} from {options.source}, {dropped} tool header lines replaced")
    return 0


if __name__ == "__main__":
    sys.exit(main())

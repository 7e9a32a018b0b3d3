#!/usr/bin/env python3
"""A speed grade's constraints: a release's constraints with core_clk's
functional period replaced, everything else kept as written.

The grade's file is committed; 'make grade-sdc' writes it again and CI fails
when the committed copy differs from what this script writes."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", type=Path, help="the release's constraints")
    parser.add_argument("--period-ps", type=int, required=True, help="core_clk's period in func mode")
    parser.add_argument("--grade", required=True, help="the grade's name, for the header")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    text = options.base.read_text()
    # the func branch sets the period after the shift branch's 10000
    pattern = re.compile(r"^(\} else \{\n  set core_period )1111$", re.M)
    text, count = pattern.subn(rf"\g<1>{options.period_ps}", text)
    if count != 1:
        sys.exit(f"grade_sdc: {options.base} sets core_clk's func period {count} times, expected once")
    name = options.base.name
    text = text.replace(f'error "{name}: unknown mode', f'error "{options.out.name}: unknown mode')
    header = (f"# Written by scripts/grade_sdc.py from {options.base.as_posix()} (make grade-sdc); do not edit.\n"
              f"# {options.grade}: core_clk at {options.period_ps} ps in func mode; every other line,\n"
              f"# port budgets and crossing bounds included, as in {name}.\n\n")
    options.out.write_text(header + text)
    print(f"grade_sdc: {options.out} written from {options.base}, core_clk {options.period_ps} ps")


if __name__ == "__main__":
    main()

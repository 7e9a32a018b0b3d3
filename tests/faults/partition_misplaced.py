#!/usr/bin/env python3
"""Copy a top-level DEF with one partition mirrored or moved, to show that the floorplan check fails."""

import argparse
import re
import sys

FLIPPED = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the top's placed DEF")
    parser.add_argument("output")
    parser.add_argument("--beam", type=int, default=5)
    parser.add_argument("--fault", choices=["mirror", "move"], default="mirror",
                        help="mirror: the partition is flipped about its horizontal axis in place; "
                             "move: it is shifted east, which widens the channel on its west side")
    parser.add_argument("--distance", type=float, default=6.0, help="shift of a move, in um")
    args = parser.parse_args()

    with open(args.design) as stream:
        text = stream.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    pattern = r"(-\s+g_beam\\\[%d\\\]\.u_beam\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\)\s*)(\w+)" % args.beam
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"partition_misplaced: no placed g_beam[{args.beam}].u_beam")
    x = int(match.group(2))
    orient = match.group(4)
    if args.fault == "mirror":
        orient = FLIPPED[orient]
    else:
        x += round(args.distance * scale)
    print(f"partition_misplaced: g_beam[{args.beam}].u_beam {match.group(4)} at x {match.group(2)} "
          f"becomes {orient} at x {x}")

    with open(args.output, "w") as stream:
        stream.write(text[:match.start()] + match.group(1) + str(x) + match.group(3) + orient + text[match.end():])


if __name__ == "__main__":
    main()

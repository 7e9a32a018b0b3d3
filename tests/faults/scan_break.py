#!/usr/bin/env python3
"""Copy a stitched netlist with one scan flop broken, to show that the scan flush fails."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["cut", "scan-enable"], default="cut",
                        help="cut: the scan input of one flop is left open; "
                             "scan-enable: one flop has its scan enable tied low")
    parser.add_argument("--index", type=int, default=1000, help="which scan flop, in netlist order")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    flops = list(re.finditer(r"^\s*SDF[HL]\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S))
    if args.index >= len(flops):
        sys.exit(f"scan_break: the netlist has only {len(flops)} scan flops")
    flop = flops[args.index]
    pin, value = ("SI", "") if args.fault == "cut" else ("SE", "1'b0")
    pins, count = re.subn(r"\." + pin + r"\s*\(\s*(?:\\\S+\s|[^()])*?\)", f".{pin}({value})", flop.group(2))
    if count != 1:
        sys.exit(f"scan_break: {flop.group(1)} has no pin {pin}")
    print(f"scan_break: {pin} of {flop.group(1)} set to ({value})")

    with open(args.output, "w") as stream:
        stream.write(text[:flop.start(2)] + pins + text[flop.end(2):])


if __name__ == "__main__":
    main()

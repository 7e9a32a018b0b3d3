#!/usr/bin/env python3
"""Turn output ports of a flat gate netlist into plain wires."""

import argparse
import re
import sys


def drop_ports(text, module, ports):
    header = re.compile(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: module {module} not found")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {module} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:match.start(1)] + ",\n    ".join(kept) + text[match.end(1):]

    # the declaration stays as a wire, so that the driving cells keep their net
    end = text.find("endmodule", match.start())
    body = text[match.start():end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire\1" + port + ";", body, count=1)
        if not count:
            sys.exit(f"drop_ports: {port} is not an output of {module}")
    return text[:match.start()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = drop_ports(text, args.top, args.port)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Netlists and cone patches for a functional ECO on a layout that has had one.

layout: the routed database's netlist as the old netlist of a later ECO. Its
gate names are the database's, which repair has changed in places. Scan is
taken back to what synthesis writes: the lockup latches are bypassed and the
partitions' scan inputs and the scan output ports are tied low.

prefix: a cone patch whose new gates and nets take another prefix, so that
they cannot meet those that an earlier ECO added to the same layout.
"""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from eco_cone import tcl  # noqa: E402

LOCKUP = re.compile(r"^ \S+ (scan_lockup_\d+) \((.*?)\);\n", re.M | re.S)
TAP = re.compile(r"^ TAPCELL_\S+ \S+ \(\);\n", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SCAN_IN = re.compile(r"\.scan_in\(\{([^}]*)\}\)")
SCAN_OUT = re.compile(r"\.(\w+)\(scan_out\[(\d+)\]\)")


def layout(options):
    text = options.netlist.read_text()

    bypassed = {}

    def bypass(match):
        pins = dict(PIN.findall(match.group(2)))
        bypassed[pins["Q"]] = pins["D"]
        return ""

    text = LOCKUP.sub(bypass, text)
    for q, d in bypassed.items():
        text = re.sub(rf"^ wire {re.escape(q)};\n", "", text, flags=re.M)
        text = re.sub(rf"\b{re.escape(q)}\b", d, text)
    text = TAP.sub("", text)

    # spare flops that a metal-only ECO used take the names of the registers they hold
    renamed = 0
    if options.registers:
        for register, spare in json.loads(options.registers.read_text())["registers"].items():
            text, count = re.subn(rf"^( \S+ ){re.escape(spare)} \(", lambda m: f"{m.group(1)}\\{register} (", text, flags=re.M)
            if count != 1:
                raise SystemExit(f"eco_netlist: {spare} found {count} times in {options.netlist}")
            renamed += 1

    low = "eco_scan_low"
    text, scan_inputs = SCAN_IN.subn(lambda m: ".scan_in({" + ", ".join([low] * len(m.group(1).split(","))) + "})", text)
    outputs = sorted(set(int(bit) for _, bit in SCAN_OUT.findall(text)))
    text = SCAN_OUT.sub(lambda m: f".{m.group(1)}(eco_scan_out_{m.group(2)})", text)
    wires = "".join(f" wire {name};\n" for name in [low] + [f"eco_scan_out_{bit}" for bit in outputs])
    cells = f" TIELOx1_ASAP7_75t_R eco_scan_tie (.L({low}));\n" + "".join(
        f" BUFx2_ASAP7_75t_R eco_scan_out_buffer_{bit} (.A({low}),\n    .Y(scan_out[{bit}]));\n" for bit in outputs)
    first_cell = re.search(r"^ [A-Za-z]\w* \S+ \(", text, re.M).start()
    end = text.rindex("endmodule")
    text = text[:first_cell] + wires + text[first_cell:end] + cells + text[end:]
    options.out.write_text(text)
    print(f"eco_netlist: {options.netlist}: {len(bypassed)} lockup latches bypassed, {scan_inputs} partitions' "
          f"scan inputs and {len(outputs)} scan outputs tied low" + (f", {renamed} spare flops renamed" if renamed else ""))


def prefix(options):
    patch = json.loads(options.json.read_text())

    def renamed(name):
        if not name.startswith("eco_"):
            raise SystemExit(f"eco_netlist: {name} has no eco_ prefix")
        return options.prefix + name[len("eco_"):]

    def reference(ref):
        return ["new", renamed(ref[1])] if ref[0] == "new" else ref

    patch["added"] = [[renamed(name), master, [[pin, reference(ref)] for pin, ref in connections]]
                      for name, master, connections in patch["added"]]
    patch["reconnected"] = [[name, pin, reference(ref)] for name, pin, ref in patch["reconnected"]]
    options.json.write_text(json.dumps(patch, indent=1) + "\n")
    lines = [
        f"set eco_removed {tcl(patch['removed'])}",
        f"set eco_added {tcl(patch['added'])}",
        f"set eco_reconnected {tcl(patch['reconnected'])}",
    ]
    options.tcl.write_text("\n".join(lines) + "\n")
    print(f"eco_netlist: {len(patch['added'])} new gates and their nets renamed to {options.prefix}*")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("layout")
    command.add_argument("netlist", type=Path)
    command.add_argument("--out", type=Path, required=True)
    command.add_argument("--registers", type=Path, help="a metal-only ECO's report, whose used spare flops are renamed")
    command = commands.add_parser("prefix")
    command.add_argument("json", type=Path)
    command.add_argument("--prefix", required=True)
    command.add_argument("--tcl", type=Path, required=True)
    options = parser.parse_args()
    layout(options) if options.command == "layout" else prefix(options)


if __name__ == "__main__":
    main()

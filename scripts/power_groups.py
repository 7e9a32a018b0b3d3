#!/usr/bin/env python3

import argparse
import collections
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE_MW = 0.01
COLUMNS = ["internal", "switching", "leakage", "total"]
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
REGISTER = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPAIR = re.compile(r"^(hold|rebuffer|split|remap|load_slew|clone)\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
# spare cells for metal-only ECOs, inputs tied, outputs open
SPARE = re.compile(r"^spare_\d+_")
# the fakeram models (tb/fakeram_256x64.sv) read and write only while ce_in is high
ENABLE_PIN = "ce_in"


def fail(message):
    sys.exit(f"power_groups: {message}")


def read_config(path):
    config = tomllib.loads(path.read_text())
    includes = config.pop("include", [])
    merged = {}
    for include in [includes] if isinstance(includes, str) else includes:
        merge(merged, read_config(ROOT / include))
    merge(merged, config)
    return merged


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value


def read_table(path):
    rows = {}
    lines = path.read_text().split("\n")
    if lines[-1] == "":
        lines.pop()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}:1: header is not '{header}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line}'")
        if not all(math.isfinite(value) and value >= 0 for value in values):
            fail(f"{path}:{number}: negative or non-finite power in '{line}'")
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * values[3]:
            fail(f"{path}:{number}: total is not internal + switching + leakage")
        if fields[0] in rows:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], dict(zip(COLUMNS, (value * 1e3 for value in values))))
    return rows


def read_lef(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text().split("\n"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                cell = words[1]
            elif words[:1] == ["PIN"] and cell:
                pin = words[1].split("[")[0]
            elif words[:1] == ["DIRECTION"] and pin:
                directions[cell][pin] = words[1].lower()
            elif words[:1] == ["END"] and len(words) > 1 and words[1] in (cell, pin):
                cell, pin = (None, None) if words[1] == cell else (cell, None)
    return directions


def read_netlist(path, directions):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    instances, ports = {}, {}
    for statement in text.split(";"):
        statement = statement.strip()
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in match[5].replace(",", " ").split():
                if match[2]:
                    low, high = sorted((int(match[3]), int(match[4])))
                    ports.update((f"{name}[{bit}]", head) for bit in range(low, high + 1))
                else:
                    ports[name] = head
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match or head in ("module", "wire", "assign"):
            if statement and head not in ("module", "wire", "endmodule"):
                fail(f"{path}: cannot parse '{statement[:80]}'")
            continue
        cell, name = match[1], match[2].lstrip("\\")
        if cell not in directions:
            fail(f"{path}: no LEF gives the pins of {cell} ({name})")
        pins = {"input": [], "output": []}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match[3]):
            direction = directions[cell].get(pin)
            if direction not in pins:
                fail(f"{path}: {cell} has no input or output pin {pin}")
            pins[direction] += [net.strip().lstrip("\\").strip() for net in nets.strip("{}").split(",") if net.strip()]
        instances[name] = (cell, pins)
    return instances, ports


def macro_views(folder):
    clock_energy, pins = {}, {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        text = path.read_text()
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r"voltage_unit\s*:\s*\"?([\d.]+)V", text)
        scale = float(capacitance[1]) * {"pf": 1.0, "ff": 1e-3}[capacitance[2].lower()] * float(voltage[1]) ** 2
        for cell, body in blocks(text, r"cell\s*\(\s*\"?(\w+)\"?\s*\)"):
            clock_energy[cell] = 0.0
            for pin, pin_body in blocks(body, r"pin\s*\(\s*\"?(\w+)\"?\s*\)"):
                if not re.search(r"clock\s*:\s*true", pin_body):
                    continue
                pins[cell] = pin
                tables = re.findall(r"(?:rise|fall)_power[^{]*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", pin_body)
                edges = [[float(value) for value in values.split(",")] for values in tables]
                if any(len(set(edge)) != 1 for edge in edges):
                    fail(f"{path}: the clock pin energy of {cell} depends on slew")
                if edges:
                    # picojoule per transition, rise and fall averaged
                    clock_energy[cell] = scale * sum(edge[0] for edge in edges) / len(edges)
    return clock_energy, pins


def blocks(text, opening):
    for match in re.finditer(opening + r"\s*\{", text):
        depth = 1
        for brace in re.finditer(r"[{}]", text[match.end():]):
            depth += 1 if brace[0] == "{" else -1
            if not depth:
                yield match[1], text[match.end():match.end() + brace.start()]
                break


def read_activity(path, prefixes):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            line = line.strip().replace("\\", "")
            if line.startswith("set") and any(prefix in line for prefix in prefixes):
                match = pattern.match(line)
                if match:
                    activity[match[1]] = (float(match[2]), float(match[3]))
    return activity


def stated_power(folder, config, cell):
    stated = config.get("power", {}).get("macro_mw", {})
    if cell in stated:
        return stated[cell], "power.macro_mw"
    own = folder.parent / cell / "report.json"
    if own.exists():
        return json.loads(own.read_text())["figures"]["power_mw"], f"{own.parent.name} run"
    return 0.0, "views only"


def unit(name):
    return name.split(".")[0] if "." in name else "top level"


def analyse(folder, used=frozenset()):
    report = json.loads((folder / "report.json").read_text())
    figures = report["figures"]
    config = read_config(ROOT / "signoff" / f"{report['name']}.toml")
    table = read_table(folder / "power" / "instances.tsv")

    # netlist of the signed-off layout
    layout = config["files"]["def"]
    if hashlib.sha256((ROOT / layout).read_bytes()).hexdigest() != report["inputs"].get(layout):
        fail(f"{layout} is not the layout that {folder} signed off")
    lefs = sorted((ROOT / "build/kit/lef").glob("*.lef"))
    lefs += [ROOT / macro["lef"] for macro in config.get("macro", []) if "lef" in macro]
    instances, ports = read_netlist(ROOT / Path(layout).with_suffix(".v"), read_lef(lefs))
    for name in table.keys() - instances.keys():
        fail(f"{name} of instances.tsv is not in the netlist")
    for name in instances.keys() - table.keys():
        fail(f"{name} of the netlist is not in instances.tsv")

    driver, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        driver.update((net, name) for net in pins["output"])
        for net in pins["input"]:
            loads[net].append(name)

    # clock tree: buffers and inverters reached from the clock ports, through clock gates
    clocks = [key[len("period_"):-len("_ns")] for key in figures if re.fullmatch(r"period_\w+_ns", key)]
    clock_nets, clock_tree, pending = set(), set(), [clock for clock in clocks if clock in ports]
    if not pending:
        fail(f"no clock port among {clocks}")
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name in loads[net]:
            cell, pins = instances[name]
            if BUFFER.match(cell) or cell.startswith("ICG"):
                if BUFFER.match(cell):
                    clock_tree.add(name)
                pending += pins["output"]

    macro_energy, macro_clock_pin = macro_views(folder)
    groups = {}
    for name, (cell, power) in table.items():
        if PHYSICAL.match(cell):
            groups[name] = "physical cells"
        elif SPARE.match(name):
            groups[name] = "ECO logic on spares" if name in used else "spare cells"
        elif cell in macro_energy:
            groups[name] = f"macro {name}"
        elif cell.startswith("ICG"):
            groups[name] = "clock gates"
        elif name in clock_tree:
            groups[name] = "clock tree"
        elif REGISTER.match(cell):
            groups[name] = f"registers {unit(name)}"
        elif REPAIR.match(name):
            groups[name] = f"repair {REPAIR.match(name)[1]}"
        elif PORT_BUFFER.match(name):
            groups[name] = "port buffers"
        elif "." in name:
            groups[name] = f"logic {unit(name)}"

    # logic goes with the nearest register, macro or output port in its fan-out
    seeds = [(net, "top level") for net, direction in sorted(ports.items()) if direction == "output"]
    for name in sorted(groups):
        if groups[name].startswith(("registers", "macro", "clock gates")) or (name in used and REGISTER.match(table[name][0])):
            seeds += [(net, unit(name)) for net in instances[name][1]["input"] if net not in clock_nets]
    queue, visited = collections.deque(seeds), set()
    passing = ("logic", "repair", "port buffers", "ECO logic")
    while queue:
        net, owner = queue.popleft()
        name = driver.get(net)
        if name is None or name in visited or not groups.get(name, "logic").startswith(passing):
            continue
        visited.add(name)
        groups.setdefault(name, f"logic {owner}")
        queue.extend((fan_in, owner) for fan_in in instances[name][1]["input"] if fan_in not in clock_nets)
    for name in table.keys() - groups.keys():
        fail(f"{name} ({table[name][0]}) drives no register, macro or output port")

    rows = collections.defaultdict(lambda: collections.Counter(cells=0))
    enable = {}
    activity = read_activity(folder / "activity" / "activity.tcl",
                             [name + "." for name, group in groups.items() if group.startswith("macro")])
    for name, (cell, power) in table.items():
        row = rows[groups[name]]
        row["cells"] += 1
        row.update(power)
        if cell not in macro_energy:
            continue
        clock = 0.0
        if macro_energy[cell]:
            pin = f"{name}.{macro_clock_pin[cell]}"
            if pin not in activity:
                fail(f"activity.tcl has no activity for {pin}")
            clock = activity[pin][0] * macro_energy[cell] * 1e-12 * 1e3
            if clock > power["internal"] + 1e-6:
                fail(f"{name}: clock pin {clock:.4f} mW is more than its internal power {power['internal']:.4f} mW")
            if f"{name}.{ENABLE_PIN}" in activity:
                clocked = activity[pin][0] * figures["period_ns"] * 1e-9 / 2
                idle = max(0.0, clocked - activity[f"{name}.{ENABLE_PIN}"][1]) / clocked if clocked else 0.0
                enable[name] = (clock, idle)
        row["clock pin"] = clock
        row["internal"] -= clock
        row["stated"], row["source"] = stated_power(folder, config, cell)
        row["total"] += row["stated"]

    # checks against the report
    sums = {column: sum(power[column] for cell, power in table.values()) for column in COLUMNS}
    stated = sum(row["stated"] for row in rows.values())
    total = sum(row["total"] for row in rows.values())
    checks = [
        ("internal", sums["internal"], figures["internal_power_mw"]),
        ("switching", sums["switching"], figures["switching_power_mw"]),
        ("leakage", sums["leakage"], figures["leakage_power_mw"]),
        ("stated", stated, figures["power_mw"] - sums["total"]),
        ("groups", total, figures["power_mw"]),
    ]
    failed = [check for check in checks if abs(check[1] - check[2]) > TOLERANCE_MW]
    return {"level": report["name"], "folder": str(folder), "rows": rows, "total": total,
            "power_mw": figures["power_mw"], "checks": checks, "failed": failed, "enable": enable}


def ranked(result):
    return sorted(result["rows"].items(), key=lambda item: (-item[1]["total"], item[0]))


def render(headers, lines, rst):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *lines)]
    def format_line(cells):
        return "  ".join(f"{cell:<{width}}" if index == 0 else f"{cell:>{width}}"
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    rule = "  ".join("=" * width for width in widths)
    body = [format_line(headers)] + [format_line(line) for line in lines]
    if rst:
        body = [rule, body[0], rule] + body[1:] + [rule]
    return "\n".join(body)


def mw(value):
    return f"{value:.4f}" if value else ""


def single(result, rst):
    lines = []
    for group, row in ranked(result):
        lines.append([group, row["cells"], mw(row["clock pin"]), mw(row["internal"]), mw(row["switching"]),
                      mw(row["leakage"]), mw(row["stated"]), f"{row['total']:.4f}", f"{100 * row['total'] / result['total']:.1f}"])
    sums = [sum(row[column] for row in result["rows"].values()) for column in ["clock pin", "internal", "switching", "leakage", "stated"]]
    lines.append(["total", sum(row["cells"] for row in result["rows"].values()), *map(mw, sums), mw(result["total"]), "100.0"])
    headers = ["group (mW)", "cells", "clock pin", "internal", "switching", "leakage", "stated", "total", "%"]
    print(f"{result['level']}: {result['folder']}\n")
    print(render(headers, lines, rst))
    print()
    for name, value, reference in result["checks"]:
        print(f"{name}: {value:.4f} mW, report {reference:.4f} mW")
    for group, row in ranked(result):
        if "source" in row:
            print(f"{group}: stated {row['stated']:.4f} mW from {row['source']}")
    if any(row["clock pin"] for row in result["rows"].values()):
        print("A macro's clock pin power is the clock pin's transition density in activity.tcl times the")
        print("view's clock pin energy per transition. Its internal column holds the rest of its internal power.")
    print()
    if result["enable"]:
        clock = sum(value for value, share in result["enable"].values())
        idle = sum(value * share for value, share in result["enable"].values())
        print("Macro clock pin power charged in cycles without ce_in cannot be read from instances.tsv,")
        print("which gives one figure per instance. It is taken as the share of the macro's clocked cycles")
        print("in which ce_in is low: clocked cycles (clock pin density times half the period) less the duty")
        print("of ce_in, over clocked cycles. That holds while ce_in changes at clock edges (activity")
        print("without cell delays).")
        for name, (value, share) in sorted(result["enable"].items()):
            print(f"  {name}: {100 * share:.1f} % of {value:.4f} mW")
        print(f"  all macros: {100 * idle / clock:.1f} % of {clock:.4f} mW, {idle:.4f} mW")
    else:
        print("No macro at this level charges power on its clock pin.")


def compare(before, after, rst):
    groups = sorted(before["rows"].keys() | after["rows"].keys(),
                    key=lambda group: (-max(before["rows"][group]["total"], after["rows"][group]["total"]), group))
    lines = [[group, mw(before["rows"][group]["total"]), mw(after["rows"][group]["total"]),
              f"{after['rows'][group]['total'] - before['rows'][group]['total']:+.4f}"] for group in groups]
    lines.append(["total", mw(before["total"]), mw(after["total"]), f"{after['total'] - before['total']:+.4f}"])
    print(f"before {before['level']}: {before['folder']}\nafter {after['level']}: {after['folder']}\n")
    print(render(["group (mW)", "before", "after", "difference"], lines, rst))


def as_json(result):
    rows = [{"group": group, **{key.replace(" ", "_") + ("" if key in ("cells", "source") else "_mw"): value
                                for key, value in row.items()}} for group, row in ranked(result)]
    enable = {name: {"clock_pin_mw": value, "without_enable": share} for name, (value, share) in result["enable"].items()}
    checks = [{"name": name, "value_mw": value, "report_mw": reference} for name, value, reference in result["checks"]]
    return {"level": result["level"], "folder": result["folder"], "total_mw": result["total"],
            "power_mw": result["power_mw"], "rows": rows, "checks": checks, "without_enable": enable}


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by instance group")
    parser.add_argument("folder", nargs="?", type=Path, help="sign-off folder, e.g. build/signoff/esu_beam")
    parser.add_argument("--before", type=Path)
    parser.add_argument("--after", type=Path)
    parser.add_argument("--used-spares", type=Path, help="spares that a metal-only ECO used, in the folder after")
    parser.add_argument("--rst", action="store_true", help="reStructuredText table")
    parser.add_argument("--json", action="store_true")
    arguments = parser.parse_args()
    if bool(arguments.before) != bool(arguments.after) or bool(arguments.folder) == bool(arguments.before):
        parser.error("give a folder, or --before and --after")

    used = set()
    if arguments.used_spares:
        used = {line.split()[0] for line in arguments.used_spares.read_text().splitlines() if line.strip() and not line.startswith("#")}
    results = ([analyse(arguments.before), analyse(arguments.after, used)] if arguments.before
               else [analyse(arguments.folder, used)])
    if arguments.json:
        print(json.dumps([as_json(result) for result in results] if len(results) > 1 else as_json(results[0]), indent=1))
    elif len(results) > 1:
        compare(*results, arguments.rst)
    else:
        single(results[0], arguments.rst)
    for result in results:
        for name, value, reference in result["failed"]:
            print(f"power_groups: {result['level']}: {name} {value:.4f} mW differs from the report's {reference:.4f} mW "
                  f"by more than {TOLERANCE_MW} mW", file=sys.stderr)
    return 1 if any(result["failed"] for result in results) else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
# the partition's sources; --design, --top and --rtl point them at a patched copy
DESIGN = ROOT / "designs" / "esu_beam.json"
TOP = "esu_beam"
RTL = ROOT / "rtl"
GATE = "ICGx1_ASAP7_75t_R"
LANES = 5


# yosys and abc

def run(command, log, cwd, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    if result.returncode:
        sys.exit(f"{command[0]} failed, see {log}")
    return Path(log).read_text()


def yosys(script, work, name):
    (work / f"{name}.ys").write_text(script)
    run(["yosys", "-q", "-l", f"{name}.log", "-s", f"{name}.ys"], work / f"{name}.out", work, 3600)


def abc(commands, work, name, timeout):
    text = run(["yosys-abc", "-c", "; ".join(commands)], work / f"{name}.log", work, timeout)
    if text is None:
        return "undecided (time limit)"
    if re.search(r"Networks are equivalent|^UNSATISFIABLE|Property proved", text, re.M):
        return "equivalent"
    if re.search(r"Networks are not equivalent|NOT EQUIVALENT|^SATISFIABLE|was asserted in frame", text, re.M):
        return "not equivalent"
    return "undecided"


def build_base(work):
    files = [str(ROOT / f) for f in json.loads(DESIGN.read_text())["files"]]
    yosys(f"""read_slang --top {TOP} --ignore-assertions -I{RTL} {HERE / 'cells.sv'} {' '.join(files)}
hierarchy -top {TOP}
proc
flatten
memory
opt_clean
write_rtlil base.il
write_json base.json
""", work, "base")
    return json.loads((work / "base.json").read_text())["modules"][TOP]


# mutation sites

def drivers(module):
    table = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    table[bit] = name
    return table


def locate(module, mutation):
    cells = module["cells"]
    if mutation[0] == "src":
        _, kind, fragment, port, bit, mode = mutation
        found = [name for name, cell in cells.items()
                 if cell["type"] == kind and fragment in cell["attributes"].get("src", "")]
    else:
        # enable | ~rst_n in front of a clock gate
        _, instance, which, port, bit, mode = mutation
        table = drivers(module)
        either = table[cells[f"{instance}.u_icg"]["connections"]["ENA"][0]]
        found = [either] if which == "or" else [table[cells[either]["connections"]["B"][0]]]
        if cells[found[0]]["type"] != {"or": "$or", "not": "$not"}[which]:
            sys.exit(f"{instance}: unexpected logic in front of the gate")
    if len(found) != 1:
        sys.exit(f"mutation {mutation}: {len(found)} cells match")
    return f"mutate -mode {mode} -module {TOP} -cell {found[0]} -port {port} -portbit {bit}"


# copies

def copy(work, name, mutate, signals):
    exposed = " ".join(f"w:{wire}" for wire in sorted(set(signals.values())))
    yosys(f"""read_rtlil base.il
{mutate}
expose -evert t:memory_cut_*
{f'expose {exposed}' if exposed else ''}
hierarchy -top {TOP}
dffunmap
opt_clean
write_json {name}_raw.json
""", work, name)
    design = json.loads((work / f"{name}_raw.json").read_text())
    module = design["modules"][TOP]
    gate_enables(module)
    (work / f"{name}.json").write_text(json.dumps({"creator": design["creator"], "modules": {name: module}}))
    return module


def parameter(value):
    return format(value, "032b")


def gate_enables(module):
    # A register behind the kit's gate loads at an edge exactly when ENA | SE
    # was high in the cycle before it, because the gate's latch holds that
    # value through the high phase. The register moves to the free clock with
    # that enable.
    cells = module["cells"]
    bits = [b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
    spare = max(bits) + 1
    gated = {}
    for name in [n for n, c in cells.items() if c["type"] == GATE]:
        pins = cells.pop(name)["connections"]
        cells[name + ".enable"] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {key: parameter(value) for key, value in
                           (("A_SIGNED", 0), ("B_SIGNED", 0), ("A_WIDTH", 1), ("B_WIDTH", 1), ("Y_WIDTH", 1))},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [spare]},
        }
        gated[pins["GCLK"][0]] = (pins["CLK"][0], spare)
        spare += 1
    for name, cell in cells.items():
        clock = cell["connections"].get("CLK", [None])[0]
        if clock in gated:
            if cell["type"] != "$dff":
                sys.exit(f"{name}: {cell['type']} behind a clock gate")
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = parameter(1)
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = [gated[clock][0]]
            cell["connections"]["EN"] = [gated[clock][1]]
        else:
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input" and set(bits) & set(gated):
                    sys.exit(f"{name}.{port} uses a gated clock")


# miter

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def miter(work, gold, proof):
    # Outputs in order: trigger, the helper pairs, one check per pair, one
    # check per shared group, then the lemmas, which ABC takes as
    # constraints from the end of the list. "G." stands for each copy in a
    # helper and for the original in a lemma, a monitor or a condition.
    ports = gold["ports"]
    signals = proof.get("signals", {})
    exposed = set(signals.values())
    inputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "input"]
    compared = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "output" and n not in exposed]
    substitutes = proof.get("substitute", [])
    same = list(proof.get("same", [])) + [f"({condition}) ? {{{', '.join('G.' + name for name in names)}}} : 1'b0"
                                          for condition, names in substitutes]
    helpers = [h.replace("G.", f"{copy}_") for h in same for copy in ("gold", "gate")]
    lemmas = [h.replace("G.", "gold_") for h in proof.get("lemmas", [])]
    shared = proof.get("shared", [])

    lines = ["module proof ("]
    lines += [f"  input logic [{width - 1}:0] in{index}," for index, (_, width) in enumerate(inputs)]
    lines += [f"  input logic operands_differ{index}," for index in range(len(shared))]
    lines += ["  output logic trigger"]
    lines += [f", output logic [255:0] help{index}" for index in range(len(helpers))]
    lines += [f", output logic unequal{index}" for index in range(len(same))]
    lines += [f", output logic operands{index}" for index in range(len(shared))]
    lines += [f", output logic lemma{index}" for index in range(2 * len(lemmas))]
    lines += [");"]
    clock = [index for index, (name, _) in enumerate(inputs) if name == "core_clk"][0]
    start = [index for index, (name, _) in enumerate(inputs) if name == "bc_start"][0]
    lines.append(f"  logic clk;\n  assign clk = in{clock};")
    for copy in ("gold", "gate"):
        for index, (_, width) in enumerate(compared):
            lines.append(f"  logic [{width - 1}:0] {copy}_out{index};")
        for alias, wire in signals.items():
            lines.append(f"  logic [{len(ports[wire]['bits']) - 1}:0] {copy}_{alias};")
        connections = [f".{escaped(name)}(in{index})" for index, (name, _) in enumerate(inputs)]
        connections += [f".{escaped(name)}({copy}_out{index})" for index, (name, _) in enumerate(compared)]
        connections += [f".{escaped(wire)}({copy}_{alias})" for alias, wire in signals.items()]
        lines.append(f"  {copy} u_{copy} (" + ", ".join(connections) + ");")
    if proof.get("monitor"):
        lines.append(proof["monitor"].replace("G.", "gold_"))

    # The top never starts two chirps within CHIRP_MIN, at least L_SEED
    # cycles. Where a proof needs that, every output counts only while the
    # pins have kept to it.
    if proof.get("spacing"):
        lines.append(f"""  logic seen, broken, ok;
  logic [5:0] since;
  always_ff @(posedge clk) begin
    if (in{start}) begin
      seen <= 1'b1;
      since <= 6'd0;
    end else if (since != 6'd63) begin
      since <= since + 6'd1;
    end
    broken <= ~ok;
  end
  assign ok = ~broken & ~(in{start} & seen & (since != 6'd63));""")
    else:
        lines.append("  logic ok;\n  assign ok = 1'b1;")
    for index, (condition, _) in enumerate(substitutes):
        lines.append(f"  logic condition{index};\n  assign condition{index} = |({condition.replace('G.', 'gold_')});")
    lines.append("  assign trigger = ok & (" +
                 " | ".join(f"(gold_out{i} != gate_out{i})" for i in range(len(compared))) + ");")
    for index, helper in enumerate(helpers):
        lines.append(f"  assign help{index} = ok ? 256'({helper}) : 256'd0;")

    # Each copy's helper tests its own copy of the condition, so a pair can
    # be equal while the original's condition holds and the registers
    # differ. The check of a substitution therefore also compares the
    # registers under the original's condition, which substitute() uses.
    plain = len(same) - len(substitutes)
    for index in range(len(same)):
        check = f"(help{2 * index} != help{2 * index + 1})"
        if index >= plain:
            names = substitutes[index - plain][1]
            check += (f" | (ok & condition{index - plain} & ({{{', '.join('gold_' + name for name in names)}}} != "
                      f"{{{', '.join('gate_' + name for name in names)}}}))")
        lines.append(f"  assign unequal{index} = {check};")

    # operands_differ is an input until share_operands() drives it, because
    # the front end ties an undriven variable to 0
    for index, (condition, _, _) in enumerate(shared):
        lines.append(f"  logic shared{index};\n"
                     f"  assign shared{index} = |({condition.replace('G.', 'gold_')});\n"
                     f"  assign operands{index} = ok & shared{index} & operands_differ{index};")

    # each lemma also a cycle late, so that the induction step has it on the
    # cycle before as well
    for index, lemma in enumerate(lemmas):
        lines.append(f"  assign lemma{index} = ok & (|({lemma}));")
        lines.append(f"  always_ff @(posedge clk) lemma{index + len(lemmas)} <= lemma{index};")
    lines.append("endmodule")
    (work / "proof.sv").write_text("\n".join(lines) + "\n")
    return len(lemmas), len(same), len(shared)


def substitute(work, proof):
    # Inside the mutated copy, each listed register is read as
    # condition ? original : mutated. The helper pairs prove on the result
    # that both are equal under the condition, so the substitution changes no
    # trace, and it lets the correspondence pass equal values through the
    # lanes' arithmetic.
    design = json.loads((work / "flat.json").read_text())
    module = design["modules"]["proof"]
    nets = module["netnames"]
    signals = proof.get("signals", {})
    bits = [b for net in nets.values() for b in net["bits"] if isinstance(b, int)]
    spare = max(bits) + 1
    mapping = {}
    for index, (_, names) in enumerate(proof.get("substitute", [])):
        select = nets[f"condition{index}"]["bits"]
        for name in names:
            mutated = nets["u_gate." + signals[name]]["bits"]
            original = nets["u_gold." + signals[name]]["bits"]
            read = list(range(spare, spare + len(mutated)))
            spare += len(mutated)
            module["cells"][f"substitute_{index}_{name}"] = {
                "hide_name": 1, "type": "$mux", "attributes": {},
                "parameters": {"WIDTH": parameter(len(mutated))},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": mutated, "B": original, "S": select, "Y": read},
            }
            mapping.update(zip(mutated, read))
    for name, cell in module["cells"].items():
        if name.startswith(("$flatten\\u_gate.", "u_gate.")):
            for port, connected in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    cell["connections"][port] = [mapping.get(b, b) for b in connected]
    (work / "flat.json").write_text(json.dumps(design))


def share_operands(work, proof):
    # Inside the mutated copy, the listed cells that load the registers give
    # the original's result while the group's condition holds. Unlike
    # share(), the operands are not traced to registers. The group's check
    # proves instead that each cell, as the mutated copy reads it after
    # substitution, would give the same value whenever the condition holds:
    # an arithmetic cell by equal operands, a select by an equal result,
    # because its unselected input may differ.
    design = json.loads((work / "flat.json").read_text())
    module = design["modules"]["proof"]
    cells = module["cells"]
    nets = module["netnames"]
    signals = proof.get("signals", {})
    # substitute() leaves its new nets unnamed
    bits = [b for net in nets.values() for b in net["bits"] if isinstance(b, int)]
    bits += [b for cell in cells.values() for connected in cell["connections"].values() for b in connected
             if isinstance(b, int)]
    spare = max(bits) + 1
    table = drivers(module)

    def fresh(width):
        nonlocal spare
        spare += width
        return list(range(spare - width, spare))

    def cell(kind, connections, **parameters):
        directions = {port: "output" if port == "Y" else "input" for port in connections}
        cells[f"$shared_{len(cells)}"] = {"hide_name": 1, "type": kind, "attributes": {},
                                          "parameters": {key: parameter(value) for key, value in parameters.items()},
                                          "port_directions": directions, "connections": connections}

    for index, (_, fragments, targets) in enumerate(proof.get("shared", [])):
        # listed cells in the cone of the registers' inputs
        registers = {table[b] for name in targets for b in nets["u_gate." + signals[name]]["bits"]}
        todo = [b for name in registers for b in cells[name]["connections"]["D"]]
        seen, found = set(), []
        while todo:
            bit = todo.pop()
            if not isinstance(bit, int) or bit in seen or bit not in table:
                continue
            seen.add(bit)
            name = table[bit]
            source = cells[name]
            if "dff" in source["type"] or "dlatch" in source["type"] or source["type"].startswith("$mem"):
                continue
            if (name.startswith("$flatten\\u_gate.") and source["type"] in ("$mul", "$add", "$sub", "$mux")
                    and any(f in source["attributes"].get("src", "") for f in fragments) and name not in found):
                found.append(name)
            todo += [b for port, connected in source["connections"].items()
                     if source["port_directions"][port] == "input" for b in connected]
        if len(found) != len(fragments):
            sys.exit(f"shared {fragments}: {len(found)} cells load {targets}")

        differ = []
        for name in found:
            mutated = cells[name]
            original = cells[name.replace("\\u_gate.", "\\u_gold.", 1)]
            if (original["type"], original["parameters"], original["attributes"].get("src")) != \
                    (mutated["type"], mutated["parameters"], mutated["attributes"].get("src")):
                sys.exit(f"{name}: no matching cell in the original")
            own = fresh(len(mutated["connections"]["Y"]))
            compared = [(own, original["connections"]["Y"])] if mutated["type"] == "$mux" else \
                [(mutated["connections"][port], original["connections"][port]) for port in ("A", "B")]
            for mine, theirs in compared:
                differ += fresh(1)
                cell("$ne", {"A": mine, "B": theirs, "Y": differ[-1:]},
                     A_SIGNED=0, B_SIGNED=0, A_WIDTH=len(mine), B_WIDTH=len(mine), Y_WIDTH=1)
            cell("$mux", {"A": own, "B": original["connections"]["Y"], "S": nets[f"shared{index}"]["bits"],
                          "Y": mutated["connections"]["Y"]}, WIDTH=len(own))
            mutated["connections"]["Y"] = own
        stand_in = module["ports"].pop(f"operands_differ{index}")["bits"]
        if set(stand_in) & set(table) or stand_in != nets[f"operands_differ{index}"]["bits"]:
            sys.exit(f"operands_differ{index} is driven in the miter")
        cell("$reduce_or", {"A": differ, "Y": stand_in}, A_SIGNED=0, A_WIDTH=len(differ), Y_WIDTH=1)
    (work / "flat.json").write_text(json.dumps(design))


def build(work, proof):
    work.mkdir(parents=True, exist_ok=True)
    base = build_base(work)
    mutate = locate(base, proof["mutation"])
    gold = copy(work, "gold", "", proof.get("signals", {}))
    copy(work, "gate", mutate, proof.get("signals", {}))
    lemmas, pairs, groups = miter(work, gold, proof)
    yosys("""read_json gold.json
read_json gate.json
read_slang --top proof proof.sv
hierarchy -top proof
flatten
write_json flat.json
""", work, "flatten")
    substitute(work, proof)
    share_operands(work, proof)
    yosys("""read_json flat.json
hierarchy -top proof
setundef -undriven -zero
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
setundef -zero -init
write_aiger -zinit -map proof.map proof.aig
""", work, "miter")
    outputs = {}
    for line in (work / "proof.map").read_text().splitlines():
        field = line.split()
        if field[0] == "output":
            outputs.setdefault(field[3], int(field[1]))
    constraints = [outputs[f"lemma{index}"] for index in range(2 * lemmas)]
    if constraints != list(range(max(outputs.values()) - len(constraints) + 1, max(outputs.values()) + 1)):
        sys.exit("lemma outputs are not the last ones")

    # The map leaves out output bits that synthesis made constant, so the
    # checks are counted by port order: trigger, then 256 bits per helper.
    checks = [(f"helper pair {index}", f"unequal{index}", f"helper{index}", 1 + 256 * 2 * pairs + index)
              for index in range(pairs)]
    checks += [(f"operands {index}", f"operands{index}", f"operands{index}", 1 + 256 * 2 * pairs + pairs + index)
               for index in range(groups)]
    for _, port, _, output in checks:
        if outputs.get(port, output) != output:
            sys.exit(f"{port} is output {outputs[port]}, not {output}")
    return mutate, outputs, lemmas, checks


def prove(work, proof, seconds):
    mutate, outputs, lemmas, checks = build(work, proof)

    # lemmas about the original alone, each on its own cone
    for index in range(lemmas):
        verdict = abc(["read_aiger proof.aig", "strash", f"cone -O {outputs[f'lemma{index}']}", "scleanup",
                       f"pdr -T {seconds}"], work, f"lemma{index}", seconds + 600)
        if verdict != "equivalent":
            return f"lemma {index} {verdict}", mutate

    frames = proof.get("frames", 1)
    correspondence = [f"constr -N {2 * lemmas}", f"scorr -c -F {frames}"] if lemmas else [f"scorr -F {frames}"]
    started = time.time()
    verdict = abc(["read_aiger proof.aig", "strash"] + correspondence +
                  ["write_aiger reduced.aig", f"cone -O {outputs['trigger']}", "scleanup", "print_stats",
                   f"dprove -T {seconds}"], work, "miter_abc", seconds * 4 + 3600)
    print(f"  outputs: {verdict}, {time.time() - started:.0f} s", flush=True)
    if verdict != "equivalent":
        return verdict, mutate

    # The output proof only holds if every helper pair is equal and every
    # shared cell is shown to give the same value, on the same
    # correspondence. A check that stays undecided fails the proof. The
    # lemmas are folded into each check first, because cone keeps only the
    # one output and drops the constraints.
    started = time.time()
    for label, _, log, output in checks:
        verdict = abc(["read_aiger reduced.aig", "strash"] + (["fold"] if lemmas else []) +
                      [f"cone -O {output}", "scleanup", "print_stats", f"dprove -T {seconds}"],
                      work, log, seconds + 600)
        if verdict != "equivalent":
            print(f"  {label}: {verdict}, {time.time() - started:.0f} s", flush=True)
            return f"{label} {verdict}", mutate
    print(f"  checks: {len(checks)} equal, {time.time() - started:.0f} s", flush=True)
    return verdict, mutate


# relation between the copies

def relation_miter(work, gold, proof):
    # Outputs: trigger, then bad, which is high in every state that breaks
    # the relation: a pair listed under "substitute" unequal while its
    # condition holds, or a lemma about the original. "G." stands for the
    # original and "M." for the mutated copy.
    ports = gold["ports"]
    signals = proof["signals"]
    exposed = set(signals.values())
    inputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "input"]
    compared = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "output" and n not in exposed]
    lines = ["module proof ("]
    lines += [f"  input logic [{width - 1}:0] in{index}," for index, (_, width) in enumerate(inputs)]
    lines += ["  output logic trigger,", "  output logic bad", ");"]
    for copy in ("gold", "gate"):
        for index, (_, width) in enumerate(compared):
            lines.append(f"  logic [{width - 1}:0] {copy}_out{index};")
        for alias, wire in signals.items():
            lines.append(f"  logic [{len(ports[wire]['bits']) - 1}:0] {copy}_{alias};")
        connections = [f".{escaped(name)}(in{index})" for index, (name, _) in enumerate(inputs)]
        connections += [f".{escaped(name)}({copy}_out{index})" for index, (name, _) in enumerate(compared)]
        connections += [f".{escaped(wire)}({copy}_{alias})" for alias, wire in signals.items()]
        lines.append(f"  {copy} u_{copy} (" + ", ".join(connections) + ");")

    def both(text):
        return text.replace("G.", "gold_").replace("M.", "gate_")

    broken = []
    for index, (condition, names) in enumerate(proof["substitute"]):
        lines.append(f"  logic condition{index};\n  assign condition{index} = |({both(condition)});")
        broken += [f"(condition{index} & (gold_{name} != gate_{name}))" for name in names]
    broken += [f"(|({both(lemma)}))" for lemma in proof.get("lemmas", [])]
    # a shared cell's condition gives each register it reads as equal
    where = {name: index for index, (_, names) in enumerate(proof["substitute"]) for name in names}
    broken += [f"(condition{index} & ~condition{where[name]})" for index, _, names in proof.get("share", [])
               for name in names]
    lines.append("  assign bad = " + "\n    | ".join(broken) + ";")
    lines.append("  assign trigger = " +
                 " | ".join(f"(gold_out{i} != gate_out{i})" for i in range(len(compared))) + ";")
    lines.append("endmodule")
    (work / "proof.sv").write_text("\n".join(lines) + "\n")


def write_aig(work, name):
    yosys(f"""read_json flat.json
hierarchy -top proof
setundef -undriven -zero
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
setundef -zero -init
write_aiger -zinit -map {name}.map {name}.aig
""", work, name)
    outputs = {}
    for line in (work / f"{name}.map").read_text().splitlines():
        field = line.split()
        if field[0] == "output":
            outputs.setdefault(field[3], int(field[1]))
    return outputs


def share(work, proof):
    # Inside the mutated copy, each listed arithmetic cell gives the
    # original's result while the condition of a "substitute" entry holds.
    # The cell's inputs are checked to come only from the listed registers
    # and shared inputs, which the relation makes equal under that
    # condition, so the result is the same number and no trace changes. The
    # solver then need not prove two multipliers equal.
    design = json.loads((work / "flat.json").read_text())
    module = design["modules"]["proof"]
    cells = module["cells"]
    nets = module["netnames"]
    signals = proof["signals"]
    bits = [b for net in nets.values() for b in net["bits"] if isinstance(b, int)]
    spare = max(bits) + 1
    table = drivers(module)
    inputs = {b for name, port in module["ports"].items() if port["direction"] == "input" for b in port["bits"]}
    for index, fragments, names in proof.get("share", []):
        allowed = {b for name in names for b in nets["u_gate." + signals[name]]["bits"]}
        chosen = [name for name, cell in cells.items() if name.startswith("$flatten\\u_gate.")
                  and any(f in cell["attributes"].get("src", "") for f in fragments)
                  and cell["type"] in ("$mul", "$add", "$sub")]
        if len(chosen) != len(fragments):
            sys.exit(f"share {fragments}: {len(chosen)} cells")
        for name in chosen:
            cell = cells[name]
            original = cells[name.replace("\\u_gate.", "\\u_gold.", 1)]
            if (original["type"], original["parameters"], original["attributes"].get("src")) != \
                    (cell["type"], cell["parameters"], cell["attributes"].get("src")):
                sys.exit(f"{name}: no matching cell in the original")
            # the cone of the cell's inputs back to registers and pins
            seen, todo = set(), [b for port in ("A", "B") for b in cell["connections"][port]]
            while todo:
                bit = todo.pop()
                if not isinstance(bit, int) or bit in seen or bit in inputs:
                    continue
                seen.add(bit)
                source = cells[table[bit]]
                if "dff" in source["type"] or "dlatch" in source["type"] or source["type"].startswith("$mem"):
                    if source["type"] not in ("$dff", "$dffe"):
                        sys.exit(f"{name} reads a {source['type']}")
                    if bit not in allowed:
                        sys.exit(f"{name} reads a register outside {names}")
                    continue
                todo += [b for port, connected in source["connections"].items()
                         if source["port_directions"][port] == "input" for b in connected]
            own = list(range(spare, spare + len(cell["connections"]["Y"])))
            spare += len(own)
            cells[name + ".shared"] = {
                "hide_name": 1, "type": "$mux", "attributes": {},
                "parameters": {"WIDTH": parameter(len(own))},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": own, "B": original["connections"]["Y"], "S": nets[f"condition{index}"]["bits"],
                                "Y": cell["connections"]["Y"]},
            }
            table.update({bit: name + ".shared" for bit in cell["connections"]["Y"]})
            table.update({bit: name for bit in own})
            cell["connections"]["Y"] = own
    (work / "flat.json").write_text(json.dumps(design))


def prove_relation(work, proof, seconds):
    # Step 1 proves that the relation holds in every reachable state of the
    # two copies, with the shared cells. Step 2 reads, inside the mutated
    # copy, each listed register as the original's value while its condition
    # holds, which step 1 shows changes no trace, and proves the outputs
    # equal.
    work.mkdir(parents=True, exist_ok=True)
    base = build_base(work)
    mutate = locate(base, proof["mutation"])
    gold = copy(work, "gold", "", proof["signals"])
    copy(work, "gate", mutate, proof["signals"])
    relation_miter(work, gold, proof)
    yosys("""read_json gold.json
read_json gate.json
read_slang --top proof proof.sv
hierarchy -top proof
flatten
write_json flat.json
""", work, "flatten")
    share(work, proof)
    relation = write_aig(work, "relation")

    started = time.time()
    text = run(["yosys-abc", "-c", "; ".join(["read_aiger relation.aig", "strash", f"cone -O {relation['bad']}",
                                              "scleanup", "scorr", "print_stats", "write_aiger reduced.aig"])],
               work / "reduced.log", work, seconds + 600)
    latches = re.search(r"lat\s*=\s*(\d+)", text or "")
    if latches is None:
        return "relation undecided (correspondence)", mutate
    # no register left: the output is a constant, which CEC reads; else PDR
    verdict = abc(["read_aiger reduced.aig", "strash"] +
                  (["dprove"] if latches.group(1) == "0" else [f"pdr -T {seconds}"]),
                  work, "relation_abc", seconds + 600)
    said = {"equivalent": "holds", "not equivalent": "broken"}.get(verdict, verdict)
    print(f"  relation: {said}, {latches.group(1)} registers after correspondence, "
          f"{time.time() - started:.0f} s", flush=True)
    if verdict == "not equivalent":
        return "relation broken", mutate
    if verdict != "equivalent":
        return f"relation {verdict}", mutate

    substitute(work, proof)
    outputs = write_aig(work, "proof")
    started = time.time()
    verdict = abc(["read_aiger proof.aig", "strash", f"cone -O {outputs['trigger']}", "scleanup", "scorr",
                   "print_stats", f"dprove -T {seconds}"], work, "miter_abc", seconds * 4 + 600)
    print(f"  outputs: {verdict}, {time.time() - started:.0f} s", flush=True)
    return verdict, mutate


# mutants

SEED = {"age": "u_seed_unit.age", "load_timer": "u_seed_unit.load_timer", "seed_delay": "u_seed_unit.seed_delay",
        "start_load": "u_seed_unit.start_load", "entry_arriving": "u_seed_unit.entry_arriving",
        "entry_ready": "u_seed_unit.entry_ready"}

# the seed unit's age against the cycles since bc_start at the pins
AGE_SINCE = ("seen ? ((since == 6'd0) ? 1'b0 : (since == 6'd63) ? (G.age < 7'd63) : "
             "((G.age != 7'd127) & (G.age != 7'(since)))) : ((G.age != 7'd0) & (G.age != 7'd127))")


def front_gate(number, mutation):
    # Every register behind a lane's front gate is loaded again before it is
    # used: the delay count and amplitude at start_load, the accumulator at
    # phase_load, and each history word by a read of the lane's own slot. A
    # word counts as fresh from such a read until the gate's enable falls.
    lane = ("active", "live", "live_stage", "delay_count", "amplitude", "word_even", "word_odd", "phase",
            "phase_step", "frequency_next", "interpolation_step", "point", "theta", "i_low", "i_high", "q_low",
            "q_high", "product_i", "product_q", "front_enable", "history_strobe", "history_parity")
    table = ("sine_magnitude", "cosine_magnitude", "sine_negative", "cosine_negative", "sine", "cosine")
    history = ("port_address", "port_enable", "port_lane", "read_parity", "read_strobe")
    signals = {**SEED, **{name: f"g_lane[{number}].u_lane.{name}" for name in lane},
               **{name: f"g_lane[{number}].u_lane.u_sine_cosine.{name}" for name in table},
               **{name: f"u_history.{name}" for name in history}}
    seed_delay = f"G.seed_delay[{15 * number + 14}:{15 * number}]"
    monitor = """  logic fresh_even, fresh_odd;
  always_ff @(posedge clk) begin
    fresh_even <= G.front_enable & ((G.history_strobe & ~G.history_parity) | fresh_even);
    fresh_odd <= G.front_enable & ((G.history_strobe & G.history_parity) | fresh_odd);
  end"""
    return dict(
        mutation=mutation,
        signals=signals,
        monitor=monitor,
        lemmas=[
            "G.active & (G.age >= 7'd2) & (G.age <= 7'd46)",
            "G.live & ~G.active",
            "G.live & (G.load_timer != 5'd0) & (G.load_timer != 5'd20)",
            f"G.active & (G.load_timer != 5'd0) & (G.delay_count != (-22'sd304 - 22'({seed_delay}) + "
            "22'(16 * (G.load_timer - 5'd1))))",
            "G.entry_arriving & ((G.age < 7'd1) | (G.age > 7'd8))",
            "G.entry_ready & ((G.age < 7'd2) | (G.age > 7'd9))",
            AGE_SINCE,
            "(G.load_timer != 5'd0) & (G.age >= 7'd3) & (G.age <= 7'd46)",
            "G.live & ~(G.delay_count[7] ? fresh_odd : fresh_even)",
            "(|G.port_lane) & ~G.port_enable",
        ] + [f"G.live_stage[{k}] & (G.age >= 7'd{k + 3}) & (G.age <= 7'd46)" for k in range(6)],
        substitute=[
            ("G.active", ["delay_count"]),
            ("G.active | (|G.live_stage)", ["amplitude"]),
            ("(G.active | G.live_stage[0]) & (G.load_timer == 5'd0)", ["phase", "phase_step", "frequency_next"]),
            ("fresh_even", ["word_even"]),
            ("fresh_odd", ["word_odd"]),
            ("G.live_stage[0]", ["interpolation_step", "point"]),
            ("G.live_stage[1]", ["theta"]),
            ("G.live_stage[2]", ["sine_magnitude", "cosine_magnitude", "sine_negative", "cosine_negative"]),
            ("G.live_stage[3]", ["sine", "cosine"]),
            ("G.live_stage[4]", ["i_low", "i_high", "q_low", "q_high"]),
            ("G.live_stage[5]", ["product_i", "product_q"]),
            ("G.port_enable", ["port_address"]),
            ("|G.read_strobe", ["read_parity"]),
        ],
        # the cells that load these registers, from the cycle in which the
        # original's lane is live or at that stage
        shared=[
            ("G.live", ("beam_lane.sv:162.", "beam_lane.sv:163."), ["interpolation_step", "point"]),
            ("G.live_stage[3]", ("beam_lane.sv:186.", "beam_lane.sv:187.", "beam_lane.sv:188.", "beam_lane.sv:189."),
             ["i_low", "i_high", "q_low", "q_high"]),
            ("G.live_stage[4]", ("beam_lane.sv:193.", "beam_lane.sv:194."), ["product_i", "product_q"]),
        ],
        frames=2,
        spacing=True,
        expect="equivalent",
    )


def seed_gate(mutation, expect):
    # Registers behind the seed gate, in both copies, and the relation that
    # step 1 proves between them. The gate of mutant 103 stays shut in a
    # reset cycle unless start, chirp_word or an age below 31 opens it; the
    # original then clears issuing and seed_valid and moves the multiplier's
    # pipeline. issuing is already low (it ends at age 30), seed_valid is
    # cleared at the next start, before LOAD_AGE, and the pipeline holds no
    # value that a run uses: a run issues at slot s = 3*issue_index +
    # issue_phase from age 10, and the stages are equal from the slot at
    # which they hold that run's own issues. Slot 1 issues the product
    # register by a multiplier of 0, so the operand register is left out at
    # slot 2 and the partial products are 0 in both copies at slot 3.
    free = ("age", "load_timer", "chirp_enable", "gain_next", "bin", "step", "read_bin", "entry_arriving",
            "entry_ready", "next_known", "next_length", "length_known", "length", "gain", "slope")
    unit = free + ("issuing", "issue_phase", "issue_index", "entry", "selected_count", "f0_seed", "k_seed",
                   "seed_valid", "seed_delay", "seed_amplitude", "seed_phase", "seed_frequency")
    multiplier = ("multiplicand_reg", "multiplier_reg", "partial_low", "partial_middle", "partial_high",
                  "sum_low", "partial_high_delayed", "product")
    slot = "(5'd3 * 5'(G.issue_index) + 5'(G.issue_phase))"
    return dict(
        mutation=mutation,
        signals={**{name: f"u_seed_unit.{name}" for name in unit},
                 **{name: f"u_seed_unit.u_multiplier.{name}" for name in multiplier}},
        substitute=[
            ("1'b1", list(free)),
            ("1'b1", ["entry", "selected_count", "f0_seed", "k_seed", "issuing", "issue_phase", "issue_index",
                      "seed_delay", "seed_amplitude", "seed_phase", "seed_frequency"]),
            ("G.age != 7'd127", ["seed_valid"]),
            (f"G.issuing & ({slot} >= 5'd1)", ["multiplier_reg"]),
            (f"G.issuing & ({slot} >= 5'd1) & ({slot} != 5'd2)", ["multiplicand_reg"]),
            (f"G.issuing & ({slot} >= 5'd2)", ["partial_low", "partial_middle", "partial_high"]),
            (f"G.issuing & ({slot} >= 5'd3)", ["sum_low", "partial_high_delayed"]),
            (f"G.issuing & ({slot} >= 5'd4)", ["product"]),
        ],
        # the multiplier's products and sums, by index into the list above
        share=[
            (4, ("seed_multiplier.sv:24.", "seed_multiplier.sv:25.", "seed_multiplier.sv:26."),
             ["multiplicand_reg", "multiplier_reg"]),
            (5, ("seed_multiplier.sv:31.",), ["partial_low", "partial_middle"]),
            (6, ("seed_multiplier.sv:36.",), ["sum_low", "partial_high_delayed"]),
        ],
        # about the original, each a state that must not occur
        lemmas=[
            f"G.issuing & ((G.issue_phase == 2'd3) | (G.issue_index > 3'd6) | (G.age > 7'({slot}) + 7'd10))",
            "G.entry_arriving & (G.age > 7'd8)",
            "G.entry_ready & (G.age > 7'd9)",
            f"G.issuing & ({slot} == 5'd2) & (G.multiplier_reg != 15'd0)",
        ],
        relation=True,
        expect=expect,
    )


PROOFS = {
    # A length word before LOAD_AGE goes straight into the lanes' length. The
    # lanes of the chirp before stop at STOP_AGE and those of the new chirp
    # take the length at LOAD_AGE, so no lane is active while it differs.
    "beam-98": dict(
        mutation=("src", "$and", "seed_unit.sv:365.18", "B", 0, "const1"),
        signals={"age": "u_seed_unit.age", "length": "u_seed_unit.length", "known": "u_seed_unit.length_known",
                 **{f"active{j}": f"g_lane[{j}].u_lane.active" for j in range(LANES)}},
        lemmas=[f"G.active{j} & (G.age <= 7'd46) & (G.age != 7'd1)" for j in range(LANES)],
        same=[f"G.active{j} ? {{G.known, G.length}} : 17'd0" for j in range(LANES)],
        expect="equivalent",
    ),
    "beam-10": front_gate(3, ("gate", "g_lane[3].u_lane.u_front_gate", "not", "Y", 0, "inv")),
    "beam-97": front_gate(4, ("gate", "g_lane[4].u_lane.u_front_gate", "or", "B", 0, "const0")),
    "top-23": front_gate(2, ("gate", "g_lane[2].u_lane.u_front_gate", "not", "A", 0, "inv")),
    # the history word gate held open, through a lane proof's lemmas and substitutions
    "control": {**front_gate(4, ("gate", "u_history.u_word_gate", "or", "A", 0, "const1")),
                "expect": "not equivalent"},
    # the seed gate shut during reset
    "beam-103": seed_gate(("gate", "u_seed_unit.u_seed_gate", "or", "B", 0, "const0"), "equivalent"),
    # start left out of the seed gate's enable, and the history word gate of
    # "control", through the relation of mutant 103
    "control-103": seed_gate(("src", "$or", "seed_unit.sv:96.24-96.52", "A", 0, "const0"), "relation broken"),
    "control-103-history": seed_gate(("gate", "u_history.u_word_gate", "or", "A", 0, "const1"), "not equivalent"),
}


def main():
    global DESIGN, TOP, RTL
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "formal")
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("--design", type=Path, default=DESIGN, help="file list (JSON, paths from the checkout)")
    parser.add_argument("--top", default=TOP, help="the partition's module in those files")
    parser.add_argument("--rtl", type=Path, default=RTL, help="include folder")
    options = parser.parse_args()
    DESIGN, TOP, RTL = options.design.resolve(), options.top, options.rtl.resolve()
    failed = False
    for name in options.names or PROOFS:
        proof = PROOFS[name]
        started = time.time()
        verdict, mutate = (prove_relation if proof.get("relation") else prove)(options.work / name, proof,
                                                                                 options.seconds)
        failed |= verdict != proof["expect"]
        print(f"{name}: {verdict} ({'as expected' if verdict == proof['expect'] else 'expected ' + proof['expect']}), "
              f"{time.time() - started:.0f} s, {mutate}", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

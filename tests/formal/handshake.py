#!/usr/bin/env python3
"""Proofs of the link handshake's power-up rule on one copy of the RTL.

safety: no take or respond enable before a completed handshake, by PDR.
rise: the state at the later reset pin's rise lies in a stated set, by PDR.
bound: from every state of that set the link opens within --bound edges, by a
bounded model check of 2 * bound + 6 steps, which covers them at the
specified clocks.
case: the failing case of the design review, by bounded model check.

--expect pass needs a proof (or, for case, no failure in the bound);
--expect fail needs a counterexample. Anything else fails: an error, a
time-out or an undecided engine.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent / "handshake"
RTL_FILES = ["reset_sync.sv", "link_core_control.sv", "link_scen_control.sv", "async_fifo.sv"]
TRACE_SIGNALS = [
    "core_rst_n", "scen_rst_n", "core_rst_sync_n", "scen_rst_sync_n",
    "u_link_core_control.state", "u_link_core_control.request_count", "core_request",
    "scen_request", "scen_acknowledge", "u_link_scen_control.state",
    "core_pointer_clear", "scen_pointer_clear", "take_enable", "respond_enable",
    "u_command_fifo.write_binary", "u_command_fifo.read_binary", "command_empty", "handshake_done",
]

# registers that the rise lemma and the bound check read, on the flattened design
PROBES = [
    ("probe_core_state", "u_link_core_control.state"),
    ("probe_core_count", "u_link_core_control.request_count"),
    ("probe_core_seen", "u_link_core_control.scen_request_seen"),
    ("probe_core_stage1", "u_core_reset_sync.stage1"),
    ("probe_core_stage2", "u_core_reset_sync.stage2"),
    ("probe_scen_state", "u_link_scen_control.state"),
    ("probe_scen_stage1", "u_scen_reset_sync.stage1"),
    ("probe_scen_stage2", "u_scen_reset_sync.stage2"),
    ("probe_command_read_binary", "u_command_fifo.read_binary"),
    ("probe_command_read_gray", "u_command_fifo.read_gray"),
    ("probe_response_write_binary", "u_response_fifo.write_binary"),
    ("probe_response_write_gray", "u_response_fifo.write_gray"),
    ("probe_command_write_binary", "u_command_fifo.write_binary"),
    ("probe_command_write_gray", "u_command_fifo.write_gray"),
    ("probe_response_read_binary", "u_response_fifo.read_binary"),
    ("probe_response_read_gray", "u_response_fifo.read_gray"),
]

# harness registers that start free in the bound check, constrained by the set
FREE_AT_RISE = ["core_started", "scen_started", "core_idle", "scen_idle", "core_rst_n", "scen_rst_n",
                "core_reset_acted", "scen_reset_acted", "scenario_cleared", "core_cleared", "handshake_done",
                "core_clk", "scen_clk"]

# the failing case's power-up values, on the flattened design
CASE_INIT = [
    ("1'b1", "u_link_scen_control.scen_acknowledge"),
    ("1'b0", "u_link_scen_control.scen_request"),
    ("2'b01", "u_link_scen_control.state"),
    ("4'b0011", "u_command_fifo.write_binary"),
    ("4'b0010", "u_command_fifo.write_gray"),
]


def sby_config(options, rtl):
    defines = []
    if "core_pointers_zero" in (rtl / "link_scen_control.sv").read_text():
        defines.append("-DPOINTER_CHECK")
    if options.clocks == "specified":
        defines.append("-DSPECIFIED_CLOCKS")
    if options.task == "case":
        defines.append("-DFAILING_CASE")
    if options.task in ("rise", "bound"):
        defines += ["-DFROM_RISE", "-DRISE_LEMMA" if options.task == "rise" else "-DFROM_RISE_CHECK"]
    defines = " ".join(defines)
    if options.task == "case":
        mode = f"mode bmc\ndepth {options.depth}"
        engine = "smtbmc yices"
        init = "flatten\n" + "".join(f"setattr -set init {value} w:{wire}\n" for value, wire in CASE_INIT)
    elif options.task == "bound":
        mode = f"mode bmc\ndepth {2 * options.bound + 6}"
        engine = "smtbmc yices"
        init = ("flatten\n" + "".join(f"connect -set {probe} {wire}\n" for probe, wire in PROBES)
                + "".join(f"setattr -unset init w:{wire}\n" for wire in FREE_AT_RISE))
    else:
        mode = "mode prove"
        engine = "abc pdr"
        init = ("flatten\n" + "".join(f"connect -set {probe} {wire}\n" for probe, wire in PROBES)
                if options.task == "rise" else "")
    files = [HERE / "handshake_formal.sv", HERE / "sync_meta.sv"] + [rtl / name for name in RTL_FILES]
    return f"""[options]
{mode}
multiclock on

[engines]
{engine}

[script]
read -formal {defines} handshake_formal.sv sync_meta.sv
read -sv {defines} {" ".join(RTL_FILES)}
chparam -set BOUND {options.bound} handshake_formal
prep -top handshake_formal
{init}
[files]
""" + "".join(f"{path}\n" for path in files)


def trace_table(vcd):
    """Rows of the chosen signals at each rising core_clk edge of a VCD trace."""
    codes, scope, values, rows = {}, [], {}, []
    wanted = ["core_clk"] + TRACE_SIGNALS
    previous_clock = "0"
    for line in vcd.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            name = ".".join(scope[1:] + [words[4]])
            for signal in wanted:
                if name == signal:
                    codes.setdefault(words[3], []).append(signal)
        elif line.startswith("#"):
            if values.get("core_clk") == "1" and previous_clock == "0":
                rows.append((int(line[1:]), dict(values)))
            previous_clock = values.get("core_clk", "0")
        elif line[0] in "01xz" and not line.startswith("$"):
            for signal in codes.get(line[1:], []):
                values[signal] = line[0]
        elif line[0] == "b":
            bits, code = words[0][1:], words[1]
            for signal in codes.get(code, []):
                values[signal] = str(int(bits, 2)) if set(bits) <= set("01") else bits
    header = "time  " + " ".join(signal.split(".")[-1][:12].rjust(12) for signal in TRACE_SIGNALS)
    lines = [header]
    last = None
    for time, row in rows:
        text = " ".join(row.get(signal, "?").rjust(12) for signal in TRACE_SIGNALS)
        if text != last:
            lines.append(f"{time:<5} {text}")
        last = text
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, required=True)
    parser.add_argument("--task", choices=["safety", "rise", "bound", "case"], required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--bound", type=int, default=255, help="core_clk edges after the later reset")
    parser.add_argument("--clocks", choices=["free", "specified"], default="free",
                        help="free: either clock up to three times the other's rate; specified: scen_clk two to three core_clk periods")
    parser.add_argument("--depth", type=int, default=160, help="steps of the bounded check")
    parser.add_argument("--seconds", type=int, default=3600)
    options = parser.parse_args()

    name = options.task if options.clocks == "free" else f"{options.task}_{options.clocks}"
    options.work.mkdir(parents=True, exist_ok=True)
    config = options.work / f"{name}.sby"
    config.write_text(sby_config(options, options.rtl.resolve()))
    log = options.work / f"{name}.log"
    try:
        run = subprocess.run(["sby", "-f", config.name], cwd=options.work, capture_output=True, text=True,
                             timeout=options.seconds)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nhandshake: no answer in {options.seconds} s\n"
    log.write_text(output)

    done = re.search(r"DONE \((\w+), rc=(\d+)\)", output)
    status = done.group(1) if done else "NO ANSWER"
    failed = [line.split("failed assertion ")[1] for line in output.splitlines() if "failed assertion" in line]
    print(f"handshake {options.task} on {options.rtl}: {status}" + (f", failed {'; '.join(failed)}" if failed else ""))

    trace = sorted((options.work / name).glob("engine_*/trace*.vcd"))
    if status == "FAIL" and trace:
        table = trace_table(trace[0])
        (options.work / f"{name}_trace.txt").write_text(table + "\n")
        print(table)

    if options.expect == "pass":
        ok = status == "PASS"
    else:
        ok = status == "FAIL" and bool(trace) and bool(failed)
    print(f"handshake {options.task}: {'as expected' if ok else 'NOT as expected'} ({options.expect} expected)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Proofs of the link handshake's power-up rule on one copy of the RTL.

safety: no take or respond enable before a completed handshake, by PDR, with
free clocks (either clock up to three times the other's rate, or four with
--clocks free4) or at fixed clocks.
rise: the state at the later reset pin's rise lies in a stated set, by PDR.
bound: from every state of that set the link opens within --bound edges, by a
bounded model check of 2 * bound + 6 steps, which covers them at the
specified and the grade's clocks.
case: the failing case of the design review, by bounded model check.
f2, f3, f4: release 1.4's rules for the resets after the first handshake, at
the specified or the grade's clocks, by PDR. f2 assumes F2's lemmas, which the
tasks f2-open to f2-drained prove in the order of F2_LEMMAS, each assuming
those before it.
case-f2, case-f3, case-f4: the review's cases of F2, F3 and F4's short low,
by bounded model check from power-up.

--expect pass needs a proof (or, for case, no failure in the bound);
--expect fail needs a counterexample. Anything else fails: an error, a
time-out or an undecided engine.
"""
import argparse
import os
import re
import signal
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
RULE_SIGNALS = ["scen_port_open", "command_read", "response_write", "unread", "request_low", "core_window",
                "fall_steps"]
RULE_TASKS = ["f2", "f3", "f4", "case-f2", "case-f3", "case-f4"]
# F2's lemmas in the order of their proofs: each assumes those before it
F2_LEMMAS = ["open", "closed", "gray", "zero", "quiet", "synced", "drained"]
F2_LEMMA_TASKS = [f"f2-{lemma}" for lemma in F2_LEMMAS]
CASE_DEPTH = {"case": 160, "case-f2": 420, "case-f3": 260, "case-f4": 340}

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
PROBES_CORE_OPEN = [("probe_core_open", "u_link_core_control.core_open")]

# registers that F2's monitor reads, and those that its lemmas read too
F2_MONITOR_PROBES = [
    ("probe_command_write_binary", "u_command_fifo.write_binary"),
    ("probe_command_read_binary", "u_command_fifo.read_binary"),
]
F2_PROBES = [
    ("probe_core_state", "u_link_core_control.state"),
    ("probe_command_write_gray", "u_command_fifo.write_gray"),
    ("probe_command_write_gray_synced", "u_command_fifo.write_gray_synced"),
    ("probe_command_read_gray", "u_command_fifo.read_gray"),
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
    if "core_open" in (rtl / "link_core_control.sv").read_text():
        defines.append("-DCORE_OPEN")
    if options.clocks == "specified":
        defines.append("-DSPECIFIED_CLOCKS")
    if options.clocks == "grade":
        defines.append("-DGRADE_CLOCKS")
    if options.task == "case":
        defines += ["-DFAILING_CASE", "-DSYNC_SETTLED"]
    if options.task in RULE_TASKS:
        defines += ["-DRESETS_AGAIN", f"-DCHECK_{options.task[-2:].upper()}"]
    if options.task in ("f2", "case-f2") or options.task in F2_LEMMA_TASKS:
        defines.append("-DF2_MONITOR")
    if options.task == "f2" or options.task in F2_LEMMA_TASKS:
        proved = F2_LEMMAS.index(options.task[3:]) if options.task in F2_LEMMA_TASKS else len(F2_LEMMAS)
        defines += ["-DF2_LEMMAS"] + [f"-DF2_ASSUME_{lemma.upper()}" for lemma in F2_LEMMAS[:proved]]
        if options.task in F2_LEMMA_TASKS:
            defines += ["-DRESETS_AGAIN", f"-DF2_PROVE_{options.task[3:].upper()}"]
    if options.task.startswith("case-"):
        defines += ["-DREVIEW_CASE", "-DSYNC_SETTLED"]
    if options.task in ("rise", "bound"):
        defines += ["-DFROM_RISE", "-DRISE_LEMMA" if options.task == "rise" else "-DFROM_RISE_CHECK"]
    probes = PROBES + (PROBES_CORE_OPEN if "-DCORE_OPEN" in defines else [])
    counts = ""
    for name in ("START_COUNT", "STEADY_COUNT"):
        found = re.search(rf"{name}\s*=\s*\d*'d(\d+)", (rtl / "link_core_control.sv").read_text())
        if found:
            counts += f"-set {name} {found.group(1)} "
    toggle = "-set TOGGLE 4 " if options.clocks in ("grade", "free4") else ""
    defines = " ".join(defines)
    depth = options.depth or CASE_DEPTH.get(options.task)
    if options.task == "case":
        mode = f"mode bmc\ndepth {depth}"
        engine = "smtbmc yices"
        init = "flatten\n" + "".join(f"setattr -set init {value} w:{wire}\n" for value, wire in CASE_INIT)
    elif options.task.startswith("case-"):
        mode = f"mode bmc\ndepth {depth}"
        engine = "smtbmc yices"
        init = ("flatten\n" + "".join(f"connect -set {probe} {wire}\n" for probe, wire in F2_MONITOR_PROBES)
                if options.task == "case-f2" else "")
    elif options.task == "bound":
        mode = f"mode bmc\ndepth {2 * options.bound + 6}"
        engine = "smtbmc yices"
        init = ("flatten\n" + "".join(f"connect -set {probe} {wire}\n" for probe, wire in probes)
                + "".join(f"setattr -unset init w:{wire}\n" for wire in FREE_AT_RISE))
    else:
        mode = "mode prove"
        # The anytime schedule, which sby turns on with -l, gives each
        # assertion a time slice, so the answer can depend on the machine's
        # load. A second -l turns it off.
        engine = "abc pdr" if options.anytime else "abc pdr -l"
        init = ("flatten\n" + "".join(f"connect -set {probe} {wire}\n" for probe, wire in probes)
                if options.task == "rise" else "")
        if "-DF2_LEMMAS" in defines:
            init = "flatten\n" + "".join(f"connect -set {probe} {wire}\n"
                                          for probe, wire in F2_MONITOR_PROBES + F2_PROBES)
    files = [HERE / "handshake_formal.sv", HERE / "sync_meta.sv"] + [rtl / name for name in RTL_FILES]
    return f"""[options]
{mode}
multiclock on

[engines]
{engine}

[script]
read -formal {defines} handshake_formal.sv sync_meta.sv
read -sv {defines} {" ".join(RTL_FILES)}
chparam -set BOUND {options.bound} -set CLOSE_STEPS {options.close_steps} {counts}{toggle} handshake_formal
prep -top handshake_formal
{init}
[files]
""" + "".join(f"{path}\n" for path in files)


def trace_table(vcd, rules):
    """Rows of the chosen signals at each rising core_clk edge of a VCD trace, by step."""
    codes, scope, values, rows = {}, [], {}, []
    signals = TRACE_SIGNALS + (RULE_SIGNALS if rules else [])
    wanted = ["core_clk"] + signals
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
    header = "step  " + " ".join(signal.split(".")[-1][:12].rjust(12) for signal in signals)
    lines = [header]
    last = None
    for time, row in rows:
        text = " ".join(row.get(signal, "?").rjust(12) for signal in signals)
        if text != last:
            lines.append(f"{time // 10:<5} {text}")
        last = text
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, required=True)
    parser.add_argument("--task", choices=["safety", "rise", "bound", "case"] + RULE_TASKS + F2_LEMMA_TASKS, required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--bound", type=int, default=255, help="core_clk edges after the later reset")
    parser.add_argument("--clocks", choices=["free", "free4", "specified", "grade"], default="free",
                        help="free: either clock up to three times the other's rate; free4: up to four times; "
                             "specified: scen_clk two to three "
                             "core_clk periods; grade: scen_clk three to four core_clk periods (1.0 ns core_clk)")
    parser.add_argument("--depth", type=int, help="steps of a case's bounded check")
    parser.add_argument("--close-steps", type=int, default=24,
                        help="F4: steps after the core pin's fall from which scen_clk cycles must be closed")
    parser.add_argument("--seconds", type=int, default=3600)
    parser.add_argument("--anytime", action=argparse.BooleanOptionalAction, default=True,
                        help="PDR's anytime schedule over the assertions")
    options = parser.parse_args()
    if (options.task in RULE_TASKS or options.task in F2_LEMMA_TASKS) and options.clocks.startswith("free"):
        parser.error(f"{options.task} holds at fixed clocks only (--clocks specified or grade)")

    name = options.task if options.clocks == "free" else f"{options.task}_{options.clocks}"
    options.work.mkdir(parents=True, exist_ok=True)
    config = options.work / f"{name}.sby"
    config.write_text(sby_config(options, options.rtl.resolve()))
    log = options.work / f"{name}.log"
    # sby runs in a session of its own, so that a time-out also stops its solvers
    run = subprocess.Popen(["sby", "-f", config.name], cwd=options.work, stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = run.communicate(timeout=options.seconds)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGTERM)
        output, _ = run.communicate()
        output += f"\nhandshake: no answer in {options.seconds} s\n"
    log.write_text(output)

    done = re.search(r"DONE \((\w+), rc=(\d+)\)", output)
    status = done.group(1) if done else "NO ANSWER"
    failed = [line.split("failed assertion ")[1] for line in output.splitlines() if "failed assertion" in line]
    print(f"handshake {options.task} on {options.rtl}: {status}" + (f", failed {'; '.join(failed)}" if failed else ""))

    trace = sorted((options.work / name).glob("engine_*/trace*.vcd"))
    if status == "FAIL" and trace:
        table = trace_table(trace[0], options.task in RULE_TASKS or options.task in F2_LEMMA_TASKS)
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

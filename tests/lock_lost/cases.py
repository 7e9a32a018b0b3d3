"""Case folders of the loss-of-lock tests. Usage: PYTHONPATH=COPY python3 tests/lock_lost/cases.py OUT [NAME...]"""
import os
import sys
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

from model import cases, esu_model as esu
from model.runs import SWEEP, retune
from model.scenario import Scenario

from runs import RUNS, STEP_HZ

# the directed bench's chirp: locked from about sample 100, the tone steps at
# COINCIDE_STEP, and the loop returns to ACQUIRE 64 bad samples later
COINCIDE_SAMPLES = 1400
COINCIDE_STEP = 700


def coincide(out):
    scenario = Scenario("coincide", COINCIDE_SAMPLES + 64, "", 67)
    scenario.chirp(0, COINCIDE_SAMPLES, **SWEEP)
    retune(scenario, COINCIDE_STEP, COINCIDE_SAMPLES - COINCIDE_STEP,
           SWEEP["start_hz"] + SWEEP["slope"] * COINCIDE_STEP / 900 + STEP_HZ, SWEEP["slope"])
    cycles = scenario.cycles
    config = {name: np.full(cycles, esu.CONFIG_RESET[name], dtype=np.int64) for name in esu.TRACKER_FIELDS}
    trace = esu.run_tracker(scenario.valid, scenario.ref_i, scenario.ref_q, np.zeros(cycles, dtype=bool), config,
                            esu.DEFAULT_POLICY)
    if len(trace.lock_losses) != 1 or not trace.lock_times or trace.lock_times[0] > COINCIDE_STEP:
        raise SystemExit(f"coincide: locks at {trace.lock_times}, losses at {trace.lock_losses}")
    folder = out / "coincide"
    folder.mkdir(parents=True, exist_ok=True)
    ref = ((scenario.valid.astype(np.int64) << 24) | ((scenario.ref_i & 0xFFF) << 12) | (scenario.ref_q & 0xFFF))
    (folder / "ref.hex").write_text("".join(f"{value:07x}\n" for value in ref.tolist()))
    meta = [cycles, trace.lock_times[0], trace.lock_losses[0]]
    (folder / "meta.hex").write_text("".join(f"{value:08x}\n" for value in meta))
    print(f"coincide     samples {cycles:6d}  LOCKED at sample {trace.lock_times[0]}, lost at sample "
          f"{trace.lock_losses[0]}")


def main():
    out = Path(sys.argv[1]).resolve()
    names = sys.argv[2:]
    if not hasattr(esu.TrackerTrace(1), "lock_losses"):
        raise SystemExit(f"{esu.__file__} has no LOCK_LOST (eco/lock_lost_model.patch): set PYTHONPATH to a copy "
                         "built with it")
    print(f"lock_lost cases: model {esu.__file__}, folder {out}")
    cases.CASES = out
    out.mkdir(parents=True, exist_ok=True)
    for make in RUNS:
        name = make.__name__.removeprefix("run_")
        if names and name not in names:
            continue
        scenario = make()
        base, segments, alternate = cases.build(scenario)
        if not base["certain_responses"]:
            raise SystemExit(f"{scenario.name}: responses are not certain")
        cases.write_case(scenario, base, segments, alternate, True)
        set_reads = sum(1 for i, (_, word) in enumerate(base["responses"][:-1])
                        if word >> 24 == 0x85 and word & 0xFF == 0 and base["responses"][i + 1][1] & 0x10)
        print(f"{scenario.name:26s} cycles {scenario.cycles:6d}  packets {len(scenario.packets):3d}  "
              f"reads with LOCK_LOST set {set_reads}")
    if not names or "coincide" in names:
        coincide(out)


if __name__ == "__main__":
    main()

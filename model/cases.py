import os
import sys
from pathlib import Path

# one thread for numpy
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

from model import esu_model as esu
from model.runs import RUNS

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


class CaseError(Exception):
    pass


def compare(first, second, check, label):
    differing = [c for c in range(len(first)) if check[c] and first[c] != second[c]]
    if differing:
        raise CaseError(f"{label}: beam_out differs in {len(differing)} checked cycles, first at {differing[0]}")


def segment_ranges(scenario, result):
    """Cycles of beam_out that belong to each segment: the output span of its chirp."""
    starts = [chirp["start"] for chirp in result["trace"].chirps]
    ranges = {}
    for segment, info in result["segments"].items():
        start = info["seed"] - esu.T_BC
        following = [s for s in starts if s > start]
        end = following[0] + esu.BEAM_LATENCY if following else scenario.cycles
        ranges[segment] = (start + esu.BEAM_LATENCY, min(end, scenario.cycles))
    return ranges


def build(scenario):
    base = esu.simulate(scenario)
    if base["violations"]:
        raise CaseError(f"{scenario.name}: " + "; ".join(base["violations"][:8]))
    words = base["words"]
    check = base["check"]

    # readings the specification leaves open must not change the outcome
    for name, value in esu.POLICY_ALTERNATIVES.items():
        other = esu.simulate(scenario, policy={name: value})
        compare(words, other["words"], check, f"{scenario.name} with {name}={value}")
        if base["certain_responses"] and other["responses"] != base["responses"]:
            raise CaseError(f"{scenario.name} with {name}={value}: responses differ")

    # packets caught by a reset may run or not
    if not base["certain_responses"]:
        dropped = esu.simulate(scenario, variant={"uncertain": "drop"})
        if dropped["violations"]:
            raise CaseError(f"{scenario.name} (dropped): " + "; ".join(dropped["violations"][:8]))
        compare(words, dropped["words"], check, f"{scenario.name} with packets lost at a reset")

    # commits that may land on either side of a seed read
    segments = np.zeros(scenario.cycles, dtype=np.int64)
    alternate = None
    if base["segments"]:
        late = esu.simulate(scenario, variant={"segments": {k: "late" for k in base["segments"]}})
        if late["violations"]:
            raise CaseError(f"{scenario.name} (late commits): " + "; ".join(late["violations"][:8]))
        ranges = segment_ranges(scenario, base)
        for segment, (first, last) in ranges.items():
            segments[first:last] = segment
        for c in range(scenario.cycles):
            if check[c] and segments[c] == 0 and words[c] != late["words"][c]:
                raise CaseError(f"{scenario.name}: late commits change cycle {c} outside every segment")
        mixed_choice = {k: ("late" if k % 2 else "early") for k in base["segments"]}
        mixed = esu.simulate(scenario, variant={"segments": mixed_choice})
        for c in range(scenario.cycles):
            if not check[c]:
                continue
            source = late["words"] if mixed_choice.get(int(segments[c])) == "late" else words
            if mixed["words"][c] != source[c]:
                raise CaseError(f"{scenario.name}: segments interact at cycle {c}")
        for segment in base["segments"]:
            first, last = ranges[segment]
            if words[first:last] == late["words"][first:last]:
                raise CaseError(f"{scenario.name}: segment {segment} shows no difference")
        if late["responses"] != base["responses"]:
            raise CaseError(f"{scenario.name}: responses depend on the commit timing")
        alternate = late["words"]
    return base, segments, alternate


def write_case(scenario, base, segments, alternate, keep_responses):
    folder = CASES / scenario.name
    folder.mkdir(parents=True, exist_ok=True)
    if alternate is None and (folder / "expect_alt.hex").exists():
        (folder / "expect_alt.hex").unlink()
    cycles = scenario.cycles

    stim = ((scenario.scen_rst_n.astype(np.int64) << 26) | (scenario.core_rst_n.astype(np.int64) << 25)
            | (scenario.valid.astype(np.int64) << 24) | ((scenario.ref_i & 0xFFF) << 12) | (scenario.ref_q & 0xFFF))
    (folder / "stim.hex").write_text("".join(f"{value:07x}\n" for value in stim.tolist()))

    check = base["check"]
    segment_list = segments.tolist()

    def expect_lines(words):
        return "".join(f"{(segment_list[c] << 228) | (int(check[c]) << 224) | words[c]:058x}\n" for c in range(cycles))

    (folder / "expect.hex").write_text(expect_lines(base["words"]))
    if alternate is not None:
        (folder / "expect_alt.hex").write_text(expect_lines(alternate))

    link = []
    for packet in scenario.packets:
        for position, word in enumerate(packet.words):
            flags = int(position == len(packet.words) - 1) | (int(position == 0) << 1) | (int(packet.wait) << 2)
            link.append((flags << 56) | (packet.earliest << 32) | word)
    (folder / "link.hex").write_text("".join(f"{value:016x}\n" for value in link))

    responses = base["responses"] if keep_responses else []
    lines = [f"{(last << 32) | word:09x}\n" for last, word in responses]
    (folder / "resp.hex").write_text("".join(lines) if lines else f"{0:09x}\n")

    active = int(base["live"].max()) if len(base["live"]) else 0
    meta = [cycles, len(link), len(responses), int(alternate is not None), active]
    (folder / "meta.hex").write_text("".join(f"{value:08x}\n" for value in meta))
    (folder / "README").write_text(scenario.description.strip() + "\n")
    return active


def main(names):
    CASES.mkdir(parents=True, exist_ok=True)
    chosen = [run for run in RUNS if not names or run.__name__.removeprefix("run_") in names]
    for make in chosen:
        scenario = make()
        base, segments, alternate = build(scenario)
        keep = base["certain_responses"]
        active = write_case(scenario, base, segments, alternate, keep)
        trace = base["trace"]
        print(f"{scenario.name:12s} cycles {scenario.cycles:6d}  packets {len(scenario.packets):3d}  "
              f"responses {len(base['responses']) if keep else 0:4d}  chirps {len(trace.chirps):2d}  "
              f"segments {len(base['segments']):2d}  active lanes {active:2d}")


if __name__ == "__main__":
    main(sys.argv[1:])

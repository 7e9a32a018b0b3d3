import math
import re
from pathlib import Path

import numpy as np


# package constants

def read_package(path=Path(__file__).resolve().parent.parent / "rtl" / "esu_pkg.sv"):
    values = {}
    pattern = re.compile(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*(?:\d*'([dhb]))?([0-9a-fA-F_]+)\s*;")
    for match in pattern.finditer(path.read_text()):
        name, base, digits = match.groups()
        radix = {"d": 10, "h": 16, "b": 2, None: 10}[base]
        values[name] = int(digits.replace("_", ""), radix)
    return values


PKG = read_package()

TARGETS = PKG["TARGETS"]
BEAMS = PKG["BEAMS"]
L_SEED = PKG["L_SEED"]
T_BC = PKG["T_BC"]
P_LAT = PKG["P_LAT"]
RESTART = PKG["RESTART"]
LOOP_DELAY = PKG["LOOP_DELAY"]
BEAM_LATENCY = T_BC + P_LAT + 1
D_MAX = PKG["D_MAX_SIXTEENTHS"]
GAP_MIN_LOW = PKG["GAP_MIN_LOW"]
GAP_MIN_HIGH = PKG["GAP_MIN_HIGH"]
GOOD_THRESHOLD = PKG["LOCK_GOOD_THRESHOLD"]
BAD_THRESHOLD = PKG["LOCK_BAD_THRESHOLD"]
GOOD_COUNT = PKG["LOCK_GOOD_COUNT"]
BAD_COUNT = PKG["LOCK_BAD_COUNT"]
ACQUIRE_DIFFERENCES = PKG["ACQUIRE_DIFFERENCES"]

# lock detector rule
# Release 1.0 clears the bad count on every good sample, the good count on
# every other one, and returns to ACQUIRE at BAD_COUNT. Release 1.1 clears
# the bad count only when the good count reaches GOOD_COUNT, clears the good
# count only on a bad sample, and returns at LOSS_COUNT.
LOCK_RULE = "1.0"
LOSS_COUNT = 64

CONFIG_RESET = {
    "gap_min": PKG["GAP_MIN_RESET"],
    "chirp_min": PKG["CHIRP_MIN_RESET"],
    "gp": PKG["GP_RESET"],
    "gf": PKG["GF_RESET"],
    "gk": PKG["GK_RESET"],
    "alt": 0,
    "beam_enable": 0,
    "output_gain": 0,
    "scratch": 0,
    "beam_bin": (0,) * BEAMS,
}

HISTORY_WORDS = 256
LIST_WORDS = 256

M12 = (1 << 12) - 1
M16 = (1 << 16) - 1
M32 = (1 << 32) - 1
M48 = (1 << 48) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# tables

QUARTER = [math.floor(8191 * math.sin(2 * math.pi * (i + 0.5) / 4096) + 0.5) for i in range(1024)]


def build_sine():
    sine = np.zeros(4096, dtype=np.int64)
    cosine = np.zeros(4096, dtype=np.int64)
    for p in range(4096):
        q = p >> 10
        i = p & 1023
        j = 1023 - i
        sine[p], cosine[p] = {
            0: (QUARTER[i], QUARTER[j]),
            1: (QUARTER[j], -QUARTER[i]),
            2: (-QUARTER[i], -QUARTER[j]),
            3: (-QUARTER[j], QUARTER[i]),
        }[q]
    return sine, cosine


SINE, COSINE = build_sine()
SINE_LIST = SINE.tolist()
COSINE_LIST = COSINE.tolist()

ATAN = [math.floor(4096 / (2 * math.pi) * math.atan2(b, a + 16.5) + 0.5)
        for a in range(16) for b in range(32)]


def phase_detect(zi, zq):
    ax = (zi & M16) ^ M16 if zi < 0 else zi & M16
    ay = (zq & M16) ^ M16 if zq < 0 else zq & M16
    swap = ay > ax
    x, y = (ay, ax) if swap else (ax, ay)
    if x == 0:
        return 0
    shift = 16 - x.bit_length()
    xm = ((x << shift) >> 11) & 31
    ym = ((y << shift) >> 11) & 31
    t = ATAN[(xm - 16) * 32 + ym]
    a1 = 1024 - t if swap else t
    if zi >= 0:
        angle = a1 if zq >= 0 else 4096 - a1
    else:
        angle = 2048 - a1 if zq >= 0 else 2048 + a1
    return signed(angle, 12)


def mix(ri, rq, phase):
    index = phase >> 20
    c = COSINE_LIST[index]
    s = SINE_LIST[index]
    zi = signed((ri * c + rq * s) >> 10, 17)
    zq = signed((rq * c - ri * s) >> 10, 17)
    return zi, zq


def nco_step(p, f, k):
    p = (p + (f >> 16) + (signed(k, 48) >> 17)) & M32
    f = (f + k) & M48
    return p, f


def restart_state(f0, k):
    p = ((((f0 << 2) + (k << 3)) & M48) >> 16) & M32
    f = (f0 + (k << 2)) & M48
    return p, f, k & M48


DEFAULT_POLICY = {
    # pairs for the acquisition sum: samples n and n-1 both usable ("adjacent")
    # or each usable sample with the previous usable one ("previous")
    "acquire_pairs": "adjacent",
    # step limit groups: "complete" counts groups that end inside ACTIVE,
    # "partial" also checks the open group at the chirp end
    "step_groups": "complete",
    # disabled beam at a chirp start: bin advances ("advance") or holds ("hold")
    "disabled_bin": "advance",
    # output gain follows each chirp ("chirp") or switches at the bc_start pin
    # cycle of the next chirp ("pin")
    "gain_switch": "chirp",
}

POLICY_ALTERNATIVES = {
    "acquire_pairs": "previous",
    "step_groups": "partial",
    "disabled_bin": "hold",
    "gain_switch": "pin",
}


# chirp tracker

IDLE, ACTIVE, IGNORED = 0, 1, 2
ACQUIRE, TRACK = 0, 1


class TrackerTrace:
    def __init__(self, cycles):
        self.start = np.zeros(cycles, dtype=bool)
        self.any_start = np.zeros(cycles, dtype=bool)
        self.ignored_start = np.zeros(cycles, dtype=bool)
        self.residual = np.zeros(cycles, dtype=np.int64)
        self.error = np.zeros(cycles, dtype=np.int64)
        self.usable = np.zeros(cycles, dtype=bool)
        self.locked = np.zeros(cycles, dtype=np.int64)
        self.acquiring = np.zeros(cycles, dtype=np.int64)
        self.step_violation = np.zeros(cycles, dtype=bool)
        self.active = np.zeros(cycles, dtype=np.int64)
        self.framing = np.zeros(cycles, dtype=np.int64)
        self.est_f0 = np.zeros(cycles, dtype=np.int64)
        self.est_k = np.zeros(cycles, dtype=np.int64)
        self.length = np.zeros(cycles, dtype=np.int64)
        self.nco_phase = np.zeros(cycles, dtype=np.int64)
        self.nco_frequency = np.zeros(cycles, dtype=np.int64)
        self.chirps = []
        self.track_entries = []
        self.acquire_entries = []
        self.lock_times = []


def run_tracker(valid, ref_i, ref_q, in_reset, config, policy):
    cycles = len(valid)
    trace = TrackerTrace(cycles)
    valid = valid.tolist()
    ref_i = ref_i.tolist()
    ref_q = ref_q.tolist()
    in_reset = in_reset.tolist()
    gap_min = config["gap_min"].tolist()
    chirp_min = config["chirp_min"].tolist()
    gain_p = config["gp"].tolist()
    gain_f = config["gf"].tolist()
    gain_k = config["gk"].tolist()
    alt = config["alt"].tolist()

    correction_p = [0] * cycles
    correction_f = [0] * cycles
    correction_k = [0] * cycles
    residual = [0] * cycles
    adjacent = policy["acquire_pairs"] == "adjacent"
    partial_groups = policy["step_groups"] == "partial"

    def fresh():
        return dict(gap=63, since=65535, framing=IDLE, n=0, n_last=0, start=None,
                    f_last=0, k_last=0, p=0, f=0, k=0, model_p=0, model_f=0, model_k=0,
                    loop=ACQUIRE, acquire_sum=0, acquire_count=0, previous_usable=False,
                    previous_error=0, good=0, bad=0, locked=False, est0=(0, 0), est1=(0, 0),
                    group_sum=0, length=0, chirp=None)

    state = fresh()
    for c in range(cycles):
        if in_reset[c]:
            state = fresh()
            for back in range(max(0, c - LOOP_DELAY), c):
                correction_p[back] = correction_f[back] = correction_k[back] = 0
            trace.acquiring[c] = 1
            continue

        # restart four samples after an accepted start
        start = state["start"]
        if start is not None and c == start + RESTART:
            f0, k = state["chirp"]["f0"], state["chirp"]["k"]
            state["p"], state["f"], state["k"] = restart_state(f0, k)
            state["model_p"], state["model_f"], state["model_k"] = state["p"], state["f"], state["k"]

        # framing
        v = valid[c]
        gap = state["gap"]
        ended = False
        framing_before = state["framing"]
        if v and gap >= gap_min[c]:
            trace.any_start[c] = True
            if framing_before != IDLE:
                raise ModelError(f"chirp start at cycle {c} outside IDLE")
            if state["since"] >= chirp_min[c]:
                alt_now = alt[c]
                f0, k = state["est1"] if alt_now else state["est0"]
                state.update(framing=ACTIVE, n=0, n_last=0, start=c, since=1,
                          acquire_sum=0, acquire_count=0, group_sum=0)
                state["chirp"] = dict(start=c, f0=f0, k=k, alt=alt_now, end=None, length=None)
                trace.chirps.append(state["chirp"])
                trace.start[c] = True
            else:
                state["framing"] = IGNORED
                state["since"] = min(state["since"] + 1, 65535)
                trace.ignored_start[c] = True
        else:
            state["since"] = min(state["since"] + 1, 65535)
            if state["framing"] == ACTIVE:
                state["n"] = min(state["n"] + 1, 65535)
            if not v and state["framing"] != IDLE and min(gap + 1, 63) >= gap_min[c]:
                ended = state["framing"] == ACTIVE
                state["framing"] = IDLE
        state["gap"] = 0 if v else min(gap + 1, 63)
        n = state["n"]
        in_chirp = state["framing"] == ACTIVE
        if in_chirp and v:
            state["n_last"] = n
            state["f_last"] = state["f"]
            state["k_last"] = state["k"]

        # phase detector
        p = state["p"]
        zi, zq = mix(ref_i[c], ref_q[c], p)
        e = phase_detect(zi, zq)
        trace.error[c] = e
        usable = bool(v) and in_chirp and n >= RESTART
        trace.usable[c] = usable

        # loop filter, acquisition and lock detector
        if state["loop"] == TRACK:
            el = e if usable else 0
            correction_p[c] = signed(el << 20, 32) >> gain_p[c]
            correction_f[c] = signed(el << 36, 48) >> gain_f[c]
            correction_k[c] = signed(el << 36, 48) >> gain_k[c]
            if usable:
                if abs(e) < GOOD_THRESHOLD:
                    state["good"] = min(state["good"] + 1, GOOD_COUNT)
                    if LOCK_RULE == "1.0" or state["good"] == GOOD_COUNT:
                        state["bad"] = 0
                elif abs(e) >= BAD_THRESHOLD:
                    state["bad"] += 1
                    state["good"] = 0
                elif LOCK_RULE == "1.0":
                    state["good"] = 0
                if state["good"] >= GOOD_COUNT and not state["locked"]:
                    state["locked"] = True
                    trace.lock_times.append(c)
                if state["bad"] >= (BAD_COUNT if LOCK_RULE == "1.0" else LOSS_COUNT):
                    state.update(locked=False, good=0, bad=0, loop=ACQUIRE,
                              acquire_sum=0, acquire_count=0)
                    trace.acquire_entries.append(c)
        else:
            paired = state["previous_usable"] if adjacent else state["acquire_count"] > 0 or state["previous_usable"]
            if usable and paired:
                state["acquire_sum"] = signed(state["acquire_sum"] + signed(e - state["previous_error"], 12), 17)
                state["acquire_count"] += 1
                if state["acquire_count"] == ACQUIRE_DIFFERENCES:
                    correction_f[c] = signed(state["acquire_sum"] << 32, 48)
                    state.update(loop=TRACK, acquire_sum=0, acquire_count=0, good=0, bad=0)
                    trace.track_entries.append(c)
        if usable:
            state["previous_error"] = e
        if adjacent:
            state["previous_usable"] = usable
        else:
            # Pairs restart at each accepted start. Release 1.1 settles that the
            # first pair after a return to ACQUIRE takes the sample before it.
            entry = LOCK_RULE == "1.0" and trace.acquire_entries and trace.acquire_entries[-1] == c
            if trace.start[c] or entry:
                state["previous_usable"] = False
            elif usable:
                state["previous_usable"] = True

        # residual
        if start is None and state["start"] is None:
            r = 0
        else:
            relative = c - state["start"]
            r = 0 if relative < RESTART else signed((state["p"] - state["model_p"]) >> 16, 16)
        residual[c] = r
        trace.residual[c] = r

        # step limit
        counted = framing_before == ACTIVE or trace.start[c]
        if counted and not trace.start[c]:
            state["group_sum"] += signed(r - residual[c - 1], 16)
            group_end = n % 8 == 0 and not ended
            if ended and partial_groups:
                group_end = True
            if group_end:
                if not -32768 <= state["group_sum"] <= 32767:
                    trace.step_violation[c] = True
                state["group_sum"] = 0

        # chirp end and estimates
        if ended:
            n_last = state["n_last"]
            f0_new = (state["f_last"] - state["k_last"] * n_last) & M48
            state["est1"] = state["est0"]
            state["est0"] = (f0_new, state["k_last"])
            state["length"] = n_last + 1
            state["chirp"]["end"] = c
            state["chirp"]["length"] = n_last + 1

        # status
        trace.locked[c] = state["locked"]
        trace.acquiring[c] = state["loop"] == ACQUIRE
        trace.active[c] = state["framing"] == ACTIVE
        trace.framing[c] = state["framing"]
        trace.est_f0[c] = state["est0"][0]
        trace.est_k[c] = state["est0"][1]
        trace.length[c] = state["length"]
        trace.nco_phase[c] = p
        trace.nco_frequency[c] = signed(state["f"], 48)

        # NCO step into the next sample
        source = c + 1 - LOOP_DELAY
        add_p = correction_p[source] if source >= 0 else 0
        add_f = correction_f[source] if source >= 0 else 0
        add_k = correction_k[source] if source >= 0 else 0
        k_now = state["k"]
        state["p"] = (state["p"] + (state["f"] >> 16) + (signed(k_now, 48) >> 17) + add_p) & M32
        state["f"] = (state["f"] + k_now + add_f) & M48
        state["k"] = (k_now + add_k) & M48
        state["model_p"], state["model_f"] = nco_step(state["model_p"], state["model_f"], state["model_k"])
    return trace


class ModelError(Exception):
    pass


# beam partition

def entry_fields(word):
    return dict(valid=(word >> 63) & 1, delay=(word >> 48) & 0x7FFF,
                doppler=signed(word >> 32, 16), phase=(word >> 20) & M12,
                amp=(word >> 8) & M12)


def seed_state(f0, k, delay, doppler, phase):
    f0 = signed(f0, 48)
    k = signed(k, 48)
    fd = f0 * delay
    kd = k * delay
    kdd = (kd >> 16) * delay
    p0 = ((phase << 20) - (fd >> 20) + (kdd >> 9)) & M32
    f_0 = (f0 - (kd >> 4) + (doppler << 28)) & M48
    return p0, f_0, k & M48


def lane_phase(p0, f0, k, count):
    """NCO phase of a lane for lane times 0 .. count-1, stepped as the RTL steps it."""
    n = np.arange(count, dtype=np.uint64)
    frequency = (np.uint64(f0) + n * np.uint64(k)) & np.uint64(M48)
    increments = frequency >> np.uint64(16)
    total = np.zeros(count, dtype=np.uint64)
    if count > 1:
        total[1:] = np.cumsum(increments[:-1], dtype=np.uint64)
    k_half = np.uint64((signed(k, 48) >> 17) & M32)
    phase = (np.uint64(p0) + n * k_half + total) & np.uint64(M32)
    return phase.astype(np.int64)


def history_residual(residual, start, delay, count):
    """Interpolated residual for lane times 0 .. count-1, and the mask t >= 0."""
    n = np.arange(count, dtype=np.int64)
    t = 16 * n - delay
    begun = t >= 0
    tt = np.where(begun, t, 0)
    m = tt >> 7
    u = tt & 127
    point = residual[start + 8 * m]
    following = residual[start + 8 * m + 8]
    step = ((following - point + 32768) & M16) - 32768
    value = point + ((step * u) >> 7)
    value = ((value + 32768) & M16) - 32768
    return value, t, begun


def lane_contribution(residual, chirp, target, count):
    p0, f0, k = seed_state(chirp["f0"], chirp["k"], target["delay"], target["doppler"], target["phase"])
    phase = lane_phase(p0, f0, k, count)
    ri, t, begun = history_residual(residual, chirp["start"], target["delay"], count)
    theta = ((phase + ((ri & M16) << 16)) & M32) >> 20
    live = begun.copy()
    if chirp["length"] is not None:
        live &= t < 16 * chirp["length"]
    amp = target["amp"]
    part_i = np.where(live, amp * COSINE[theta], 0)
    part_q = np.where(live, amp * SINE[theta], 0)
    return part_i, part_q, live


class BeamState:
    def __init__(self):
        self.reset()

    def reset(self):
        self.banks = [[0] * LIST_WORDS, [0] * LIST_WORDS]
        self.active_bank = 0
        self.bin = 0
        self.step = 0
        self.enable = 0
        self.gain = 0

    def write(self, address, word):
        self.banks[1 - self.active_bank][address] = word

    def swap(self):
        self.active_bank = 1 - self.active_bank
        self.banks[1 - self.active_bank] = list(self.banks[self.active_bank])

    def seed(self):
        base = self.bin * 8
        targets = []
        overflow = False
        for index in range(8):
            fields = entry_fields(self.banks[self.active_bank][base + index])
            if not fields["valid"]:
                continue
            if fields["delay"] > D_MAX or len(targets) == TARGETS:
                overflow = True
                continue
            targets.append(fields)
        return targets, overflow


def run_partitions(cycles, trace, beam_commands, core_resets, policy):
    # beam_commands[b] holds (cycle, kind, data) in the order the partition applies them
    out_i = np.zeros((BEAMS, cycles), dtype=np.int64)
    out_q = np.zeros((BEAMS, cycles), dtype=np.int64)
    live_count = np.zeros(cycles, dtype=np.int64)
    events = {"saturated": [[] for _ in range(BEAMS)], "overflow": [[] for _ in range(BEAMS)],
              "swap": [[] for _ in range(BEAMS)],
              "seeded": [[] for _ in range(BEAMS)]}
    residual = trace.residual
    padded = np.concatenate([residual, np.zeros(4096, dtype=np.int64)])
    chirps = trace.chirps
    reset_asserts = [a for a, _ in core_resets]

    for beam in range(BEAMS):
        state = BeamState()
        timeline = []
        for a, _ in core_resets:
            timeline.append((a, 0, "reset", None))
        for index, chirp in enumerate(chirps):
            timeline.append((chirp["start"] + T_BC, 1, "seed", index))
        for cycle, kind, data in beam_commands[beam]:
            timeline.append((cycle, 2, kind, data))
        timeline.sort(key=lambda item: (item[0], item[1]))
        for cycle, _, kind, data in timeline:
            if kind == "reset":
                state.reset()
            elif kind == "list":
                state.write(data[0], data[1])
            elif kind == "commit":
                state.swap()
                events["swap"][beam].append(cycle)
            elif kind == "bin":
                state.bin = data & 31
                state.step = (data >> 8) & 31
            elif kind == "enable":
                state.enable = data
            elif kind == "gain":
                state.gain = data
            elif kind == "seed":
                if state.enable:
                    targets, overflow = state.seed()
                    if overflow:
                        events["overflow"][beam].append(cycle)
                else:
                    targets = []
                if state.enable or policy["disabled_bin"] == "advance":
                    state.bin = (state.bin + state.step) % 32
                events["seeded"][beam].append((data, targets, state.gain))

        # lanes and summation per chirp
        for index, targets, gain in events["seeded"][beam]:
            chirp = chirps[index]
            s = chirp["start"]
            first = s + BEAM_LATENCY
            limit = cycles - first
            if index + 1 < len(chirps):
                limit = min(limit, chirps[index + 1]["start"] - s - L_SEED)
            for a in reset_asserts:
                if a > s:
                    limit = min(limit, a - first)
            if limit <= 0:
                continue
            total_i = np.zeros(limit, dtype=np.int64)
            total_q = np.zeros(limit, dtype=np.int64)
            for target in targets:
                part_i, part_q, live = lane_contribution(padded, chirp, target, limit)
                total_i += part_i
                total_q += part_q
                live_count[first:first + limit] += live
            gains = np.full(limit, gain, dtype=np.int64)
            if policy["gain_switch"] == "pin" and index + 1 < len(chirps):
                following = [g for i2, _, g in events["seeded"][beam] if i2 == index + 1]
                if following:
                    switch = max(0, chirps[index + 1]["start"] + T_BC + 2 - first)
                    gains[switch:] = following[0]
            value_i, clip_i = round_output_vector(total_i, gains)
            value_q, clip_q = round_output_vector(total_q, gains)
            out_i[beam, first:first + limit] = value_i
            out_q[beam, first:first + limit] = value_q
            clipped = np.nonzero(clip_i | clip_q)[0]
            if len(clipped):
                events["saturated"][beam].extend((first + clipped).tolist())
    return out_i, out_q, live_count, events


def round_output_vector(total, gains):
    value = ((total << gains) + 2048) >> 12
    clamped = np.clip(value, -8192, 8191)
    return clamped, clamped != value


def pack_beams(out_i, out_q):
    words = []
    cycles = out_i.shape[1]
    columns_i = (out_i & 0x3FFF).T.tolist()
    columns_q = (out_q & 0x3FFF).T.tolist()
    for c in range(cycles):
        word = 0
        row_i = columns_i[c]
        row_q = columns_q[c]
        for b in range(BEAMS):
            word |= (row_i[b] | (row_q[b] << 14)) << (28 * b)
        words.append(word)
    return words


# scenario link and command executor

OP_LIST_WRITE, OP_COMMIT, OP_CONFIG_WRITE, OP_CONFIG_READ, OP_STATUS_READ = 1, 2, 3, 4, 5
PACKET_WORDS = {OP_LIST_WRITE: 3, OP_COMMIT: 1, OP_CONFIG_WRITE: 2, OP_CONFIG_READ: 1, OP_STATUS_READ: 1}
CONFIG_ADDRESSES = set(range(0x00, 0x07)) | set(range(0x08, 0x10)) | {0x10}
STATUS_ADDRESSES = set(range(0x00, 0x09))
TRACKER_FIELDS = ("gap_min", "chirp_min", "gp", "gf", "gk", "alt")


class Packet:
    def __init__(self, words, earliest, wait=False, segment=0, harmless=False, note=""):
        self.words = [w & M32 for w in words]
        self.earliest = earliest
        self.wait = wait
        self.segment = segment
        self.harmless = harmless
        self.note = note


def decode(words):
    header = words[0]
    request = dict(opcode=header >> 24, beam=(header >> 16) & 0xFF, tag=(header >> 8) & 0xFF,
                   address=header & 0xFF, data=words[1:], error=0)
    opcode = request["opcode"]
    if opcode not in PACKET_WORDS:
        request["error"] = 1
    elif len(words) != PACKET_WORDS[opcode]:
        request["error"] = 2
    elif opcode in (OP_LIST_WRITE, OP_COMMIT) and request["beam"] >= BEAMS:
        request["error"] = 3
    elif opcode in (OP_CONFIG_WRITE, OP_CONFIG_READ) and request["address"] not in CONFIG_ADDRESSES:
        request["error"] = 3
    elif opcode == OP_STATUS_READ and request["address"] not in STATUS_ADDRESSES:
        request["error"] = 3
    return request


def error_word(request):
    return (0xFF << 24) | (request["error"] << 16) | (request["tag"] << 8) | request["opcode"]


def echo_word(request):
    return ((0x80 | request["opcode"]) << 24) | (request["beam"] << 16) | (request["tag"] << 8) | request["address"]


# link timing bounds in core cycles
CORE_PERIOD = 1.111
SCEN_PERIOD = 3.2
WORD = SCEN_PERIOD / CORE_PERIOD
SLOW = 2.0
SEND_GAP = 6
EXECUTE_LOW = 3
EXECUTE_HIGH = 40
RESPONSE_HIGH = 40
READY_DROP = {"core": 40, "scen": 16}
HANDSHAKE_LOW = 4
HANDSHAKE_HIGH = 150
BUSY_LOW = 256
BUSY_HIGH = 330
RESET_TAIL = 4
QUIET_AFTER_RESET = 24
# beam_out is 0 from this many cycles after core_rst_n falls: two synchronizer
# stages, the partition reset register, the partition's own input and output
# registers and the output stage
MUTE_LATENCY = 6
STATUS_MARGIN = 16
CLEAR_HOLD = 8
SEED_MARGIN = 24


def reset_runs(asserted):
    runs = []
    cycle = 0
    cycles = len(asserted)
    while cycle < cycles:
        if asserted[cycle]:
            end = cycle
            while end < cycles and asserted[end]:
                end += 1
            runs.append((cycle, end))
            cycle = end
        else:
            cycle += 1
    return runs


def schedule(packets, resets):
    """Execution windows [low, high] in core cycles for every packet.

    resets is a list of (kind, assert, release). A packet that may still be
    unexecuted when a reset starts and may already have been offered before
    the port closes is marked uncertain.
    """
    windows = []
    low_end = high_end = 0.0
    previous_low = previous_high = -1.0
    previous_clear = False
    response_high = 0.0
    pending = {}
    for index, packet in enumerate(packets):
        request = decode(packet.words)
        count = len(packet.words)
        low_start = max(packet.earliest, low_end)
        high_start = max(packet.earliest, high_end)
        if packet.wait:
            high_start = max(high_start, response_high)
        status = "certain"
        blocker = None
        for kind, asserted, released in resets:
            closed = asserted + READY_DROP[kind]
            if low_start < closed and high_start + count * WORD * SLOW + EXECUTE_HIGH >= asserted - 2:
                status = "uncertain"
                blocker = (kind, asserted, released)
            if low_start >= closed and low_start < released + HANDSHAKE_HIGH:
                low_start = max(low_start, released + HANDSHAKE_LOW)
                high_start = max(high_start, released + HANDSHAKE_HIGH)
            elif status == "uncertain" and blocker[1] == asserted:
                high_start = max(high_start, released + HANDSHAKE_HIGH)
        low = low_start + count * WORD + EXECUTE_LOW
        high = high_start + count * WORD * SLOW + EXECUTE_HIGH
        if not request["error"] and request["opcode"] in (OP_LIST_WRITE, OP_COMMIT):
            hold = pending.get(request["beam"])
            for kind, asserted, released in resets:
                if kind == "core" and low_start >= asserted:
                    hold_reset = (released + BUSY_LOW, released + BUSY_HIGH)
                    if hold is None or hold_reset[1] > hold[1]:
                        hold = hold_reset
            if hold is not None:
                low = max(low, hold[0])
                high = max(high, hold[1])
        low = max(low, previous_low + 1)
        high = max(high, previous_high + (CLEAR_HOLD if previous_clear else 1))
        if not request["error"] and request["opcode"] == OP_COMMIT:
            pending[request["beam"]] = (low + BUSY_LOW, high + BUSY_HIGH)
        responses = 2 if request["opcode"] in (OP_CONFIG_READ, OP_STATUS_READ) and not request["error"] else 1
        response_high = max(response_high + responses * WORD * SLOW, high + RESPONSE_HIGH + responses * WORD * SLOW)
        windows.append(dict(low=int(math.floor(low)), high=int(math.ceil(high)), status=status,
                            blocker=blocker, send_low=low_start, response_high=response_high))
        low_end = low_start + count * WORD
        high_end = high_start + count * WORD * SLOW + SEND_GAP
        previous_low, previous_high = low, high
        previous_clear = not request["error"] and request["opcode"] == OP_CONFIG_WRITE and request["address"] == 0x10
    return windows


def tracker_config(cycles, changes, core_resets):
    arrays = {name: np.full(cycles, CONFIG_RESET[name], dtype=np.int64) for name in TRACKER_FIELDS}
    points = sorted([(cycle + 1, 1, name, value) for cycle, name, value in changes] +
                    [(asserted, 0, None, None) for asserted, _ in core_resets], key=lambda item: (item[0], item[1]))
    current = {name: CONFIG_RESET[name] for name in TRACKER_FIELDS}
    for cycle, _, name, value in points:
        if cycle >= cycles:
            break
        if name is None:
            current = {n: CONFIG_RESET[n] for n in TRACKER_FIELDS}
            for n in TRACKER_FIELDS:
                arrays[n][cycle:] = current[n]
        else:
            current[name] = value
            arrays[name][cycle:] = value
    return arrays


def simulate(scenario, policy=None, variant=None):
    policy = {**DEFAULT_POLICY, **(policy or {})}
    variant = variant or {}
    segment_choice = variant.get("segments", {})
    uncertain_mode = variant.get("uncertain", "execute")
    cycles = scenario.cycles
    violations = []

    core_resets = reset_runs(scenario.core_rst_n == 0)
    scen_resets = reset_runs(scenario.scen_rst_n == 0)
    resets = sorted([("core", a, r) for a, r in core_resets] + [("scen", a, r) for a, r in scen_resets],
                    key=lambda item: item[1])
    packets = scenario.packets
    windows = schedule(packets, resets)

    in_reset = np.zeros(cycles, dtype=bool)
    for asserted, released in core_resets:
        in_reset[asserted:min(cycles, released + RESET_TAIL)] = True
        busy = scenario.valid[asserted:min(cycles, released + QUIET_AFTER_RESET)]
        if busy.any():
            violations.append(f"reference valid during the core reset at {asserted}")

    # executor in request order
    config = dict(CONFIG_RESET)
    config["beam_bin"] = list(config["beam_bin"])
    error_count = 0
    tracker_changes = []
    beam_commands = [[] for _ in range(BEAMS)]
    responses = []
    deferred = []
    commits = [[] for _ in range(BEAMS)]
    clears = {"step_limit": [], "ignored": [], "partition": []}
    epoch = 0
    applied_resets = set()
    executed = []
    exec_windows = {}
    write_kinds = {}
    certain_responses = True

    def apply_reset(asserted, released):
        nonlocal config, error_count, epoch
        config = dict(CONFIG_RESET)
        config["beam_bin"] = list(CONFIG_RESET["beam_bin"])
        error_count = 0
        epoch = released
        for name in clears:
            clears[name].append((released, released, len(executed)))

    for index, (packet, window) in enumerate(zip(packets, windows)):
        request = decode(packet.words)
        low, high = window["low"], window["high"]
        if window["status"] == "uncertain":
            certain_responses = False
            if not packet.harmless:
                violations.append(f"packet {index} ({packet.note}) is in flight at a reset but is not marked harmless")
            if uncertain_mode == "drop":
                continue
        key = high
        for kind, asserted, released in resets:
            late = window["status"] == "uncertain" and window["blocker"][1] == asserted
            if kind == "core" and asserted not in applied_resets and (low >= asserted or late):
                apply_reset(asserted, released)
                applied_resets.add(asserted)
            if late:
                key = max(key, released + HANDSHAKE_HIGH + EXECUTE_HIGH)
                low, high = released + HANDSHAKE_LOW, key
        executed.append(index)
        exec_windows[index] = (low, high)
        if request["error"]:
            if request["error"] in (1, 2):
                error_count = min(error_count + 1, M16)
            responses.append([(1, error_word(request))])
            continue
        opcode = request["opcode"]
        if opcode == OP_LIST_WRITE:
            entry = request["data"][0] | (request["data"][1] << 32)
            beam_commands[request["beam"]].append([key, "list", (request["address"], entry), index])
            responses.append([(1, echo_word(request))])
        elif opcode == OP_COMMIT:
            command = [key, "commit", None, index]
            beam_commands[request["beam"]].append(command)
            commits[request["beam"]].append(dict(low=low, high=high, segment=packet.segment, command=command,
                                                 index=index))
            responses.append([(1, echo_word(request))])
        elif opcode == OP_CONFIG_WRITE:
            write_kinds[index] = write_config(config, request, key, low, high, tracker_changes, beam_commands,
                                              clears, executed, index)
            if request["address"] == 0x10 and request["data"][0] & 2:
                error_count = 0
            responses.append([(1, echo_word(request))])
        elif opcode == OP_CONFIG_READ:
            value = read_config(config, request["address"])
            responses.append([(0, echo_word(request)), (1, value)])
        else:
            responses.append([(0, echo_word(request)), None])
            deferred.append(dict(slot=len(responses) - 1, address=request["address"], low=low, high=high,
                                 uncertain=window["status"] == "uncertain",
                                 error_count=error_count, index=index,
                                 clears={name: list(items) for name, items in clears.items()}, epoch=epoch))

    # tracker
    tracker_arrays = tracker_config(cycles, tracker_changes, core_resets)
    trace = run_tracker(scenario.valid, scenario.ref_i, scenario.ref_q, in_reset, tracker_arrays, policy)
    seed_array = np.array([chirp["start"] + T_BC for chirp in trace.chirps], dtype=np.int64)

    def seeds_between(first, last):
        if not len(seed_array):
            return []
        return seed_array[(seed_array >= first) & (seed_array <= last)].tolist()

    # commits near a seed read
    segments = {}
    for beam in range(BEAMS):
        for commit in commits[beam]:
            near = seeds_between(commit["low"] - 2 - 8, commit["high"] + SEED_MARGIN)
            if commit["segment"]:
                if len(near) != 1:
                    violations.append(f"commit {commit['index']} of segment {commit['segment']} meets "
                                      f"{len(near)} seed reads")
                    continue
                b = near[0]
                choice = segment_choice.get(commit["segment"], "early")
                commit["command"][0] = b - 1 if choice == "early" else b + 1
                commit["seed"] = b
                segments[commit["segment"]] = dict(seed=b, beam=beam, index=commit["index"])
            elif near:
                violations.append(f"commit {commit['index']} to beam {beam} may meet the seed read at {near[0]}")

    # command order is kept: a command never sorts after a later one
    for beam in range(BEAMS):
        following = None
        for command in reversed(beam_commands[beam]):
            if following is not None and command[0] > following:
                command[0] = following
            following = command[0]
    keyed = [[(c[0], c[1], c[2]) for c in beam_commands[beam]] for beam in range(BEAMS)]
    out_i, out_q, live_count, events = run_partitions(cycles, trace, keyed, core_resets, policy)

    # register write windows against the chirps
    check_write_windows(scenario, trace, seeds_between, exec_windows, write_kinds, packets, violations)

    # status reads
    for job in deferred:
        # a read caught by a reset has no checked response
        found = [] if job["uncertain"] else violations
        value = read_status(job, trace, events, commits, core_resets, found)
        responses[job["slot"]][1] = (1, value)

    # expected beam_out and its check mask
    check = np.ones(cycles, dtype=bool)
    for asserted, released in core_resets:
        check[asserted:min(cycles, asserted + MUTE_LATENCY)] = False
    words = pack_beams(out_i, out_q)
    flat = [word for packet_words in responses for word in packet_words]
    return dict(words=words, check=check, responses=flat, certain_responses=certain_responses,
                violations=violations, trace=trace, windows=windows, live=live_count, events=events,
                out_i=out_i, out_q=out_q, segments=segments, executed=executed)


def write_config(config, request, key, low, high, tracker_changes, beam_commands, clears, executed, index):
    address = request["address"]
    data = request["data"][0]
    if address == 0x00:
        value = min(max(data & 0x3F, GAP_MIN_LOW), GAP_MIN_HIGH)
        changed = value != config["gap_min"]
        config["gap_min"] = value
        tracker_changes.append((key, "gap_min", value))
        kind = "gap_min"
    elif address == 0x01:
        value = max(data & M16, L_SEED)
        changed = value != config["chirp_min"]
        config["chirp_min"] = value
        tracker_changes.append((key, "chirp_min", value))
        kind = "chirp_min"
    elif address == 0x02:
        gains = (data & 0xF, (data >> 8) & 0x1F, (data >> 16) & 0x1F)
        changed = gains != (config["gp"], config["gf"], config["gk"])
        config["gp"], config["gf"], config["gk"] = gains
        for name, value in zip(("gp", "gf", "gk"), gains):
            tracker_changes.append((key, name, value))
        kind = "gains"
    elif address == 0x03:
        changed = (data & 1) != config["alt"]
        config["alt"] = data & 1
        tracker_changes.append((key, "alt", data & 1))
        kind = "alt"
    elif address == 0x04:
        changed = (data & 0xFF) != config["beam_enable"]
        config["beam_enable"] = data & 0xFF
        for beam in range(BEAMS):
            beam_commands[beam].append([key, "enable", (data >> beam) & 1, index])
        kind = "beam"
    elif address == 0x05:
        changed = (data & 7) != config["output_gain"]
        config["output_gain"] = data & 7
        for beam in range(BEAMS):
            beam_commands[beam].append([key, "gain", data & 7, index])
        kind = "beam"
    elif address == 0x06:
        config["scratch"] = data
        changed = False
        kind = None
    elif 0x08 <= address <= 0x0F:
        beam = address - 8
        changed = (data & 0x1F1F) != config["beam_bin"][beam]
        config["beam_bin"][beam] = data & 0x1F1F
        beam_commands[beam].append([key, "bin", data & 0x1F1F, index])
        kind = "beam"
    else:
        changed = False
        kind = None
        if data & 1:
            clears["step_limit"].append((low, high, len(executed)))
        if data & 4:
            clears["ignored"].append((low, high, len(executed)))
        if data & 8:
            clears["partition"].append((low, high, len(executed)))
    return kind if changed else None


def read_config(config, address):
    if address == 0x00:
        return config["gap_min"]
    if address == 0x01:
        return config["chirp_min"]
    if address == 0x02:
        return config["gp"] | (config["gf"] << 8) | (config["gk"] << 16)
    if address == 0x03:
        return config["alt"]
    if address == 0x04:
        return config["beam_enable"]
    if address == 0x05:
        return config["output_gain"]
    if address == 0x06:
        return config["scratch"]
    if 0x08 <= address <= 0x0F:
        return config["beam_bin"][address - 8]
    return 0


def check_write_windows(scenario, trace, seeds_between, exec_windows, write_kinds, packets, violations):
    valid = scenario.valid
    cycles = scenario.cycles
    for index, kind in write_kinds.items():
        if kind is None:
            continue
        low, high = exec_windows[index]
        first = max(0, low - STATUS_MARGIN)
        last = min(cycles, high + STATUS_MARGIN)
        note = packets[index].note
        if kind == "gap_min":
            if valid[first:last].any() or (trace.framing[first:last] != IDLE).any():
                violations.append(f"GAP_MIN write {index} ({note}) meets reference activity")
        elif kind == "chirp_min":
            if trace.any_start[first:last].any():
                violations.append(f"CHIRP_MIN write {index} ({note}) meets a chirp start")
        elif kind == "gains":
            if trace.usable[first:last].any():
                violations.append(f"LOOP_GAIN write {index} ({note}) meets usable samples")
        elif kind == "alt":
            if trace.start[first:last].any():
                violations.append(f"TRACK_CTRL write {index} ({note}) meets a chirp start")
        elif kind == "beam":
            if seeds_between(low - 2 - 8, high + SEED_MARGIN):
                violations.append(f"partition register write {index} ({note}) meets a seed read")


def sticky_value(event_cycles, job, clear_name, margin):
    # events between the last clear and the read, and events too close to either to order
    clear_low, clear_high, _ = job["clears"][clear_name][-1] if job["clears"][clear_name] else (0, 0, 0)
    after = [c for c in event_cycles if clear_high + margin < c < job["low"] - margin]
    unsure = [c for c in event_cycles
              if clear_low - margin <= c <= clear_high + margin or job["low"] - margin <= c <= job["high"] + margin]

    return len(after), len(unsure)


def stable(array, low, high):
    part = array[max(0, low - STATUS_MARGIN):high + STATUS_MARGIN + 1]
    if len(part) == 0:
        return None
    if (part != part[0]).any():
        return None
    return int(part[0])


def read_status(job, trace, events, commits, core_resets, violations):
    address = job["address"]
    low, high = job["low"], job["high"]
    where = f"status read {job['index']} at {low}..{high}"
    if address == 0x00:
        locked = stable(trace.locked, low, high)
        acquiring = stable(trace.acquiring, low, high)
        active = stable(trace.active, low, high)
        steps, unsure = sticky_value(np.nonzero(trace.step_violation)[0].tolist(), job, "step_limit", STATUS_MARGIN)
        if steps == 0 and unsure:
            violations.append(f"{where}: STEP_LIMIT changes near the read")
        if None in (locked, acquiring, active):
            violations.append(f"{where}: tracker status changes near the read")
            return 0
        return locked | (acquiring << 1) | (int(steps > 0) << 2) | (active << 3)
    if address == 0x01:
        value = 0
        for beam in range(BEAMS):
            bits = beam_status(beam, job, events, commits, core_resets, violations, where)
            value |= bits << (4 * beam)
        return value
    if address == 0x02:
        return job["error_count"]
    if address == 0x03:
        count, unsure = sticky_value(np.nonzero(trace.ignored_start)[0].tolist(), job, "ignored", STATUS_MARGIN)
        if unsure:
            violations.append(f"{where}: IGNORED_COUNT changes near the read")
        return min(count, M16)
    if address in (0x04, 0x05, 0x06, 0x07, 0x08):
        array = {0x04: trace.est_f0, 0x05: trace.est_f0, 0x06: trace.est_k, 0x07: trace.est_k,
                 0x08: trace.length}[address]
        value = stable(array, low, high)
        if value is None:
            violations.append(f"{where}: estimate changes near the read")
            return 0
        if address in (0x04, 0x06):
            return value & M32
        if address in (0x05, 0x07):
            return signed(value >> 32, 16) & M32
        return value & M16
    return 0


def beam_status(beam, job, events, commits, core_resets, violations, where):
    low, high = job["low"], job["high"]
    epoch = job["epoch"]
    busy = 0
    bank = 0
    for asserted, released in core_resets:
        if asserted <= high + STATUS_MARGIN and low - STATUS_MARGIN <= released + BUSY_HIGH:
            violations.append(f"{where}: beam {beam} clears its lists near the read")
    for commit in commits[beam]:
        if commit["low"] < epoch:
            continue
        start = commit["low"] - 2
        end = max(commit["high"], commit.get("seed", 0) + 8) + BUSY_HIGH + STATUS_MARGIN
        if start <= high + STATUS_MARGIN and low - STATUS_MARGIN <= end:
            violations.append(f"{where}: beam {beam} is busy with a commit near the read")
        if commit["high"] < low:
            bank ^= 1
    saturated, unsure = sticky_value(events["saturated"][beam], job, "partition", STATUS_MARGIN)
    if saturated == 0 and unsure:
        violations.append(f"{where}: beam {beam} saturation near the read")
    overflow, unsure = sticky_value(events["overflow"][beam], job, "partition", SEED_MARGIN + 16)
    if overflow == 0 and unsure:
        violations.append(f"{where}: beam {beam} overflow near the read")
    return busy | (int(saturated > 0) << 1) | (int(overflow > 0) << 2) | (bank << 3)

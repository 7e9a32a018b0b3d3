"""Scenarios of the loss-of-lock tests, for the model of a copy with eco/lock_lost_model.patch."""
from model import esu_model as esu
from model.runs import SWEEP, opening, retune
from model.scenario import CLEAR, TRACKER

# the tone of a chirp in progress steps by 60 MHz, as in the chirps run's
# loss of lock in mid-chirp
STEP_HZ = 60e6

# A burst of BURST samples of the stepped tone drops lock once: the loop
# returns to ACQUIRE about 135 samples into it, cannot lock on the stepped
# tone before it ends, and locks again on the chirp.
BURST = 200

# CLEAR bits
CLEAR_STEP_LIMIT = 0x01
CLEAR_LOCK_LOST = 0x10


def lose_lock(case, chirp_at, sample, length):
    """Retunes a SWEEP chirp that started at chirp_at from sample on, for length samples."""
    start_hz = SWEEP["start_hz"] + SWEEP["slope"] * sample / 900 + STEP_HZ
    retune(case, chirp_at + sample, length, start_hz, SWEEP["slope"])


def trace_of(case):
    result = esu.simulate(case)
    if result["violations"]:
        raise ValueError(f"{case.name}: " + "; ".join(result["violations"][:4]))
    return result["trace"]


def require(case, condition, message):
    if not condition:
        raise ValueError(f"{case.name}: {message}")


def tracker_bits(case):
    """Bit 4 and bit 0 of every TRACKER read, in request order, from the model."""
    result = esu.simulate(case)
    words = [word for _, word in result["responses"]]
    return [(words[i + 1] >> 4 & 1, words[i + 1] & 1) for i in range(len(words) - 1)
            if words[i] >> 24 == 0x85 and words[i] & 0xFF == TRACKER]


def run_mid_chirp():
    """(a) A loss of lock in mid-chirp, read as set, then cleared by CLEAR bit 4 and read as clear."""
    case = opening("lock_lost_mid_chirp", 7200, "Release 1.6, LOCK_LOST: a loss of lock in mid-chirp (the tone "
                   "steps by 60 MHz for 200 samples from sample 1,500), read as set after the chirp, kept by a "
                   "CLEAR of bit 0 alone, cleared by CLEAR bit 4 and read as clear; a second loss sets it again.", 61)
    one = 200
    end = case.chirp(one, 3000, **SWEEP)
    lose_lock(case, one, 1500, BURST)
    case.status_read(TRACKER, one + 1200, note="locked, LOCK_LOST clear")
    case.status_read(TRACKER, end + 60, wait=True, note="LOCK_LOST set")
    case.config_write(CLEAR, CLEAR_STEP_LIMIT, end + 60)
    case.status_read(TRACKER, end + 60, note="LOCK_LOST kept by CLEAR bit 0")
    case.config_write(CLEAR, CLEAR_LOCK_LOST, end + 60)
    case.status_read(TRACKER, end + 60, note="LOCK_LOST cleared")
    case.status_read(TRACKER, end + 400, wait=True, note="LOCK_LOST still clear")
    two = end + 600
    end = case.chirp(two, 2000, **SWEEP)
    lose_lock(case, two, 1000, BURST)
    case.status_read(TRACKER, end + 60, wait=True, note="LOCK_LOST set again")

    trace = trace_of(case)
    losses = trace.lock_losses
    require(case, len(losses) == 2 and one + 1500 < losses[0] < one + 1500 + 256
            and two + 1000 < losses[1] < two + 1000 + 256, f"losses at {losses}")
    require(case, tracker_bits(case) == [(0, 1), (1, 1), (1, 1), (0, 1), (0, 1), (1, 1)],
            f"reads {tracker_bits(case)}")
    return case


def run_reset():
    """(c) Core resets in mid-event: after a set, and during the count of bad samples between chirps."""
    case = opening("lock_lost_reset", 12400, "Release 1.6, LOCK_LOST: a core reset clears it. A loss sets it and a "
                   "core reset between chirps clears it. Then a chirp loses its tone in its last 40 usable samples, "
                   "so its bad count stops short of 64, and a core reset in the gap clears the count: the next "
                   "chirp, whose estimate no longer applies, acquires from ACQUIRE without a loss. Without the "
                   "reset that chirp would flag the loss.", 62)
    one = 200
    end = case.chirp(one, 2400, **SWEEP)
    lose_lock(case, one, 1200, BURST)
    case.status_read(TRACKER, end + 60, wait=True, note="LOCK_LOST set")
    cut = end + 400
    case.reset(cut, core=4)
    case.status_read(TRACKER, cut + 400, note="LOCK_LOST cleared by the core reset")

    two = cut + 800
    end = case.chirp(two, 2000, **SWEEP)
    case.status_read(TRACKER, two + 1500, note="locked")
    lose_lock(case, two, 2000 - 40, 40)
    case.status_read(TRACKER, end + 60, wait=True, note="locked, loss pending")
    cut = end + 300
    case.reset(cut, core=4)
    case.status_read(TRACKER, cut + 400, note="after the reset")
    three = cut + 800
    end = case.chirp(three, 2000, start_hz=SWEEP["start_hz"] + STEP_HZ, slope=SWEEP["slope"], curve=SWEEP["curve"])
    case.status_read(TRACKER, end + 60, wait=True, note="LOCK_LOST clear after the next chirp")

    trace = trace_of(case)
    losses = trace.lock_losses
    require(case, len(losses) == 1 and one + 1200 < losses[0] < one + 1200 + 256, f"losses at {losses}")
    require(case, any(three < c < end for c in trace.lock_times), "the third chirp does not lock")
    require(case, tracker_bits(case) == [(1, 1), (0, 0), (0, 1), (0, 1), (0, 0), (0, 1)],
            f"reads {tracker_bits(case)}")
    return case


def run_reset_control():
    """The second half of run_reset without its core reset: the pending loss is flagged in the next chirp."""
    case = opening("lock_lost_no_reset", 6400, "Release 1.6, LOCK_LOST: the control of lock_lost_reset. A chirp "
                   "loses its tone in its last 40 usable samples, and without a core reset the next chirp, whose "
                   "estimate no longer applies, flags the loss.", 63)
    two = 200
    end = case.chirp(two, 2000, **SWEEP)
    lose_lock(case, two, 2000 - 40, 40)
    case.status_read(TRACKER, end + 60, wait=True, note="locked, loss pending")
    three = end + 1000
    end = case.chirp(three, 2000, start_hz=SWEEP["start_hz"] + STEP_HZ, slope=SWEEP["slope"], curve=SWEEP["curve"])
    case.status_read(TRACKER, end + 60, wait=True, note="LOCK_LOST set in the next chirp")

    trace = trace_of(case)
    losses = trace.lock_losses
    require(case, len(losses) == 1 and three < losses[0] < three + 256, f"losses at {losses}")
    require(case, tracker_bits(case) == [(0, 1), (1, 1)], f"reads {tracker_bits(case)}")
    return case


def run_first_lock():
    """(d) No set at reset, at the first lock, or when a reset drops LOCKED."""
    case = opening("lock_lost_first_lock", 9600, "Release 1.6, LOCK_LOST: clear after reset, at the first lock and "
                   "after a core reset that drops LOCKED; then a loss sets it.", 64)
    case.status_read(TRACKER, 300, note="after reset")
    one = 600
    end = case.chirp(one, 2000, **SWEEP)
    case.status_read(TRACKER, one + 1000, note="first lock")
    case.status_read(TRACKER, end + 60, wait=True, note="after the chirp")
    cut = end + 300
    case.reset(cut, core=4)
    case.status_read(TRACKER, cut + 400, note="LOCKED dropped by the reset")
    two = cut + 800
    end = case.chirp(two, 2400, **SWEEP)
    case.status_read(TRACKER, two + 1000, note="first lock after the reset")
    lose_lock(case, two, 1200, BURST)
    case.status_read(TRACKER, end + 60, wait=True, note="LOCK_LOST set")

    trace = trace_of(case)
    losses = trace.lock_losses
    require(case, len(trace.lock_times) >= 2 and trace.lock_times[0] < one + 1000, f"locks at {trace.lock_times}")
    require(case, len(losses) == 1 and two + 1200 < losses[0] < two + 1200 + 256, f"losses at {losses}")
    require(case, tracker_bits(case) == [(0, 0), (0, 1), (0, 1), (0, 0), (0, 1), (1, 1)],
            f"reads {tracker_bits(case)}")
    return case


def run_chirp_end():
    """(e) A loss in a chirp's last 64 usable samples: flagged in the next chirp, or never when it pulls in."""
    case = opening("lock_lost_chirp_end", 12400, "Release 1.6, LOCK_LOST: a chirp whose tone steps in its last 40 "
                   "usable samples ends with LOCKED high and LOCK_LOST clear. When the next chirp cannot be pulled "
                   "in, it flags the loss after 24 more bad samples. When the tone of the next chirp is the one "
                   "of the estimate, the chirp pulls in before 64 bad samples and the loss is never flagged.", 65)
    # pulled in: the next chirp has the estimate's tone
    one = 200
    end = case.chirp(one, 2000, **SWEEP)
    lose_lock(case, one, 2000 - 40, 40)
    case.status_read(TRACKER, end + 60, wait=True, note="locked, loss pending")
    two = end + 600
    end = case.chirp(two, 2000, **SWEEP)
    case.status_read(TRACKER, two + 1000, note="pulled in, never flagged")
    case.status_read(TRACKER, end + 60, wait=True, note="never flagged")

    # flagged in the next chirp
    three = end + 600
    end = case.chirp(three, 2000, **SWEEP)
    lose_lock(case, three, 2000 - 40, 40)
    case.status_read(TRACKER, end + 60, wait=True, note="locked, loss pending")
    four = end + 600
    end = case.chirp(four, 2000, start_hz=SWEEP["start_hz"] + STEP_HZ, slope=SWEEP["slope"], curve=SWEEP["curve"])
    case.status_read(TRACKER, four + 1000, note="LOCK_LOST set in the next chirp")
    case.status_read(TRACKER, end + 60, wait=True, note="LOCK_LOST set")

    trace = trace_of(case)
    losses = trace.lock_losses
    usable = trace.usable
    require(case, len(losses) == 1 and four < losses[0] < four + 256, f"losses at {losses}")
    # the flagged loss: fewer than 64 usable samples of the first chirp after the step
    late = int(usable[three + 2000 - 40:three + 2000].sum())
    require(case, 0 < late < esu.LOSS_COUNT, f"{late} usable samples after the step")
    require(case, tracker_bits(case) == [(0, 1), (0, 1), (0, 1), (0, 1), (1, 1), (1, 1)],
            f"reads {tracker_bits(case)}")
    return case


def run_back_to_back():
    """(f) A STATUS_READ right after a CLEAR of bit 4, back to back in the executor, reads it cleared."""
    case = opening("lock_lost_back_to_back", 6800, "Release 1.6, LOCK_LOST: after a loss the bit reads set; two "
                   "commits hold the command queue, so the CLEAR of bit 4 and the TRACKER read behind it leave "
                   "the queue back to back, and the read returns the bit cleared.", 66)
    one = 200
    end = case.chirp(one, 2400, **SWEEP)
    lose_lock(case, one, 1200, BURST)
    t = end + 60
    case.status_read(TRACKER, t, wait=True, note="LOCK_LOST set")
    case.commit(0, t)
    case.commit(0, t)
    case.config_write(CLEAR, CLEAR_LOCK_LOST, t)
    case.status_read(TRACKER, t, note="read right after the clear")
    case.status_read(TRACKER, t + 700, wait=True, note="still clear")

    trace = trace_of(case)
    require(case, len(trace.lock_losses) == 1, f"losses at {trace.lock_losses}")
    require(case, tracker_bits(case) == [(1, 1), (0, 1), (0, 1)], f"reads {tracker_bits(case)}")
    return case


RUNS = [run_mid_chirp, run_reset, run_reset_control, run_first_lock, run_chirp_end, run_back_to_back]

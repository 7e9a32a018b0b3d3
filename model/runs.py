from model import esu_model as esu
from model.scenario import (BEAM_BIN, BEAM_ENABLE, BEAM_STATUS, CHIRP_LENGTH, CHIRP_MIN, CLEAR, ERROR_COUNT,
                            F0_HIGH, F0_LOW, GAP_MIN, IGNORED_COUNT, K_HIGH, K_LOW, LOOP_GAIN, OUTPUT_GAIN,
                            SCRATCH, TRACK_CTRL, TRACKER, Scenario, bin_value, entry)

SWEEP = dict(start_hz=45e6, slope=10e6, curve=0.3e6)
D_MAX = esu.D_MAX
TARGETS = esu.TARGETS


def opening(name, cycles, description, seed):
    scenario = Scenario(name, cycles, description, seed)
    scenario.reset(0, core=16, scen=16)
    return scenario


def bin_entries(scenario, bin_index, count, delays, amp=(500, 1200)):
    rng = scenario.rng
    words = []
    for index in range(count):
        words.append((bin_index * 8 + index,
                      entry(delays[index % len(delays)], int(rng.integers(-6000, 6000)), int(rng.integers(0, 4096)),
                            int(rng.integers(*amp)))))
    return words


def run_workload():
    case = opening("workload", 12700, "Every lane of every beam active at once over four chirps longer than the "
                   "history (2,200 samples), with bin stepping on two beams.", 11)
    case.chirp(40, 1200, **SWEEP)

    lists = {}
    bins = {}
    chirps = 4
    for beam in range(esu.BEAMS):
        step = {6: 1, 7: 31}.get(beam, 0)
        first = (5 * beam + 3) % 32
        bins[beam] = bin_value(first, step)
        visited = sorted({(first + step * k) % 32 for k in range(chirps)})
        lists[beam] = []
        for bin_index in visited:
            delays = [int(case.rng.integers(0, 16 * 200)) for _ in range(TARGETS)]
            lists[beam] += bin_entries(case, bin_index, TARGETS, delays, amp=(400, 1000))
    case.program(100, lists, bins=bins, gain=0, enable=0xFF)

    first = 2500
    for k in range(chirps):
        case.chirp(first + 2500 * k, 2200, **SWEEP)
    case.status_read(BEAM_STATUS, first + 2500 * chirps - 200, wait=True)
    case.status_read(TRACKER, first + 2500 * chirps - 180)
    return case


def run_delays():
    case = opening("delays", 16400, "Targets at delay 0, at small and fractional delays, across history word "
                   "boundaries and at D_MAX, with one beyond D_MAX and a fifth target setting OVERFLOW, then a "
                   "slope estimate with bits below bit 10 (GK 28) and targets whose k*d has bit 10 set.", 12)
    case.chirp(40, 1000, **SWEEP)

    tables = {
        0: [0, 5, 16, D_MAX],
        1: [127, 128, 129, 16 * 37 + 9],
        2: [D_MAX - 1, D_MAX + 1, D_MAX, 16 * 1000 + 8, 3000],
        3: [1, 2, 15, 17],
        4: [0, 0, 16 * 1792 - 16, 8],
        5: [100, 1000, 20000],
        6: [D_MAX + 100],
        7: [64, 640],
    }
    dopplers = {4: [32767, -32768, 0, 1200]}
    lists = {}
    for beam, delays in tables.items():
        lists[beam] = []
        for index, delay in enumerate(delays):
            doppler = dopplers.get(beam, [int(case.rng.integers(-3000, 3000))] * 8)[index % 4]
            word = entry(delay, doppler, int(case.rng.integers(0, 4096)), int(case.rng.integers(600, 1000)))
            lists[beam].append((index, word))
    case.program(100, lists, enable=0x7F)

    first = 1500
    spacing = 2700
    for k in range(3):
        case.chirp(first + spacing * k, 700, **SWEEP)
    case.status_read(BEAM_STATUS, first + spacing * 3 - 400, wait=True)

    # slope estimate with low bits
    # GK 28 makes bit 9 the lowest bit of the estimate that the first chirp
    # leaves. Every target of beam 7 has bit 10 of k*d set for the second
    # chirp, and each echo has one sample where dropping that bit of kd >>> 4
    # from F0 moves the table index.
    t = first + spacing * 3 - 200
    case.config_write(LOOP_GAIN, 0x001C0A04, t)
    fine = [(20494, -550, 536), (15454, 2118, 797), (21326, -2365, 188), (9774, -2874, 2396)]
    for index, (delay, doppler, phase) in enumerate(fine):
        case.list_write(7, index, entry(delay, doppler, phase, 1000), t)
    case.commit(7, t)
    case.config_write(BEAM_ENABLE, 0xFF, t)
    end = case.chirp(t + 400, 1500, **SWEEP)
    case.chirp(end + 300, 3000, **SWEEP)
    return case


STEEP_UP = dict(start_hz=45e6, slope=20e6, curve=0.3e6)
STEEP_DOWN = dict(start_hz=45e6, slope=-20e6, curve=0.3e6)


def run_chirps():
    case = opening("chirps", 22000, "Acquisition of a chirp from 45 MHz after reset, first samples of every chirp, "
                   "a down chirp on the model of an up chirp, alternating chirps with ALT, a chirp beyond the "
                   "step limit, step sums just beyond the limit on either side, and a tone near zero beat after "
                   "a core reset.", 13)
    lists = {}
    for beam in range(esu.BEAMS):
        delays = [0, 16 * (beam + 1), 16 * 8 * beam + 3, 16 * 90 + beam]
        lists[beam] = bin_entries(case, 0, TARGETS, delays, amp=(500, 1000))
    case.program(100, lists, enable=0xFF, gain=0)

    t = 1600
    plan = [(1200, STEEP_UP, ()), (1200, STEEP_UP, ((300, 3), (700, 7))), (1000, STEEP_DOWN, ()),
            (1200, STEEP_UP, ()), (1200, STEEP_DOWN, ()), (1200, STEEP_UP, ()), (1600, STEEP_DOWN, ())]
    gap = 300
    for index, (length, sweep, missing) in enumerate(plan):
        end = case.chirp(t, length, missing=missing, **sweep)
        middle = end + 60
        if index == 0:
            case.status_read(TRACKER, middle, wait=True)
        if index == 2:
            case.config_write(TRACK_CTRL, 1, middle, wait=True)
            case.config_read(TRACK_CTRL, middle)
        if index == 5:
            case.config_write(TRACK_CTRL, 0, middle, wait=True)
            case.config_write(CLEAR, 1, middle)
            case.status_read(TRACKER, middle + 200, wait=True)
        t = end + gap + (200 if index == 5 else 0)
    for address in (TRACKER, F0_LOW, F0_HIGH, K_LOW, K_HIGH, CHIRP_LENGTH):
        case.status_read(address, t - gap + 80, wait=address == TRACKER)

    # step sums just beyond the limit, positive and then negative
    # The lengths and slopes put the largest group sum of each chirp within
    # 256 of the limit, so one bit of the running sum decides STEP_LIMIT.
    case.config_write(CLEAR, 1, t - 100)
    end = case.chirp(t, 1262, start_hz=45e6, slope=20.1e6, curve=0.3e6)
    case.status_read(TRACKER, end + 60, wait=True)
    case.config_write(CLEAR, 1, end + 60)
    end = case.chirp(end + 300, 1269, start_hz=45e6, slope=-19.9e6, curve=0.3e6)
    case.status_read(TRACKER, end + 60, wait=True)

    # tone near zero beat after a core reset
    # The NCO settles about 21 units below the reference phase, at the edge of
    # the detector's dead zone, and stays on table entry 481 for hundreds of
    # samples at nearly full scale. Two LSBs of that entry then change the
    # detector output, so the phase 504.5/4096 must not be moved.
    quiet = end + 300
    case.reset(quiet, core=4)
    lists = {beam: bin_entries(case, 0, TARGETS, [0, 16 * 9, 16 * 31 + 5, 16 * 70], amp=(500, 1000))
             for beam in range(esu.BEAMS)}
    case.program(quiet + 60, lists, enable=0xFF, gain=0)
    end = case.chirp(quiet + 1500, 3000, start_hz=-1e3, amplitude=2000, phase=504.5 / 4096)
    for address in (TRACKER, F0_LOW, K_LOW):
        case.status_read(address, end + 80, wait=address == TRACKER)
    return case


def run_short():
    case = opening("short", 8000, "Chirp starts closer than CHIRP_MIN and starts during seeding, ignored and counted, "
                   "echoes cut at the chirp end and at the next start, IGNORED_COUNT read right after its clear, "
                   "GAP_MIN and CHIRP_MIN changes, and a one-sample chirp.", 14)
    case.chirp(40, 500, **SWEEP)
    lists = {beam: bin_entries(case, 0, TARGETS, [0, 16 * 3, 16 * 20 + 5, 16 * 50 + beam], amp=(600, 1000))
             for beam in range(4)}
    case.program(100, lists, enable=0x0F)

    # default CHIRP_MIN 256
    t = 1000
    case.chirp(t, 100, **SWEEP)
    for offset in (110, 150, 190, 230):
        case.chirp(t + offset, 16 if offset == 230 else 30, **SWEEP)
    b = t + 256
    case.chirp(b, 120, **SWEEP)
    case.chirp(b + 255, 30, **SWEEP)
    d = b + 300
    case.chirp(d, 200, **SWEEP)
    e = d + 400
    case.chirp(e, 280, **SWEEP)
    case.chirp(e + 300, 200, **SWEEP)
    t = e + 600
    case.status_read(IGNORED_COUNT, t, wait=True)
    case.status_read(CHIRP_LENGTH, t)

    # CHIRP_MIN at its floor of L_SEED
    case.config_write(CHIRP_MIN, 0, t)
    case.config_read(CHIRP_MIN, t)
    g = t + 300
    case.chirp(g, 40, **SWEEP)
    h = g + 64
    case.chirp(h, 45, **SWEEP)
    case.chirp(h + 63, 20, **SWEEP)
    j = h + 100
    case.chirp(j, 50, **SWEEP)
    k = j + 65
    case.chirp(k, 300, **SWEEP)
    t = k + 500
    case.status_read(IGNORED_COUNT, t, wait=True)
    # a second commit holds the queue, so the clear and the read leave it back to back
    case.commit(0, t)
    case.commit(0, t)
    case.config_write(CLEAR, 4, t)
    case.status_read(IGNORED_COUNT, t)
    case.status_read(IGNORED_COUNT, t + 200, wait=True)
    t += 500

    # GAP_MIN 20 keeps gaps of 12 and 19 inside one chirp
    case.config_write(GAP_MIN, 20, t)
    case.config_read(GAP_MIN, t)
    case.config_write(CHIRP_MIN, 256, t)
    m = t + 300
    case.chirp(m, 600, missing=((150, 12), (400, 19)), **SWEEP)
    t = m + 700
    case.status_read(CHIRP_LENGTH, t, wait=True)
    case.config_write(GAP_MIN, 3, t)
    case.config_read(GAP_MIN, t)

    # a gap of GAP_MIN ends a chirp and the next sample starts one
    n = t + 300
    case.chirp(n, 400, missing=((100, 7), (300, 8)), **SWEEP)
    t = n + 600
    case.status_read(CHIRP_LENGTH, t, wait=True)
    case.status_read(IGNORED_COUNT, t)
    case.config_write(CHIRP_MIN, 64, t)

    # one-sample chirp
    o = t + 300
    case.chirp(o, 1, **SWEEP)
    case.chirp(o + 100, 200, **SWEEP)
    case.status_read(CHIRP_LENGTH, o + 20)
    return case


def run_saturation():
    case = opening("saturation", 5500, "Output gain 0, 2 and 7 with lanes summing beyond full scale, rounding of "
                   "small amplitudes, SATURATED set, read, cleared and read at once after the clear.", 15)
    case.chirp(40, 500, **SWEEP)
    def same(delay, amp, phase=0):
        return entry(delay, 0, phase, amp)

    lists = {
        0: [(i, same(0, 4095)) for i in range(4)],
        1: [(0, same(16, 4095))],
        2: [(0, same(32, 2048, 0)), (1, same(32, 2048, 2048))],
        3: bin_entries(case, 0, TARGETS, [0, 40, 80, 120], amp=(1000, 1024)),
        4: [(0, same(5, 512, 100))],
        5: [(0, same(0, 1, 0)), (1, same(100, 1, 1024))],
        6: [(0, same(0, 0)), (1, same(16, 0))],
        7: [(i, entry(16 * i, 300 * i, 0, 2047)) for i in range(4)],
    }
    case.program(100, lists, enable=0xFF, gain=0)

    t = 1200
    for gain in (0, 2, 7):
        case.chirp(t, 500, **SWEEP)
        later = t + 700
        case.status_read(BEAM_STATUS, later, wait=True)
        case.config_write(CLEAR, 8, later)
        case.status_read(BEAM_STATUS, later)
        case.status_read(BEAM_STATUS, later + 250, wait=True)
        case.config_write(OUTPUT_GAIN, {0: 2, 2: 7, 7: 0}[gain], later)
        case.config_read(OUTPUT_GAIN, later)
        t += 1300
    return case


def run_link():
    case = opening("link", 4200, "Reset defaults of every register, malformed and unknown packets with their "
                   "error responses and ERROR_COUNT, and every configuration register written and read back.", 16)
    t = 60
    for address in list(range(0x00, 0x07)) + list(range(0x08, 0x10)) + [0x10]:
        case.config_read(address, t)
    t = 700
    for address in range(0x00, 0x09):
        case.status_read(address, t)

    # malformed and unknown packets
    t = 900
    for opcode, count in ((1, 2), (1, 4), (1, 1), (2, 2), (3, 1), (3, 3), (4, 2), (5, 2)):
        case.raw(opcode, count, t, address=0x02)
    for opcode, count in ((0x00, 1), (0x06, 2), (0x7F, 5), (0x81, 1), (0xFF, 3)):
        case.raw(opcode, count, t)
    case.list_write(8, 0, entry(0), t)
    case.commit(0xFF, t)
    case.config_write(0x07, 1, t)
    case.config_write(0x11, 1, t)
    case.config_read(0x07, t)
    case.config_read(0xFF, t)
    case.status_read(0x09, t)
    case.status_read(0xFF, t)
    case.status_read(ERROR_COUNT, t)
    case.config_write(CLEAR, 2, t)
    case.status_read(ERROR_COUNT, t)
    case.raw(0x10, 2, t)
    case.status_read(ERROR_COUNT, t)

    # every register written and read back
    t = 1800
    writes = [(GAP_MIN, 5), (GAP_MIN, 40), (GAP_MIN, 20), (CHIRP_MIN, 10), (CHIRP_MIN, 64), (CHIRP_MIN, 65535),
              (CHIRP_MIN, 1000), (LOOP_GAIN, 0xFFFFFFFF), (LOOP_GAIN, 0x00110A04), (TRACK_CTRL, 0xFFFFFFFF),
              (TRACK_CTRL, 0), (BEAM_ENABLE, 0x1A5), (OUTPUT_GAIN, 0xFF), (OUTPUT_GAIN, 3), (SCRATCH, 0xDEADBEEF),
              (SCRATCH, 0x12345678)]
    writes += [(BEAM_BIN + beam, 0xFFFFFFFF if beam == 0 else bin_value(3 * beam, beam + 20)) for beam in range(8)]
    writes += [(CLEAR, 0xFFFFFFFF)]
    for address, data in writes:
        case.config_read(address, t)
        case.config_write(address, data, t)
        case.config_read(address, t)

    # one list write and commit
    t = 3000
    case.list_write(3, 17, entry(100, -5, 7, 99, reserved=0xA5), t)
    case.commit(3, t)
    case.status_read(BEAM_STATUS, t + 800, wait=True)
    case.status_read(TRACKER, t + 800)
    return case


def run_lists():
    case = opening("lists", 12300, "Commits to beam 0 swept across the seed read of fourteen chirps, each followed by "
                   "a list write, two partial updates of beam 1, and lists cleared by a core reset.", 17)
    case.chirp(40, 400, **SWEEP)
    lists = {beam: bin_entries(case, 0, TARGETS, [0, 16 * 7 + 3, 16 * 25, 16 * 60 - 1], amp=(500, 900))
             for beam in range(esu.BEAMS)}
    case.program(100, lists, enable=0xFF)

    first = 1600
    spacing = 550
    rng = case.rng

    def rewrite(index, at):
        word = entry(int(rng.integers(0, 16 * 60)), int(rng.integers(-4000, 4000)), int(rng.integers(0, 4096)),
                     int(rng.integers(300, 1000)))
        case.list_write(0, index % TARGETS, word, at)

    rewrite(0, 1400)
    for k in range(1, 15):
        start = first + spacing * (k - 1)
        case.chirp(start, 300, **SWEEP)
        early = start + esu.T_BC - 19 + (k - 1)
        case.commit(0, early, segment=k, note=f"commit across seed read {k}")
        rewrite(k, early + 1)

        # two partial updates of beam 1
        if k == 3:
            case.list_write(1, 0, entry(16 * 11, 500, 1000, 800), start + 300)
            case.list_write(1, 1, entry(16 * 40 + 9, -700, 3000, 700), start + 300)
            case.commit(1, start + 300)
        if k == 5:
            case.list_write(1, 2, entry(16 * 2, 0, 2000, 600), start + 300)
            case.commit(1, start + 300)

    # cleared lists after a core reset
    quiet = first + spacing * 14 + 1000
    case.reset(quiet, core=4)
    case.list_write(2, 1, entry(16 * 5, 100, 10, 900), quiet + 60)
    case.commit(2, quiet + 60)
    case.config_write(BEAM_ENABLE, 0x04, quiet + 60)
    case.chirp(quiet + 800, 300, **SWEEP)
    case.chirp(quiet + 1300, 300, **SWEEP)
    return case


def run_reset_core():
    case = opening("reset_core", 7400, "Core reset alone at its minimum length during echoes and link reads, with "
                   "lanes on a slope estimate whose lowest set bit is bit 15, then defaults seen at the outputs: "
                   "GAP_MIN, CHIRP_MIN, gains, ALT, bins and cleared lists.", 18)
    case.chirp(40, 800, **SWEEP)
    lists = {}
    bins = {}
    for beam in range(esu.BEAMS):
        lists[beam] = bin_entries(case, 0, TARGETS, [0, 16 * 12, 16 * 33, 16 * 51], amp=(400, 800))
        if beam % 2:
            lists[beam] += bin_entries(case, 5, TARGETS, [0, 16 * 9, 16 * 30 + 1, 16 * 70], amp=(400, 800))
            bins[beam] = bin_value(5)
    case.program(100, lists, bins=bins, gain=2, enable=0xFF)
    for address, data in ((GAP_MIN, 20), (CHIRP_MIN, 100), (LOOP_GAIN, 0x00150A04)):
        case.config_write(address, data, 1980)

    # GK 21 makes bit 15 the lowest bit that a slope estimate can have, and
    # this length of the first chirp sets it. The lanes of the second chirp
    # then carry out of the low half of their frequency on every other sample.
    # ALT is set only once the second chirp has taken that estimate.
    one = 2300
    case.chirp(one, 803, **SWEEP)
    two = one + 1100
    end = case.chirp(two, 800, **SWEEP)
    case.config_write(TRACK_CTRL, 1, two + 300)

    # reads in flight when the core reset starts
    cut = end + 50
    for k in range(10):
        at = cut - 45 + 6 * k
        if k % 3 == 0:
            case.config_write(SCRATCH, 0x1000 + k, at, harmless=True)
        elif k % 3 == 1:
            case.status_read(TRACKER, at, harmless=True)
        else:
            case.config_read(LOOP_GAIN, at, harmless=True)
    case.reset(cut, core=4)
    case.config_read(SCRATCH, cut + 2, harmless=True)

    # only entry 1 of bins 0 and 5 is written again
    again = cut + 200
    for beam in range(esu.BEAMS):
        case.list_write(beam, 1, entry(16 * 4 + beam, 200 * beam, 64 * beam, 700), again)
        if beam % 2:
            case.list_write(beam, 5 * 8 + 1, entry(16 * 9 + beam, -200 * beam, 32 * beam, 600), again)
    for beam in range(esu.BEAMS):
        case.commit(beam, again)
    case.config_write(BEAM_ENABLE, 0xFF, again)

    three = cut + 1100
    case.chirp(three, 800, missing=((150, 12),), **SWEEP)
    case.chirp(three + 1100, 800, **SWEEP)
    return case


def run_reset_scen():
    case = opening("reset_scen", 6800, "Scenario reset alone at its minimum length during echoes and link traffic: "
                   "outputs run on, no stale response, then a list update.", 19)
    case.chirp(40, 800, **SWEEP)
    lists = {beam: bin_entries(case, 0, TARGETS, [0, 16 * 5, 16 * 22 + 7, 16 * 48], amp=(500, 900))
             for beam in range(esu.BEAMS)}
    case.program(100, lists, gain=1, enable=0xFF)

    one = 1600
    case.chirp(one, 900, **SWEEP)
    two = one + 1200
    case.chirp(two, 900, **SWEEP)

    # harmless traffic around the reset, in the middle of the second echo
    cut = two + 400
    for k in range(12):
        at = cut - 50 + 6 * k
        choice = k % 4
        if choice == 0:
            case.config_write(SCRATCH, 0x2000 + k, at, harmless=True)
        elif choice == 1:
            case.config_write(OUTPUT_GAIN, 1, at, harmless=True)
        elif choice == 2:
            beam = k % esu.BEAMS
            address, word = lists[beam][1]
            case.list_write(beam, address, word, at, harmless=True)
        else:
            case.status_read(IGNORED_COUNT, at, harmless=True)
    case.reset(cut, scen=9)
    case.config_read(SCRATCH, cut + 2, harmless=True)

    # list update after the reset
    after = cut + 300
    for beam in range(esu.BEAMS):
        case.list_write(beam, 2, entry(16 * (3 + beam), -300 * beam, 400, 900), after)
    for beam in range(esu.BEAMS):
        case.commit(beam, after)
    case.config_read(OUTPUT_GAIN, after)
    three = two + 1700
    case.chirp(three, 900, **SWEEP)
    return case


def run_reset_both():
    case = opening("reset_both", 8800, "Core and scenario resets at their minimum lengths, overlapping at offsets "
                   "from -12 to +12 cycles across link transfers, then reprogramming and echoes.", 20)
    case.chirp(40, 800, **SWEEP)
    lists = {beam: bin_entries(case, 0, TARGETS, [0, 16 * 6, 16 * 19 + 11, 16 * 41], amp=(500, 900))
             for beam in range(esu.BEAMS)}
    case.program(100, lists, enable=0xFF)
    one = 1600
    end = case.chirp(one, 800, **SWEEP)

    # the first reset cuts the echo of that chirp
    t = end + 60
    offsets = ((-12, -8), (-6, -5), (-2, -3), (0, -1), (3, 0), (7, 2), (12, 4))
    for scen_offset, link_offset in offsets:
        case.config_write(SCRATCH, 0x3000 + scen_offset + 16, t + link_offset, harmless=True)
        case.status_read(TRACKER, t + link_offset + 3, harmless=True)
        case.reset(t, core=4, scen=9, scen_at=t + scen_offset)
        t += 300

    again = t
    lists = {beam: bin_entries(case, 0, TARGETS, [0, 16 * 2, 16 * 27, 16 * 44 + 5], amp=(500, 900))
             for beam in range(esu.BEAMS)}
    case.program(again, lists, enable=0xFF)
    two = again + 1600
    case.chirp(two, 800, **SWEEP)
    case.chirp(two + 1100, 800, **SWEEP)
    return case


RUNS = [run_workload, run_delays, run_chirps, run_short, run_lists, run_link, run_reset_core, run_reset_scen,
        run_reset_both, run_saturation]

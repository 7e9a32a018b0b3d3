import math
import unittest

import numpy as np

from model import esu_model as esu
from model.runs import run_chirps, run_reset_core
from model.scenario import Scenario, entry


def cycles_of(value, bits=32):
    return value / 2.0 ** bits


def wrapped(value):
    return (value + 0.5) % 1.0 - 0.5


class Tables(unittest.TestCase):
    def test_quarter_wave(self):
        for i in (0, 1, 511, 1022, 1023):
            self.assertEqual(esu.QUARTER[i], math.floor(8191 * math.sin(2 * math.pi * (i + 0.5) / 4096) + 0.5))

    def test_sine_and_cosine(self):
        angle = 2 * math.pi * (np.arange(4096) + 0.5) / 4096
        self.assertLessEqual(np.abs(esu.SINE - 8191 * np.sin(angle)).max(), 0.5)
        self.assertLessEqual(np.abs(esu.COSINE - 8191 * np.cos(angle)).max(), 0.5)

    def test_table_rounding_margin(self):
        # floor(x + 0.5) must not depend on the last bits of the float
        atan = [4096 / (2 * math.pi) * math.atan2(b, a + 16.5) for a in range(16) for b in range(32)]
        sine = [8191 * math.sin(2 * math.pi * (i + 0.5) / 4096) for i in range(1024)]
        self.assertGreater(min(abs(v % 1 - 0.5) for v in atan + sine), 1e-6)


class PhaseDetector(unittest.TestCase):
    def test_against_atan2(self):
        rng = np.random.default_rng(1)
        worst = 0.0
        for _ in range(20000):
            angle = rng.uniform(0, 2 * math.pi)
            radius = rng.uniform(64, 23000)
            zi = int(round(radius * math.cos(angle)))
            zq = int(round(radius * math.sin(angle)))
            e = esu.phase_detect(zi, zq)
            reference = math.atan2(zq, zi) * 4096 / (2 * math.pi)
            worst = max(worst, abs((e - reference + 2048) % 4096 - 2048))
        # five bits of each operand resolve the angle to about 1/16 radian
        self.assertLess(worst, 44)

    def test_axes_and_zero(self):
        self.assertEqual(esu.phase_detect(0, 0), 0)
        self.assertEqual(esu.phase_detect(1000, 0), 0)
        self.assertEqual(esu.phase_detect(0, 1000), 1024)
        self.assertEqual(esu.phase_detect(-1000, 0), -2048)
        self.assertEqual(esu.phase_detect(0, -1000), -1024)
        # x = y reads atan2(31, 31.5), five units short of 1/8 cycle
        self.assertEqual(esu.phase_detect(1000, 1000), 507)

    def test_mix_removes_nco_phase(self):
        for phase in range(0, 1 << 32, 0x0F0F0F0F):
            angle = 2 * math.pi * cycles_of(phase)
            ri = int(round(2000 * math.cos(angle + 0.3)))
            rq = int(round(2000 * math.sin(angle + 0.3)))
            zi, zq = esu.mix(ri, rq, phase)
            error = esu.phase_detect(zi, zq) / 4096
            self.assertLess(abs(wrapped(error - 0.3 / (2 * math.pi))), 0.012)


class Accumulators(unittest.TestCase):
    def test_lane_phase_matches_stepping(self):
        rng = np.random.default_rng(2)
        for _ in range(20):
            p0 = int(rng.integers(0, 1 << 32))
            f0 = int(rng.integers(0, 1 << 48))
            k = int(rng.integers(-(1 << 34), 1 << 34)) & esu.M48
            phase = esu.lane_phase(p0, f0, k, 300)
            p, f = p0, f0
            for n in range(300):
                self.assertEqual(phase[n], p)
                p, f = esu.nco_step(p, f, k)

    def test_lane_phase_closed_form(self):
        f0 = int(0.05 * 2 ** 48)
        k = int(1.2e-5 * 2 ** 48)
        phase = esu.lane_phase(0, f0, k, 4000)
        n = np.arange(4000)
        exact = (f0 * n + k * n * n / 2) / 2 ** 48
        truncation = np.abs(wrapped(phase / 2 ** 32 - exact)).max()
        self.assertLess(truncation, 4000 * 2.0 ** -31)

    def test_restart_state(self):
        f0 = int(0.031 * 2 ** 48)
        k = -int(2.1e-5 * 2 ** 48) & esu.M48
        p, f, kk = esu.restart_state(f0, k)
        k_signed = esu.signed(k, 48)
        self.assertAlmostEqual(cycles_of(p), (4 * f0 + 8 * k_signed) / 2 ** 48 % 1.0, places=8)
        self.assertEqual(f, (f0 + 4 * k_signed) & esu.M48)
        self.assertEqual(kk, k)


class SeedUnit(unittest.TestCase):
    def test_seed_against_float(self):
        rng = np.random.default_rng(3)
        for _ in range(200):
            f0 = int(rng.uniform(-0.2, 0.2) * 2 ** 48)
            k = int(rng.uniform(-3e-5, 3e-5) * 2 ** 48)
            delay = int(rng.integers(0, esu.D_MAX + 1))
            phase = int(rng.integers(0, 4096))
            doppler = int(rng.integers(-32768, 32768))
            p0, start_f, start_k = esu.seed_state(f0 & esu.M48, k & esu.M48, delay, doppler, phase)
            d = delay / 16
            expected = phase / 4096 - f0 / 2 ** 48 * d + k / 2 ** 48 * d * d / 2
            self.assertLess(abs(wrapped(cycles_of(p0) - expected)), 1e-6)
            expected_f = f0 / 2 ** 48 - k / 2 ** 48 * d + doppler / 2 ** 20
            self.assertLess(abs(wrapped(esu.signed(start_f, 48) / 2 ** 48 - expected_f)), 1e-9)
            self.assertEqual(start_k, k & esu.M48)

    def test_lane_follows_delayed_chirp(self):
        f0 = int(0.05 * 2 ** 48)
        k = int(1.2e-5 * 2 ** 48)
        delay = 16 * 300 + 7
        p0, start_f, start_k = esu.seed_state(f0, k, delay, 1000, 100)
        phase = esu.lane_phase(p0, start_f, start_k, 1500)
        n = np.arange(1500)
        t = n - delay / 16
        model = f0 / 2 ** 48 * t + k / 2 ** 48 * t * t / 2
        expected = 100 / 4096 + 1000 / 2 ** 20 * n + model
        self.assertLess(np.abs(wrapped(phase / 2 ** 32 - expected)).max(), 2e-4)

    def test_target_selection(self):
        state = esu.BeamState()
        words = [entry(10), entry(esu.D_MAX + 1), entry(20, valid=False), entry(30), entry(esu.D_MAX),
                 entry(40), entry(50), entry(60)]
        for address, word in enumerate(words):
            state.write(address, word)
        state.swap()
        targets, overflow = state.seed()
        self.assertEqual([t["delay"] for t in targets], [10, 30, esu.D_MAX, 40, 50, 60][:esu.TARGETS])
        self.assertTrue(overflow)


class History(unittest.TestCase):
    def test_interpolation(self):
        residual = np.zeros(4096, dtype=np.int64)
        residual[100:100 + 2000] = (np.arange(2000) * 37) % 65536 - 32768
        value, t, begun = esu.history_residual(residual, 100, 16 * 10 + 3, 400)
        for n in (11, 17, 18, 200):
            tt = 16 * n - (16 * 10 + 3)
            m, u = tt >> 7, tt & 127
            point = residual[100 + 8 * m]
            step = esu.signed(residual[100 + 8 * m + 8] - point, 16)
            self.assertEqual(value[n], esu.signed(point + ((step * u) >> 7), 16))
        self.assertFalse(begun[9])
        self.assertTrue(begun[11])


class Output(unittest.TestCase):
    def test_rounding_and_saturation(self):
        total = np.array([0, 2047, 2048, -2048, -2049, 40000000, -40000000])
        value, clipped = esu.round_output_vector(total, np.zeros(7, dtype=np.int64))
        self.assertEqual(value.tolist(), [0, 0, 1, 0, -1, 8191, -8192])
        self.assertEqual(clipped.tolist(), [False] * 5 + [True, True])


class Link(unittest.TestCase):
    def test_decode_errors(self):
        self.assertEqual(esu.decode([0x01000000, 1])["error"], 2)
        self.assertEqual(esu.decode([0x07000000])["error"], 1)
        self.assertEqual(esu.decode([0x02080000])["error"], 3)
        self.assertEqual(esu.decode([0x04000007])["error"], 3)
        self.assertEqual(esu.decode([0x05000009])["error"], 3)
        self.assertEqual(esu.decode([0x04000010])["error"], 0)

    def test_defaults_read_back(self):
        scenario = Scenario("defaults", 2000, "", 1)
        scenario.reset(0, core=16, scen=16)
        for address in (0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x08, 0x0F, 0x10):
            scenario.config_read(address, 100)
        result = esu.simulate(scenario)
        values = [word for last, word in result["responses"] if last]
        gains = esu.CONFIG_RESET["gp"] | (esu.CONFIG_RESET["gf"] << 8) | (esu.CONFIG_RESET["gk"] << 16)
        self.assertEqual(values, [8, 256, gains, 0, 0, 0, 0, 0, 0, 0])

    def test_read_after_clear(self):
        scenario = Scenario("clear", 3000, "", 2)
        scenario.reset(0, core=16, scen=16)
        scenario.chirp(40, 300, 45e6, 10e6, 0.3e6)
        scenario.list_write(0, 0, entry(0, 0, 0, 4095), 100)
        scenario.list_write(0, 1, entry(0, 0, 0, 4095), 100)
        scenario.commit(0, 100)
        scenario.config_write(0x04, 0x01, 100)
        scenario.config_write(0x05, 7, 100)
        scenario.chirp(1000, 500, 45e6, 10e6, 0.3e6)
        scenario.status_read(0x01, 1900, wait=True)
        scenario.config_write(0x10, 8, 1900)
        scenario.status_read(0x01, 1900)
        result = esu.simulate(scenario)
        self.assertEqual(result["violations"], [])
        words = [word for last, word in result["responses"]]
        reads = [words[i + 1] for i in range(len(words) - 1) if words[i] >> 24 == 0x85]
        self.assertEqual(reads, [0b1010, 0b1000])


class Tracker(unittest.TestCase):
    def test_acquires_tone_at_45_mhz(self):
        cycles = 1200
        valid = np.zeros(cycles, dtype=bool)
        valid[100:1100] = True
        n = np.arange(1000)
        angle = 2 * math.pi * 0.05 * n
        ref_i = np.zeros(cycles, dtype=np.int64)
        ref_q = np.zeros(cycles, dtype=np.int64)
        ref_i[100:1100] = np.round(1500 * np.cos(angle))
        ref_q[100:1100] = np.round(1500 * np.sin(angle))
        config = {name: np.full(cycles, esu.CONFIG_RESET[name], dtype=np.int64) for name in esu.TRACKER_FIELDS}
        trace = esu.run_tracker(valid, ref_i, ref_q, np.zeros(cycles, dtype=bool), config, esu.DEFAULT_POLICY)
        self.assertEqual(trace.track_entries, [100 + 20])
        self.assertTrue(trace.locked[1099])
        frequency = trace.nco_frequency[1090] / 2 ** 48
        # the detector reads angles below about 0.01 cycle as zero, so a clean
        # tone leaves the frequency wandering by a few 1e-5 cycle per sample
        self.assertLess(abs(frequency - 0.05), 1e-4)


class Lane(unittest.TestCase):
    def test_against_stepping(self):
        rng = np.random.default_rng(4)
        residual = np.zeros(6000, dtype=np.int64)
        residual[200:2200] = np.cumsum(rng.integers(-300, 300, 2000)) % 65536
        residual = ((residual + 32768) & 0xFFFF) - 32768
        chirp = dict(start=200, f0=int(0.04 * 2 ** 48), k=-int(1.1e-5 * 2 ** 48) & esu.M48, length=1500)
        target = dict(delay=16 * 57 + 9, doppler=-1234, phase=777, amp=3000)
        part_i, part_q, live = esu.lane_contribution(residual, chirp, target, 1700)
        p, f, k = esu.seed_state(chirp["f0"], chirp["k"], target["delay"], target["doppler"], target["phase"])
        for n in range(1700):
            t = 16 * n - target["delay"]
            expected_i = expected_q = 0
            if 0 <= t < 16 * chirp["length"]:
                m, u = t >> 7, t & 127
                point = int(residual[200 + 8 * m])
                step = esu.signed(int(residual[200 + 8 * m + 8]) - point, 16)
                ri = esu.signed(point + ((step * u) >> 7), 16)
                theta = ((p + (ri << 16)) & esu.M32) >> 20
                expected_i = 3000 * esu.COSINE_LIST[theta]
                expected_q = 3000 * esu.SINE_LIST[theta]
            self.assertEqual((part_i[n], part_q[n]), (expected_i, expected_q), n)
            p, f = esu.nco_step(p, f, k)


class EndToEnd(unittest.TestCase):
    def test_echo_follows_reference(self):
        scenario = Scenario("echo", 7000, "", 5)
        scenario.reset(0, core=16, scen=16)
        scenario.chirp(40, 1500, 45e6, 10e6, 0.3e6)
        delays = [0, 16 * 100 + 5, 16 * 333 + 11, esu.D_MAX]
        dopplers = [0, 0, 2000, 0]
        for beam, delay in enumerate(delays):
            scenario.list_write(beam, 0, entry(delay, dopplers[beam], 0, 2000), 100)
            scenario.commit(beam, 100)
        scenario.config_write(0x04, 0x0F, 100)
        start = 2000
        scenario.chirp(start, 2500, 45e6, 10e6, 0.3e6)
        result = esu.simulate(scenario)
        self.assertEqual(result["violations"], [])
        angle = np.unwrap(np.angle(scenario.ref_i[start:start + 2500] + 1j * scenario.ref_q[start:start + 2500]))
        angle /= 2 * math.pi
        for beam, delay in enumerate(delays):
            out = result["out_i"][beam] + 1j * result["out_q"][beam]
            lag = delay / 16
            self.assertEqual(np.nonzero(out[start + esu.BEAM_LATENCY:])[0][0], math.ceil(lag))
            n = np.arange(math.ceil(lag) + 300, 2499 + int(lag))
            n = n[start + esu.BEAM_LATENCY + n < 7000]
            reference = np.interp(n - lag, np.arange(2500), angle) + dopplers[beam] / 2 ** 20 * n
            error = wrapped(np.angle(out[start + esu.BEAM_LATENCY + n]) / (2 * math.pi) - reference)
            self.assertLess(np.sqrt(np.mean(error ** 2)), 0.01)
            self.assertLess(np.abs(error).max(), 0.02)


class Runs(unittest.TestCase):
    # the bench relies on these margins to catch single-bit faults, and a
    # change earlier in the run (one more random draw) can move them
    def test_chirps_run_margins(self):
        trace = esu.simulate(run_chirps())["trace"]
        residual = trace.residual

        # largest step sum of the two chirps placed at the limit
        for chirp, sign in zip(trace.chirps[7:9], (1, -1)):
            start = chirp["start"]
            sums = []
            for last in range(start + 8, chirp["end"], 8):
                steps = [esu.signed(residual[c] - residual[c - 1], 16) for c in range(last - 7, last + 1)]
                sums.append(sum(steps) * sign)
            beyond = max(sums) - (32767 if sign > 0 else 32768)
            self.assertTrue(0 < beyond < 256, beyond)

        # NCO on table entry 481, with the detector at the edge of its dead zone
        chirp = trace.chirps[-1]
        span = slice(chirp["start"], chirp["end"])
        index = (trace.nco_phase[span] >> 20) & 1023
        on_entry = np.isin(index, (481, 542)) & trace.usable[span]
        self.assertGreater(on_entry.sum(), 200)
        self.assertGreater((on_entry & (trace.error[span] != 0)).sum(), 10)

    def test_reset_core_slope(self):
        # with bits 15:0 of the slope at 0x8000 a lane's frequency carries on
        # every other sample, so a fault in bit 15 shows within a few hundred
        # samples
        scenario = run_reset_core()
        result = esu.simulate(scenario)
        cut = esu.reset_runs(scenario.core_rst_n == 0)[-1][0]
        chirp = [c for c in result["trace"].chirps if c["start"] < cut][-1]
        self.assertEqual(chirp["k"] & 0xFFFF, 0x8000)
        self.assertGreater(result["live"][cut - 100:cut].min(), 0)

    def test_outputs_checked_after_reset(self):
        scenario = run_reset_core()
        result = esu.simulate(scenario)
        for asserted, released in esu.reset_runs(scenario.core_rst_n == 0):
            quiet = slice(asserted + esu.MUTE_LATENCY, released + 200)
            self.assertFalse(result["check"][asserted:asserted + esu.MUTE_LATENCY].any())
            self.assertTrue(result["check"][quiet].all())
            self.assertFalse(any(result["words"][quiet]))


if __name__ == "__main__":
    unittest.main()

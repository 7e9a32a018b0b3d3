import numpy as np

SAMPLE_RATE = 900e6


def chirp_samples(length, start_hz, slope_hz_per_us=0.0, curve_hz=0.0, amplitude=1600, noise=3.0,
                  rng=None, phase=0.0):
    """Complex beat samples of one chirp, 12-bit quantized.

    The frequency is start + slope*t + curve*(t/T)^2 over the chirp length T,
    so curve_hz is the departure from a linear sweep at the chirp end.
    """
    n = np.arange(length, dtype=np.float64)
    f0 = start_hz / SAMPLE_RATE
    k = slope_hz_per_us * 1e6 / SAMPLE_RATE ** 2
    q = curve_hz / SAMPLE_RATE / max(length, 1) ** 2
    cycles = phase + f0 * n + k * n * n / 2 + q * n ** 3 / 3
    angle = 2 * np.pi * cycles
    i = amplitude * np.cos(angle)
    q_part = amplitude * np.sin(angle)
    if noise and rng is not None:
        i = i + rng.normal(0.0, noise, length)
        q_part = q_part + rng.normal(0.0, noise, length)
    i = np.clip(np.round(i), -2048, 2047).astype(np.int64)
    q_part = np.clip(np.round(q_part), -2048, 2047).astype(np.int64)
    return i, q_part

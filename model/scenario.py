import numpy as np

from model import esu_model as esu
from model.signals import chirp_samples

M32 = (1 << 32) - 1

SCRATCH = 0x06
CLEAR = 0x10
GAP_MIN = 0x00
CHIRP_MIN = 0x01
LOOP_GAIN = 0x02
TRACK_CTRL = 0x03
BEAM_ENABLE = 0x04
OUTPUT_GAIN = 0x05
BEAM_BIN = 0x08

TRACKER = 0x00
BEAM_STATUS = 0x01
ERROR_COUNT = 0x02
IGNORED_COUNT = 0x03
F0_LOW = 0x04
F0_HIGH = 0x05
K_LOW = 0x06
K_HIGH = 0x07
CHIRP_LENGTH = 0x08


def entry(delay, doppler=0, phase=0, amp=1024, valid=True, reserved=0):
    return ((int(valid) << 63) | ((delay & 0x7FFF) << 48) | ((doppler & 0xFFFF) << 32)
            | ((phase & 0xFFF) << 20) | ((amp & 0xFFF) << 8) | (reserved & 0xFF))


def bin_value(bin_index, step=0):
    return (bin_index & 31) | ((step & 31) << 8)


class Scenario:
    def __init__(self, name, cycles, description, seed):
        self.name = name
        self.cycles = cycles
        self.description = description
        self.rng = np.random.default_rng(seed)
        self.valid = np.zeros(cycles, dtype=bool)
        self.ref_i = np.zeros(cycles, dtype=np.int64)
        self.ref_q = np.zeros(cycles, dtype=np.int64)
        self.core_rst_n = np.ones(cycles, dtype=np.int64)
        self.scen_rst_n = np.ones(cycles, dtype=np.int64)
        self.packets = []
        self.tags = 0
        self.chirp_log = []

    # stimulus

    def reset(self, at, core=None, scen=None, scen_at=None):
        if core:
            self.core_rst_n[at:at + core] = 0
        if scen:
            first = at if scen_at is None else scen_at
            self.scen_rst_n[first:first + scen] = 0

    def chirp(self, at, length, start_hz, slope=0.0, curve=0.0, amplitude=1600, noise=3.0, missing=(), phase=None):
        phase = self.rng.random() if phase is None else phase
        i, q = chirp_samples(length, start_hz, slope, curve, amplitude, noise, self.rng, phase)
        if self.valid[max(0, at - 8):at + length].any():
            raise ValueError(f"{self.name}: chirp at {at} overlaps another")
        self.valid[at:at + length] = True
        self.ref_i[at:at + length] = i
        self.ref_q[at:at + length] = q
        for offset, count in missing:
            self.valid[at + offset:at + offset + count] = False
            self.ref_i[at + offset:at + offset + count] = 0
            self.ref_q[at + offset:at + offset + count] = 0
        self.chirp_log.append((at, length, start_hz, slope))
        return at + length

    # link packets

    def tag(self):
        value = self.tags
        self.tags += 1
        if self.tags > 256:
            raise ValueError(f"{self.name}: more than 256 packets, tags would repeat")
        return value

    def header(self, opcode, beam=0, address=0, tag=None):
        tag = self.tag() if tag is None else tag
        return ((opcode & 0xFF) << 24) | ((beam & 0xFF) << 16) | (tag << 8) | (address & 0xFF)

    def send(self, words, at, wait=False, harmless=False, segment=0, note=""):
        self.packets.append(esu.Packet(words, at, wait=wait, segment=segment, harmless=harmless, note=note))

    def list_write(self, beam, address, word, at, **options):
        self.send([self.header(1, beam, address), word & M32, word >> 32], at,
                  note=options.pop("note", f"list beam {beam} address {address}"), **options)

    def commit(self, beam, at, **options):
        self.send([self.header(2, beam)], at, note=options.pop("note", f"commit beam {beam}"), **options)

    def config_write(self, address, data, at, **options):
        self.send([self.header(3, 0, address), data], at,
                  note=options.pop("note", f"config write {address:#x}"), **options)

    def config_read(self, address, at, **options):
        self.send([self.header(4, 0, address)], at, note=options.pop("note", f"config read {address:#x}"), **options)

    def status_read(self, address, at, **options):
        self.send([self.header(5, 0, address)], at, note=options.pop("note", f"status read {address:#x}"), **options)

    def raw(self, opcode, count, at, beam=0, address=0, **options):
        words = [self.header(opcode, beam, address)] + [0x5A5A0000 + index for index in range(1, count)]
        self.send(words, at, note=options.pop("note", f"raw opcode {opcode:#x} with {count} words"), **options)

    # link setup

    def program(self, at, lists, bins=None, enable=None, gain=None, commit=True):
        for beam in sorted(lists):
            for address, word in lists[beam]:
                self.list_write(beam, address, word, at)
        if commit:
            for beam in sorted(lists):
                self.commit(beam, at)
        for beam, value in sorted((bins or {}).items()):
            self.config_write(BEAM_BIN + beam, value, at)
        if gain is not None:
            self.config_write(OUTPUT_GAIN, gain, at)
        if enable is not None:
            self.config_write(BEAM_ENABLE, enable, at)

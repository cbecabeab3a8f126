# Channel, transmitter and case timeline

import numpy as np

from .core import (Operation, CHAINS, CARRIERS, SEGMENTS, SYMBOL_TRANSFERS, LANES, CARRIER_SEGMENTS,
                   MOD, WEIGHTS, NOISE, LLR, DMRS, CRB01, CRB23, SLOT)
from .dmrs import c_init, gold_sequence

SUBCARRIERS = 3168
VISITS_PER_SEGMENT = 198
SAMPLE_SCALE = 2048
QAM_NORM = (np.sqrt(2), np.sqrt(10), np.sqrt(42), np.sqrt(170))

# Transfer geometry of one symbol
TRANSFER = np.arange(SYMBOL_TRANSFERS)
SEGMENT = TRANSFER % SEGMENTS
VISIT = TRANSFER // SEGMENTS
CARRIER = SEGMENT // CARRIER_SEGMENTS
SUBCARRIER = LANES * (VISITS_PER_SEGMENT * (SEGMENT % CARRIER_SEGMENTS) + VISIT)


class Channel:
    def __init__(self, rng, gain=1.0, taps=4):
        shape = (CHAINS, CARRIERS, taps)
        self.amplitude = rng.uniform(0.04, 0.16, shape)
        self.amplitude[..., 0] = rng.uniform(0.72, 0.92, shape[:2])
        self.amplitude *= gain
        self.phase = rng.uniform(0, 2 * np.pi, shape)
        self.slope = rng.uniform(0.001, 0.02, shape)
        self.slope[..., 0] = rng.uniform(0.0, 0.002, shape[:2])
        self.doppler = rng.uniform(-0.12, 0.12, shape)

    def response(self, time):
        k = np.arange(SUBCARRIERS)
        phase = (self.phase[..., None] + self.doppler[..., None] * time
                 - self.slope[..., None] * k)
        return (self.amplitude[..., None] * np.exp(1j * phase)).sum(axis=2)


def axis_amplitude(bits):
    # Gray-mapped amplitude of one axis, bits in the order b0, b2, b4, b6
    count = bits.shape[-1]
    value = np.ones(bits.shape[:-1])
    for j in range(count - 1, 0, -1):
        value = 2 ** (count - j) - (1 - 2 * bits[..., j]) * value
    return (1 - 2 * bits[..., 0]) * value


def qam(bits, modulation):
    return (axis_amplitude(bits[..., 0::2])
            + 1j * axis_amplitude(bits[..., 1::2])) / QAM_NORM[modulation]


def pair(low, high):
    return low | (high << 16)


class Transfer:
    __slots__ = ("tag", "samples", "bits", "modulation")

    def __init__(self, tag, samples, bits=None, modulation=None):
        self.tag = tag
        self.samples = samples
        self.bits = bits
        self.modulation = modulation

    def retagged(self, tag):
        return Transfer(tag, self.samples, self.bits, self.modulation)


class Scenario:
    def __init__(self, name, seed, snr_db=25.0, channel_gain=1.0, junk=True):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.channel = Channel(self.rng, channel_gain)
        self.noise_sigma = 10 ** (-snr_db / 20)
        self.junk = junk
        self.lines = []
        self.operations = []
        self.symbol_time = 0
        self.sent_bits = {}
        self.air = dict(mods=[0] * CARRIERS, crbs=[0] * CARRIERS, n_id=0, n_scid=0)
        self.flags = 0

    @property
    def cycle(self):
        return len(self.lines)

    # Register operations

    def setup(self, mods=None, weights=None, noise=None, llr_shift=None,
              n_id=None, n_scid=0, crbs=None, slot=None):
        if mods is not None:
            self.air["mods"] = list(mods)
            self.write(MOD, sum(m << (2 * c) for c, m in enumerate(mods)), cycle=0)
        if weights is not None:
            self.write(WEIGHTS, pair(*weights), cycle=0)
        if noise is not None:
            self.write(NOISE, noise[0] | (noise[1] << 8), cycle=0)
        if llr_shift is not None:
            self.write(LLR, llr_shift, cycle=0)
        if n_id is not None:
            self.air.update(n_id=n_id, n_scid=n_scid)
            self.write(DMRS, n_id | (n_scid << 16), cycle=0)
        if crbs is not None:
            self.air["crbs"] = list(crbs)
            self.write(CRB01, pair(crbs[0], crbs[1]), cycle=0)
            self.write(CRB23, pair(crbs[2], crbs[3]), cycle=0)
        if slot is not None:
            self.write(SLOT, slot, cycle=0)

    def write(self, register, value, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        self.operations.append(Operation(cycle, "write", register, value))

    def read(self, register, mask=0xFFFFFFFF, override=None, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        self.operations.append(Operation(cycle, "read", register, mask=mask, override=override))

    def register_reset(self):
        self.operations.append(Operation(self.cycle, "reset"))

    def reads(self, registers, spacing=100):
        # Spread reads over an idle stretch so that each finishes before the next
        for register in registers:
            mask = 0 if isinstance(register, tuple) else 0xFFFFFFFF
            register = register[0] if isinstance(register, tuple) else register
            self.read(register, mask=mask)
            self.idle(spacing)

    # Stimulus lines

    def _junk(self):
        if not self.junk:
            return 0, None
        tag = int(self.rng.integers(0, 1 << 12))
        samples = self.rng.integers(-32768, 32768, (CHAINS, 2, 2)).tolist()
        return tag, samples

    def idle(self, cycles):
        for _ in range(cycles):
            tag, samples = self._junk()
            self.lines.append([1, 1, 0, tag, samples])

    def core_reset(self, cycles=16):
        for _ in range(cycles):
            tag, samples = self._junk()
            self.lines.append([1, 0, 0, tag, samples])

    def hold_ready(self, start, length):
        for line in self.lines[start:start + length]:
            line[0] = 0

    def pull_reset(self, start, length=16):
        # Pull the core reset over lines already built, so that traffic runs through it
        for line in self.lines[start:start + length]:
            line[1] = 0

    def send(self, transfers, gaps=None):
        gaps = gaps or {}
        for index, transfer in enumerate(transfers):
            if transfer.bits is not None:
                self.sent_bits[self.cycle] = (transfer.modulation, transfer.bits)
            self.lines.append([1, 1, 1, transfer.tag, transfer.samples])
            if index in gaps:
                self.idle(gaps[index])

    def symbol(self, symbol, slot, pilots=(), count=SYMBOL_TRANSFERS):
        # Build a whole symbol on the air and return its first count transfers
        response = self.channel.response(self.symbol_time)
        self.symbol_time += 1
        values = np.zeros((SYMBOL_TRANSFERS, LANES), dtype=complex)
        bits = np.zeros((SYMBOL_TRANSFERS, LANES, 8), dtype=np.int64)
        for carrier in range(CARRIERS):
            rows = CARRIER == carrier
            if carrier in pilots:
                seed = c_init(slot, symbol, self.air["n_id"], self.air["n_scid"])
                sequence = np.array(gold_sequence(seed))
                # Lane 0's subcarrier is even at two lanes, and on even visits at one lane
                rows = rows & (SUBCARRIER % 2 == 0)
                m = 6 * self.air["crbs"][carrier] + SUBCARRIER[rows] // 2
                values[rows, 0] = (1 - 2 * sequence[2 * m]) + 1j * (1 - 2 * sequence[2 * m + 1])
            else:
                modulation = self.air["mods"][carrier]
                width = 2 * (modulation + 1)
                data = self.rng.integers(0, 2, (int(rows.sum()), LANES, width))
                values[rows] = qam(data, modulation)
                bits[rows, :, :width] = data
        lanes = SUBCARRIER[:, None] + np.arange(LANES)[None, :]
        gains = response[:, CARRIER[:, None], lanes]
        noise = (self.rng.standard_normal(gains.shape)
                 + 1j * self.rng.standard_normal(gains.shape)) * self.noise_sigma / np.sqrt(2)
        received = gains * values[None] + noise
        quantized = np.stack([np.rint(received.real * SAMPLE_SCALE),
                              np.rint(received.imag * SAMPLE_SCALE)], axis=-1)
        quantized = np.clip(quantized, -32768, 32767).astype(np.int64)
        quantized = quantized.transpose(1, 0, 2, 3)
        if LANES == 1:
            # Slot 1 of the sample pins is ignored at one lane, so fill it with junk
            junk = self.rng.integers(-32768, 32768, (SYMBOL_TRANSFERS, CHAINS, 1, 2))
            quantized = np.concatenate([quantized, junk], axis=2)
        transfers = []
        for n in range(count):
            carrier = int(CARRIER[n])
            pilot = int(carrier in pilots)
            tag = carrier << 10 | symbol << 6 | pilot << 5 | int(SEGMENT[n])
            if pilot:
                transfers.append(Transfer(tag, quantized[n].tolist()))
            else:
                width = 2 * (self.air["mods"][carrier] + 1)
                transfers.append(Transfer(tag, quantized[n].tolist(),
                                          bits[n, :, :width].tolist(), self.air["mods"][carrier]))
        return transfers

    def finish(self, tail=100):
        self.idle(tail)
        operations = sorted(self.operations, key=lambda op: op.cycle)
        return [tuple(line) for line in self.lines], operations

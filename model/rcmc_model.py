#!/usr/bin/env python3
"""Bit-accurate reference model of rcmc, taken in link order."""

import argparse
import importlib.util
import pathlib
import re
import sys
from dataclasses import dataclass, field

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_FILE = ROOT / "rtl" / "common" / "rcmc_pkg.sv"
SINE_GENERATOR = ROOT / "rtl" / "common" / "gen_sine_pkg.py"


def read_fft_width(path=PACKAGE_FILE):
    text = pathlib.Path(path).read_text()
    match = re.search(r"^\s*localparam\s+int\s+FFT_WIDTH\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if match is None:
        raise RuntimeError(f"{path}: no FFT_WIDTH localparam")
    return int(match.group(1))


def load_sine_table(path=SINE_GENERATOR):
    spec = importlib.util.spec_from_file_location("gen_sine_pkg", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.table()


FFT_WIDTH = read_fft_width()
COS, SIN = load_sine_table()

# Link
PACKET_BEAMS = 1
PACKET_GRID = 2
PACKET_COEFFICIENTS = 3
PACKET_LOOK_LIMIT = 4
PACKET_FLUSH = 5
SAMPLES = 128
LANES = 4

# Beam header bits 11:6, reserved; release 1.3 sets beam_error on a one there
RESERVED_SHIFT = 6
RESERVED_MASK = 0x3F

# Case file lines that are not link words: a core reset, and a wait for the stacks closed so far
MARK_RESET = 2
MARK_WAIT = 3

# Stacks
POINTS = 256
SLOTS = 64
BANKS = 8
BANK_WORDS = 1024
STACK_WORDS = 130
HEADER_MARKER = 0x5A
TRAILER_MARKER = 0xA5
GATE_MAX = (1 << 32) - 1

# Close reasons
CLOSE_LIMIT = 0
CLOSE_FOOTPRINT = 1
CLOSE_SLOT = 2
CLOSE_FLUSH = 3
CLOSE_CONFIG = 4
REASON_NAMES = ("limit", "footprint", "slot", "flush", "config")

# Reset values
RESET_STEP = 1
RESET_LOOK_LIMIT = 64


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Lane arithmetic

def check_range(values, width, step):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if min(values) < low or max(values) > high:
        raise ArithmeticError(f"{step}: value outside {width} bits")


def ramp(samples, delay, width=FFT_WIDTH):
    shift = 28 - width
    rounding = 1 << (shift - 1)
    real = []
    imag = []
    for n, (i, q) in enumerate(samples):
        index = ((n * delay) & 0xFFFF) >> 6
        c = COS[index]
        s = SIN[index]
        real.append((i * c + q * s + rounding) >> shift)
        imag.append((q * c - i * s + rounding) >> shift)
    check_range(real + imag, width, "ramp")
    padding = [0] * (POINTS - len(samples))
    return real + padding, imag + padding


def halve(value):
    return (value + 1) >> 1


def fft(real, imag, width=FFT_WIDTH):
    real = list(real)
    imag = list(imag)
    for stage in range(4):
        size = POINTS >> (2 * stage)
        half = size // 2
        quarter = size // 4
        for base in range(0, POINTS, size):

            # first butterfly
            for i in range(half):
                u = base + i
                v = u + half
                real[u], real[v] = halve(real[u] + real[v]), halve(real[u] - real[v])
                imag[u], imag[v] = halve(imag[u] + imag[v]), halve(imag[u] - imag[v])

            # rotation by -j
            for i in range(3 * quarter, size):
                n = base + i
                real[n], imag[n] = imag[n], -real[n]

            # second butterfly
            for offset in (0, half):
                for i in range(quarter):
                    u = base + offset + i
                    v = u + quarter
                    real[u], real[v] = halve(real[u] + real[v]), halve(real[u] - real[v])
                    imag[u], imag[v] = halve(imag[u] + imag[v]), halve(imag[u] - imag[v])

            # twiddles, unit ones included
            if stage < 3:
                for t in range(4):
                    for n in range(quarter):
                        exponent = n * ((t >> 1) + 2 * (t & 1))
                        index = exponent * 1024 // size
                        c = COS[index]
                        s = SIN[index]
                        point = base + t * quarter + n
                        xr = real[point]
                        xi = imag[point]
                        real[point] = (xr * c + xi * s + 1024) >> 11
                        imag[point] = (xi * c - xr * s + 1024) >> 11

        check_range(real + imag, width, f"FFT stage {stage}")
    return real, imag


def power(real, imag):
    return [r * r + i * i for r, i in zip(real, imag)]


def lane_words(powers):
    return [powers[2 * k] | (powers[2 * k + 1] << 32) for k in range(POINTS // 2)]


def transform(samples, delay, width=FFT_WIDTH):
    real, imag = ramp(samples, delay, width)
    real, imag = fft(real, imag, width)
    return lane_words(power(real, imag))


# Mapper

@dataclass
class Config:
    origin: int = 0
    step: int = RESET_STEP
    reverse: int = 0
    c0: int = 0
    c1: int = 0
    c2: int = 0
    look_limit: int = RESET_LOOK_LIMIT


def footprint(config, burst):
    return (config.origin + burst * config.step) & 0xFFFF


def location(config, burst, index):
    offset = SAMPLES // 2 - 1 - index if config.reverse else index
    return (footprint(config, burst) + offset) & 0xFFFF


def delay(config, index):
    d = index - 32
    return (config.c0 + ((config.c1 * d + config.c2 * d * d) >> 4)) & 0xFFFF


# Stacks

@dataclass
class Stack:
    location: int
    sequence: int
    looks: int
    generation: int
    reason: int
    gates: list

    def header(self):
        return (self.location | (self.sequence << 16) | (self.looks << 32)
                | (self.generation << 40) | (HEADER_MARKER << 56))

    def trailer(self):
        return (self.location | (self.sequence << 16) | (self.looks << 32)
                | (self.generation << 40) | (self.reason << 42) | (TRAILER_MARKER << 56))

    def words(self):
        body = [self.gates[2 * m] | (self.gates[2 * m + 1] << 32) for m in range(POINTS // 2)]
        return [(1, self.header())] + [(0, word) for word in body] + [(0, self.trailer())]


@dataclass
class Slot:
    state: str = "free"
    location: int = 0
    generation: int = 0
    looks: int = 0


@dataclass
class Counters:
    beams: int = 0
    transformed: int = 0
    dropped: int = 0
    errors: int = 0
    reasons: list = field(default_factory=lambda: [0] * 5)


class Model:
    """Takes beam link words in order and closes stacks as the block must."""

    def __init__(self, lane=transform):
        self.lane = lane
        self.banks = [[None] * BANK_WORDS for _ in range(BANKS)]
        self.stacks = []
        self.log = []
        self.counters = Counters()
        self.reset()

    def reset(self):
        """Core reset: stacks already closed and the bank contents stay."""
        self.config = Config()
        self.generation = 0
        self.sequence = 0
        self.beam_error = 0
        self.previous_burst = None
        self.slots = [Slot() for _ in range(SLOTS)]
        self.remaining = 0
        self.header = 0
        self.samples = []

    # Link parser

    def run(self, words):
        for sop, data in words:
            if sop == MARK_RESET:
                self.reset()
                self.log.append(("reset",))
            elif sop != MARK_WAIT:
                self.word(sop, data)
        return self

    def word(self, sop, data):
        if self.remaining:
            if sop:
                self.error("start inside a packet")
            self.samples.append(data)
            self.remaining -= 1
            if self.remaining == 0:
                self.group(self.header, self.samples)
            return

        if not sop:
            self.error("no start where a packet must start")
            return

        kind = data >> 124
        if kind == PACKET_BEAMS:
            self.header = data
            self.samples = []
            self.remaining = SAMPLES
            for lane in range(LANES - 1):
                if (data >> (32 * lane + 28)) & 0xF != 1:
                    self.error(f"beam header {lane} type")
            for lane in range(LANES):
                if (data >> (32 * lane + RESERVED_SHIFT)) & RESERVED_MASK:
                    self.error(f"beam header {lane} reserved bits")
        elif kind == PACKET_GRID:
            self.close_all(CLOSE_CONFIG)
            self.config.origin = data & 0xFFFF
            self.config.step = (data >> 16) & 0xF
            self.config.reverse = (data >> 20) & 1
            self.generation = (self.generation + 1) % 4
            self.log.append(("grid", self.generation))
        elif kind == PACKET_COEFFICIENTS:
            self.close_all(CLOSE_CONFIG)
            self.config.c0 = data & 0xFFFF
            self.config.c1 = signed(data >> 16, 16)
            self.config.c2 = signed(data >> 32, 16)
            self.generation = (self.generation + 1) % 4
            self.log.append(("coefficients", self.generation))
        elif kind == PACKET_LOOK_LIMIT:
            limit = data & 0xFF
            if limit == 0:
                self.error("look limit 0")
            else:
                self.config.look_limit = limit
                self.log.append(("look_limit", limit))
        elif kind == PACKET_FLUSH:
            self.close_all(CLOSE_FLUSH)
            self.log.append(("flush",))
        else:
            self.error(f"packet type {kind}")

    def finish(self):
        if self.remaining:
            raise ValueError(f"stream ends {self.remaining} words short of a packet's end")
        return self

    def error(self, text):
        self.beam_error = 1
        self.counters.errors += 1
        self.log.append(("error", text))

    def group(self, header, samples):
        for lane in range(LANES):
            beam_header = (header >> (32 * lane)) & 0xFFFFFFFF
            beam = [(signed(word >> (32 * lane), 16), signed(word >> (32 * lane + 16), 16))
                    for word in samples]
            self.beam((beam_header >> 12) & 0xFFFF, beam_header & 0x3F, beam)

    # Stacking

    def beam(self, burst, index, samples):
        config = self.config
        self.counters.beams += 1

        # new burst closes what lies behind its footprint
        if burst != self.previous_burst:
            low = footprint(config, burst)
            for number, slot in enumerate(self.slots):
                if slot.state == "open" and signed(slot.location - low, 16) < 0:
                    self.close(number, CLOSE_FOOTPRINT)
            self.previous_burst = burst

        target = location(config, burst, index)
        number = target % SLOTS
        slot = self.slots[number]
        mine = slot.location == target and slot.generation == self.generation

        if slot.state == "limit" and mine:
            self.counters.dropped += 1
            self.log.append(("drop", target))
            return
        if slot.state == "open" and not mine:
            self.close(number, CLOSE_SLOT)

        words = self.lane(samples, delay(config, index))
        self.counters.transformed += 1
        bank = self.banks[number % BANKS]
        base = 128 * (number // BANKS)
        if slot.state == "open":
            for k, word in enumerate(words):
                address = base + bitrev(k, 7)
                bank[address] = accumulate(bank[address], word)
            slot.looks += 1
            self.log.append(("look", target, slot.looks))
        else:
            for k, word in enumerate(words):
                bank[base + bitrev(k, 7)] = word
            slot.state = "open"
            slot.location = target
            slot.generation = self.generation
            slot.looks = 1
            self.log.append(("open", target, self.generation))

        if slot.looks >= config.look_limit:
            self.close(number, CLOSE_LIMIT)

    def close(self, number, reason):
        slot = self.slots[number]
        bank = self.banks[number % BANKS]
        base = 128 * (number // BANKS)
        gates = []
        for gate in range(POINTS):
            word = bank[base + gate % 128]
            if word is None:
                raise RuntimeError(f"slot {number} drained before its first look")
            gates.append((word >> (32 * (gate // 128))) & GATE_MAX)

        self.stacks.append(Stack(slot.location, self.sequence, slot.looks, slot.generation,
                                 reason, gates))
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.counters.reasons[reason] += 1
        self.log.append(("close", slot.location, REASON_NAMES[reason], slot.looks))
        slot.state = "limit" if reason == CLOSE_LIMIT else "free"

    def close_all(self, reason):
        for number, slot in enumerate(self.slots):
            if slot.state == "open":
                self.close(number, reason)
        for slot in self.slots:
            slot.state = "free"


def accumulate(old, new):
    low = min((old & GATE_MAX) + (new & GATE_MAX), GATE_MAX)
    high = min((old >> 32) + (new >> 32), GATE_MAX)
    return low | (high << 32)


# Case files

def read_stimulus(path):
    words = []
    for number, line in enumerate(pathlib.Path(path).read_text().split("\n"), 1):
        line = line.strip()
        if not line:
            continue
        if len(line) != 33:
            raise ValueError(f"{path}:{number}: expected 33 hex digits")
        words.append((int(line[0], 16), int(line[1:], 16)))
    return words


def stimulus_lines(words):
    return [f"{sop:01x}{data:032x}" for sop, data in words]


def expected_lines(stacks):
    return [f"{sop:01x}{word:016x}" for stack in stacks for sop, word in stack.words()]


def count_lines(words, model):
    return [f"{len(words):08x}", f"{len(model.stacks):08x}", f"{model.beam_error:08x}"]


def main():
    parser = argparse.ArgumentParser(description="Run the rcmc model on a stimulus file.")
    parser.add_argument("stimulus", help="stimulus.hex, one beam link word a line")
    parser.add_argument("--out", help="folder for expected.hex and counts.hex")
    arguments = parser.parse_args()

    words = read_stimulus(arguments.stimulus)
    model = Model().run(words).finish()
    counters = model.counters
    print(f"words {len(words)}  beams {counters.beams}  transformed {counters.transformed}  "
          f"dropped {counters.dropped}  stacks {len(model.stacks)}  beam_error {model.beam_error}")
    print("closes " + "  ".join(f"{name} {count}"
                                for name, count in zip(REASON_NAMES, counters.reasons)))

    if arguments.out:
        out = pathlib.Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "expected.hex").write_text("\n".join(expected_lines(model.stacks)) + "\n")
        (out / "counts.hex").write_text("\n".join(count_lines(words, model)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the top-level testbench's cases into tests/cases from the reference model."""

import argparse
import cmath
import math
import pathlib
import random
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import rcmc_model as model  # noqa: E402

CASES_FOLDER = model.ROOT / "tests" / "cases"
FULL_SCALE = 32767


def pack_sample(i, q):
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


class Stream:
    """Beam link words with echoes placed where the mapper will look."""

    def __init__(self, seed):
        self.words = []
        self.config = model.Config()
        self.rng = random.Random(seed)
        self.groups = 0

    # Configuration packets

    def grid(self, origin, step, reverse=0):
        self.words.append((1, (model.PACKET_GRID << 124) | (origin & 0xFFFF) | (step << 16)
                           | (reverse << 20)))
        self.config.origin = origin & 0xFFFF
        self.config.step = step
        self.config.reverse = reverse

    def coefficients(self, c0, c1, c2):
        self.words.append((1, (model.PACKET_COEFFICIENTS << 124) | (c0 & 0xFFFF)
                           | ((c1 & 0xFFFF) << 16) | ((c2 & 0xFFFF) << 32)))
        self.config.c0 = c0 & 0xFFFF
        self.config.c1 = c1
        self.config.c2 = c2

    def look_limit(self, limit):
        self.words.append((1, (model.PACKET_LOOK_LIMIT << 124) | limit))

    def flush(self):
        self.words.append((1, model.PACKET_FLUSH << 124))

    def raw(self, sop, data):
        self.words.append((sop, data))

    # Bench actions between link words; write_case fills in the stacks closed ahead of each

    def core_reset(self):
        self.words.append((model.MARK_RESET, 0))
        self.config = model.Config()

    def wait_for_stacks(self):
        self.words.append((model.MARK_WAIT, 0))

    # Beam groups

    def echo(self, burst, index):
        location = model.location(self.config, burst, index)
        shift = model.delay(self.config, index) / 256.0
        rng = self.rng

        # Each location has its own surface gate, so its looks line up after the ramp.
        surface = 24 + (location * 97) % 200 + ((location * 29) % 16) / 16.0
        targets = [
            (surface, 0.35),
            (surface + 9.5, 0.12),
            ((location * 53 + 128) % 256 + 0.25, 0.06),
        ]
        tones = [(gate + shift, amplitude * FULL_SCALE, rng.uniform(0.0, 2.0 * math.pi))
                 for gate, amplitude in targets]

        samples = []
        for n in range(model.SAMPLES):
            value = complex(rng.gauss(0.0, 0.07 * FULL_SCALE), rng.gauss(0.0, 0.07 * FULL_SCALE))
            for frequency, amplitude, phase in tones:
                value += amplitude * cmath.exp(1j * (2.0 * math.pi * n * frequency / 256.0 + phase))
            i = max(-32768, min(FULL_SCALE, round(value.real)))
            q = max(-32768, min(FULL_SCALE, round(value.imag)))
            samples.append((i, q))
        return samples

    def tone(self, burst, index, gate):
        """A full-scale square wave that lands in one gate, the most power that a look can add."""
        frequency = gate + model.delay(self.config, index) / 256.0
        samples = []
        for n in range(model.SAMPLES):
            phase = 2.0 * math.pi * n * frequency / 256.0
            i = FULL_SCALE if math.cos(phase) >= 0.0 else -FULL_SCALE - 1
            q = FULL_SCALE if math.sin(phase) >= 0.0 else -FULL_SCALE - 1
            samples.append((i, q))
        return samples

    def group(self, beams, header_types=(1, 1, 1), starts=(), echoes=None, reserved=(0, 0, 0, 0)):
        """Adds four (burst, index) beams in lane order, with sop on the samples in starts and
        reserved[lane] in bits 11:6 of each beam header."""
        header = 0
        for lane, (burst, index) in enumerate(beams):
            kind = header_types[lane] if lane < 3 else model.PACKET_BEAMS
            header |= (((kind << 28) | ((burst & 0xFFFF) << 12) | (reserved[lane] << model.RESERVED_SHIFT)
                        | index) << (32 * lane))
        self.words.append((1, header))

        if echoes is None:
            echoes = [self.echo(burst, index) for burst, index in beams]
        for n in range(model.SAMPLES):
            word = 0
            for lane, samples in enumerate(echoes):
                i, q = samples[n]
                if n in starts and lane == 3:
                    # Put a flush type into bits 127:124 so a parser that obeys sop here fails.
                    q = 0x5000 | (q & 0x0FFF)
                word |= pack_sample(i, q) << (32 * lane)
            self.words.append((1 if n in starts else 0, word))
        self.groups += 1

    def burst(self, number, indexes):
        indexes = list(indexes)
        for first in range(0, len(indexes), 4):
            self.group([(number, index) for index in indexes[first:first + 4]])


# Cases

def workload(reverse=0, seed=1):
    stream = Stream(seed)
    stream.grid(origin=0xFFE2, step=1, reverse=reverse)

    # odd c1 and c2, so that the low bits of both products reach some delays
    stream.coefficients(c0=0x1280, c1=-301, c2=45)
    stream.look_limit(64)

    # burst numbers and locations both wrap through zero
    for burst in (0xFFFE, 0xFFFF, 0x0000, 0x0001, 0x0002):
        stream.burst(burst, range(64))
    stream.flush()
    return stream


def reversed_footprint():
    return workload(reverse=1, seed=2)


def receding_pairs():
    stream = Stream(8)
    stream.grid(origin=0x0010, step=1, reverse=1)
    stream.coefficients(c0=0x0900, c1=-140, c2=21)

    # two groups a burst, so that the first beam of every burst waits for the drain of the
    # location that the previous burst's last beam looked at, with the next beam written behind it
    for burst in range(32):
        stream.burst(0x0100 + burst, [0, 1, 2, 3, 60, 61, 62, 63])
    stream.flush()
    return stream


def take_start():
    stream = Stream(3)

    # reset configuration, beams 0 to 11 and 52 to 63 of bursts 0, 1, 3 and 4
    for burst in (0, 1, 3, 4):
        stream.burst(burst, list(range(12)) + list(range(52, 64)))
    stream.flush()
    return stream


def bank_collisions():
    stream = Stream(4)
    stream.coefficients(c0=0x0300, c1=500, c2=-20)
    stream.look_limit(1)

    # four beams on one bank, bank 5 twice in a row, then a location twice and four times
    burst = 5
    for first in (0, 32, 1, 2, 3):
        stream.group([(burst, first + 8 * m) for m in range(4)])
    stream.group([(burst, 4), (burst, 4), (burst, 12), (burst, 12)])
    stream.group([(burst, 6), (burst, 6), (burst, 6), (burst, 6)])
    stream.group([(burst, 7), (burst, 15), (burst, 23), (burst, 31)])

    # all four beams on records of the first group
    stream.group([(burst, 0), (burst, 8), (burst, 16), (burst, 24)])

    # windows of one location back to back
    stream.look_limit(3)
    stream.group([(burst, 34), (burst, 34), (burst, 42), (burst, 42)])
    stream.group([(burst, 34), (burst, 42), (burst, 50), (burst, 34)])
    stream.group([(burst, 35), (burst, 35), (burst, 35), (burst, 35)])
    stream.group([(burst, 58), (burst, 50), (burst, 58), (burst, 50)])
    stream.flush()
    return stream


def limits():
    stream = Stream(5)
    stream.grid(origin=0xFFF6, step=1)
    stream.coefficients(c0=0x0A40, c1=-900, c2=12)

    # returning footprint at look limit 1: 0..63, 1..64, 0..63
    stream.look_limit(1)
    stream.burst(10, range(8))
    stream.burst(11, [0, 1, 2, 3, 60, 61, 62, 63])
    stream.burst(10, range(4))

    # a flush removes limit records, also of stacks still being sent
    stream.flush()
    stream.burst(10, [1, 2, 3, 4])
    stream.flush()
    stream.group([(10, 1), (10, 1), (10, 2), (10, 5)])

    # maximum limit, then a grid change onto the same location numbers
    stream.look_limit(255)
    for _ in range(3):
        stream.burst(20, range(4))
    stream.group([(20, 4)] * 4)
    stream.grid(origin=10, step=0)
    stream.burst(20, range(4))
    stream.group([(20, 4)] * 4)

    # limit below the looks already taken and below the looks available
    stream.look_limit(3)
    stream.group([(21, 0), (21, 1), (21, 2), (21, 4)])
    stream.burst(22, range(4))
    stream.burst(23, range(4))
    stream.burst(23, range(5, 9))

    # coefficient change with open locations, delays now wrap below zero
    stream.coefficients(c0=0x0040, c1=2000, c2=-30)
    stream.burst(23, range(5, 9))

    # grid change inside burst 23, two looks on every slot
    # The new locations lie behind the footprint that burst 23 set, but only a new burst
    # number closes locations behind the footprint, so each of them stacks both looks.
    stream.grid(origin=0xFF42, step=0)
    stream.burst(23, range(64))
    stream.burst(23, range(64))

    # receding burst numbers, a beam needs a slot held by a location ahead
    stream.look_limit(255)
    stream.grid(origin=0xFFF6, step=1)
    stream.burst(74, range(60, 64))
    stream.burst(10, range(60, 64))
    stream.burst(10, range(56, 60))

    # gates past 2^24 in both halves of every bank: 80 looks on each of slots 0 to 7
    # A look adds at most about 422,000 to a gate, so each half needs 40 looks of its own.
    for look in range(80):
        half = 128 * (look % 2)
        for first in (0, 4):
            beams = [(10, index) for index in range(first, first + 4)]
            tones = [stream.tone(10, index, half + 16 * index + 5) for _, index in beams]
            stream.group(beams, echoes=tones)

    # flush right behind beams that still wait for lanes
    stream.burst(10, range(4))
    stream.flush()
    return stream


def errors():
    stream = Stream(6)

    # a flush word without sop right after reset
    stream.raw(0, model.PACKET_FLUSH << 124)
    stream.grid(origin=0x0100, step=2)
    stream.coefficients(c0=0x0200, c1=-64, c2=8)
    stream.look_limit(4)
    stream.burst(3, range(4))

    # beam headers with a wrong type field
    stream.group([(3, 4), (3, 5), (3, 6), (3, 7)], header_types=(0, 0xF, 1))
    stream.group([(3, 0), (3, 1), (3, 2), (3, 3)], header_types=(1, 2, 9))

    # unknown packet types and stray words between packets
    stream.raw(1, 0x0 << 124)
    stream.raw(1, (0x6 << 124) | 0x55)
    stream.raw(0, (model.PACKET_BEAMS << 124) | 0x1000_3000)
    stream.raw(1, (0xF << 124) | 0xFFFF)
    stream.raw(0, model.PACKET_LOOK_LIMIT << 124 | 1)

    # sop inside a group, carrying a flush type
    stream.group([(3, 0), (3, 1), (3, 8), (3, 9)], starts=(50, 127))

    # rejected limit 0 leaves 4 in force
    stream.look_limit(0)
    stream.group([(3, 0), (3, 1), (3, 8), (3, 9)])
    stream.group([(3, 8), (3, 9), (3, 10), (3, 11)])
    stream.group([(5, 0), (5, 1), (5, 2), (5, 3)], starts=(0,))
    stream.flush()
    stream.raw(0, 0)
    return stream


def reserved_bits():
    stream = Stream(9)

    # One reserved bit a group, headers in turn, each after a core reset. The first group comes
    # right after the reset. In every header, every second bit comes after a wait for the stacks
    # ahead of it, when the block is empty, and the others right behind a clean group.
    for number in range(4 * 6):
        lane = number % 4
        bit = number // 4
        reserved = [0, 0, 0, 0]
        reserved[lane] = 1 << bit
        burst = 0x0200 + 5 * number
        beams = [(burst, (7 * number) % 61 + m) for m in range(4)]
        stream.core_reset()
        if number == 0:
            stream.group(beams, reserved=reserved)
            stream.group(beams)
        elif (lane + bit) % 2 == 0:
            stream.group(beams)
            stream.flush()
            stream.wait_for_stacks()
            stream.group(beams, reserved=reserved)
            stream.group(beams)
        else:
            stream.group(beams)
            stream.group(beams, reserved=reserved)
            stream.group(beams)
        stream.flush()

    # Configuration packets with ones among bits 11:6, then every reserved bit, then one bit of
    # the first and of the last header
    stream.core_reset()
    stream.grid(origin=0x0FC5, step=3)
    stream.coefficients(c0=0x0FC0, c1=-77, c2=9)
    stream.raw(1, (model.PACKET_LOOK_LIMIT << 124) | 0x0F05)
    stream.raw(1, (model.PACKET_FLUSH << 124) | 0x0FC0)
    beams = [(0x0300, 20 + m) for m in range(4)]
    stream.group(beams)
    stream.group(beams, reserved=(0x3F, 0x3F, 0x3F, 0x3F))
    stream.group(beams)
    stream.group(beams, reserved=(0x01, 0, 0, 0x20))
    stream.group(beams)
    stream.flush()

    # Header 3 alone with all six bits, then reserved bits beside a wrong header type
    stream.core_reset()
    beams = [(0x0310, 40 + m) for m in range(4)]
    stream.group(beams)
    stream.group(beams, reserved=(0, 0, 0, 0x3F))
    stream.group(beams)
    stream.group(beams, reserved=(0x2A, 0x15, 0, 0), header_types=(1, 0, 1))
    stream.group(beams)
    stream.flush()

    # Random patterns of two to four bits, each group the second and last look of its locations
    stream.core_reset()
    stream.look_limit(2)
    for number in range(4):
        beams = [(0x0320 + number, 8 * number + m) for m in range(4)]
        reserved = [0, 0, 0, 0]
        for _ in range(stream.rng.randint(2, 4)):
            reserved[stream.rng.randrange(4)] |= 1 << stream.rng.randrange(6)
        stream.group(beams)
        stream.group(beams, reserved=reserved)
    stream.flush()
    return stream


def short():
    stream = Stream(7)
    stream.coefficients(c0=0x0180, c1=120, c2=-6)
    stream.look_limit(2)
    for burst in (0, 1, 2):
        stream.burst(burst, range(8))
    stream.flush()
    return stream


CASES = {
    "workload": (workload, "advancing footprint, 5 bursts of 64 beams"),
    "reversed": (reversed_footprint, "receding footprint, 5 bursts of 64 beams"),
    "receding_pairs": (receding_pairs, "receding footprint, 32 bursts of beams 0 to 3 and 60 to 63"),
    "take_start": (take_start, "first bursts of a take with burst 2 missing, reset configuration"),
    "bank_collisions": (bank_collisions, "one bank a group, repeated locations, limit 1 and 3"),
    "limits": (limits, "limits 1, 255 and 3, returning footprint, grid and coefficient changes, "
                       "some inside a burst, gate sums past 2^24"),
    "errors": (errors, "every framing and configuration error among valid traffic"),
    "short": (short, "six groups at look limit 2 and a flush"),
    "reserved_bits": (reserved_bits, "release 1.3: each reserved beam header bit alone after a core reset, "
                                     "then several at once, among clean groups"),
}


def fill_marks(words):
    """Writes into each bench action the number of stacks that the model has closed ahead of it."""
    result = model.Model()
    filled = []
    for sop, data in words:
        if sop in (model.MARK_RESET, model.MARK_WAIT):
            if result.remaining:
                raise ValueError("a bench action inside a packet")
            data = len(result.stacks)
        result.run([(sop, data)])
        filled.append((sop, data))
    return filled


def write_case(folder, stream):
    stream.words = fill_marks(stream.words)
    result = model.Model().run(stream.words).finish()
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stimulus.hex").write_text("\n".join(model.stimulus_lines(stream.words)) + "\n")
    (folder / "expected.hex").write_text("\n".join(model.expected_lines(result.stacks)) + "\n")
    (folder / "counts.hex").write_text("\n".join(model.count_lines(stream.words, result)) + "\n")
    return result


def write_readme(folder, rows):
    lines = [
        ".. Generated by model/gen_cases.py, do not edit.",
        "",
        "Test cases",
        "==========",
        "",
        "The case folders in the table below are written by ``model/gen_cases.py`` from the",
        "reference model ``model/rcmc_model.py``, with fixed seeds, and are read by the top-level",
        "testbench. Their hex files cannot carry a comment line, so this note marks them as",
        "generated. To regenerate every case after a change of the model, the generator or",
        "``FFT_WIDTH``, run ``python3 model/gen_cases.py`` from the repository root. A run on an",
        "unchanged tree leaves ``git status`` clean, and ``python3 model/test_model.py`` checks",
        "that the folders still match the model.",
        "",
        "Each folder holds ``stimulus.hex`` (sop digit and 32 digits of ``beam_data`` a line),",
        "``expected.hex`` (sop digit and 16 digits of ``stack_data`` a line, 130 lines a stack, in",
        "the order the model closed the stacks) and ``counts.hex`` (stimulus words, stacks and",
        "final ``beam_error``, 8 hex digits each). In ``stimulus.hex`` a first digit of 2 marks a",
        "core reset and 3 a wait until the stacks closed so far have been received, and the line's",
        "other digits give the number of stacks that the model has closed ahead of it.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - groups",
        "     - stimulus words",
        "     - stacks",
        "     - dropped beams",
        "     - closes (limit, footprint, slot, flush, configuration)",
        "     - beam_error",
        "     - content",
    ]
    for name, stream, result in rows:
        reasons = ", ".join(str(count) for count in result.counters.reasons)
        lines += [
            f"   * - ``{name}``",
            f"     - {stream.groups}",
            f"     - {len(stream.words)}",
            f"     - {len(result.stacks)}",
            f"     - {result.counters.dropped}",
            f"     - {reasons}",
            f"     - {result.beam_error}",
            f"     - {CASES[name][1]}",
        ]
    lines += [
        "",
        "The lane column cases of the scan check are written by hand. ``scan_cross_good.def`` and",
        "``scan_cross_bad.def`` place the flip-flops of ``scan_good.v`` on both sides of a stand-in",
        "lane column (``scan_cross_column.lef``), and ``scan_cross_lane.v`` runs a chain through a",
        "lane, placed by ``scan_cross_lane_good.def`` and ``scan_cross_lane_bad.def``.",
    ]
    (folder / "README.rst").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the model.")
    parser.add_argument("cases", nargs="*", help="cases to write, all if none")
    parser.add_argument("--out", default=str(CASES_FOLDER), help="cases folder")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case " + ", ".join(unknown))

    out = pathlib.Path(arguments.out)
    rows = []
    print(f"{'case':16} {'groups':>6} {'words':>6} {'stacks':>6} {'lines':>6} "
          f"{'dropped':>7} {'error':>5} {'seconds':>7}")
    for name in names:
        start = time.monotonic()
        stream = CASES[name][0]()
        result = write_case(out / name, stream)
        seconds = time.monotonic() - start
        rows.append((name, stream, result))
        print(f"{name:16} {stream.groups:6} {len(stream.words):6} {len(result.stacks):6} "
              f"{len(result.stacks) * model.STACK_WORDS:6} {result.counters.dropped:7} "
              f"{result.beam_error:5} {seconds:7.2f}")

    if not arguments.cases:
        write_readme(out, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())

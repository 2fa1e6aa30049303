#!/usr/bin/env python3
"""Bit-exact lane arithmetic and the vector files of the lane's unit tests."""

import argparse
import math
import os
import random

FFT_WIDTH = 12
TABLE_SIZE = 1024
TABLE_SCALE = 2047

COS_TABLE = [int(round(TABLE_SCALE * math.cos(2 * math.pi * a / TABLE_SIZE))) for a in range(TABLE_SIZE)]
SIN_TABLE = [int(round(TABLE_SCALE * math.sin(2 * math.pi * a / TABLE_SIZE))) for a in range(TABLE_SIZE)]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def ramp_sample(sample_i, sample_q, n, delta, width=FFT_WIDTH):
    phase = (n * delta) % 65536
    index = phase >> 6
    cosine = COS_TABLE[index]
    sine = SIN_TABLE[index]
    shift = 28 - width
    rounding = 1 << (shift - 1)
    re = (sample_i * cosine + sample_q * sine + rounding) >> shift
    im = (sample_q * cosine - sample_i * sine + rounding) >> shift
    return re, im


def ramp_beam(samples, delta, width=FFT_WIDTH):
    """Transform input of one beam: 128 ramped samples and 128 zeros."""
    out = [ramp_sample(i, q, n, delta, width) for n, (i, q) in enumerate(samples)]
    return out + [(0, 0)] * (256 - len(out))


def halve(value):
    return (value + 1) >> 1


def fft(values):
    """Radix-2^2 decimation-in-frequency FFT; x[n] ends as bin bitrev8(n)."""
    x = [list(v) for v in values]
    for stage in range(4):
        size = 256 >> (2 * stage)
        for base in range(0, 256, size):
            for i in range(size // 2):
                u = x[base + i]
                v = x[base + i + size // 2]
                x[base + i] = [halve(u[0] + v[0]), halve(u[1] + v[1])]
                x[base + i + size // 2] = [halve(u[0] - v[0]), halve(u[1] - v[1])]
            for i in range(3 * size // 4, size):
                re, im = x[base + i]
                x[base + i] = [im, -re]
            for half in (0, size // 2):
                for i in range(size // 4):
                    u = x[base + half + i]
                    v = x[base + half + i + size // 4]
                    x[base + half + i] = [halve(u[0] + v[0]), halve(u[1] + v[1])]
                    x[base + half + i + size // 4] = [halve(u[0] - v[0]), halve(u[1] - v[1])]
            if stage < 3:
                for quarter in range(4):
                    for n in range(size // 4):
                        exponent = n * ((quarter >> 1) + 2 * (quarter & 1))
                        index = exponent * 1024 // size
                        position = base + quarter * size // 4 + n
                        xr, xi = x[position]
                        cosine = COS_TABLE[index]
                        sine = SIN_TABLE[index]
                        x[position] = [(xr * cosine + xi * sine + 1024) >> 11,
                                       (xi * cosine - xr * sine + 1024) >> 11]
    return [tuple(v) for v in x]


def power(re, im):
    return re * re + im * im


def power_words(values):
    """Output words k = {P(2k+1), P(2k)} of 256 values in pipeline order."""
    powers = [power(re, im) for re, im in values]
    return [(powers[2 * k + 1] << 32) | powers[2 * k] for k in range(128)]


def lane_beam(samples, delta, width=FFT_WIDTH):
    return power_words(fft(ramp_beam(samples, delta, width)))


def random_sample(rng):
    pick = rng.random()
    if pick < 0.05:
        return rng.choice([-32768, 32767]), rng.choice([-32768, 32767])
    if pick < 0.10:
        return 0, 0
    return rng.randint(-32768, 32767), rng.randint(-32768, 32767)


def random_delta(rng):
    return rng.choice([0, 1, 0x0100, 0x8000, 0xFFFF, rng.randint(0, 0xFFFF), rng.randint(0, 0xFFFF)])


def pack_sample(sample_i, sample_q):
    return ((sample_q & 0xFFFF) << 16) | (sample_i & 0xFFFF)


def write_ramp(directory, rng, width):
    """Stimulus: one line a cycle. Expected: one line a valid input, in order."""
    stimulus = []
    expected = []
    for _ in range(6):
        delta = random_delta(rng)
        count = rng.choice([128, 256, rng.randint(1, 200)])
        for n in range(count):
            while rng.random() < 0.1:
                stimulus.append((0, 0, rng.getrandbits(32), rng.getrandbits(16)))
            sample_i, sample_q = random_sample(rng)
            stimulus.append((1, int(n == 0), pack_sample(sample_i, sample_q), delta))
            expected.append(ramp_sample(sample_i, sample_q, n, delta, width))
        for _ in range(rng.randint(0, 5)):
            stimulus.append((0, 0, rng.getrandbits(32), rng.getrandbits(16)))
    with open(os.path.join(directory, "stimulus.txt"), "w") as handle:
        for valid, first, data, delta in stimulus:
            handle.write(f"{valid} {first} {data:08x} {delta:04x}\n")
    with open(os.path.join(directory, "expected.txt"), "w") as handle:
        for re, im in expected:
            handle.write(f"{re} {im}\n")


def write_power(directory, rng, width):
    """Frames of 256 consecutive values with gaps between them."""
    stimulus = []
    expected = []
    limit = 1 << (width - 1)
    for _ in range(4):
        for _ in range(rng.randint(0, 7)):
            stimulus.append((0, rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1)))
        frame = []
        for _ in range(256):
            if rng.random() < 0.05:
                value = (rng.choice([-limit, limit - 1]), rng.choice([-limit, limit - 1]))
            else:
                value = (rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1))
            frame.append(value)
            stimulus.append((1, value[0], value[1]))
        expected.extend(power_words(frame))
    with open(os.path.join(directory, "stimulus.txt"), "w") as handle:
        for valid, re, im in stimulus:
            handle.write(f"{valid} {re} {im}\n")
    with open(os.path.join(directory, "expected.txt"), "w") as handle:
        for word in expected:
            handle.write(f"{word:016x}\n")


def write_lane(directory, rng, width, beams):
    """Beams with their samples, the lane's operations on them and the expected words.

    Operation lines: 'write B GAPS' writes beam B (a sample a cycle, or with idle cycles
    when GAPS is not 0), 'start B' starts beam B with its delay, 'drop B' drops it, and
    'idle N' waits N cycles. The testbench waits for credits and for the start spacing.
    """
    data = []
    for _ in range(beams):
        samples = [random_sample(rng) for _ in range(128)]
        data.append((samples, random_delta(rng)))
    operations = []
    outcome = []

    def consume(beam):
        if rng.random() < 0.25:
            operations.append(f"drop {beam}")
        else:
            operations.append(f"start {beam}")
            outcome.append(beam)
        if rng.random() < 0.2:
            operations.append(f"idle {rng.randint(1, 300)}")

    # Two beams ahead, then one consumed for each one written
    for beam in range(beams):
        operations.append(f"write {beam} {rng.choice([0, 0, 0, 3])}")
        if beam >= 1:
            consume(beam - 1)
    consume(beams - 1)
    with open(os.path.join(directory, "beams.txt"), "w") as handle:
        for samples, delta in data:
            handle.write(f"{delta:04x}\n")
            for sample_i, sample_q in samples:
                handle.write(f"{pack_sample(sample_i, sample_q):08x}\n")
    with open(os.path.join(directory, "operations.txt"), "w") as handle:
        handle.write("\n".join(operations) + "\nend 0\n")
    with open(os.path.join(directory, "expected.txt"), "w") as handle:
        for beam in outcome:
            samples, delta = data[beam]
            for word in lane_beam(samples, delta, width):
                handle.write(f"{word:016x}\n")


def check_fft_against_dft():
    """The golden FFT equals the DFT divided by 256 within rounding."""
    rng = random.Random(7)
    values = [(rng.randint(-700, 700), rng.randint(-700, 700)) for _ in range(256)]
    result = fft(values)
    worst = 0.0
    for n in range(256):
        k = int(f"{n:08b}"[::-1], 2)
        total = sum(complex(*values[m]) * complex(math.cos(2 * math.pi * k * m / 256),
                                                 -math.sin(2 * math.pi * k * m / 256))
                    for m in range(256)) / 256
        worst = max(worst, abs(complex(*result[n]) - total))
    if worst > 4.0:
        raise SystemExit(f"golden FFT differs from the DFT by {worst:.2f}")
    print(f"golden FFT within {worst:.2f} of the DFT")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("test", choices=["ramp", "power", "lane", "self"])
    parser.add_argument("directory", nargs="?", default=".")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=FFT_WIDTH)
    parser.add_argument("--beams", type=int, default=8)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.test == "self":
        check_fft_against_dft()
        return
    os.makedirs(args.directory, exist_ok=True)
    if args.test == "ramp":
        write_ramp(args.directory, rng, args.width)
    elif args.test == "power":
        write_power(args.directory, rng, args.width)
    else:
        write_lane(args.directory, rng, args.width, args.beams)


if __name__ == "__main__":
    main()

"""Bit-exact model of the lane FFT and the stimulus of its unit test."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "rtl", "common"))
import gen_sine_pkg  # noqa: E402

WIDTH = 12
POINTS = 256
COS, SIN = gen_sine_pkg.table()


def check_range(value):
    if not -(1 << (WIDTH - 1)) <= value < (1 << (WIDTH - 1)):
        raise ValueError(f"value {value} does not fit in {WIDTH} bits")
    return value


def half(value):
    return check_range((value + 1) >> 1)


def fft(samples):
    """Returns x after stage 3, where x[n] holds bin bitrev8(n)."""
    x = [(check_range(re), check_range(im)) for re, im in samples]
    for stage in range(4):
        size = POINTS >> (2 * stage)
        for base in range(0, POINTS, size):
            # First butterfly
            for i in range(size // 2):
                u = x[base + i]
                v = x[base + i + size // 2]
                x[base + i] = (half(u[0] + v[0]), half(u[1] + v[1]))
                x[base + i + size // 2] = (half(u[0] - v[0]), half(u[1] - v[1]))

            # Times -j
            for i in range(3 * size // 4, size):
                re, im = x[base + i]
                x[base + i] = (im, check_range(-re))

            # Second butterfly
            for offset in (0, size // 2):
                for i in range(size // 4):
                    u = x[base + offset + i]
                    v = x[base + offset + i + size // 4]
                    x[base + offset + i] = (half(u[0] + v[0]), half(u[1] + v[1]))
                    x[base + offset + i + size // 4] = (half(u[0] - v[0]), half(u[1] - v[1]))

            # Twiddles
            if stage < 3:
                for quarter in range(4):
                    for n in range(size // 4):
                        exponent = n * ((quarter >> 1) + 2 * (quarter & 1))
                        angle = exponent * 1024 // size
                        c = COS[angle]
                        s = SIN[angle]
                        index = base + quarter * size // 4 + n
                        re, im = x[index]
                        x[index] = (
                            check_range((re * c + im * s + 1024) >> 11),
                            check_range((im * c - re * s + 1024) >> 11),
                        )
    return x


def ramp(samples_iq, delay):
    """The lane's phase ramp, used here to make full-scale inputs of the allowed magnitude."""
    shift = 28 - WIDTH
    out = []
    for n, (i, q) in enumerate(samples_iq):
        angle = ((n * delay) % (1 << 16)) >> 6
        c = COS[angle]
        s = SIN[angle]
        out.append(((i * c + q * s + (1 << (shift - 1))) >> shift,
                    (q * c - i * s + (1 << (shift - 1))) >> shift))
    return out


def bitrev8(n):
    return int(f"{n:08b}"[::-1], 2)


def tone(bin_number, amplitude):
    return [(round(amplitude * math.cos(2 * math.pi * bin_number * n / POINTS)),
             round(amplitude * math.sin(2 * math.pi * bin_number * n / POINTS)))
            for n in range(POINTS)]


def frames(rng):
    """The test frames: impulses, tones, full-scale random and extreme constant frames."""
    result = []

    # Impulses
    for position, value in ((0, (1000, 0)), (5, (-700, 300)), (255, (1, -1))):
        samples = [(0, 0)] * POINTS
        samples[position] = value
        result.append(samples)

    # Tones
    for bin_number in (0, 1, 37, 64, 128, 200, 255):
        result.append(tone(bin_number, 1000))

    # Full-scale random, as the lane feeds it and over all 256 samples
    for length in (128, 256, 128, 256):
        iq = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(length)]
        samples = ramp(iq, rng.randint(0, 65535))
        result.append(samples + [(0, 0)] * (POINTS - length))

    # Corners of the allowed magnitude
    extreme = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)]
    iq = [extreme[rng.randint(0, 3)] for _ in range(POINTS)]
    result.append(ramp(iq, rng.randint(0, 65535)))
    result.append(ramp([(32767, -32768)] * POINTS, 0))
    result.append(ramp([(-32768, -32768)] * POINTS, 0))
    return result


def check_against_dft(samples, bins):
    """Loose check that the model computes a DFT scaled by 1/256 in bit-reversed order."""
    scale = (2047 / 2048) ** 3 / POINTS
    for n in range(POINTS):
        k = bitrev8(n)
        exact = sum(complex(*samples[m]) * cmath.exp(-2j * math.pi * k * m / POINTS)
                    for m in range(POINTS)) * scale
        if abs(complex(*bins[n]) - exact) > 4.0:
            raise ValueError(f"bin {k} is {bins[n]}, the DFT gives {exact:.2f}")


def write_vectors(folder, wrong_expectation=False):
    """Writes the cycle-by-cycle stimulus and the expected outputs of every frame."""
    rng = random.Random(20)
    test_frames = frames(rng)
    gaps = [0, 0, 1, 2, 100, 300, 3, 7, 64, 127, 128, 129, 255, 256, 257, 0, 1, 2, 0]
    mask = (1 << WIDTH) - 1

    stimulus = ["0" * ((2 * WIDTH + 4) // 4)] * 5
    expected = []
    for index, samples in enumerate(test_frames):
        for re, im in samples:
            stimulus.append(f"{(1 << (2 * WIDTH)) | ((re & mask) << WIDTH) | (im & mask):x}")
        bins = fft(samples)
        if index < 10:
            check_against_dft(samples, bins)
        if wrong_expectation and index == 9:
            bins[17] = (bins[17][0] ^ 1, bins[17][1])
        expected.extend(f"{((re & mask) << WIDTH) | (im & mask):06x}" for re, im in bins)
        gap = gaps[index % len(gaps)]
        stimulus.extend(["0"] * gap)

    # Idle cycles push out the last frame
    stimulus.extend(["0"] * 600)

    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    return len(stimulus), len(test_frames)

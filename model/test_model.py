#!/usr/bin/env python3
"""Checks of the reference model. Runs under pytest or on its own."""

import cmath
import math
import pathlib
import random
import re
import sys
import tempfile
import time
import traceback

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import rcmc_model as model  # noqa: E402

# Worst error seen over 200 random full-scale inputs was 3.0 LSB, so 4 leaves a little room.
FFT_TOLERANCE = 4.0
TWIDDLE_GAIN = (2047 / 2048) ** 3
CASE_NAMES = ("workload", "reversed", "take_start", "bank_collisions", "limits", "errors", "short",
              "reserved_bits")


# Stream helpers

def config_word(kind, fields=0):
    return (1, (kind << 124) | fields)


def flush_word():
    return config_word(model.PACKET_FLUSH)


def look_limit_word(limit):
    return config_word(model.PACKET_LOOK_LIMIT, limit)


def grid_word(origin, step, reverse=0):
    return config_word(model.PACKET_GRID, origin | (step << 16) | (reverse << 20))


def group_words(beams, values=(1, 1, 1, 1), header_types=(1, 1, 1), starts=()):
    """Words of one group. Every sample of lane i has I = values[i] and Q = 0."""
    header = 0
    for lane, (burst, index) in enumerate(beams):
        kind = header_types[lane] if lane < 3 else 1
        header |= ((kind << 28) | (burst << 12) | index) << (32 * lane)
    words = [(1, header)]
    for n in range(model.SAMPLES):
        data = 0
        for lane in range(4):
            data |= (values[lane] & 0xFFFF) << (32 * lane)
        if n in starts:
            data |= model.PACKET_FLUSH << 124
        words.append((1 if n in starts else 0, data))
    return words


def constant_lane(samples, delay):
    value = samples[0][0] & 0xFFFF
    return [value | (value << 32)] * 128


def run(words, lane=constant_lane):
    return model.Model(lane=lane).run(words).finish()


def summary(result):
    return [(stack.location, stack.looks, model.REASON_NAMES[stack.reason], stack.gates[0])
            for stack in result.stacks]


def dft(real, imag):
    roots = [cmath.exp(-2j * math.pi * m / 256) for m in range(256)]
    values = [complex(r, i) for r, i in zip(real, imag)]
    return [sum(values[n] * roots[(n * k) % 256] for n in range(256)) * TWIDDLE_GAIN / 256
            for k in range(256)]


def tone(frequency, amplitude, count=128):
    return [(round(amplitude * math.cos(2 * math.pi * n * frequency / 256)),
             round(amplitude * math.sin(2 * math.pi * n * frequency / 256))) for n in range(count)]


def gates_of(words):
    gates = [0] * 256
    for k, word in enumerate(words):
        gate = model.bitrev(k, 7)
        gates[gate] = word & model.GATE_MAX
        gates[gate + 128] = word >> 32
    return gates


def peak(gates):
    return max(range(len(gates)), key=lambda gate: gates[gate])


# Tables and package

def test_sine_table_matches_rtl():
    text = (model.ROOT / "rtl" / "common" / "rcmc_sine_pkg.sv").read_text()
    values = [int(sign + digits) for sign, digits in re.findall(r"(-?)12'sd(\d+)", text)]
    assert len(values) == 2048, f"{len(values)} table values in rcmc_sine_pkg.sv"
    assert values[:1024] == model.COS
    assert values[1024:] == model.SIN


def test_fft_width_parser():
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "rcmc_pkg.sv"
        path.write_text("package rcmc_pkg;\n  localparam int FFT_WIDTH = 13;\nendpackage\n")
        assert model.read_fft_width(path) == 13
        path.write_text("package rcmc_pkg;\n  // localparam int FFT_WIDTH = 13;\nendpackage\n")
        try:
            model.read_fft_width(path)
        except RuntimeError:
            pass
        else:
            raise AssertionError("a package without FFT_WIDTH was accepted")


# Lane arithmetic

def test_fft_against_dft():
    rng = random.Random(11)
    bound = 1000
    inputs = {
        "impulse": ([900] + [0] * 255, [0] * 256),
        "shifted impulse": ([0] * 5 + [-1400] + [0] * 250, [0] * 5 + [700] + [0] * 250),
        "block": ([1000] * 128 + [0] * 128, [-1000] * 128 + [0] * 128),
        "tone": tuple(list(part) + [0] * 128 for part in zip(*tone(37.3, 1000))),
        "half noise": ([rng.randint(-bound, bound) for _ in range(128)] + [0] * 128,
                       [rng.randint(-bound, bound) for _ in range(128)] + [0] * 128),
        "full noise": ([rng.randint(-bound, bound) for _ in range(256)],
                       [rng.randint(-bound, bound) for _ in range(256)]),
    }
    for name, (real, imag) in inputs.items():
        out_real, out_imag = model.fft(real, imag)
        reference = dft(real, imag)
        worst = 0.0
        for n in range(256):
            expected = reference[model.bitrev(n, 8)]
            worst = max(worst, abs(out_real[n] - expected.real), abs(out_imag[n] - expected.imag))
        assert worst <= FFT_TOLERANCE, f"{name}: error {worst:.2f} LSB"


def test_fft_impulse_hand_values():
    # 900 halves to 450, 225, 113, 57, 29, 15, 8 and 4, and no twiddle changes a value below 1024
    real, imag = model.fft([900] + [0] * 255, [0] * 256)
    assert real == [4] * 256
    assert imag == [0] * 256


def test_ramp_hand_values():
    # n = 1 has phase 16384, a quarter turn, so (I, Q) is turned by -j
    real, imag = model.ramp([(1000, -2000), (1000, -2000)], 16384, width=12)
    assert (real[0], imag[0]) == (31, -62)
    assert (real[1], imag[1]) == (-62, -31)
    assert real[2:] == [0] * 254 and imag[2:] == [0] * 254


def test_ramp_shifts_tone():
    cases = [
        (100.0, 0x0000, 100),
        (100.0, 0x1400, 80),
        (100.5, 0x0080, 100),
        (100.0, 0xFF00, 101),
        (3.0, 0x0500, 254),
    ]
    for frequency, delay, expected in cases:
        gates = gates_of(model.transform(tone(frequency, 20000), delay))
        assert peak(gates) == expected, f"tone {frequency}, delay {delay:#06x}: {peak(gates)}"


def test_extremes_stay_in_width():
    corners = [(-32768, -32768), (-32768, 32767), (32767, -32768), (32767, 32767)]
    for width in range(10, 15):
        limit = 1 << (width - 1)
        for i, q in corners:
            for odd in range(1, 1024, 2):
                real, imag = model.ramp([(i, q)] * 128, 64 * odd, width)
                assert -limit <= min(real + imag) and max(real + imag) < limit

            # a constant beam puts its whole energy into one bin
            words = model.transform([(i, q)] * 128, 0, width)
            assert peak(gates_of(words)) == 0
            assert max(gates_of(words)) < 1 << (2 * width - 3)


def test_word_packing():
    real, imag = model.ramp(tone(45.7, 15000), 0x0234)
    real, imag = model.fft(real, imag)
    by_bin = [0] * 256
    for n in range(256):
        by_bin[model.bitrev(n, 8)] = real[n] ** 2 + imag[n] ** 2
    words = model.transform(tone(45.7, 15000), 0x0234)
    assert len(words) == 128
    for k, word in enumerate(words):
        gate = model.bitrev(k, 7)
        assert word & model.GATE_MAX == by_bin[gate]
        assert word >> 32 == by_bin[gate + 128]


# Mapper

def test_mapper():
    config = model.Config(origin=0xFFF0, step=3)
    assert model.footprint(config, 2) == 0xFFF6
    assert model.location(config, 2, 5) == 0xFFFB
    assert model.footprint(config, 0xFFFF) == (0xFFF0 - 3) & 0xFFFF
    config.reverse = 1
    assert model.location(config, 2, 5) == 0x0030

    config = model.Config(c0=0x0100, c1=-4096, c2=16)
    assert model.delay(config, 0) == 0x2500
    assert model.delay(config, 63) == 0xE5C1
    assert model.delay(config, 32) == 0x0100

    # the polynomial term rounds towards minus infinity
    config = model.Config(c0=0, c1=-1, c2=0)
    assert model.delay(config, 33) == 0xFFFF
    assert model.delay(config, 31) == 0x0000


# Stack format

def test_stack_format():
    stack = model.Stack(location=0x1234, sequence=0xBEEF, looks=200, generation=3, reason=4,
                        gates=list(range(1000, 1256)))
    words = stack.words()
    assert len(words) == model.STACK_WORDS
    assert words[0] == (1, 0x5A0003C8BEEF1234)
    assert words[129] == (0, 0xA50013C8BEEF1234)
    assert words[1] == (0, (1001 << 32) | 1000)
    assert words[128] == (0, (1255 << 32) | 1254)
    assert [sop for sop, _ in words[1:]] == [0] * 129


def test_bank_layout():
    def counting_lane(samples, delay):
        return [k | ((k + 1000) << 32) for k in range(128)]

    result = run(group_words([(0, 13)] * 4) + [flush_word()], lane=counting_lane)
    assert result.stacks[0].location == 13
    gates = result.stacks[0].gates
    for gate in range(128):
        assert gates[gate] == 4 * model.bitrev(gate, 7)
        assert gates[gate + 128] == 4 * (model.bitrev(gate, 7) + 1000)
    assert result.banks[5][128 + model.bitrev(1, 7)] == 4 * 1 | (4 * 1001 << 32)


def test_first_look_writes():
    result = model.Model(lane=constant_lane)
    result.banks[0] = [0x0000_1111_0000_2222] * model.BANK_WORDS
    result.run(group_words([(0, 0)] * 4, values=(3, 4, 5, 6)) + [flush_word()])
    assert summary(result) == [(0, 4, "flush", 18)]


def test_saturation():
    assert model.accumulate(0x7FFFFFFF_00000001, 0x80000000_FFFFFFFE) == 0xFFFFFFFF_FFFFFFFF
    assert model.accumulate(0x80000001_00000005, 0x80000000_00000007) == 0xFFFFFFFF_0000000C

    def large_lane(samples, delay):
        value = 0x7000_0000 + samples[0][0]
        return [value | (value << 32)] * 128

    result = run(group_words([(0, 0)] * 4, values=(1, 2, 3, 4)) + [flush_word()], lane=large_lane)
    assert result.stacks[0].gates == [model.GATE_MAX] * 256
    result = run(group_words([(0, 0), (0, 0), (0, 1), (0, 2)]) + [flush_word()], lane=large_lane)
    assert result.stacks[0].gates[0] == 0xE000_0002


# Close rules

def test_limit_close_and_drop():
    words = [look_limit_word(2)]
    words += group_words([(0, 0), (0, 0), (0, 0), (0, 1)], values=(5, 7, 9, 11))
    words += [flush_word()]
    result = run(words)
    assert summary(result) == [(0, 2, "limit", 12), (1, 1, "flush", 11)]
    assert result.counters.dropped == 1
    assert result.counters.transformed == 3


def test_footprint_close():
    words = group_words([(0, 0), (0, 1), (0, 2), (0, 3)], values=(1, 2, 3, 4))
    words += group_words([(2, 0), (2, 1), (2, 2), (2, 3)], values=(10, 20, 30, 40))
    result = run(words + [flush_word()])
    assert summary(result) == [
        (0, 1, "footprint", 1), (1, 1, "footprint", 2),
        (2, 2, "flush", 13), (3, 2, "flush", 24), (4, 1, "flush", 30), (5, 1, "flush", 40),
    ]

    # behind means negative as a signed 16-bit distance
    words = group_words([(0x7FFF, 0), (0x7FFF, 1), (0x7FFF, 2), (0x7FFF, 3)])
    words += group_words([(0, 10), (0, 11), (0, 12), (0, 13)])
    result = run(words + [flush_word()])
    assert [(stack.location, model.REASON_NAMES[stack.reason]) for stack in result.stacks] == [
        (0x8000, "footprint"), (0x8001, "footprint"), (0x8002, "footprint"),
        (10, "flush"), (11, "flush"), (12, "flush"), (13, "flush"), (0x7FFF, "flush")]

    # the close comes before the new burst's first beam, which here needs the same slot
    words = [grid_word(0, 1, reverse=1)]
    words += group_words([(0, 60), (0, 61), (0, 62), (0, 63)])
    words += group_words([(1, 0), (1, 1), (1, 2), (1, 3)])
    result = run(words)
    assert [(stack.location, model.REASON_NAMES[stack.reason]) for stack in result.stacks] == [
        (0, "footprint")]


def test_slot_needed():
    words = group_words([(5, 63), (5, 62), (5, 0), (5, 1)], values=(1, 2, 3, 4))
    words += group_words([(0, 4), (0, 2), (0, 3), (0, 5)], values=(5, 6, 7, 8))
    result = run(words + [flush_word()])
    assert summary(result)[:2] == [(68, 1, "slot", 1), (67, 1, "slot", 2)]
    assert sorted(summary(result)[2:]) == [
        (2, 1, "flush", 6), (3, 1, "flush", 7), (4, 1, "flush", 5), (5, 2, "flush", 3 + 8),
        (6, 1, "flush", 4)]


def test_configuration_closes_and_generation():
    words = group_words([(0, 0)] * 4)
    words += [grid_word(0, 1)]
    words += group_words([(0, 0)] * 4)
    words += [config_word(model.PACKET_COEFFICIENTS), grid_word(0, 1), grid_word(0, 1)]
    words += group_words([(0, 0)] * 4)
    words += [flush_word()]
    result = run(words)
    assert [(stack.location, stack.looks, stack.generation, model.REASON_NAMES[stack.reason])
            for stack in result.stacks] == [(0, 4, 0, "config"), (0, 4, 1, "config"),
                                            (0, 4, 0, "flush")]
    assert [stack.sequence for stack in result.stacks] == [0, 1, 2]
    assert result.beam_error == 0


def test_returning_footprint_limit_records():
    words = [look_limit_word(1)]
    words += group_words([(0, 0), (0, 1), (0, 2), (0, 3)])
    words += group_words([(1, 0), (1, 1), (1, 2), (1, 63)])
    words += group_words([(0, 0), (0, 1), (0, 2), (0, 3)])
    result = run(words)
    assert [stack.location for stack in result.stacks] == [0, 1, 2, 3, 64, 0]
    assert all(stack.reason == model.CLOSE_LIMIT for stack in result.stacks)
    assert [entry for entry in result.log if entry[0] == "drop"] == [
        ("drop", 1), ("drop", 2), ("drop", 3), ("drop", 1), ("drop", 2), ("drop", 3)]


def test_flush_removes_limit_records():
    words = [look_limit_word(1)]
    words += group_words([(0, 0), (0, 0), (0, 1), (0, 2)])
    words += [flush_word()]
    words += group_words([(0, 0), (0, 1), (0, 2), (0, 2)])
    result = run(words)
    assert [stack.location for stack in result.stacks] == [0, 1, 2, 0, 1, 2]
    assert result.counters.dropped == 2


def test_look_limit_change():
    # lowered below the count: closes at the next look, not at the packet
    words = group_words([(0, 0)] * 3 + [(0, 1)])
    words += [look_limit_word(2)]
    words += group_words([(0, 5), (0, 6), (0, 0), (0, 0)])
    result = run(words)
    assert summary(result) == [(0, 4, "limit", 4)]
    assert result.counters.dropped == 1

    # raised after a limit close: the record still drops the location
    words = [look_limit_word(1)]
    words += group_words([(0, 7), (0, 8), (0, 9), (0, 10)])
    words += [look_limit_word(10)]
    words += group_words([(0, 7), (0, 11), (0, 11), (0, 11)])
    result = run(words + [flush_word()])
    assert result.counters.dropped == 1
    assert summary(result)[-1] == (11, 3, "flush", 3)


def test_look_limit_zero_rejected():
    words = [look_limit_word(3), look_limit_word(0)]
    words += group_words([(0, 0)] * 4)
    result = run(words)
    assert result.beam_error == 1
    assert summary(result) == [(0, 3, "limit", 3)]
    assert result.counters.dropped == 1


# Link errors

def test_valid_stream_sets_no_error():
    words = [grid_word(7, 2), look_limit_word(9)] + group_words([(3, 1)] * 4) + [flush_word()]
    result = run(words)
    assert result.beam_error == 0
    assert summary(result) == [(14, 4, "flush", 4)]


def test_missing_start_is_dropped():
    words = group_words([(0, 0)] * 4) + [(0, flush_word()[1])]
    result = run(words)
    assert result.beam_error == 1
    assert result.stacks == []


def test_start_inside_group_is_a_sample():
    words = group_words([(0, 0)] * 4, starts=(0, 64, 127))
    result = run(words)
    assert result.beam_error == 1
    assert result.stacks == []
    assert result.counters.transformed == 4
    assert result.remaining == 0


def test_unknown_type_is_one_word():
    for kind in (0, 6, 15):
        words = group_words([(0, 0)] * 4) + [config_word(kind, 0x1234), flush_word()]
        result = run(words)
        assert result.beam_error == 1
        assert summary(result) == [(0, 4, "flush", 4)]


def test_beam_header_type_error():
    for types in ((0, 1, 1), (1, 0xF, 1), (1, 1, 2)):
        result = run(group_words([(0, 0)] * 4, header_types=types) + [flush_word()])
        assert result.beam_error == 1
        assert summary(result) == [(0, 4, "flush", 4)]


def test_reserved_bits_error():
    clean = run(group_words([(2, 5)] * 4) + [flush_word()])
    for lane in range(4):
        for bit in range(6):
            words = group_words([(2, 5)] * 4)
            sop, header = words[0]
            words[0] = (sop, header | (1 << (32 * lane + 6 + bit)))
            result = run(words + [flush_word()])
            assert result.beam_error == 1, f"header {lane} bit {bit}"
            assert summary(result) == summary(clean)


def test_configuration_bits_11_6_ignored():
    words = [config_word(model.PACKET_LOOK_LIMIT, 0xF04), config_word(model.PACKET_FLUSH, 0xFC0),
             grid_word(0xFC0, 1)] + group_words([(0, 1)] * 4)
    result = run(words)
    assert result.beam_error == 0
    assert summary(result) == [(0xFC1, 4, "limit", 4)]


def test_core_reset_mark():
    words = group_words([(0, 0)] * 4, header_types=(0, 1, 1)) + [(model.MARK_RESET, 0)]
    words += [look_limit_word(2)] + group_words([(0, 1)] * 4) + [(model.MARK_WAIT, 1)]
    result = run(words)
    assert result.beam_error == 0
    assert summary(result) == [(1, 2, "limit", 2)]
    assert result.stacks[0].sequence == 0


def test_stream_must_end_on_a_packet():
    words = group_words([(0, 0)] * 4)[:-1]
    try:
        run(words)
    except ValueError:
        pass
    else:
        raise AssertionError("a stream ending inside a group was accepted")


# Committed cases

def test_cases_match_model():
    folder = model.ROOT / "tests" / "cases"
    for name in CASE_NAMES:
        case = folder / name
        words = model.read_stimulus(case / "stimulus.hex")
        result = model.Model().run(words).finish()
        expected = (case / "expected.hex").read_text().split()
        counts = (case / "counts.hex").read_text().split()
        assert expected == model.expected_lines(result.stacks), f"{name}: expected.hex differs"
        assert counts == model.count_lines(words, result), f"{name}: counts.hex differs"
        assert len(expected) == 130 * int(counts[1], 16), f"{name}: stack count"


def main(names):
    tests = {name: item for name, item in globals().items()
             if name.startswith("test_") and callable(item)}
    unknown = [name for name in names if name not in tests]
    if unknown:
        print("unknown test " + ", ".join(unknown))
        return 2

    failed = 0
    for name in names or tests:
        start = time.monotonic()
        try:
            tests[name]()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2)
        else:
            print(f"pass {name} ({time.monotonic() - start:.2f} s)")
    print(f"{len(names or tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

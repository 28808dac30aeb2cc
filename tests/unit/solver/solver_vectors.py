#!/usr/bin/env python3
# Solver and Gram test vectors

import argparse
import math
import random
from pathlib import Path

TAPS = 128
TX_PORTS = 3
SAMPLE_WIDTH = 12
LAG_WIDTH = 34
SOLVER_WIDTH = 24
SOLVER_FRAC = 15
DELTA_MIN = 16
DELTA_FLOOR_SHIFT = 6
BLOCK_SAMPLES = 8

WORD_MAX = (1 << (SOLVER_WIDTH - 1)) - 1
WORD_MIN = -(1 << (SOLVER_WIDTH - 1))

TAG_RESET = 0x1
TAG_SAMPLE = 0x2
TAG_CHECK = 0x3
TAG_LAG = 0x4
TAG_RESULT = 0x5
TAG_END = 0xF

SAMPLE_MIN = -(1 << (SAMPLE_WIDTH - 1))
SAMPLE_MAX = (1 << (SAMPLE_WIDTH - 1)) - 1


class Arithmetic:
    def __init__(self):
        self.saturations = {"MUL": 0, "MAC": 0, "NEG": 0, "RCP": 0}

    def sat(self, value, kind):
        if value > WORD_MAX:
            self.saturations[kind] += 1
            return WORD_MAX
        if value < WORD_MIN:
            self.saturations[kind] += 1
            return WORD_MIN
        return value

    @staticmethod
    def product(a, b):
        return (a * b) >> SOLVER_FRAC

    def mul(self, a, b):
        return self.sat(self.product(a, b), "MUL")

    def mac_add(self, c, a, b):
        return self.sat(c + self.product(a, b), "MAC")

    def mac_sub(self, c, a, b):
        return self.sat(c - self.product(a, b), "MAC")

    def neg(self, a):
        return self.sat(-a, "NEG")

    def rcp(self, d):
        if d <= 0:
            self.saturations["RCP"] += 1
            return WORD_MAX
        quotient = (1 << 30) // d
        if quotient > WORD_MAX:
            self.saturations["RCP"] += 1
            return WORD_MAX
        return quotient


class Gram:
    def __init__(self):
        self.samples = []
        self.lags = [0, 0, 0, 0]
        self.lag_history = []

    def x(self, time):
        if time < 0:
            return (0,) * TX_PORTS
        return self.samples[time]

    def push(self, sample):
        self.samples.append(sample)
        n = len(self.samples) - 1
        for lag in range(4):
            change = 0
            for port in range(TX_PORTS):
                change += self.x(n)[port] * self.x(n - lag)[port]
                change -= self.x(n - TAPS)[port] * self.x(n - TAPS - lag)[port]
            self.lags[lag] += change
        self.lag_history.append(list(self.lags))

    def lag(self, lag, age):
        n = len(self.samples) - 1
        if n - age < 0:
            return 0
        return self.lag_history[n - age][lag]

    def direct_lag(self, lag, age):
        n = len(self.samples) - 1 - age
        total = 0
        for k in range(TAPS):
            for port in range(TX_PORTS):
                total += self.x(n - k)[port] * self.x(n - k - lag)[port]
        return total

    def lag_ports(self):
        return [self.lag(0, 0), self.lag(0, 1), self.lag(0, 2), self.lag(0, 3),
                self.lag(1, 0), self.lag(1, 1), self.lag(1, 2),
                self.lag(2, 0), self.lag(2, 1),
                self.lag(3, 0)]


def matrix_from_lags(lags):
    lag0 = lags[0:4]
    lag1 = lags[4:7]
    lag2 = lags[7:9]
    lag3 = lags[9]
    matrix = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            low = min(i, j)
            distance = abs(i - j)
            if distance == 0:
                matrix[i][j] = lag0[low]
            elif distance == 1:
                matrix[i][j] = lag1[low]
            elif distance == 2:
                matrix[i][j] = lag2[low]
            else:
                matrix[i][j] = lag3
    return matrix


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def normalise(matrix, delta):
    peak_diagonal = max(matrix[i][i] for i in range(4))
    delta_eff = max(delta, peak_diagonal >> DELTA_FLOOR_SHIFT)
    regularised = [[matrix[i][j] + (delta_eff if i == j else 0) for j in range(4)]
                   for i in range(4)]
    peak = max(regularised[i][i] for i in range(4))
    assert peak > 0
    exponent = peak.bit_length() - 16
    scaled = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            value = regularised[i][j]
            value = value >> exponent if exponent >= 0 else value << -exponent
            assert WORD_MIN <= value <= WORD_MAX, "normalised entry leaves 24 bits"
            scaled[i][j] = wrap(value, SOLVER_WIDTH)
    return scaled, exponent


def solve(a, ar):
    mul, mac_sub, mac_add, neg, rcp = ar.mul, ar.mac_sub, ar.mac_add, ar.neg, ar.rcp

    # forward elimination
    d0 = a[0][0]
    r0 = rcp(d0)
    l10 = mul(a[1][0], r0)
    l20 = mul(a[2][0], r0)
    l30 = mul(a[3][0], r0)
    d1 = mac_sub(a[1][1], l10, a[1][0])
    r1 = rcp(d1)
    e21 = mac_sub(a[2][1], l20, a[1][0])
    e31 = mac_sub(a[3][1], l30, a[1][0])
    l21 = mul(e21, r1)
    l31 = mul(e31, r1)
    t = mac_sub(a[2][2], l20, a[2][0])
    d2 = mac_sub(t, l21, e21)
    r2 = rcp(d2)
    t = mac_sub(a[3][2], l30, a[2][0])
    e32 = mac_sub(t, l31, e21)
    l32 = mul(e32, r2)
    t = mac_sub(a[3][3], l30, a[3][0])
    t = mac_sub(t, l31, e31)
    d3 = mac_sub(t, l32, e32)
    r3 = rcp(d3)

    # inverse of the unit triangle
    m10 = neg(l10)
    m21 = neg(l21)
    m32 = neg(l32)
    m20 = mac_sub(neg(l20), l21, m10)
    m31 = mac_sub(neg(l31), l32, m21)
    t = mac_sub(neg(l30), l31, m10)
    m30 = mac_sub(t, l32, m20)

    # scaled rows
    f10 = mul(r1, m10)
    f20 = mul(r2, m20)
    f21 = mul(r2, m21)
    f30 = mul(r3, m30)
    f31 = mul(r3, m31)
    f32 = mul(r3, m32)

    # inverse entries
    p33 = r3
    p23 = f32
    p13 = f31
    p03 = f30
    p22 = mac_add(r2, f32, m32)
    p12 = mac_add(f21, f31, m32)
    p02 = mac_add(f20, f30, m32)
    t = mac_add(r1, f21, m21)
    p11 = mac_add(t, f31, m31)
    t = mac_add(f10, f20, m21)
    p01 = mac_add(t, f30, m31)
    t = mac_add(r0, f10, m10)
    t = mac_add(t, f20, m20)
    p00 = mac_add(t, f30, m30)
    return [p00, p01, p02, p03, p11, p12, p13, p22, p23, p33]


def job(lags, delta, ar):
    matrix = matrix_from_lags(lags)
    scaled, exponent = normalise(matrix, delta)
    return solve(scaled, ar), exponent


def word(tag, payload):
    return "%016x" % ((tag << 60) | payload)


def sample_word(sample):
    packed = 0
    for port, value in enumerate(sample):
        packed |= (value & 0xFFF) << (12 * port)
    return packed


def emit_check(lines, lags, delta, direct, ar):
    result, exponent = job(lags, delta, ar)
    lines.append(word(TAG_CHECK, (int(direct) << 32) | delta))
    for value in lags:
        lines.append(word(TAG_LAG, value & ((1 << LAG_WIDTH) - 1)))
    for value in result + [exponent]:
        lines.append(word(TAG_RESULT, value & ((1 << SOLVER_WIDTH) - 1)))
    return result, exponent


def saturation_count(ar, before):
    return sum(ar.saturations[kind] - before[kind] for kind in before)


def run_stream(lines, name, generator, length, deltas, rng, ar, summary):
    lines.append(word(TAG_RESET, 0))
    before = dict(ar.saturations)
    gram = Gram()
    checks = 0
    for n in range(length):
        sample = generator(n)
        assert all(SAMPLE_MIN <= v <= SAMPLE_MAX for v in sample)
        gram.push(sample)
        lines.append(word(TAG_SAMPLE, sample_word(sample)))
        if n % BLOCK_SAMPLES == BLOCK_SAMPLES - 1:
            lags = gram.lag_ports()
            if checks % 4 == 0:
                expected = [gram.direct_lag(0, 0), gram.direct_lag(0, 1), gram.direct_lag(0, 2),
                            gram.direct_lag(0, 3), gram.direct_lag(1, 0), gram.direct_lag(1, 1),
                            gram.direct_lag(1, 2), gram.direct_lag(2, 0), gram.direct_lag(2, 1),
                            gram.direct_lag(3, 0)]
                assert lags == expected, "recursion drifts from the window sum in " + name
            delta = deltas[checks % len(deltas)] if deltas else rng.randrange(DELTA_MIN, 1 << 24)
            emit_check(lines, lags, delta, False, ar)
            checks += 1
    summary.append((name, length, checks, saturation_count(ar, before)))


def run_direct(lines, cases, ar, summary):
    before = dict(ar.saturations)
    for lags, delta in cases:
        emit_check(lines, lags, delta, True, ar)
    summary.append(("direct lags", 0, len(cases), saturation_count(ar, before)))


def random_direct_case(rng):
    diagonal = [rng.randrange(0, 1 << rng.randrange(4, 33)) for _ in range(4)]
    peak = max(diagonal)

    def off(i, j):
        bound = int(math.isqrt(diagonal[i] * diagonal[j])) if rng.random() < 0.5 else peak
        return rng.randint(-bound, bound)

    lag0 = diagonal
    lag1 = [off(0, 1), off(1, 2), off(2, 3)]
    lag2 = [off(0, 2), off(1, 3)]
    lag3 = [off(0, 3)]
    delta = rng.choice([DELTA_MIN, DELTA_MIN, 4096, (1 << 32) - 1, rng.randrange(DELTA_MIN, 1 << 32)])
    return lag0 + lag1 + lag2 + lag3, delta


def main():
    parser = argparse.ArgumentParser(description="Generate solver and Gram test vectors")
    parser.add_argument("--output", default=str(Path(__file__).resolve().parents[2] / "cases" / "solver_vectors.hex"))
    parser.add_argument("--seed", type=int, default=20240)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    ar = Arithmetic()
    lines = ["// generated by tests/unit/solver/solver_vectors.py --seed %d, do not edit" % args.seed]
    summary = []

    def uniform(n):
        return tuple(rng.randint(SAMPLE_MIN, SAMPLE_MAX) for _ in range(TX_PORTS))

    def small(n):
        return tuple(rng.randint(-16, 15) for _ in range(TX_PORTS))

    def silent(n):
        return (0, 0, 0)

    def constant_positive(n):
        return (SAMPLE_MAX, SAMPLE_MAX, SAMPLE_MAX)

    def constant_negative(n):
        return (SAMPLE_MIN, SAMPLE_MIN, SAMPLE_MIN)

    def alternating(n):
        value = SAMPLE_MAX if n % 2 == 0 else SAMPLE_MIN
        return (value, value, -value - 1)

    def full_scale(n):
        return tuple(rng.choice([SAMPLE_MIN, SAMPLE_MAX]) for _ in range(TX_PORTS))

    def narrowband(n):
        value = int(round(2000 * math.sin(2 * math.pi * n * 0.0371)))
        return (value, value // 2, -value)

    def mixed(n):
        return (rng.randint(SAMPLE_MIN, SAMPLE_MAX), 0, 1000)

    def single_port(n):
        return (0, 0, rng.randint(SAMPLE_MIN, SAMPLE_MAX)) if n < 150 else (0, 0, 0)

    huge = (1 << 32) - 1
    print("generating streams")
    run_stream(lines, "uniform", uniform, 400, None, rng, ar, summary)
    run_stream(lines, "small", small, 264, [DELTA_MIN, 4096, 100], rng, ar, summary)
    run_stream(lines, "silent", silent, 48, [DELTA_MIN, 4096, huge, 1 << 31, 17, 1 << 20], rng, ar, summary)
    run_stream(lines, "constant positive", constant_positive, 272, [DELTA_MIN, huge, 4096], rng, ar, summary)
    run_stream(lines, "constant negative", constant_negative, 200, [DELTA_MIN, 4096], rng, ar, summary)
    run_stream(lines, "alternating", alternating, 200, [DELTA_MIN, huge], rng, ar, summary)
    run_stream(lines, "full scale", full_scale, 400, [DELTA_MIN, 4096, huge], rng, ar, summary)
    run_stream(lines, "narrowband", narrowband, 264, [DELTA_MIN, 4096], rng, ar, summary)
    run_stream(lines, "mixed ports", mixed, 200, None, rng, ar, summary)
    run_stream(lines, "single port, then silent", single_port, 320, [DELTA_MIN], rng, ar, summary)

    print("generating direct lag cases")
    direct = [([0] * 10, DELTA_MIN), ([0] * 10, huge), ([(1 << 33) - 1] * 4 + [0] * 6, huge)]
    direct.append(([100, 100, 100, 100, 100, 100, 100, 100, 100, 100], DELTA_MIN))
    direct.append(([1000, 1000, 1000, 1000, -1000, 1000, -1000, 1000, -1000, 1000], DELTA_MIN))
    direct += [random_direct_case(rng) for _ in range(60)]
    run_direct(lines, direct, ar, summary)

    lines.append(word(TAG_END, 0))
    Path(args.output).write_text("\n".join(lines) + "\n")

    for name, length, checks, saturations in summary:
        print("  %-26s %4d samples %3d jobs %4d saturations" % (name, length, checks, saturations))
    print("saturations: " + ", ".join("%s %d" % item for item in ar.saturations.items()))
    print("wrote %d words to %s" % (len(lines) - 1, args.output))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Model self-check

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import apec_model as am
from signals import band_limited, echo, echo_path, pack, tone

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
INVERSE_TOLERANCE = 0.02
WORKLOAD_GAIN_DB = 10.0
TONE_GAIN_DB = 40.0

failures = []


def check(condition, message):
    print("  %s: %s" % ("ok" if condition else "FAIL", message))
    if not condition:
        failures.append(message)


def gram_of(x, n0):
    regressor = np.array([[x[p, n0 - i - np.arange(am.TAPS)] for i in range(4)] for p in range(am.TX_PORTS)])
    return [[int(np.sum(regressor[:, i] * regressor[:, j])) for j in range(4)] for i in range(4)]


def solver_inputs(rng):
    # cover full rank, rank one, narrowband and silent regressors
    length = 400
    yield "random", rng.integers(-2048, 2048, size=(3, length)), 16
    yield "constant", np.tile(np.array([[2047], [-2048], [5]]), length), 16
    signs = np.where(np.arange(length) % 2 == 0, 1, -1)
    yield "alternating", np.array([[2000], [-1500], [700]]) * signs, 16
    yield "tone", tone(length, 2047, 0.01), 16
    yield "silent", np.zeros((3, length), dtype=np.int64), 16
    yield "one lsb", np.tile(np.array([[1], [0], [0]]), length), 16
    yield "noise, large delta", rng.integers(-2048, 2048, size=(3, length)), (1 << 32) - 1
    for _ in range(200):
        yield "band-limited", band_limited(rng, length, float(rng.uniform(1, 900))), int(rng.integers(16, 1 << 20))


def check_solver():
    print("solver: P times A against the identity")
    rng = np.random.default_rng(7)
    worst = {}
    smallest = None
    saturations = 0
    for name, x, delta in solver_inputs(rng):
        for n0 in (135, 263, 399):
            delta_eff, _, exponent, scaled = am.regularise(gram_of(x, n0), delta)
            p, pivots, saturated = am.solve(scaled)
            saturations += len(saturated)
            product = np.array(am.inverse_matrix(p), dtype=float) @ np.array(scaled, dtype=float) / 2 ** 30
            error = float(np.max(np.abs(product - np.eye(4))))
            worst[name] = max(worst.get(name, 0.0), error)
            smallest = min(pivots) if smallest is None else min(smallest, min(pivots))
    for name, error in worst.items():
        check(error < INVERSE_TOLERANCE, "%s: largest |PA - I| %.5f" % (name, error))
    check(smallest >= am.PIVOT_MIN, "smallest pivot %d (limit %d)" % (smallest, am.PIVOT_MIN))
    check(saturations == 0, "%d solver saturations" % saturations)


def run_stream(x, d, step, delta=2000, enable=1):
    model = am.ApecModel()
    model.config_word((am.CONFIG_STEP << 32) | step, 0)
    model.config_word((am.CONFIG_DELTA << 32) | delta, 0)
    model.config_word((am.CONFIG_ENABLE << 32) | enable, 1)
    residual = np.zeros((am.RX_PORTS, x.shape[1]))
    for n in range(x.shape[1]):
        tdata, _ = model.sample(pack(x[:, n], 12), am.PAIR_SAMPLE, pack(d[:, n], 12))
        residual[:, n] = am.residual_values(tdata)
    return model, residual / 16


def gain_db(d, residual, span):
    return 10 * np.log10(np.mean(d[:, -span:].astype(float) ** 2) / np.mean(residual[:, -span:] ** 2))


def check_convergence():
    print("convergence: residual falls below the echo")
    rng = np.random.default_rng(101)
    x = band_limited(rng, 6000, 500)
    d = echo(x, echo_path(rng, gain=0.3), rng, noise=1.0)
    model, residual = run_stream(x, d, 16)
    gain = gain_db(d, residual, 1000)
    check(gain > WORKLOAD_GAIN_DB, "workload signals, step 16: %.1f dB below the echo (limit %.0f)" % (gain, WORKLOAD_GAIN_DB))

    rng = np.random.default_rng(404)
    x = tone(1200, 1200)
    d = echo(x, echo_path(rng, gain=0.3), rng, noise=0.5)
    model, residual = run_stream(x, d, am.MU_MAX)
    gain = gain_db(d, residual, 200)
    check(gain > TONE_GAIN_DB, "tone, step MU_MAX: %.1f dB below the echo (limit %.0f)" % (gain, TONE_GAIN_DB))


def check_settings():
    print("settings: staging, clamps, clear")
    model = am.ApecModel()
    model.config_word((am.CONFIG_STEP << 32) | 0xFFFFFFFF, 0)
    model.config_word((am.CONFIG_DELTA << 32) | 3, 0)
    check(model.step == am.STEP_RESET and model.delta == am.DELTA_RESET, "staged words stay off the live settings")
    model.config_word((9 << 32) | 1, 1)
    check(model.step == min(63, am.MU_MAX), "step code 63 stored as %d" % model.step)
    check(model.delta == am.DELTA_MIN, "delta 3 stored as %d" % model.delta)

    # clear with adaptation off leaves the echo in the residual
    rng = np.random.default_rng(11)
    x = band_limited(rng, 120, 500)
    d = echo(x, echo_path(rng, gain=0.3), rng, noise=1.0)
    model = am.ApecModel()
    residual = np.zeros((am.RX_PORTS, x.shape[1]))
    for n in range(x.shape[1]):
        if n == 40:
            model.config_word((am.CONFIG_ENABLE << 32) | 0, 0)
            model.config_word((am.CONFIG_CLEAR << 32) | 1, 1)
        tdata, _ = model.sample(pack(x[:, n], 12), am.PAIR_SAMPLE, pack(d[:, n], 12))
        residual[:, n] = am.residual_values(tdata)
    check(np.any(residual[:, 40:47] != 16 * d[:, 40:47]), "taps are nonzero before the clear")
    check(np.all(residual[:, 59:] == 16 * d[:, 59:]), "residual equals 16 d from pass 59 on")
    check(not np.any(model.taps), "every tap is zero at the end")


def check_vectors():
    print("vectors: stored residuals against the model")
    for name in ("workload", "config_positions", "delta_zero", "converge"):
        prefix = os.path.join(CASES, name)
        if not os.path.exists(prefix + "_res.hex"):
            check(False, "%s: no vector files" % name)
            continue
        try:
            _, residuals = am.run_case(prefix)
        except AssertionError as error:
            check(False, "%s: %s" % (name, error))
            continue
        expected = am.read_hex(prefix + "_res.hex")
        got = [(tuser << 64) | tdata for tdata, tuser in residuals]
        lengths = am.read_hex(prefix + "_len.hex")
        tx_count = len(am.read_hex(prefix + "_tx.hex"))
        rx_count = len(am.read_hex(prefix + "_rx.hex"))
        check(lengths == [tx_count, rx_count, len(expected)], "%s: length file agrees" % name)
        check(got == expected, "%s: %d residuals agree" % (name, len(expected)))


def main():
    check_solver()
    check_settings()
    check_vectors()
    check_convergence()
    if failures:
        print("SELF-CHECK FAILED: %d checks" % len(failures))
        return 1
    print("SELF-CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())

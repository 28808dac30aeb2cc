#!/usr/bin/env python3
# Step-size bound of the delayed update

import argparse
import copy
import itertools
import os
import sys
import time

# Pin BLAS to one thread, because the trials already run in three worker processes.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import multiprocessing

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import apec_model as am
from signals import band_limited, echo, echo_path, pack, tone

WORKERS = 3
CODES = list(range(0, am.MU_MAX + 1))
ALL_CODES = list(range(0, 64))
CASE_DELTA = 1000
SETTLE_BLOCKS = 24
PERTURB_BLOCKS = 120
AMPLITUDES = (1, 16, 256)
ECHO_SETTLE_CODE = 16
ECHO_LENGTHS = {"tone": (1000, 1600), "noise": (6000, 2400)}
GROWTH_LIMIT = 2.0
NOISE_SIGMAS = (1, 8, 32)
NOISE_BLOCKS = 300
VARIANTS = ("as specified", "word saturation", "floor shift 2")
TONE_CODES = list(range(1, 21)) + [24, 28, 32]
TONE_AMPLITUDE = 1000
TONE_NOISE = 1.0
TONE_SAMPLES = 6000
TONE_TAIL = 1000
TONE_LIMIT = 3.0
HARMONIC_F0 = (0.01, 0.02, 0.03, 0.05, 0.07, 0.1, 0.15, 0.2, 0.3, 0.5, 0.7, 1.0)
TRIPLE_GRID = (0.03, 0.1, 0.4, 0.8, 1.2, 1.6, 2.0, 2.4, 3.1)
SKEWED_PHASES = (0.0, 0.7, 1.4)
LONG_CODES = list(range(1, 14)) + [16, 24, 32]
LONG_SAMPLES = 24000
LONG_WINDOW = 1000
TREND_SAMPLES = 8000
FALL_RATIO = 0.9
RISE_RATIO = 1.1
LOW_F0 = (0.002, 0.005)
CLOSE_SETS = ((0.03, 0.01), (0.3, 0.01), (2.0, 0.01), (0.03, 0.003), (1.0, 0.003))
SAME_TONE = (0.005, 0.03)
SEED_SET = (0.3, 0.31, 0.32)
SEEDS = (1, 2, 3, 4, 5)
TONE_SEED = 7

prefixes = {}


# case input: port 0 at 1000 with 1100 on the fifth sample of each block

def case_input(length):
    x = np.zeros((am.TX_PORTS, length), dtype=np.int64)
    x[0] = 1000
    x[0, 4::8] = 1100
    return x


# linear loop in real arithmetic

def tap_sets():
    sets = []
    for k in range(am.BLOCK_SAMPLES):
        words = np.array(am.write_schedule(k))
        sets.append(np.concatenate([2 * words, 2 * words + 1]))
    return sets


def regressors(x, n0):
    # column j holds x(n0 - j - t) for every port and tap, stacked by port
    return np.stack([np.concatenate([x[p, n0 - j - np.arange(am.TAPS)] for p in range(x.shape[0])])
                     for j in range(4)], axis=1).astype(float)


def regularised_inverse(u, delta, floor):
    gram = np.rint(u.T @ u).astype(np.int64)
    delta_eff = delta
    if floor:
        delta_eff = max(delta, int(np.max(np.diag(gram))) >> am.DELTA_FLOOR_SHIFT)
    return np.linalg.inv(gram + delta_eff * np.eye(4)), delta_eff


def block_map(x, n0, code, delta, floor):
    # state is the taps, the previous job's increment and this job's increment, port 0 only
    taps = am.TAPS
    sets = tap_sets()
    state = np.eye(3 * taps)
    w = state[:taps].copy()
    previous = state[taps:2 * taps]
    current = state[2 * taps:]
    errors = {}
    for n in range(n0 + 1, n0 + 9):
        errors[n] = -x[0, n - np.arange(taps)].astype(float) @ w
        k = (n - am.BLOCK_SAMPLES - am.WINDOW_START + 1) % am.BLOCK_SAMPLES
        source = previous if n <= n0 + 3 else current
        w[sets[k]] += source[sets[k]]
    u = regressors(x[:1], n0 + 8)
    inverse, delta_eff = regularised_inverse(u, delta, floor)
    error_vector = np.stack([errors[n0 + 8 - i] for i in range(4)])
    new = (code / 32) * u @ (inverse @ error_vector)
    return np.vstack([w, current, new]), delta_eff


def floquet_radius(arguments):
    code, floor = arguments
    x = case_input(8 * (SETTLE_BLOCKS + 4))
    monodromy, delta_eff = block_map(x, 8 * SETTLE_BLOCKS + 7, code, CASE_DELTA, floor)
    eigenvalues = np.linalg.eigvals(monodromy)

    # taps the input never excites keep an eigenvalue of exactly one
    excited = eigenvalues[np.abs(eigenvalues - 1) > 1e-9]
    return float(np.max(np.abs(excited))), delta_eff


def linear_growth(arguments):
    code, x, blocks = arguments
    sets = tap_sets()
    ports = x.shape[0]
    regressor = lambda n: np.concatenate([x[p, n - np.arange(am.TAPS)] for p in range(ports)]).astype(float)
    first = 8 * 20 + 7
    w = regressor(first)
    w /= np.linalg.norm(w)
    jobs = {}
    errors = {}
    logs = []
    for n in range(first + 1, first + 1 + 8 * blocks):
        errors[n] = -regressor(n) @ w
        k = (n - am.BLOCK_SAMPLES - am.WINDOW_START + 1) % am.BLOCK_SAMPLES
        job = jobs.get(n - am.WINDOW_START - k)
        if job is not None:
            index = np.concatenate([sets[k] + p * am.TAPS for p in range(ports)])
            w[index] += job[index]
        if n % 8 != 7:
            continue
        u = regressors(x, n)
        inverse, _ = regularised_inverse(u, am.DELTA_RESET, True)
        error_vector = np.array([errors[n - i] for i in range(4)])
        jobs[n] = (code / 32) * u @ (inverse @ error_vector)
        jobs.pop(n - 16, None)

        # renormalise the whole state
        scale = np.sqrt(w @ w + sum(v @ v for v in jobs.values()))
        logs.append(np.log(scale))
        w /= scale
        jobs = {key: value / scale for key, value in jobs.items()}
        errors = {key: value / scale for key, value in errors.items() if key > n - 8}
    return float(np.exp(np.mean(logs[len(logs) // 2:])))


# bit-exact runs

def new_model(code, delta, floor):
    model = am.ApecModel(mu_max=63, strict=floor)
    model.config_word((am.CONFIG_STEP << 32) | code, 0)
    model.config_word((am.CONFIG_DELTA << 32) | delta, 1)
    return model


def feed(model, x, d, start, stop, floor=True):
    saved = am.DELTA_FLOOR_SHIFT
    if not floor:
        am.DELTA_FLOOR_SHIFT = 64
    residual = np.zeros((am.RX_PORTS, stop - start))
    try:
        for n in range(start, stop):
            tdata, _ = model.sample(pack(x[:, n], 12), am.PAIR_SAMPLE, pack(d[:, n], 12))
            residual[:, n - start] = am.residual_values(tdata)
    finally:
        am.DELTA_FLOOR_SHIFT = saved
    return residual / 16


def rms(values):
    return float(np.sqrt(np.mean(np.asarray(values, dtype=float) ** 2)))


def settled(middle, late, amplitude):
    # Count a loop as stable when it is back within a percent of the perturbation (plus one
    # residual step) or still falling, because the smallest codes decay over thousands of samples.
    return late <= 0.01 * amplitude + 1 / 16 or late < 0.8 * middle


def word_saturation_step_vector(p, exponent, errors, step):
    # earlier rule: each word saturated on its own, which can turn the update direction
    full = am.inverse_matrix(p)
    q = []
    for j in range(4):
        value = am.shift(sum(full[j][i] * errors[i] for i in range(4)) * step, exponent - 4)
        q.append(min(max(value, am.WORD_MIN), am.WORD_MAX))
    return q, 0


def select_variant(variant):
    am.step_vector = word_saturation_step_vector if variant == "word saturation" else specified_step_vector
    am.DELTA_FLOOR_SHIFT = 2 if variant == "floor shift 2" else specified_floor_shift


specified_step_vector = am.step_vector
specified_floor_shift = am.DELTA_FLOOR_SHIFT


def case_prefix(floor):
    n0 = 8 * SETTLE_BLOCKS + 7
    length = n0 + 1 + 8 * PERTURB_BLOCKS
    x = case_input(length)
    model = new_model(0, CASE_DELTA, floor)
    feed(model, x, np.zeros((am.RX_PORTS, length), dtype=np.int64), 0, n0 - 1, floor)
    return model, x, n0


def case_trial(arguments):
    # perturb e(n0 - 1) of one job once the history holds the periodic input
    code, floor = arguments
    prefix, x, n0 = prefixes[("case", floor)]
    lates = []
    verdict = True
    pivot = None
    for amplitude in AMPLITUDES:
        model = copy.deepcopy(prefix)
        model.config_word((am.CONFIG_STEP << 32) | code, 1)
        d = np.zeros((am.RX_PORTS, x.shape[1]), dtype=np.int64)
        d[:, n0 - 1] = amplitude
        residual = feed(model, x, d, n0 - 1, x.shape[1], floor)
        middle = rms(residual[:, -512:-256])
        late = rms(residual[:, -256:])
        verdict = verdict and settled(middle, late, amplitude)
        lates.append(late)
        pivot = model.smallest_pivot
    return lates, verdict, pivot


def noise_trial(arguments):
    # case input with receive noise only, residual against the noise
    code, sigma, variant = arguments
    select_variant(variant)
    length = 8 * NOISE_BLOCKS
    x = case_input(length)
    rng = np.random.default_rng(900 + sigma)
    d = np.round(rng.standard_normal((am.RX_PORTS, length)) * sigma).astype(np.int64)
    model = new_model(code, CASE_DELTA, True)
    residual = feed(model, x, d, 0, length)
    select_variant("as specified")
    return rms(residual[:, length // 2:]) / rms(d[:, length // 2:]), model.step_saturations


def echo_prefix(kind):
    settle, trial = ECHO_LENGTHS[kind]
    if kind == "tone":
        rng = np.random.default_rng(404)
        x = tone(settle + trial, 1200)
    else:
        rng = np.random.default_rng(505)
        x = band_limited(rng, settle + trial, 500)
    d = echo(x, echo_path(rng, gain=0.3), rng, noise=0.5)
    model = new_model(ECHO_SETTLE_CODE, am.DELTA_RESET, True)
    residual = feed(model, x, d, 0, settle)
    return model, x, d, rms(residual[:, -400:])


def echo_trial(arguments):
    # switch a partly converged canceller to the code under test
    kind, code = arguments
    prefix, x, d, before = prefixes[kind]
    settle, trial = ECHO_LENGTHS[kind]
    model = copy.deepcopy(prefix)
    model.config_word((am.CONFIG_STEP << 32) | code, 1)
    residual = feed(model, x, d, settle, settle + trial)
    return rms(residual[:, -400:]), model.smallest_pivot, model.step_saturations


def tone_set(frequencies, length, phases=SKEWED_PHASES):
    n = np.arange(length)
    return np.array([np.round(TONE_AMPLITUDE * np.sin(f * n + phase))
                     for f, phase in zip(frequencies, phases)]).astype(np.int64)


def tone_samples(code):
    # Give codes below 4 about 4 / code times the samples, because they converge that much slower.
    return TONE_SAMPLES * ((4 + code - 1) // code)


def tone_trial(arguments):
    # run from a core reset at the code under test, worst receive port over the tail
    frequencies, code = arguments
    length = tone_samples(code)
    x = tone_set(frequencies, length)
    rng = np.random.default_rng(7)
    d = echo(x, echo_path(rng, gain=0.3), rng, noise=TONE_NOISE)
    model = new_model(code, am.DELTA_RESET, True)
    residual = feed(model, x, d, 0, length)
    tail = residual[:, -TONE_TAIL:]
    worst = max(rms(port) for port in tail)
    return worst, rms(d[:, -TONE_TAIL:]), model.step_saturations


def tone_stable(residual):
    return residual <= TONE_LIMIT * TONE_NOISE


def long_tone_trial(arguments):
    # Draw the noise sample by sample, so that the first 6,000 samples match a run of that length.
    frequencies, phases, seed, code = arguments
    x = tone_set(frequencies, LONG_SAMPLES, phases)
    rng = np.random.default_rng(seed)
    path = echo_path(rng, gain=0.3)
    noise = rng.standard_normal((LONG_SAMPLES, am.RX_PORTS)).T * TONE_NOISE
    d = np.clip(echo(x, path) + np.round(noise), -2048, 2047).astype(np.int64)
    model = new_model(code, am.DELTA_RESET, True)
    residual = feed(model, x, d, 0, LONG_SAMPLES)

    # worst receive port per window
    levels = [max(rms(port[start:start + LONG_WINDOW]) for port in residual)
              for start in range(0, LONG_SAMPLES, LONG_WINDOW)]
    return levels, rms(d[:, -TONE_TAIL:])


def residual_at(levels, samples):
    return levels[samples // LONG_WINDOW - 1]


def trend(levels):
    # classify the last 8,000 samples against the 8,000 before them
    count = TREND_SAMPLES // LONG_WINDOW
    late = rms(levels[-count:])
    before = rms(levels[-2 * count:-count])
    if late <= TONE_LIMIT * TONE_NOISE:
        return "settled"
    if late <= FALL_RATIO * before:
        return "falling"
    if late > RISE_RATIO * before:
        return "growing"
    return "flat"


def long_families():
    harmonic = [((f0, 2 * f0, 3 * f0), SKEWED_PHASES, TONE_SEED) for f0 in LOW_F0]
    close = [((w, w + s, w + 2 * s), SKEWED_PHASES, TONE_SEED) for w, s in CLOSE_SETS]
    same = [((f, f, f), phases, TONE_SEED) for f in SAME_TONE for phases in (SKEWED_PHASES, (0.0, 0.0, 0.0))]
    seeds = [(SEED_SET, SKEWED_PHASES, seed) for seed in SEEDS]
    return {"low harmonic tones": harmonic, "closely spaced tones": close, "one tone on every port": same,
            "echo paths and noise": seeds}


def long_label(key):
    frequencies, phases, seed = key
    tones = ",".join("%.3f" % f for f in frequencies)
    return "%s %s rng %d" % (tones, "in phase" if not any(phases) else "0.7p", seed)


def tone_families():
    harmonic = [(f0, 2 * f0, 3 * f0) for f0 in HARMONIC_F0]
    triples = list(itertools.combinations(TRIPLE_GRID, 3))
    return {"harmonic tones": harmonic, "tone triples": triples}


def tone_job(arguments):
    if len(arguments) == 4:
        return arguments, long_tone_trial(arguments)
    return arguments, tone_trial(arguments)


def job_samples(job):
    return LONG_SAMPLES if len(job) == 4 else tone_samples(job[1])


def largest_stable(verdicts, codes):
    good = [c for c in codes if all(verdicts[b] for b in codes if b <= c)]
    return max(good) if good else None


def main():
    parser = argparse.ArgumentParser(description="Find the largest stable step code.")
    parser.parse_args()
    started = time.time()
    largest = {}

    # shared starting states, inherited by the forked workers
    print("building the starting states")
    prefixes[("case", True)] = case_prefix(True)
    prefixes[("case", False)] = case_prefix(False)
    for kind in ECHO_LENGTHS:
        prefixes[kind] = echo_prefix(kind)
    pool = multiprocessing.get_context("fork").Pool(WORKERS)

    # linear loop of the case input, with and without the floor
    print("case input, linear loop: spectral radius per block, delta %d" % CASE_DELTA)
    with_floor = pool.map(floquet_radius, [(c, True) for c in ALL_CODES])
    without_floor = pool.map(floquet_radius, [(c, False) for c in ALL_CODES])
    print("  %4s %10s %10s" % ("code", "floor", "no floor"))
    for code in ALL_CODES:
        if code % 4 == 0 or code in (46, 47, 63):
            print("  %4d %10.4f %10.4f" % (code, with_floor[code][0], without_floor[code][0]))
    print("  the floor raises delta from %d to %d" % (CASE_DELTA, with_floor[0][1]))
    linear = {c: with_floor[c][0] < 1 for c in ALL_CODES}
    plain = {c: without_floor[c][0] < 1 for c in ALL_CODES}
    print("  largest code with radius below 1: %d with the floor, %d without"
          % (largest_stable(linear, ALL_CODES), largest_stable(plain, ALL_CODES)))

    # bit-exact model on the case at several perturbation sizes
    print("case input, bit-exact model: residual RMS in LSB over the last 256 samples")
    print("  %4s " % "code" + " ".join("%9s" % ("d=%d" % a) for a in AMPLITUDES))
    results = pool.map(case_trial, [(c, True) for c in ALL_CODES])
    verdicts = {}
    for code, (lates, verdict, pivot) in zip(ALL_CODES, results):
        verdicts[code] = verdict
        if code % 4 == 0 or code >= 40 and code % 2 == 0 or not verdict and code <= 48:
            print("  %4d " % code + " ".join("%9.3f" % v for v in lates) + ("" if verdict else "  does not settle"))
    largest["case, perturbation"] = largest_stable(verdicts, CODES)
    print("  largest stable code %d, up to 63: %s" % (largest["case, perturbation"], largest_stable(verdicts, ALL_CODES)))
    print("  smallest pivot %d" % results[-1][2])

    # bit-exact model on the case without the floor
    print("case input without the floor, bit-exact model")
    results = pool.map(case_trial, [(c, False) for c in CODES])
    for code, (lates, verdict, pivot) in zip(CODES, results):
        if code in (1, 4, 8, 12, 13, 14, 16, 24, 32):
            print("  %4d " % code + " ".join("%9.3f" % v for v in lates) + ("" if verdict else "  does not settle"))
    print("  smallest pivot %d" % min(r[2] for r in results))

    # bit-exact model on the case with receive noise
    print("case input with receive noise, bit-exact model: residual RMS over noise RMS")
    header = "  %4s " % "code" + " ".join("%9s" % ("s=%d" % sigma) for sigma in NOISE_SIGMAS)
    noise_largest = {}
    for variant in VARIANTS:
        print("  step vector %s" % variant)
        print(header)
        jobs = [(c, sigma, variant) for c in CODES for sigma in NOISE_SIGMAS]
        gains = dict(zip(jobs, pool.map(noise_trial, jobs)))
        verdicts = {}
        for code in CODES:
            values = [gains[(code, sigma, variant)][0] for sigma in NOISE_SIGMAS]
            verdicts[code] = all(v <= GROWTH_LIMIT for v in values)
            if code % 4 == 0 or code < 8:
                print("  %4d " % code + " ".join("%9.2f" % v for v in values) + ("" if verdicts[code] else "  amplifies"))
        noise_largest[variant] = largest_stable(verdicts, CODES)
        print("  largest code with the residual at most %.0f times the noise: %d" % (GROWTH_LIMIT, noise_largest[variant]))
    largest["case, receive noise"] = noise_largest["as specified"]

    # linear loop of the tone
    # Leave the tone unrounded, because rounding adds weak modes that decay too slowly to measure.
    print("tone input, linear loop: growth per block of an excited tap error")
    n = np.arange(8 * 100)
    phases = 2 * np.pi * np.arange(am.TX_PORTS) / am.TX_PORTS
    x = 1200 * np.cos(2 * np.pi * 0.071 * n[None, :] - phases[:, None])
    growth = pool.map(linear_growth, [(c, x, 60) for c in ALL_CODES[1:]])
    growth = dict(zip(ALL_CODES[1:], growth))
    for code in (8, 16, 24, 32, 40, 44, 45, 46, 48, 56, 63):
        print("  %4d %10.4f" % (code, growth[code]))
    print("  largest code with growth below 1: %d" % largest_stable({c: g < 1 for c, g in growth.items()}, ALL_CODES[1:]))

    # bit-exact model on the echo inputs
    for kind in ECHO_LENGTHS:
        settle, trial = ECHO_LENGTHS[kind]
        before = prefixes[kind][3]
        print("%s input, bit-exact model: %d samples at code %d (residual %.2f LSB), then %d at the code under test"
              % (kind, settle, ECHO_SETTLE_CODE, before, trial))
        results = pool.map(echo_trial, [(kind, c) for c in ALL_CODES])
        verdicts = {}
        for code, (after, pivot, saturations) in zip(ALL_CODES, results):
            verdicts[code] = after <= GROWTH_LIMIT * before + 0.1
            if code % 4 == 0 or code in (45, 46, 47) or not verdicts[code] and code <= 48:
                print("  %4d %9.2f LSB %6d step saturations%s"
                      % (code, after, saturations, "" if verdicts[code] else "  grows"))
        largest[kind] = largest_stable(verdicts, CODES)
        print("  largest stable code %d, up to 63: %s" % (largest[kind], largest_stable(verdicts, ALL_CODES)))
        print("  smallest pivot %d" % min(r[1] for r in results))

    # bit-exact model on three tones of different frequencies
    print("three tones of different frequencies, bit-exact model: worst receive port over the last %d of %d samples"
          " (more for codes below 4), echo through echo_path(rng 7, gain 0.3), noise %.0f LSB, stable at most %.0f LSB"
          % (TONE_TAIL, TONE_SAMPLES, TONE_NOISE, TONE_LIMIT * TONE_NOISE))
    families = tone_families()
    long_inputs = long_families()
    jobs = [(frequencies, code) for inputs in families.values() for frequencies in inputs for code in TONE_CODES]
    jobs += [key + (code,) for inputs in long_inputs.values() for key in inputs for code in LONG_CODES]
    jobs.sort(key=lambda job: -job_samples(job))
    outcome = {}
    for index, result in enumerate(pool.imap_unordered(tone_job, jobs)):
        outcome[result[0]] = result[1]
        if (index + 1) % 200 == 0:
            print("  %d of %d runs, %.0f s" % (index + 1, len(jobs), time.time() - started), flush=True)
    for family, inputs in families.items():
        print("  %s: %d inputs, residual in LSB per code" % (family, len(inputs)))
        print("  %-16s %7s " % ("rad/sample", "echo") + " ".join("%6d" % code for code in TONE_CODES))
        verdicts = {}
        for frequencies in inputs:
            residuals = [outcome[(frequencies, code)][0] for code in TONE_CODES]
            for code, value in zip(TONE_CODES, residuals):
                verdicts[code] = verdicts.get(code, True) and tone_stable(value)
            marks = ["%6.1f" % value if tone_stable(value) else "%5.0f*" % value for value in residuals]
            echo_level = outcome[(frequencies, TONE_CODES[-1])][1]
            print("  %-16s %7.1f " % (",".join("%.2f" % f for f in frequencies), echo_level) + " ".join(marks))
        counts = [sum(not tone_stable(outcome[(f, code)][0]) for f in inputs) for code in TONE_CODES]
        print("  %-24s " % "unstable inputs per code" + " ".join("%6d" % count for count in counts))
        largest[family] = largest_stable(verdicts, TONE_CODES)
        print("  largest code with every code up to it stable: %d" % largest[family])
        failures = [(code, f) for code in TONE_CODES for f in inputs if not tone_stable(outcome[(f, code)][0])]
        if failures:
            code, frequencies = failures[0]
            print("  smallest unstable code %d, on %s rad/sample" % (code, ", ".join("%.2f" % f for f in frequencies)))

        # separate slow settling from growth
        grown = [(code, f) for code in TONE_CODES for f in inputs if outcome[(f, code)][0] > 0.1 * outcome[(f, code)][1]]
        if grown:
            code, frequencies = grown[0]
            print("  smallest code that ends above a tenth of the echo %d, on %s rad/sample"
                  % (code, ", ".join("%.2f" % f for f in frequencies)))

    # residual level and trend over a longer run
    print("tone sets run for %d samples from a core reset: worst receive port over the 1,000 samples up to 6,000"
          " (24,000 for code 1, 12,000 for codes 2 and 3), and the last %d samples against the %d before"
          % (LONG_SAMPLES, TREND_SAMPLES, TREND_SAMPLES))
    marks = {"settled": "", "falling": "f", "flat": "=", "growing": "+"}
    residual_limits = {}
    for family, inputs in long_inputs.items():
        print("  %s, residual in LSB at the rule's length / at %d samples, f falling, = flat, + growing"
              % (family, LONG_SAMPLES))
        print("  %-32s %6s " % ("rad/sample", "echo") + " ".join("%11d" % code for code in LONG_CODES))
        meets = {}
        falls = {}
        for key in inputs:
            cells = []
            for code in LONG_CODES:
                levels, echo_level = outcome[key + (code,)]
                early = residual_at(levels, tone_samples(code))
                state = trend(levels)
                meets[code] = meets.get(code, True) and tone_stable(early)
                falls[code] = falls.get(code, True) and state in ("settled", "falling")
                cells.append("%5.1f%s/%4.1f%s" % (early, " " if tone_stable(early) else "*", levels[-1], marks[state] or " "))
            print("  %-32s %6.1f " % (long_label(key), echo_level) + " ".join(cells))
        residual_limits[family] = largest_stable(meets, LONG_CODES)
        largest[family] = largest_stable(falls, LONG_CODES)
        print("  largest code with every code up to it at most %.0f LSB at 6,000 samples: %s"
              % (TONE_LIMIT * TONE_NOISE, residual_limits[family]))
        print("  largest code with every code up to it settled or falling: %s" % largest[family])
    pool.close()

    # finding
    bound = min(-1 if value is None else value for value in largest.values())
    print("largest stable step code: " + ", ".join("%s %s" % item for item in largest.items()))
    print("residual limit on the longer runs: " + ", ".join("%s %s" % item for item in residual_limits.items()))
    for family, limit in residual_limits.items():
        if limit is None or limit < am.MU_MAX:
            print("FINDING: MU_MAX = %d leaves more than %.0f LSB after 6,000 samples on %s (residual limit %s)"
                  % (am.MU_MAX, TONE_LIMIT * TONE_NOISE, family, "none" if limit is None else limit))
    if bound < am.MU_MAX:
        print("FINDING: with the step vector as specified MU_MAX must be lowered to %d" % bound)
        for variant in VARIANTS[1:]:
            others = min(v for key, v in largest.items() if key != "case, receive noise")
            print("  with the %s the bound is %d" % (variant, min(others, noise_largest[variant])))
    else:
        print("FINDING: every code up to MU_MAX = %d is stable, and none grows on the longer runs" % am.MU_MAX)
    print("done in %.0f s" % (time.time() - started))
    return 1 if bound < am.MU_MAX else 0


if __name__ == "__main__":
    sys.exit(main())

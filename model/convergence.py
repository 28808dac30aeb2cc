#!/usr/bin/env python3
# Convergence at the largest step size

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import apec_model as am
from signals import band_limited, echo, echo_path, pack, tone


def simulate(x, d, step, delta=am.DELTA_RESET):
    model = am.ApecModel()
    model.config_word((am.CONFIG_STEP << 32) | step, 0)
    model.config_word((am.CONFIG_DELTA << 32) | delta, 1)
    residual = np.zeros((am.RX_PORTS, x.shape[1]))
    for n in range(x.shape[1]):
        tdata, _ = model.sample(pack(x[:, n], 12), am.PAIR_SAMPLE, pack(d[:, n], 12))
        residual[:, n] = am.residual_values(tdata)
    return model, residual / 16


def level_db(values):
    return 10 * np.log10(np.mean(np.asarray(values, dtype=float) ** 2) + 1e-12)


def report(name, x, d, step, span):
    started = time.time()
    model, residual = simulate(x, d, step)
    length = x.shape[1]
    print("%s: %d samples, step code %d, echo %.1f dB re 1 LSB" % (name, length, step, level_db(d)))
    print("  %8s %10s %10s" % ("samples", "residual", "ERLE"))
    first_20db = None
    for start in range(0, length, span):
        stop = min(start + span, length)
        erle = level_db(d[:, start:stop]) - level_db(residual[:, start:stop])
        if first_20db is None and erle >= 20:
            first_20db = stop
        print("  %8d %10.1f %10.1f" % (stop, level_db(residual[:, start:stop]), erle))
    tail = length // 10
    erle = level_db(d[:, -tail:]) - level_db(residual[:, -tail:])
    print("  final ERLE over the last %d samples: %.1f dB" % (tail, erle))
    print("  20 dB ERLE first reached by sample %s" % first_20db)
    print("  %s, %.1f s" % (model.summary(), time.time() - started))
    return erle


def main():
    parser = argparse.ArgumentParser(description="Show convergence of the model at a given step code.")
    parser.add_argument("--step", type=int, default=am.MU_MAX)
    parser.add_argument("--tone-samples", type=int, default=4000)
    parser.add_argument("--noise-samples", type=int, default=24000)
    args = parser.parse_args()

    # tone on the three transmit ports
    rng = np.random.default_rng(404)
    x = tone(args.tone_samples, 1200)
    d = echo(x, echo_path(rng, gain=0.3), rng, noise=0.5)
    tone_erle = report("tone", x, d, args.step, 200)

    # band-limited noise on the three transmit ports
    rng = np.random.default_rng(505)
    x = band_limited(rng, args.noise_samples, 500)
    d = echo(x, echo_path(rng, gain=0.3), rng, noise=0.5)
    noise_erle = report("band-limited noise", x, d, args.step, 2000)

    print("final ERLE: tone %.1f dB, band-limited noise %.1f dB" % (tone_erle, noise_erle))
    return 0


if __name__ == "__main__":
    sys.exit(main())

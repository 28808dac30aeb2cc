# Test signals and echo paths

import numpy as np

from apec_model import RX_PORTS, TAPS, TX_PORTS


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & ((1 << width) - 1)) << (width * index)
    return word


def clip12(values):
    return np.clip(np.round(values), -2048, 2047).astype(np.int64)


def band_limited(rng, length, rms, band=(0.04, 0.22)):
    # shape white noise with a windowed-sinc band-pass
    order = 63
    taps = np.arange(order) - (order - 1) / 2
    low, high = band
    response = 2 * high * np.sinc(2 * high * taps) - 2 * low * np.sinc(2 * low * taps)
    response *= np.hamming(order)
    signals = []
    for _ in range(TX_PORTS):
        noise = rng.standard_normal(length + order)
        shaped = np.convolve(noise, response, mode="valid")[:length]
        signals.append(shaped * rms / np.std(shaped))
    return clip12(np.array(signals))


def tone(length, amplitude, frequency=0.071):
    n = np.arange(length)
    phases = 2 * np.pi * np.arange(TX_PORTS) / TX_PORTS
    return clip12(amplitude * np.cos(2 * np.pi * frequency * n[None, :] - phases[:, None]))


def echo_path(rng, gain=0.08, decay=24.0):
    # random taps with an exponential envelope, one row per port pair
    envelope = np.exp(-np.arange(TAPS) / decay)
    path = rng.standard_normal((RX_PORTS, TX_PORTS, TAPS)) * envelope
    return path * gain / np.sqrt(np.sum(envelope ** 2))


def echo(x, path, rng=None, noise=0.0):
    length = x.shape[1]
    d = np.zeros((RX_PORTS, length))
    for k in range(RX_PORTS):
        for p in range(TX_PORTS):
            d[k] += np.convolve(x[p], path[k, p])[:length]
    if rng is not None and noise > 0:
        d += rng.standard_normal(d.shape) * noise
    return clip12(d)

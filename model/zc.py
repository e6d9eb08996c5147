import functools

import numpy as np

import tables

NZC = 839
NFFT = 1024
TURN = 4 * NZC


def inverse(u):
    return pow(u, -1, NZC)


def start_step(q):
    return q if q % 2 else q + NZC


@functools.lru_cache(maxsize=None)
def phases(q):
    # P_k in units of pi/1678, bins 0..838
    qp = start_step(q)
    phase = 0
    step = (2 * (qp + 1)) % TURN
    out = []
    for _ in range(NZC):
        out.append(phase)
        phase = (phase + step) % TURN
        step = (step + 4 * qp) % TURN
    return tuple(out)


def quarter_lookup(phase):
    table = tables.zc_quarter_table()
    quadrant, r = divmod(phase, NZC)
    if quadrant == 0:
        return table[r], table[NZC - r]
    if quadrant == 1:
        return -table[NZC - r], table[r]
    if quadrant == 2:
        return -table[r], -table[NZC - r]
    return table[NZC - r], -table[r]


@functools.lru_cache(maxsize=None)
def _root(q):
    cos = np.zeros(NFFT, dtype=np.int64)
    sin = np.zeros(NFFT, dtype=np.int64)
    for k, phase in enumerate(phases(q)):
        cos[k], sin[k] = quarter_lookup(phase)
    cos.flags.writeable = False
    sin.flags.writeable = False
    return cos, sin


def root(q):
    """Q14 root sequence (c, s) for bins 0..1023; bins 839 and up are zero."""
    return _root(q)


def time_root(u):
    n = np.arange(NZC)
    return np.exp(-1j * np.pi * u * n * (n + 1) / NZC)


def dft_check(u):
    """Largest error of the generated root against X_u[k]/X_u[0] of the 839-point DFT."""
    spectrum = np.fft.fft(time_root(u))
    reference = spectrum / spectrum[0]
    q = inverse(u)
    exact = np.exp(1j * np.pi * np.array(phases(q)) / (TURN // 2))
    cos, sin = root(q)
    quantized = (cos[:NZC] + 1j * sin[:NZC]) / tables.Q14
    return np.max(np.abs(exact - reference)), np.max(np.abs(quantized - reference))

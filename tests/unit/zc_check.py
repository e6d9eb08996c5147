#!/usr/bin/env python3
import sys

import numpy as np

NZC = 839
TURN = 4 * NZC
PROBE = 3 * NZC + 419


def quarter_table():
    i = np.arange(NZC + 1)
    return np.floor(16384 * np.cos(np.pi / 2 * i / NZC) + 0.5).astype(np.int64)


def inverse(u):
    return pow(u, -1, NZC)


def phases(q):
    q_odd = q if q % 2 else q + NZC
    phase = 0
    delta = 2 * (q_odd + 1) % TURN
    step = 4 * q_odd % TURN
    out = []
    for _ in range(NZC):
        out.append(phase)
        phase = (phase + delta) % TURN
        delta = (delta + step) % TURN
    return out


def root(q):
    table = quarter_table()
    values = []
    for p in phases(q):
        h, r = divmod(p, NZC)
        if h == 0:
            c, s = table[r], table[NZC - r]
        elif h == 1:
            c, s = -table[NZC - r], table[r]
        elif h == 2:
            c, s = -table[r], -table[NZC - r]
        else:
            c, s = table[NZC - r], -table[r]
        values.append((int(c), int(s)))
    return values + [(0, 0)] * (1024 - NZC)


def check_against_dft(u):
    # X_u[k] / X_u[0] of the TS 38.211 root must equal exp(+j*pi*P_k/1678).
    n = np.arange(NZC)
    x = np.exp(-1j * np.pi * u * n * (n + 1) / NZC)
    spectrum = np.fft.fft(x)
    ratio = spectrum / spectrum[0]
    expected = np.exp(1j * np.pi * np.array(phases(inverse(u))) / (TURN / 2))
    return float(np.max(np.abs(ratio - expected)))


def word(c, s):
    return ((s & 0xFFFF) << 16) | (c & 0xFFFF)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: zc_check.py EXPECT_FILE (q, then 1024 words {im, re} per case)")
    # u = 1, 838 (even q) and 420 (q = 2), plus the first root that reads the
    # table at remainder 419 (phase 2936, fourth quadrant). The phase is always
    # a multiple of 4, so remainder 419 occurs in that quadrant only.
    roots = [1, 838, 420]
    for u in range(2, NZC):
        if PROBE in phases(inverse(u)) and u not in roots:
            roots.append(u)
            break
    for u in roots:
        error = check_against_dft(u)
        if error > 1e-6:
            sys.exit(f"contract recursion differs from the DFT for u = {u}: {error}")
        q = inverse(u)
        print(f"u = {u:3d}  q = {q:3d}  dft error {error:.1e}  phase {PROBE} at bins "
              f"{[k for k, p in enumerate(phases(q)) if p == PROBE]}")
    with open(sys.argv[1], "w") as f:
        f.write(f"{len(roots):08x}\n")
        for u in roots:
            q = inverse(u)
            f.write(f"{q:08x}\n")
            for c, s in root(q):
                f.write(f"{word(c, s):08x}\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import filecmp
import os
import sys
import tempfile

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import ifft  # noqa: E402
import lane  # noqa: E402
import picker  # noqa: E402
import ring  # noqa: E402
import zc  # noqa: E402

# Q14 rounding of both parts of a unit vector
ROOT_TOLERANCE = 0.5 * np.sqrt(2) / 16384
# Largest error per part after the 1/1024 scaling, inputs within radius 23170
IFFT_TOLERANCE = 4.0

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")


def test_roots():
    for u in (1, 838, 420, 419, 2, 5, 837, 100):
        q = zc.inverse(u)
        exact, quantized = zc.dft_check(u)
        check(f"root u={u} q={q} ({'odd' if q % 2 else 'even'})",
              exact < 1e-8 and quantized <= ROOT_TOLERANCE,
              f"recursion {exact:.1e}, table {quantized:.2e}")
    worst = 0.0
    for phase in range(zc.TURN):
        cos, sin = zc.quarter_lookup(phase)
        value = (cos + 1j * sin) / 16384
        worst = max(worst, abs(value - np.exp(1j * np.pi * phase / (zc.TURN // 2))))
    check("quarter-wave lookup over all 3356 phases", worst <= ROOT_TOLERANCE, f"{worst:.2e}")
    cos, sin = zc.root(1)
    check("bins 839..1023 are zero", not np.any(cos[839:]) and not np.any(sin[839:]))


def test_ifft():
    rng = np.random.default_rng(11)
    worst = 0.0
    for _ in range(50):
        radius = np.sqrt(rng.uniform(0, 1, 1024)) * 23170
        angle = rng.uniform(0, 2 * np.pi, 1024)
        real = np.round(radius * np.cos(angle)).astype(np.int64)
        imag = np.round(radius * np.sin(angle)).astype(np.int64)
        out_re, out_im = ifft.ifft1024(real, imag)
        reference = np.fft.ifft(real + 1j * imag)
        worst = max(worst,
                    np.max(np.abs(ifft.natural_order(out_re) - reference.real)),
                    np.max(np.abs(ifft.natural_order(out_im) - reference.imag)))
    check("IFFT against numpy, 50 random frames", worst <= IFFT_TOLERANCE,
          f"largest error {worst:.2f} LSB, limit {IFFT_TOLERANCE}")

    real = np.zeros(1024, dtype=np.int64)
    imag = np.zeros(1024, dtype=np.int64)
    real[3] = 20480
    out_re, out_im = ifft.ifft1024(real, imag)
    # output index 1 is time sample 512, where bin 3 has turned by an odd number of pi
    check("IFFT output order is bit-reversed", abs(out_re[0] - 20) <= 1 and
          abs(out_re[1] + 20) <= 1 and abs(out_im[1]) <= 1)


def test_picker():
    ncs, guard, factor = 13, 3, 64
    windows = {v: (lo, hi) for v, lo, hi in picker.raw_windows(ncs)}
    check("window 5 of ncs 13", windows[5] == (944, 960) and windows[1] == (1008, 1024)
          and windows[0] == (0, 15) and len(windows) == 64)

    entries_u = np.full(1024, 100, dtype=np.int64)
    entries_c = np.full(1024, 100, dtype=np.int64)
    # window 5: peaks either side of the window start
    entries_u[947] = 90000
    entries_c[943] = 80000
    # window 0: conjugate peak wrapped to the end of the profile
    entries_u[2] = 70000
    entries_c[1022] = 70000
    # window 20: tie, the lower position wins
    lo, hi = windows[20]
    entries_u[lo + 4] = 50000
    entries_u[lo + 6] = 50000
    entries_c[lo + 1] = 50000
    # window 30: midpoint outside the core
    lo30, hi30 = windows[30]
    entries_u[lo30 + 8] = 60000
    entries_c[lo30 + 10] = 60000
    # window 40: one root under the threshold
    lo40, _ = windows[40]
    entries_u[lo40 + 2] = 60000
    entries_c[lo40 + 2] = 700

    mean_u = int(np.sum(entries_u)) >> 10
    mean_c = int(np.sum(entries_c)) >> 10
    found = {d.window: d for d in picker.pick_pair(entries_u, entries_c, mean_u, mean_c,
                                                   ncs, guard, factor, 1)}
    check("picker finds windows 0, 5 and 20 only", sorted(found) == [0, 5, 20],
          f"{sorted(found)}")
    if sorted(found) == [0, 5, 20]:
        check("window 5 delay and Doppler", (found[5].delay2, found[5].doppler2) == (2, 4))
        check("window 0 wraps", (found[0].delay2, found[0].doppler2) == (0, 4))
        check("tie takes the lower position", (found[20].delay2, found[20].doppler2) == (5, 3))
        word = picker.detection_word(9, 1, found[5])
        fields = picker.decode(word)
        check("detection word", fields["window"] == 5 and fields["doppler2"] == 4 and
              fields["occasion"] == 9 and fields["group"] == 1 and fields["pair"] == 1 and
              fields["magnitude"] == 80000 >> 6)
    end = picker.decode(picker.end_word(63, 0, 0xA5, True, False, 300, 0x12345678))
    check("end-of-occasion word", end["seq"] == 0xA5 and end["framing"] == 1 and
          end["saturated"] == 0 and end["count"] == 255 and end["noise_floor"] == 0x12345678)


def test_ring():
    config = ring.Config(seq=0x5A, roots=(1, 838, 420, 419), mode8=True, ncs=419, guard=63,
                         factor=0xC8, rep=8, ant=4, shift4=3, shift8=15)
    check("configuration bytes round trip", ring.from_bytes(ring.to_bytes(config)) == config)
    low, high = ring.stim_words(config)
    check("configuration records", low & 0xFF == 0x5A and (low >> 8) & 0xFF == 1 and
          (high >> 48) & 0xFF == 0x48 and high >> 56 == 0xF3)
    cases = {
        "root 0": dict(roots=(0, 2, 3, 4)),
        "root 839": dict(roots=(839, 2, 3, 4)),
        "8-root u3 = 0": dict(roots=(1, 2, 3, 0), mode8=True),
        "rep 0": dict(rep=0),
        "rep x ant 33": dict(rep=11, ant=3),
        "ncs 12": dict(ncs=12),
        "ncs 420": dict(ncs=420),
        "Q = 2G": dict(ncs=15, guard=9),
    }
    for name, fields in cases.items():
        check(f"update refused for {name}", ring.rejected(ring.Config(seq=1, **fields)))
    for name, fields in {"4-root u3 = 0": dict(roots=(1, 2, 3, 0)),
                         "rep x ant 32": dict(rep=8, ant=4),
                         "Q = 2G + 1": dict(ncs=13, guard=7)}.items():
        check(f"update taken for {name}", not ring.rejected(ring.Config(seq=1, **fields)))
    status = ring.status_bytes(ring.Status(valid=True, ignored=True, accepted_seq=7,
                                           occasions=0x1234, hold_cycles=1 << 30))
    check("status bytes", status[0] == 0x9 and status[1] == 7 and status[3:5] == [0x34, 0x12]
          and status[8:11] == [0xFF, 0xFF, 0xFF])


def test_readout():
    profile = lane.Profile(mode8=True)
    magnitude = np.zeros(1024, dtype=np.int64)
    magnitude[700] = 3 << 20
    profile.accumulate(magnitude, 4, True)
    profile.accumulate(magnitude, 4, False)
    beats = lane.readout_beats(profile, 37, 1)
    header = beats[0]
    check("8-root sum saturates at 16 bits", profile.entries[700] == 65535 and profile.saturated)
    check("profile header", header >> 58 == 37 and (header >> 57) & 1 == 1 and
          (header >> 56) & 1 == 1 and (header >> 55) & 1 == 1 and
          header & 0xFFFFFFFF == 65535 >> 10)
    check("profile beat holds delays d and d + 512", beats[1 + 188] >> 32 == 65535 and
          len(beats) == 513)


def test_cases_current():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    with tempfile.TemporaryDirectory() as scratch:
        for name, build in gen_cases.CASES.items():
            build().write(scratch)
            for file in ("stim.hex", "expect.hex"):
                committed = os.path.join(root, "tests", "cases", name, file)
                fresh = os.path.join(scratch, "tests", "cases", name, file)
                same = os.path.exists(committed) and filecmp.cmp(committed, fresh, shallow=False)
                check(f"tests/cases/{name}/{file} matches the generator", same)


def main():
    test_roots()
    test_ifft()
    test_picker()
    test_ring()
    test_readout()
    if "--quick" not in sys.argv:
        test_cases_current()
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

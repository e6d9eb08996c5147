#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import lane  # noqa: E402
import zc  # noqa: E402

NZC = 839


def tag(occasion, first, final, mode8=0, passno=0, shift=0, drain=0):
    return ((drain << 15) | (shift << 11) | ((occasion & 1) << 10) | (mode8 << 9)
            | (final << 8) | (first << 7) | (passno << 6) | (occasion & 63))


def spectrum(rng, u, shift_bins, amplitude):
    # Noise plus one preamble of root u moved by a cyclic shift, so that the
    # profile has a peak.
    cos, sin = zc.root(zc.inverse(u))
    k = np.arange(1024)
    rotation = np.exp(-2j * np.pi * k * shift_bins / NZC)
    signal = amplitude * (cos + 1j * sin) / 16384 * rotation
    noise = rng.normal(0, amplitude / 4, 1024) + 1j * rng.normal(0, amplitude / 4, 1024)
    total = signal + noise
    real = np.clip(np.round(total.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(total.imag), -32768, 32767).astype(np.int64)
    return real, imag


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: lane_check.py STIM_FILE EXPECT_FILE [DRAIN_FRAMES]")
    # A stimulus line is one beat: [63:60] sop, [59:44] tag, [41:32] q, [31:0] bin.
    # Both files start with their line count.
    stim_file, expect_file = sys.argv[1], sys.argv[2]
    # The last outputs of a final spectrum leave during the second frame after
    # it, so a pause in the source is bridged by two drain frames.
    drain_frames = int(sys.argv[3]) if len(sys.argv) > 3 else 2
    rng = np.random.default_rng(7)
    roots = [25, 814, 129, 710]
    frames = []   # (tag, q, real, imag)

    def data(u, shift_bins, amplitude):
        return spectrum(rng, u, shift_bins, amplitude)

    def drain(last_occasion):
        zeros = np.zeros(1024, dtype=np.int64)
        for _ in range(drain_frames):
            frames.append((tag(last_occasion, 0, 0, drain=1), 0, zeros, zeros))

    # Four-root, parity 0, two spectra, then a drain.
    for first, final in ((1, 0), (0, 1)):
        frames.append((tag(0, first, final, shift=2), zc.inverse(roots[0]), *data(roots[0], 40, 3000)))
    drain(0)
    # Four-root, parity 1, then parity 0 right behind it without a drain.
    for first, final in ((1, 0), (0, 0), (0, 1)):
        frames.append((tag(1, first, final, shift=1), zc.inverse(roots[1]), *data(roots[1], 300, 2500)))
    frames.append((tag(2, 1, 1, shift=0), zc.inverse(roots[0]), *data(roots[0], 7, 8000)))
    # Eight-root, one spectrum of two passes, then two spectra.
    real, imag = data(roots[2], 100, 3000)
    frames.append((tag(3, 1, 1, mode8=1, passno=0, shift=6), zc.inverse(roots[2]), real, imag))
    frames.append((tag(3, 1, 1, mode8=1, passno=1, shift=5), zc.inverse(roots[3]), real, imag))
    for first, final in ((1, 0), (0, 1)):
        real, imag = data(roots[3], 500, 3000)
        frames.append((tag(4, first, final, mode8=1, passno=0, shift=7), zc.inverse(roots[2]), real, imag))
        frames.append((tag(4, first, final, mode8=1, passno=1, shift=7), zc.inverse(roots[3]), real, imag))
    drain(4)

    profiles = {}
    expected = []
    with open(stim_file, "w") as f:
        f.write(f"{sum(len(frame[2]) for frame in frames):016x}\n")
        for frame_tag, q, real, imag in frames:
            for k in range(len(real)):
                word = ((int(imag[k]) & 0xFFFF) << 16) | (int(real[k]) & 0xFFFF)
                f.write(f"{int(k == 0):01x}{frame_tag:04x}{q:03x}{word:08x}\n")
            if frame_tag >> 15:
                continue
            group = (frame_tag >> 6) & 1
            mode8 = (frame_tag >> 9) & 1
            first = (frame_tag >> 7) & 1
            final = (frame_tag >> 8) & 1
            shift = (frame_tag >> 11) & 15
            if first:
                profiles[group] = lane.Profile(bool(mode8))
            profiles[group].accumulate(lane.correlate(real, imag, q), shift, bool(first))
            if final:
                expected += lane.readout_beats(profiles[group], frame_tag & 63, group)

    with open(expect_file, "w") as f:
        f.write(f"{len(expected):016x}\n")
        for beat in expected:
            f.write(f"{beat:016x}\n")
    print(f"{len(frames)} frames, {len(expected)} expected beats, {drain_frames} drain frames after a pause")


if __name__ == "__main__":
    main()

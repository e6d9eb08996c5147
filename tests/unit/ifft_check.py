#!/usr/bin/env python3
import argparse
import math
import os
import sys
from collections import deque

import numpy as np

NFFT = 1024
DRAIN_LENGTH = NFFT + 45        # a drain longer than a frame moves the next start off the 1024 grid


def sat16(value):
    return max(-32768, min(32767, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def halve(value):
    return sat16(rnd(value, 1))


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle(m):
    angle = 2 * math.pi * m / NFFT
    return (int(math.floor(16384 * math.cos(angle) + 0.5)),
            int(math.floor(16384 * math.sin(angle) + 0.5)))


def butterfly(stream, delay, rotate):
    """One feedback butterfly over a stream of (sequence, re, im)."""
    line = deque([(0, 0)] * delay)
    out = []
    for seq, x_re, x_im in stream:
        index = seq % NFFT
        z_re, z_im = line.popleft()
        if index % (2 * delay) >= delay:
            if rotate and index % (4 * delay) >= 3 * delay:
                x_re, x_im = -x_im, x_re
            out.append((seq - delay, halve(z_re + x_re), halve(z_im + x_im)))
            line.append((halve(z_re - x_re), halve(z_im - x_im)))
        else:
            out.append((seq - delay, z_re, z_im))
            line.append((x_re, x_im))
    return out


def twiddle_stage(stream, stage):
    length = NFFT >> (2 * stage)
    out = []
    for seq, x_re, x_im in stream:
        position = seq % length
        quarter = position // (length // 4)
        offset = position % (length // 4)
        m = ((offset * [0, 2, 1, 3][quarter]) << (2 * stage)) % NFFT
        w_re, w_im = twiddle(m)
        out.append((seq,
                    sat16(rnd(x_re * w_re - x_im * w_im, 14)),
                    sat16(rnd(x_re * w_im + x_im * w_re, 14))))
    return out


# Sample-by-sample model of the single-path delay feedback pipeline, written
# from the arithmetic rules and independent of the vectorised reference model
def ifft_stream(samples):
    """Run a contiguous stream of frames; returns {sequence: (re, im)}."""
    stream = [(n, int(re), int(im)) for n, (re, im) in enumerate(samples)]
    for stage in range(5):
        delay1 = 512 >> (2 * stage)
        stream = butterfly(stream, delay1, False)
        stream = butterfly(stream, delay1 // 2, True)
        if stage < 4:
            stream = twiddle_stage(stream, stage)
    return {seq: (re, im) for seq, re, im in stream if seq >= 0}


def make_frames(rng):
    frames = []

    # full-scale noise, saturating butterflies
    frames.append(rng.integers(-32768, 32768, size=(NFFT, 2)))

    # impulse in bin 0
    impulse = np.zeros((NFFT, 2), dtype=np.int64)
    impulse[0] = (32767, 0)
    frames.append(impulse)

    # small noise
    frames.append(rng.integers(-2000, 2001, size=(NFFT, 2)))

    # two tones and a bin at the edge of the sequence
    k = np.arange(NFFT)
    tone = np.zeros((NFFT, 2), dtype=np.int64)
    tone[5] = (20000, -12000)
    tone[838] = (-32768, 32767)
    tone[:, 0] += np.round(3000 * np.cos(2 * np.pi * 37 * k / NFFT)).astype(np.int64)
    tone[:, 1] += np.round(3000 * np.sin(2 * np.pi * 37 * k / NFFT)).astype(np.int64)
    frames.append(tone)

    # extreme values only
    frames.append(rng.choice([-32768, -32767, 32767], size=(NFFT, 2)))

    # zero above bin 838, as the lane delivers it
    sequence = rng.integers(-16384, 16385, size=(NFFT, 2))
    sequence[839:] = 0
    frames.append(sequence)

    # constant full scale
    frames.append(np.full((NFFT, 2), (32767, -32768), dtype=np.int64))

    # after a long drain, a frame that starts off the grid of the first seven
    frames.append(rng.integers(-32768, 32768, size=(NFFT, 2)))
    return [np.clip(frame, -32768, 32767) for frame in frames]


def schedule(frames):
    """Input samples with their start flags, and the expected output frames in order.

    Frames 0 to 6 are back to back. A drain of DRAIN_LENGTH zero samples follows,
    then frame 7 and a second drain. Drain outputs are not checked.
    """
    drain = np.zeros((DRAIN_LENGTH, 2), dtype=np.int64)
    order = [(frame, True) for frame in frames[:7]]
    order += [(drain, False), (frames[7], True), (drain, False)]
    samples = []
    starts = []
    expected = []
    for data, checked in order:
        samples.append(data)
        start = np.zeros(len(data), dtype=bool)
        start[0] = True
        starts.append(start)
        expected.append(ifft_frame(data) if checked else None)
    return np.concatenate(samples), np.concatenate(starts), expected


def ifft_frame(frame):
    stream = np.concatenate([frame, np.zeros((NFFT, 2), dtype=np.int64)])
    outputs = ifft_stream(stream)
    return [outputs[t] for t in range(NFFT)]


def word(re, im):
    return "%04x%04x" % (im & 0xFFFF, re & 0xFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "cases", "ifft"))
    parser.add_argument("--seed", type=int, default=20261224)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    frames = make_frames(rng)
    samples, starts, expected = schedule(frames)

    # Saturating frames (0, 4, 6, 7) are far from the exact transform; the
    # others must stay within a few LSB of it.
    worst = 0.0
    for index in (1, 2, 3, 5):
        x = frames[index]
        exact = np.fft.ifft(x[:, 0] + 1j * x[:, 1])
        for t, (re, im) in enumerate(ifft_frame(x)):
            worst = max(worst, abs(complex(re, im) - exact[bitrev(t, 10)]))
    print("largest error against the exact inverse DFT (unsaturated frames): %.2f LSB" % worst)
    if worst > 8.0:
        print("error: reference model disagrees with the inverse DFT")
        return 1

    os.makedirs(args.out, exist_ok=True)
    header = "// Generated by tests/unit/ifft_check.py; do not edit.\n"
    with open(os.path.join(args.out, "input.hex"), "w") as f:
        f.write(header)
        for (re, im), start in zip(samples, starts):
            f.write("%d%s\n" % (int(start), word(int(re), int(im))))
    with open(os.path.join(args.out, "expect.hex"), "w") as f:
        f.write(header)
        for outputs in expected:
            for t in range(NFFT):
                f.write(("1" + word(*outputs[t]) if outputs else "000000000") + "\n")
    print("%d input samples, %d output frames" % (len(samples), len(expected)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

import numpy as np

import zc
from fixed import rnd, sat16, sat16u, sat32u
from ifft import BITREV10, ifft1024

NFFT = 1024


def conjugate_multiply(real, imag, cos, sin):
    out_re = sat16(rnd(real * cos + imag * sin, 14))
    out_im = sat16(rnd(imag * cos - real * sin, 14))
    return out_re, out_im


def correlate(real, imag, q):
    """Magnitude squared of the lane's correlation, indexed by delay 0..1023."""
    cos, sin = zc.root(q)
    product_re, product_im = conjugate_multiply(real, imag, cos, sin)
    out_re, out_im = ifft1024(product_re, product_im)
    magnitude = out_re * out_re + out_im * out_im
    by_delay = np.empty(NFFT, dtype=np.int64)
    by_delay[BITREV10] = magnitude
    return by_delay


class Profile:
    """Power-delay profile of one root in one group."""

    def __init__(self, mode8):
        self.mode8 = mode8
        self.entries = np.zeros(NFFT, dtype=np.int64)
        self.saturated = False          # a sum clipped
        self.term_clipped = False       # 8-root: a shifted term clipped before the sum

    def accumulate(self, magnitude, shift, first):
        if first:
            self.saturated = False
            self.term_clipped = False
        term = magnitude >> shift
        if self.mode8:
            clipped_term = sat16u(term)
            if np.any(clipped_term != term):
                self.term_clipped = True
            term = clipped_term
            limit = sat16u
        else:
            limit = sat32u
        total = term if first else self.entries + term
        clipped = limit(total)
        if np.any(clipped != total):
            self.saturated = True
        self.entries = clipped

    def mean(self):
        return int(np.sum(self.entries)) >> 10

    def flag(self, count_terms=True):
        return self.saturated or (count_terms and self.term_clipped)


def readout_beats(profile, occasion, group):
    """Header and 512 data beats of the lane's profile stream."""
    header = ((occasion & 63) << 58) | (group << 57) | (int(profile.mode8) << 56)
    header |= int(profile.flag()) << 55
    header |= profile.mean() & 0xFFFFFFFF
    beats = [header]
    for d in range(512):
        beats.append((int(profile.entries[d + 512]) << 32) | int(profile.entries[d]))
    return beats

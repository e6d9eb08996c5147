import numpy as np

import tables
from fixed import bitrev_table, rnd, sat16

NFFT = 1024
BITREV2 = np.array([0, 2, 1, 3], dtype=np.int64)
BITREV10 = bitrev_table(10)


def _twiddle_table():
    table = np.array([tables.twiddle(m) for m in range(NFFT)], dtype=np.int64)
    return table[:, 0], table[:, 1]


TWIDDLE_COS, TWIDDLE_SIN = _twiddle_table()


def _butterfly(real, imag, half):
    # blocks of 2*half samples, earlier sample z, later sample x
    real = real.reshape(-1, 2, half)
    imag = imag.reshape(-1, 2, half)
    z_re, x_re = real[:, 0], real[:, 1]
    z_im, x_im = imag[:, 0], imag[:, 1]
    out_re = np.stack([sat16(rnd(z_re + x_re, 1)), sat16(rnd(z_re - x_re, 1))], axis=1)
    out_im = np.stack([sat16(rnd(z_im + x_im, 1)), sat16(rnd(z_im - x_im, 1))], axis=1)
    return out_re.reshape(-1), out_im.reshape(-1)


def twiddle_index(stage):
    length = NFFT >> (2 * stage)
    position = np.arange(NFFT) % length
    quarter = position // (length // 4)
    offset = position % (length // 4)
    return ((offset * BITREV2[quarter]) << (2 * stage)) % NFFT


def ifft1024(real, imag):
    """Radix-2^2 DIF inverse transform, natural order in, bit-reversed order out."""
    real = np.asarray(real, dtype=np.int64).copy()
    imag = np.asarray(imag, dtype=np.int64).copy()
    for stage in range(5):
        delay1 = 512 >> (2 * stage)
        delay2 = delay1 // 2

        # BF-I
        real, imag = _butterfly(real, imag, delay1)

        # +j on the fourth quarter, then BF-II
        real = real.reshape(-1, 4, delay2)
        imag = imag.reshape(-1, 4, delay2)
        rotated_re = -imag[:, 3].copy()
        rotated_im = real[:, 3].copy()
        real[:, 3] = rotated_re
        imag[:, 3] = rotated_im
        real, imag = _butterfly(real.reshape(-1), imag.reshape(-1), delay2)

        # twiddle
        if stage < 4:
            index = twiddle_index(stage)
            wr = TWIDDLE_COS[index]
            wi = TWIDDLE_SIN[index]
            real, imag = (sat16(rnd(real * wr - imag * wi, 14)),
                          sat16(rnd(real * wi + imag * wr, 14)))
    return real, imag


def natural_order(values):
    out = np.empty_like(values)
    out[BITREV10] = values
    return out

from dataclasses import dataclass

import numpy as np

from fixed import sat32u

NZC = 839
NFFT = 1024


def boundary(v, ncs):
    return (v * ncs * NFFT) // NZC


def boundary_up(v, ncs):
    return (v * ncs * NFFT + NZC - 1) // NZC


def window_count(ncs):
    return NZC // ncs


def raw_windows(ncs):
    """(v, lo, hi) of every raw window; windows v >= 1 count down from the end."""
    windows = [(0, 0, boundary(1, ncs))]
    for v in range(1, window_count(ncs)):
        windows.append((v, NFFT - boundary_up(v, ncs), NFFT - boundary_up(v - 1, ncs)))
    return windows


def config_valid(ncs, guard):
    return 13 <= ncs <= 419 and 0 <= guard <= 63 and (ncs * NFFT) // NZC > 2 * guard


def threshold(mean, factor):
    return int(sat32u((mean * factor) >> 3))


@dataclass(frozen=True)
class Detection:
    pair: int
    window: int
    delay2: int
    doppler2: int
    magnitude: int
    position_u: int
    position_c: int


def window_maximum(entries, lo, hi, guard):
    """Largest entry of the widened window and its offset from lo (lowest position on a tie)."""
    positions = np.arange(lo - guard, hi - guard)
    values = entries[positions % NFFT]
    index = int(np.argmax(values))
    return int(values[index]), int(positions[index]) - lo


def pick_pair(entries_u, entries_c, mean_u, mean_c, ncs, guard, factor, pair):
    threshold_u = threshold(mean_u, factor)
    threshold_c = threshold(mean_c, factor)
    detections = []
    for v, lo, hi in raw_windows(ncs):
        peak_u, offset_u = window_maximum(entries_u, lo, hi, guard)
        peak_c, offset_c = window_maximum(entries_c, lo, hi, guard)
        if peak_u <= threshold_u or peak_c <= threshold_c:
            continue
        delay2 = offset_u + offset_c
        if not 0 <= delay2 < 2 * (hi - lo - 2 * guard):
            continue
        magnitude = min(min(peak_u, peak_c) >> 6, (1 << 26) - 1)
        detections.append(Detection(pair, v, delay2, offset_u - offset_c, magnitude,
                                    lo + offset_u, lo + offset_c))
    return detections


def detection_word(occasion, group, detection):
    word = 1 << 62
    word |= (occasion & 63) << 56
    word |= group << 55
    word |= detection.pair << 54
    word |= (detection.window & 63) << 48
    word |= (detection.delay2 & 0x7FF) << 37
    word |= (detection.doppler2 & 0x7FF) << 26
    word |= detection.magnitude & 0x3FFFFFF
    return word


def end_word(occasion, group, seq, framing, saturated, count, noise_floor):
    word = 2 << 62
    word |= (occasion & 63) << 56
    word |= group << 55
    word |= (seq & 0xFF) << 46
    word |= int(saturated) << 43
    word |= int(framing) << 42
    word |= min(count, 255) << 34
    word |= noise_floor & 0xFFFFFFFF
    return word


def decode(word):
    kind = word >> 62
    fields = {"occasion": (word >> 56) & 63, "group": (word >> 55) & 1}
    if kind == 1:
        doppler2 = (word >> 26) & 0x7FF
        if doppler2 >= 1024:
            doppler2 -= 2048
        fields.update(kind="detection", pair=(word >> 54) & 1, window=(word >> 48) & 63,
                      delay2=(word >> 37) & 0x7FF, doppler2=doppler2,
                      magnitude=word & 0x3FFFFFF)
    elif kind == 2:
        fields.update(kind="end", seq=(word >> 46) & 0xFF, framing=(word >> 42) & 1,
                      saturated=(word >> 43) & 1, count=(word >> 34) & 0xFF,
                      noise_floor=word & 0xFFFFFFFF)
    else:
        fields.update(kind="invalid")
    return fields

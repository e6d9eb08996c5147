from dataclasses import dataclass

import numpy as np

import zc

NZC = 839
BEATS = 512


@dataclass(frozen=True)
class User:
    """One preamble: both roots of a pair, superimposed at the same timing."""
    root: int                       # u of the pair; 839 - u is sent as well
    shift: int                      # cyclic shift number v
    ncs: int
    delay: float = 0.0              # samples
    offset: float = 0.0             # frequency offset in subcarriers
    amplitude: float = 1000.0       # per-bin magnitude of each root, LSB
    single: bool = False            # send only root u

    @staticmethod
    def doppler_offset(root, displacement):
        """Frequency offset that moves the peak of root u by +displacement samples."""
        offset = (root * displacement) % NZC
        return offset - NZC if offset > NZC // 2 else offset


def preamble(user, phase=0.0):
    """839 received bins of one user, complex, before quantization."""
    n = np.arange(NZC)
    advance = (n + user.shift * user.ncs) % NZC
    signal = zc.time_root(user.root)[advance]
    if not user.single:
        signal = signal + zc.time_root(NZC - user.root)[advance]
    signal = signal * np.exp(2j * np.pi * user.offset * n / NZC)
    bins = np.fft.fft(signal) / np.sqrt(NZC)
    # the delay is a phase ramp across the band's subcarriers, without wrap
    bins = bins * np.exp(-2j * np.pi * n * user.delay / NZC)
    return user.amplitude * np.exp(1j * phase) * bins


def received(users, noise, rng, scale_to=None):
    """Quantized bins 0..1023 (I, Q int64) of one spectrum with random user phases."""
    total = np.zeros(NZC, dtype=complex)
    for user in users:
        total += preamble(user, rng.uniform(0, 2 * np.pi))
    if noise > 0:
        total += noise / np.sqrt(2) * (rng.standard_normal(NZC) + 1j * rng.standard_normal(NZC))
    if scale_to is not None:
        total *= scale_to / np.max(np.abs(np.concatenate([total.real, total.imag])))
    real = np.zeros(2 * BEATS, dtype=np.int64)
    imag = np.zeros(2 * BEATS, dtype=np.int64)
    real[:NZC] = np.clip(np.round(total.real), -32768, 32767)
    imag[:NZC] = np.clip(np.round(total.imag), -32768, 32767)
    return real, imag


def pack(real, imag):
    """Bins to 512 beats: bin 2i in bits 31:0, I in the low half."""
    words = ((imag & 0xFFFF) << 16) | (real & 0xFFFF)
    return [int(words[2 * i]) | (int(words[2 * i + 1]) << 32) for i in range(BEATS)]

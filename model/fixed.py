import numpy as np


def rnd(x, shift):
    return (x + (1 << (shift - 1))) >> shift


def sat16(x):
    return np.clip(x, -32768, 32767)


def sat16u(x):
    return np.clip(x, 0, 65535)


def sat32u(x):
    return np.clip(x, 0, (1 << 32) - 1)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bitrev_table(bits):
    return np.array([bitrev(i, bits) for i in range(1 << bits)], dtype=np.int64)

"""Inputs that put a product's sum on the rounding step."""
import math


def solve(rng, a, c):
    """A random 16-bit x with a x = c modulo 16384, or None."""
    a %= 16384
    c %= 16384
    if a == 0:
        return None
    g = math.gcd(a, 16384)
    if c % g:
        return None
    period = 16384 // g
    x = (c // g) * pow(a // g, -1, period) % period
    return x + period * int(rng.integers(-((32768 + x) // period), (32767 - x) // period + 1))
